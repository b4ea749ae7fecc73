# golay_sync

`golay_sync` is the channel-bonded Golay preamble synchronizer of a
60 GHz 802.11ay receive chain. It takes a four-channel capture of five
8-bit I/Q samples per cycle (7.04 Gsps), splits it into four single
channels and two bonded pairs, correlates seven hypotheses with the
Ga/Gb Golay pairs of length 128, 256 and 512, estimates the carrier
offset from eight 128x64 lag memories, decides between bonded and
single-channel reception and sends the derotated winning stream to the
demodulator. It is a flat ASAP7 block of 254.7 x 160.7 um at 1.408 GHz
(710 ps), with 133,941 routed logic cells in release 2.0. The folder
`doc/` holds the specification, the interface description, the
integration notes and the design review table.

![Release 2.0, routed block (run r07, `make picture-routed`)](runs/r07_routed.png)

## Release 2.0

Release 2.0 is one layout built from `rtl/`, which holds the function
of releases 1.1 (`PEAK`) and 1.3 (the 2,048-cycle loss timeout and
`STATUS[9]`) and three mends, with the scan enable now timed in the
shift mode:

| Change | Where | Test |
|---|---|---|
| The banks correlate with the Golay sequences as the standard sends them, the time reverse of the recursion, at every length (specification, sections 6.1 and 6.3) | `golay_stage`, `golay_bank`, `golay_metric` | bench run `thresh_max`: an H0 preamble in the standard's order, its first Ga128 chips typed in from IEEE 802.11ad-2012, section 21.11 |
| `dm_det` flags the hit of cycle `c + 1` after a decision or stop in cycle `c` (interface description, section 5.3) | `golay_lane_select` | bench run `thresh_zero`: the `commit_det` case, 12 decisions |
| After a ring reset, `STATUS[6:0]` and `PEAK` read 0 until the node loads a current status (interface description, section 7.6) | `ring_node` | bench run `ring_reset` |
| `scan_en` is timed in the shift mode as an input of both domains with its 40% budget | `constraints/shift.sdc`, `flow/scan_hold.tcl` | sign-off `slack`, `make paths` |

Release 2.0 has no spare cells: the 1,260 spares of release 1.2 were
added by an ECO stage on the routed 1.0 database, which is not part of
this build. The layout (run r07) starts at 66.26% utilization in the
outline of the limits, since the outline that the flow would size for
66% from this netlist (580 rows of 4,643 sites, 41,041 um2) is larger
than the limits allow (40,912 um2). Release 2.0 is commit 651ed99. On a
clean clone of it beside the locked limits, with an empty build folder
and home, `make signoff` rebuilt the layout with the checksums of r07
(`signoff/released.md5`) and gave SIGNOFF PASS under the release bars;
13 of the project's 14 scripts passed, and the views check failed as
listed below (run s16, 44.7 minutes).

Releases 1.0 to 1.3 were one layout and three ECO stages on its routed
database. Their ECO patches (`eco/`), stages (`flow/eco*_*.tcl`),
scripts and sign-off configurations stay in the tree, outside the build
and CI, and run at commit 880381f, whose `make signoff` rebuilds all
four levels with their released checksums (runs s05 to s14).

## Targets and results

The 2.0 figures come from the release run s16 (commit 651ed99, the
layout of r07 rebuilt with equal checksums), whose sign-off and own
scripts repeated every figure of the whole sign-off s15 and of r07,
except the mutants; the 1.3 figures from the release run s14 (commit
098d278). The last column names the check that measured each figure:
a sign-off check, or one of the project's own scripts. Records are in
`runs/`.

| Target | Limit | 1.3 | 2.0 | Measured by |
|---|---|---|---|---|
| Core clock, setup at SS, 5% OCV, extracted | 710 ps, slack >= 0 | +14.3 ps | +16.1 ps | `slack` |
| Hold at FF, both modes | >= 0 | +4.4 ps | +7.25 ps | `slack` |
| Shift mode at 200 MHz, setup at SS | >= 0 | +424.2 ps | +417.1 ps | `slack` |
| `scan_en` in the shift mode, setup at SS / hold at FF | >= 0 | not timed | +925.2 ps / +5.5 ps | `slack`, `make paths` |
| Setup / hold uncertainty | 21 / 8 ps | in both mode constraints | same | `sdc` |
| Sustained output rate | >= 7.04 Gsps | 7.042 | 7.042 | `bench` |
| Detection latency, every hypothesis | <= 36 cycles | 22 | 22 | `bench` |
| Both broadcasts single-cycle, no exception | slack >= 0 | `afe_q` +54.6 ps, `commit_q` +117.1 ps | `afe_q` +40.1 ps (428 endpoints), `commit_q` +102.3 ps (8,771) | own script |
| Skew in the core domain | <= 60 ps | 18.5 ps | 17.4 ps | `clocks` |
| Clock slew / port-register clock skew | <= 60 ps / <= 35.5 ps | 40.8 ps / 8.4 ps (SS) | 34.9 ps / 7.9 ps (SS) | `clocks` |
| SLVT share | <= 28% of cells | 8.1% | 9.6% | own script |
| Starting / final utilization | 66% / <= 75% | 66.15% / 70.07% | 66.26% / 69.65% | own script, `placement` |
| Die area, 1.6:1 | <= 40,912 um2 | 40,911.8 um2 | 40,911.8 um2 | `goals` |
| Size, with the 8 macros | as planned in specification 14.1 | 119,278 synthesized, 135,500 routed logic cells | 119,642 synthesized, 133,941 routed logic cells | `size`, `placement` |
| Static IR drop per rail, 3 mW per macro | <= 3% | VDD 1.75%, VSS 1.71% | VDD 1.75%, VSS 1.71% | `ir` |
| Power, quad-mode window of `workload`, TT | | 157.4 mW | 157.0 mW | `power` |
| Signal layers up to M7, supply up to M9 | | no signal wire above M7 | no signal wire above M7 | `routing` |
| Router violations, global routing overflow | 0 | 0 on the routed nets | 0, 0 | `drc`, own script, routing log |
| Coverage, lines / branches | >= 90% | 99.8% / 99.5% | 99.8% / 99.6% | `coverage` |
| Mutants caught | >= 85% / >= 70% | 28 of 30 / 20 of 20 | 28 of 30 / 20 of 20 | `mutants` |
| Views at a two-instance top | slack >= 0, within 10 ps of the block | all met, 9.1 ps at most, without derating the models | all met; demodulator outputs 13.6 ps (SS setup) and 15.0 ps (FF hold) below the block | own script |

The 1.3 views check took the timing models to hold the block's 5%
derates, which they do not. With the models derated at the top, as the
integration notes now ask of the chip, the demodulator outputs read
less slack at the top than in the block, by more than the check's
10 ps (r07 record). The miss is on the safe side and is listed in
`signoff/pending`.

## Closed and open

| Item | State |
|---|---|
| Release run of 2.0: `make signoff` on a clean clone, release bars | SIGNOFF PASS, 29 checks passed; own scripts 13 of 14, the views check failing as below (s16, commit 651ed99). The whole sign-off s15 of the same layout in the working tree gave the same figures |
| Project's own scripts on the 2.0 layout | pass: routed slack, floorplan and scan rules (45 of 45), broadcasts and SLVT, four-state reset on RTL and on the routed netlist, shift through 33 chains, equivalence of the routed and of the placed netlist, hand-off views, worst paths, cells by unit (s16); placed and clock-tree slack and skew in CI. The views check fails as below |
| CI | `.ci/run` on a clean clone of 19dba12 with an empty home folder: 14 of 14 in 13.6 minutes (also on 9b51a3f); later commits change only the README |
| Views check, demodulator outputs | open: 13.6 ps and 15.0 ps beyond the 10 ps tolerance, on the safe side (`signoff/pending`, r07 record) |
| Preamble with the standard's pi/2 chip rotation | open: the banks remove no rotation, so on a rotated short training field each bank reaches about half its metric, in two peaks 8 samples either side of the block's end, and the descriptor time is off by 8 samples (interface description, section 4.1). A derotation of each stream by (-j)^n ahead of its quantizer would remove it; it is a change of the block that release 2.0 does not make. No bench run drives a rotated preamble |
| Length-256 and length-512 sequences | open: built by the specification's recursion and sent time-reversed, as for length 128; not compared with the sequences that IEEE 802.11ay sends on bonded channels, because no copy of that standard was at hand, and the model and the bench build them by the same recursion |
| Mutants | 18 survived s15 (bit 5 of the Q value of lane 1 in the threshold stage of bank H1); the `inversion_h1` case of the `thresh_zero` run, where H1 wins on small peaks, catches it (s16). 16 and 28 survive as in every release (m02 record) |
| Power-on order of the resets (review table, L8) | open in the design: the core reset must end only after the ring reset has acted (interface description, section 3.1); the integration notes state it |
| Clock tree structure (review item R10) | one tree with a skew bound; the planned equal-depth, always-enabled and cloned gates were not built |
| `rtl` check | part of the compare points rest on random simulation, as in 1.0; `equiv` proves the final netlist against the synthesized one in full |
| DRC | the deck runs on a draw of 89 of the die's 442 windows in every whole run; the rest of the die has not been run through the deck |
| Lag memories | typical-only black-box view, so their timing, power and IR drop are estimates |
| Two-channel block | elaborated and tested (`tests/channels2`), not laid out again for 2.0 |

## Building

`make` builds the block from `rtl/` to its routed GDS in `build/flow/`.
`make handoff` builds its views (GDS, LEF, Liberty at SS and FF,
netlist, SPEF, SDC of both modes) into `build/handoff/` with a manifest
of the release and commit, and `make views-check` times them at a
two-instance top. `make signoff` rebuilds the block from a clean
checkout, runs the whole sign-off and the project's scripts on it, and
builds and checks the views; give `SIGNOFF_ARGS=--release` for the
release bars. With eight sign-off jobs it took 44.7 minutes on the
present 15-core, 47 GB machine, at most 32.4 GB in use (s16). The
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
