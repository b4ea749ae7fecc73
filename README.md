# golay_sync

`golay_sync` is the channel-bonded Golay preamble synchronizer of a
60 GHz 802.11ay receive chain. It takes a four-channel capture of five
8-bit I/Q samples per cycle (7.04 Gsps), splits it into four single
channels and two bonded pairs, correlates seven hypotheses with the
Ga/Gb Golay pairs of length 128, 256 and 512, estimates the carrier
offset from eight 128x64 lag memories, decides between bonded and
single-channel reception and sends the derotated winning stream to the
demodulator. It is a flat ASAP7 block of 254.7 x 160.7 um at 1.408 GHz
(710 ps), with 132,899 logic cells. The folder `doc/` holds the
specification, the interface description, the integration notes and
the design review table.

![Routed block](runs/routed.png)

**Release 1.0** is commit 04bd491. On a clean clone of it with an empty
build folder, `make signoff` rebuilt the block from synthesis to GDS,
gave SIGNOFF PASS in both modes (`func`, `shift`) at SS, TT and FF with
all 29 checks, `lock` included, and ran the project's own scripts, all
passing (run s05). `signoff run signoff/golay_sync.toml --release` then
gave SIGNOFF PASS in the same clone (run s06). Later commits change
only `README.md`, `doc/` and `runs/`. The RTL is frozen at 367c17b.

## Targets and results

The figures below come from the release run s05 (commit 04bd491), whose
layout has the same checksums as those of runs r06 and s04. The last
column names the check that measured each figure: a sign-off check, or
one of the project's own scripts. Records are in `runs/`.

| Target | Limit | Measured | Measured by |
|---|---|---|---|
| Core clock, setup at SS, 5% OCV, extracted | 710 ps, slack >= 0 | +14.3 ps | `slack` |
| Hold at FF, both modes | >= 0 | +7.95 ps | `slack` |
| Shift mode at 200 MHz, setup at SS | >= 0 | +428.6 ps | `slack` |
| Setup / hold uncertainty | 21 / 8 ps | in both mode constraints | `sdc` |
| Sustained output rate | >= 7.04 Gsps | 7.042 | `bench` |
| Detection latency, every hypothesis | <= 36 cycles | 22 | `bench` |
| Both broadcasts single-cycle, no exception | slack >= 0 | `afe_q` +54.6 ps (428 ends), `commit_q` +116.7 ps (8,706 ends) | own script |
| Skew in the core domain | <= 60 ps | 31.9 ps | own script |
| Clock slew / port-register clock skew | <= 60 ps / <= 35.5 ps | 33.7 ps / 8.7 ps | `clocks` |
| SLVT share | <= 28% of cells | 8.0% | own script |
| Starting / final utilization | 66% / <= 75% | 66.15% / 69.34% | own script |
| Die area, 1.6:1 | <= 40,912 um2 | 40,911.8 um2 (254.664 x 160.650 um) | `goals` |
| Size, with the 8 macros | as planned in specification 14.1 | 119,061 synthesized, 132,899 routed logic cells | `size`, `placement` |
| Static IR drop per rail, 3 mW per macro | <= 3% | VDD 1.75%, VSS 1.71% | `ir` |
| Power, quad-mode window of `workload`, TT | | 156.8 mW | `power` |
| Signal layers up to M7, supply up to M9 | | no signal wire above M7, supply pins on M9 | `routing` |
| Router violations, global routing overflow | 0 | 0, 0 | own script, routing log |
| Coverage, lines / branches | >= 90% | 99.8% / 99.4% | `coverage` |
| Mutants caught | >= 85% / >= 70% | 28 of 30 / 20 of 20 | `mutants` |
| Views at a two-instance top | slack >= 0, within 10 ps of the block | all met, 8.6 ps at most | own script |

## Closed and open

| Item | State |
|---|---|
| Whole sign-off, both modes, every corner, from a clean checkout | SIGNOFF PASS (s04, s05), and SIGNOFF PASS with the release bars (s06) |
| Own scripts on the routed block | all pass (s04, s05): slack, skew, utilization, SLVT, broadcasts, floorplan and scan rules, four-state reset, shift through 33 chains, equivalence, views |
| Size | settled at `CHANNELS` = 4; the planned size in the specification is the measured one (section 14.1) |
| Mutants | 28 of 30 and 20 of 20 caught; no test catches mutants 16 and 28, which `runs/m02_mutants.rst` argues make no difference at the ports under any legal input |
| Clock tree structure (review item R10) | one tree with a skew bound; the planned equal-depth, always-enabled and cloned gates were not built, and the routed skew, clock slew and port skew cover the finding (review table) |
| `rtl` check | 1,813 of 130,648 compare points rest on random simulation; `equiv` proves the final netlist against the synthesized one in full |
| DRC | the deck ran on a draw of 89 of the die's 442 windows in every whole run and on a second draw (seed 2), clean each time; the two draws cover between 89 and 178 windows, and the rest of the die has not been run through it |
| Lag memories | typical-only black-box view, so their timing, power and IR drop are estimates |

## Building

`make` builds the routed GDS, `make handoff` the hand-off views
(GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC of both modes) into
`build/handoff/` with a manifest of their commit, and
`make views-check` times them at a two-instance top. `make signoff`
rebuilds everything from a clean checkout and runs the whole sign-off
and the project's scripts; it took 69 and 78 minutes on a 15-core
machine (s04, s05), with the sign-off at six jobs taking at most
17.4 GB in one process and 29.4 GB on the machine.
`make ci`, which `.ci/run` calls, runs the functional checks, the
flow at full size to GDS, the early sign-off, the project's checks on
the placed, clock-tree and routed block, both equivalence proofs, the
shift simulation and the views check. It passed 18 of 18 in 23 minutes
on a clean clone of commit 15f9dce with an empty home folder, and
again in 26 minutes on commit 819832b beside a sign-off run. It needs
GNU `time`, which `.ci/run` installs when it is missing.

The project needs the installed `signoff` command (the sign-off), the
synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, OpenROAD for pictures, Verilator, Python 3 with
NumPy, and the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME`. Everything that names those four tools lives in `tools/`.
