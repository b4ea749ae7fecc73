# golay_sync

`golay_sync` is the channel-bonded Golay preamble synchronizer of a
60 GHz 802.11ay receive chain. It takes a four-channel capture of five
8-bit I/Q samples per cycle (7.04 Gsps), splits it into four single
channels and two bonded pairs, correlates seven hypotheses with the
Ga/Gb Golay pairs of length 128, 256 and 512, estimates the carrier
offset from eight 128x64 lag memories, decides between bonded and
single-channel reception and sends the derotated winning stream to the
demodulator. It is a flat ASAP7 block of 254.7 x 160.7 um at 1.408 GHz
(710 ps), with 134,024 routed logic cells in release 2.1. The folder
`doc/` holds the specification, the interface description, the
integration notes and the design review table.

![Release 2.1, routed block (run r08, `make picture-routed`)](runs/r08_routed.png)

## Release 2.1

Release 2.1 is one layout built from `rtl/`. Against release 2.0 it
changes one thing: every bank removes the pi/2 chip rotation with which
the standard sends the short training field.

| Change | Where | Test |
|---|---|---|
| Each bank turns sample `n` of its stream by `(-j)^n`, exactly, ahead of its saturation, so a rotated Ga or Gb block peaks at its full metric on its last sample and the descriptor time points at the first sample of the channel estimation field (specification, section 6.2; interface description, sections 1 and 4.1) | `golay_quantizer` | bench run `thresh_max`: the rotated preamble on H0 to H6, with the selection, the descriptor time and `PEAK` checked against the metric of the unrotated block; two-channel bench phases 0 to 3 on its three hypotheses; the model's self-test |

Every preamble of the bench, the cases, the two-channel bench and the
four-state reset run is now sent with the rotation, as the standard
sends it. `dm_data` keeps the rotation, as before. Release 2.1 has no
spare cells.

The layout (run r08) keeps the outline of the limits. The removal adds
84 um2 of cells over release 2.0, so the starting utilization is 66.57%,
0.07 points beyond the 0.5-point tolerance around 66%; the miss is
listed in `signoff/pending`, since the outline that the flow would size
for 66% (581 rows of 4,651 sites) is larger than the limits allow
(40,912 um2).

Release 2.1 is commit db4ce9c. On a clean clone of it beside the
locked limits, with an empty build folder and home, `make signoff`
rebuilt the layout with the checksums of r08 (`signoff/released.md5`)
and gave SIGNOFF PASS under the release bars; 13 of the project's 14
scripts passed, and the views check failed as listed below (run s18).

Release 2.0 (commit 651ed99) and releases 1.0 to 1.3 were signed off
on their own layouts. Releases 1.0 to 1.3 were one layout and three ECO
stages on its routed database. Their ECO patches (`eco/`), stages
(`flow/eco*_*.tcl`), scripts and sign-off configurations stay in the
tree, outside the build and CI, and run at commit 880381f, whose `make
signoff` rebuilds all four levels with their released checksums (runs
s05 to s14).

## Targets and results

The 2.1 figures come from the release run s18 (commit db4ce9c, the
layout of r08 rebuilt with equal checksums), whose sign-off repeated
every figure of the whole sign-off s17 except the mutants, and from
`make` targets on the r08 database; the 2.0 figures from the release
run s16 (commit 651ed99). The last column names the check
that measured each figure: a sign-off check, or one of the project's own
scripts. Records are in `runs/`.

| Target | Limit | 2.0 | 2.1 | Measured by |
|---|---|---|---|---|
| Core clock, setup at SS, 5% OCV, extracted | 710 ps, slack >= 0 | +16.1 ps | +13.8 ps | `slack` |
| Hold at FF, both modes | >= 0 | +7.25 ps | +9.0 ps | `slack` |
| Shift mode at 200 MHz, setup at SS | >= 0 | +417.1 ps | +420.7 ps | `slack` |
| `scan_en` in the shift mode, setup at SS / hold at FF | >= 0 | +925.2 ps / +5.5 ps | +709.2 ps / +22.1 ps | `slack`, `make paths` |
| Setup / hold uncertainty | 21 / 8 ps | in both mode constraints | same | `sdc` |
| Sustained output rate | >= 7.04 Gsps | 7.042 | 7.042 | `bench` |
| Detection latency, every hypothesis | <= 36 cycles | 22 | 22 | `bench` |
| Both broadcasts single-cycle, no exception | slack >= 0 | `afe_q` +40.1 ps (428 endpoints), `commit_q` +102.3 ps (8,771) | `afe_q` +38.8 ps (428), `commit_q` +84.4 ps (8,771) | own script |
| Skew in the core domain | <= 60 ps | 17.4 ps | 16.1 ps | `clocks` |
| Clock slew / port-register clock skew | <= 60 ps / <= 35.5 ps | 34.9 ps / 7.9 ps (SS) | 33.9 ps / 6.3 ps (SS) | `clocks` |
| SLVT share | <= 28% of cells | 9.6% | 7.6% | own script |
| Starting / final utilization | 66% / <= 75% | 66.26% / 69.65% | 66.57% (listed) / 69.69% | own script, `placement` |
| Die area, 1.6:1 | <= 40,912 um2 | 40,911.8 um2 | 40,911.8 um2 | `goals` |
| Size, with the 8 macros | as planned in specification 14.1 | 119,642 synthesized, 133,941 routed logic cells | 120,171 synthesized, 134,024 routed logic cells | `size`, `placement` |
| Static IR drop per rail, 3 mW per macro | <= 3% | VDD 1.75%, VSS 1.71% | VDD 1.75%, VSS 1.71% | `ir` |
| Power, quad-mode window of `workload`, TT | | 157.0 mW | 157.5 mW | `power` |
| Signal layers up to M7, supply up to M9 | | no signal wire above M7 | no signal wire above M7 | `routing` |
| Router violations, global routing overflow | 0 | 0, 0 | 0, 0 | `drc`, own script, routing log |
| Coverage, lines / branches | >= 90% | 99.8% / 99.6% | 99.8% / 99.6% | `coverage` |
| Mutants caught | >= 85% / >= 70% | 28 of 30 / 20 of 20 | 28 of 30 / 20 of 20 (s18) | `mutants` |
| Views at a two-instance top | slack >= 0, within 10 ps of the block | all met; demodulator outputs 13.6 ps (SS setup) and 15.0 ps (FF hold) below the block | all met; demodulator outputs 16.2 ps below the block at SS setup, 7.9 ps at FF hold | own script |

The views check derates the timing models at the top, since the models
carry no OCV derate, and the integration notes ask the chip to do the
same. The demodulator outputs then read less setup slack at the top
than in the block, by more than the check's 10 ps. The miss is on the
safe side and is listed in `signoff/pending`.

## Closed and open

| Item | State |
|---|---|
| Release run of 2.1: `make signoff` on a clean clone, release bars | SIGNOFF PASS, 29 checks passed; own scripts 13 of 14, the views check failing as below (s18, commit db4ce9c, tag release-2.1, 42.4 minutes). The whole sign-off s17 of the same layout in the working tree gave the same figures |
| Project's own scripts on the 2.1 layout | pass: routed slack, floorplan and scan rules (45 of 45), broadcasts and SLVT, four-state reset on RTL and on the routed netlist, shift through 33 chains, equivalence of the routed and of the placed netlist, hand-off views, worst paths, cells by unit (s17 and s18); placed and clock-tree slack and skew in CI. The starting utilization is reported open as listed, and the views check fails as below |
| CI | `.ci/run` on a clean clone of eb378df with an empty home folder: 14 of 14 in 13.7 minutes; later commits change only the README, records, documents, `tools/README.rst` and `signoff/released.md5` |
| Preamble with the standard's pi/2 chip rotation | closed in 2.1: removed in every bank at both settings of `CHANNELS`; the bench drives the rotated preamble on every hypothesis |
| Starting utilization | open: 66.57% against 66% within 0.5 points in the locked outline (r08, `signoff/pending`) |
| Views check, demodulator outputs | open: 16.2 ps beyond the 10 ps tolerance at SS setup, on the safe side (`signoff/pending`, s17 record) |
| Early inversions on the C and P streams (review table, W6) | open: the removal turns the part of a peak that the splitter's filters leave on the neighbouring sample by a quarter, so a tracker that accepts that word can see the sign inversion a block or two early; the decision still falls on the first -Gb block in every case of the bench. The `lost` case's third packet no longer tests the small inversion product that it was built for (W7) |
| `dm_data` rotation against `dm_desc_time` (review table, W5) | stated in the interface description, section 4.1; no bench run checks it |
| Length-256 and length-512 sequences | open: built by the specification's recursion and sent time-reversed, as for length 128; not compared with the sequences that IEEE 802.11ay sends on bonded channels, because no copy of that standard was at hand, and the model and the bench build them by the same recursion |
| Mutants | 6 survived s17 (bit 9 of the real part of an H4 value in the lane select); the `inversion_h4` case of the `thresh_zero` run, where H4 wins on small peaks, catches it (s18). 16 and 28 survive as in every release (m02 record) |
| Power-on order of the resets (review table, L8) | open in the design: the core reset must end only after the ring reset has acted (interface description, section 3.1); the integration notes state it |
| Clock tree structure (review item R10) | one tree with a skew bound; the planned equal-depth, always-enabled and cloned gates were not built |
| `rtl` check | part of the compare points rest on random simulation, as in 1.0; `equiv` proves the final netlist against the synthesized one in full |
| DRC | the deck runs on a draw of 89 of the die's 442 windows in every whole run; the rest of the die has not been run through the deck |
| Lag memories | typical-only black-box view, so their timing, power and IR drop are estimates |
| Two-channel block | elaborated and tested (`tests/channels2`), not laid out again for 2.1 |

## Building

`make` builds the block from `rtl/` to its routed GDS in `build/flow/`.
`make handoff` builds its views (GDS, LEF, Liberty at SS and FF,
netlist, SPEF, SDC of both modes) into `build/handoff/` with a manifest
of the release and commit, and `make views-check` times them at a
two-instance top. `make signoff` rebuilds the block from a clean
checkout, runs the whole sign-off and the project's scripts on it, and
builds and checks the views; give `SIGNOFF_ARGS=--release` for the
release bars. With eight sign-off jobs it took 42.4 minutes on the
present 15-core, 47 GB machine, at most 32.2 GB in use (s18). The
release's checksums are in `signoff/released.md5` (`md5sum -c` after
`make`).

`make ci`, which `.ci/run` calls, runs the model's self-test, the
bench with coverage and mutants (`signoff run --only
lock,design,bench,coverage,mutants`), the two-channel bench, the
four-state reset run, the flow at full size to GDS with the early
sign-off and the checks on the placed, clock-tree and routed block, and
the equivalence proof of the routed netlist. The equivalence of the
placed netlist, the shift simulation, the four-state run on the routed
netlist and the views with their check run in `make signoff` alone.
`.ci/run` installs GNU `time` and `patch` when they are missing.
Recipes run in bash with `pipefail`, so a check piped into `tee` fails
the step.

The project needs the installed `signoff` command (the sign-off), the
synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, OpenROAD for pictures, Verilator, Python 3 with
NumPy, ImageMagick for the small layout picture, and the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME`. Everything that names those four tools lives in `tools/`.
