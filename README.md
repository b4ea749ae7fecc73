# golay_sync

`golay_sync` is the channel-bonded Golay preamble synchronizer of a
60 GHz 802.11ay receive chain. It takes a four-channel capture of five
8-bit I/Q samples per cycle (7.04 Gsps), splits it into four single
channels and two bonded pairs, correlates seven hypotheses with the
Ga/Gb Golay pairs of length 128, 256 and 512, estimates the carrier
offset from eight 128x64 lag memories, decides between bonded and
single-channel reception and sends the derotated winning stream to the
demodulator. It is a flat ASAP7 block of 254.7 x 160.7 um at 1.408 GHz
(710 ps), with 135,245 routed logic cells in release 2.2. The folder
`doc/` holds the specification, the interface description, the
integration notes and the design review table.

![Release 2.2, routed block (run r09, `make picture-routed`)](runs/r09_routed.png)

## Release 2.2

Release 2.2 is one layout built from `rtl/`. Against release 2.1 it
changes one thing: the sign inversion test undoes the quarter turn
between two peaks that lie one sample off the period.

| Change | Where | Test |
|---|---|---|
| A periodic winner peak at distance `d` is judged on `Re(v * conj(value_h) * j^(d - N))`, so a -Ga block that peaks one sample off the period, as it does when a preamble's chips fall between the stream's samples, still marks the inversion (specification, section 9.4) | `peak_tracker`, `mode_arbiter` | bench run `thresh_max`: the rotated training field with band-limited chips half a chip off the samples on H0 to H6, one decision each with the descriptor time within one sample; two-channel bench phase 6 on its three hypotheses; the model's self-test |

On the release 2.1 RTL every one of those preambles but one gets no
decision. The arbiter registers the short products of both Re and Im
of the product, with the offset of the peak, and takes the sign of the
chosen part in the next cycle, so every stated cycle is kept. Every
bank removes the standard's pi/2 chip rotation, as in release 2.1, and
`dm_data` keeps it. Release 2.2 has no spare cells.

The layout (run r09) keeps the outline of the limits. The products add
172 um2 of cells over release 2.1, so the starting utilization is
67.03%, 0.53 points beyond the 0.5-point tolerance around 66%; the miss
is listed in `signoff/pending`, since the outline that the flow would
size for 66% (583 rows of 4,667 sites) is larger than the limits allow
(40,912 um2).

Release 2.2 is commit 2f2a3a0. On a clean clone of it beside the
locked limits, with an empty build folder and home, `make signoff`
rebuilt the layout with the checksums of r09 (`signoff/released.md5`)
and gave SIGNOFF PASS under the release bars; 13 of the project's 14
scripts passed, and the views check failed as listed below (run s20).

Release 2.1 (commit db4ce9c), release 2.0 (commit 651ed99) and releases
1.0 to 1.3 were signed off on their own layouts. Releases 1.0 to 1.3 were one layout and three ECO
stages on its routed database. Their ECO patches (`eco/`), stages
(`flow/eco*_*.tcl`), scripts and sign-off configurations stay in the
tree, outside the build and CI, and run at commit 880381f, whose `make
signoff` rebuilds all four levels with their released checksums (runs
s05 to s14).

## Targets and results

The 2.2 figures come from the release run s20 (commit 2f2a3a0, the
layout of r09 rebuilt with equal checksums), whose sign-off repeated
every figure of the whole sign-off s19, and from `make` targets on the
r09 database; the 2.1 figures from the release run s18 (commit
db4ce9c). The last column names the check that measured each figure: a
sign-off check, or one of the project's own scripts. Records are in
`runs/`.

| Target | Limit | 2.1 | 2.2 | Measured by |
|---|---|---|---|---|
| Core clock, setup at SS, 5% OCV, extracted | 710 ps, slack >= 0 | +13.8 ps | +14.7 ps | `slack` |
| Hold at FF, both modes | >= 0 | +9.0 ps | +5.7 ps | `slack` |
| Shift mode at 200 MHz, setup at SS | >= 0 | +420.7 ps | +380.6 ps | `slack` |
| `scan_en` in the shift mode, setup at SS / hold at FF | >= 0 | +709.2 ps / +22.1 ps | +646.1 ps / +4.9 ps | `slack`, `make paths` |
| Setup / hold uncertainty | 21 / 8 ps | in both mode constraints | same | `sdc` |
| Sustained output rate | >= 7.04 Gsps | 7.042 | 7.042 | `bench` |
| Detection latency, every hypothesis | <= 36 cycles | 22 | 22 | `bench` |
| Both broadcasts single-cycle, no exception | slack >= 0 | `afe_q` +38.8 ps (428 endpoints), `commit_q` +84.4 ps (8,771) | `afe_q` +46.3 ps (428), `commit_q` +111.2 ps (8,771) | own script |
| Skew in the core domain | <= 60 ps | 16.1 ps | 23.9 ps | `clocks` |
| Clock slew / port-register clock skew | <= 60 ps / <= 35.5 ps | 33.9 ps / 6.3 ps (SS) | 29.4 ps / 7.3 ps (SS) | `clocks` |
| SLVT share | <= 28% of cells | 7.6% | 11.0% | own script |
| Starting / final utilization | 66% / <= 75% | 66.57% (listed) / 69.69% | 67.03% (listed) / 70.37% | own script, `placement` |
| Die area, 1.6:1 | <= 40,912 um2 | 40,911.8 um2 | 40,911.8 um2 | `goals` |
| Size, with the 8 macros | as planned in specification 14.1 | 120,171 synthesized, 134,024 routed logic cells | 121,077 synthesized, 135,245 routed logic cells | `size`, `placement` |
| Static IR drop per rail, 3 mW per macro | <= 3% | VDD 1.75%, VSS 1.71% | VDD 1.76%, VSS 1.72% | `ir` |
| Power, quad-mode window of `workload`, TT | | 157.5 mW | 158.7 mW | `power` |
| Signal layers up to M7, supply up to M9 | | no signal wire above M7 | no signal wire above M7 | `routing` |
| Router violations, global routing overflow | 0 | 0, 0 | 0, 0 | `drc`, own script, routing log |
| Coverage, lines / branches | >= 90% | 99.8% / 99.6% | 99.8% / 99.6% | `coverage` |
| Mutants caught | >= 85% / >= 70% | 28 of 30 / 20 of 20 (s18) | 28 of 30 / 20 of 20 | `mutants` |
| Views at a two-instance top | slack >= 0, within 10 ps of the block | all met; demodulator outputs 16.2 ps below the block at SS setup, 7.9 ps at FF hold | all met; demodulator outputs 21.3 ps below the block at SS setup, 14.5 ps at FF hold | own script |

The views check derates the timing models at the top, since the models
carry no OCV derate, and the integration notes ask the chip to do the
same. The demodulator outputs then read less setup and hold slack at
the top than in the block, by more than the check's 10 ps. The miss is
on the safe side and is listed in `signoff/pending`.

## Closed and open

| Item | State |
|---|---|
| Release run of 2.2: `make signoff` on a clean clone, release bars | SIGNOFF PASS, 29 checks passed; own scripts 13 of 14, the views check failing as below (s20, commit 2f2a3a0, tag release-2.2, 43.1 minutes) |
| Whole sign-off of the 2.2 layout | SIGNOFF PASS, 28 checks passed, in the working tree of fd4616c (s19, 37 minutes), with the figures of s20 |
| Project's own scripts on the 2.2 layout | pass: routed slack, floorplan and scan rules (45 of 45), broadcasts and SLVT, four-state reset on RTL and on the routed netlist, shift through 33 chains, equivalence of the routed and of the placed netlist, hand-off views, worst paths, cells by unit (s19); placed and clock-tree slack and skew in CI. The starting utilization is reported open as listed, and the views check fails as below |
| CI | `.ci/run` on a clean clone of ddab0d9 with an empty home folder: 14 of 14 in 13.2 minutes; the release commit 2f2a3a0 gave 14 of 14 in 14.8 minutes |
| Preamble whose chips fall between the stream's samples (review table, W6) | closed in 2.2: the inversion test undoes the quarter turn of a peak one sample off the period; `thresh_max` and the two-channel bench (phase 6) drive such preambles on every hypothesis, and on the 2.1 RTL they get no decision |
| Preamble with the standard's pi/2 chip rotation | closed in 2.1: removed in every bank at both settings of `CHANNELS`; the bench drives the rotated preamble on every hypothesis |
| Starting utilization | open: 67.03% against 66% within 0.5 points in the locked outline (r09, `signoff/pending`) |
| Views check, demodulator outputs | open: 11.3 ps beyond the 10 ps tolerance at SS setup and 4.5 ps at FF hold, on the safe side (`signoff/pending`, s19 record) |
| Thresholds below a quarter of the peak on H6, and on H2 at two channels (review table, T1 and T4) | open: the side lobe ahead of a peak split across two words can be accepted for the peak, so the inversion comes early, and a Gb side lobe can decide; the integration notes ask for thresholds of at least a third of the peak metric; no bench run tests lower thresholds |
| Carrier phases of the new test | the test fails on 2.1 only at the carrier phases that were chosen, where the -Ga block peaks one sample off the period; the bench cannot see the distance of a peak, so the phases must be chosen again from the model after a change to the splitter, the quantizer or the stimulus. The phases of the two-channel bench were chosen with a word-level emulator outside the project, since the model has no two-channel form |
| Model at a stop in the end-of-track cycle (review table, T3) | open: the model arms, where the RTL and the interface description give IDLE; no case of the bench meets that cycle |
| `lost` case, fourth packet (review table, W7) | open: built to leave the inversion to a small product at its -Ga block, it now inverts there with a product of -0.86 of the magnitudes; the fifth packet (H0) still does (-0.08) |
| `dm_data` rotation against `dm_desc_time` (review table, W5) | stated in the interface description, section 4.1; no bench run checks it |
| Length-256 and length-512 sequences | open: built by the specification's recursion and sent time-reversed, as for length 128; not compared with the sequences that IEEE 802.11ay sends on bonded channels, because no copy of that standard was at hand, and the model and the bench build them by the same recursion |
| Mutants | 99 (the early flag of H0's tracker stuck at 1) survived the first version of the new test in a trial of the bench; an added H0 phase at which the -Ga block peaks late catches it, and s19 caught all but 16 and 28, which survive as in every release (m02 record) |
| Status transfer in flight at a core reset | closed: the bench run `status_hold` pins the core reset at twelve phases 5 ns apart over one period of the status handshake and reads `STATUS` and `PEAK` at the end of the hold; `rtl/` passes all twelve, and a copy whose status register loads in every cycle but a transfer's start fails four of them (m03 record). The two-channel bench does not repeat the trials |
| Power-on order of the resets (review table, L8) | open in the design: the core reset must end only after the ring reset has acted (interface description, section 3.1); the integration notes state it |
| Clock tree structure (review item R10) | one tree with a skew bound; the planned equal-depth, always-enabled and cloned gates were not built |
| `rtl` check | part of the compare points rest on random simulation, as in 1.0; `equiv` proves the final netlist against the synthesized one in full |
| DRC | the deck runs on a draw of 89 of the die's 442 windows in every whole run; the rest of the die has not been run through the deck |
| Lag memories | typical-only black-box view, so their timing, power and IR drop are estimates |
| Two-channel block | elaborated and tested (`tests/channels2`), not laid out again for 2.2 |

## Building

`make` builds the block from `rtl/` to its routed GDS in `build/flow/`.
`make handoff` builds its views (GDS, LEF, Liberty at SS and FF,
netlist, SPEF, SDC of both modes) into `build/handoff/` with a manifest
of the release and commit, and `make views-check` times them at a
two-instance top. `make signoff` rebuilds the block from a clean
checkout, runs the whole sign-off and the project's scripts on it, and
builds and checks the views; give `SIGNOFF_ARGS=--release` for the
release bars. With eight sign-off jobs it took 43.1 minutes on the
present 15-core, 47 GB machine, at most 30.1 GB in use (s20). The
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
