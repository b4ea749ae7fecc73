# golay_sync

`golay_sync` is the channel-bonded Golay preamble synchronizer of a
60 GHz 802.11ay receive chain. It takes a four-channel capture of five
8-bit I/Q samples per cycle (7.04 Gsps), splits it into four single
channels and two bonded pairs, correlates seven hypotheses with the
Ga/Gb Golay pairs of length 128, 256 and 512, estimates the carrier
offset from eight 128x64 lag memories, decides between bonded and
single-channel reception and sends the derotated winning stream to the
demodulator. It is a flat ASAP7 block of 254.7 x 160.7 um at 1.408 GHz
(710 ps), with 134,210 (release 1.1) logic cells. The folder `doc/` holds the
specification, the interface description, the integration notes and
the design review table.

![Routed block](runs/routed.png)

## Releases

**Release 1.1** is commit 2e0c1bd. It adds the read-only ring register
`PEAK` (0x04), the metric of the winner's peak at the last selection,
for link adaptation (interface description, section 7.7). It was made
as a functional ECO on the routed database of release 1.0: the RTL,
bench and model changes are patches in `eco/`, and the ECO stage
(`flow/eco1_*.tcl`) added 125 flops and 1,479 cells in all,
removed 168 dead cells, and moved or resized no cell of 1.0
(specification, section 19; runs e01 and s09). Nothing else
changed at the ports. On a clean clone of that commit with an empty
build folder, beside the locked limits, `make signoff` rebuilt release
1.0 and the ECO, gave SIGNOFF PASS for both `golay_sync` and
`golay_sync_eco1`, the second with the release bars, and ran the
project's own scripts on both, all passing (run s09).

**Release 1.0** is commit 04bd491 (runs s05 and s06). `make` still
rebuilds its database with the same checksums, and `make handoff-1.0`
its views.

## Targets and results

The 1.0 figures come from the release run s05 (commit 04bd491) and the
1.1 figures from run s09 (commit 2e0c1bd). The last column names
the check that measured each figure: a sign-off check, or one of the
project's own scripts. Records are in `runs/`.

| Target | Limit | 1.0 | 1.1 | Measured by |
|---|---|---|---|---|
| Core clock, setup at SS, 5% OCV, extracted | 710 ps, slack >= 0 | +14.3 ps | +14.3 ps | `slack` |
| Hold at FF, both modes | >= 0 | +7.95 ps | +5.5 ps | `slack` |
| Shift mode at 200 MHz, setup at SS | >= 0 | +428.6 ps | +424.5 ps | `slack` |
| Setup / hold uncertainty | 21 / 8 ps | in both mode constraints | same | `sdc` |
| Sustained output rate | >= 7.04 Gsps | 7.042 | 7.042 | `bench` |
| Detection latency, every hypothesis | <= 36 cycles | 22 | 22 | `bench` |
| Both broadcasts single-cycle, no exception | slack >= 0 | `afe_q` +54.6 ps, `commit_q` +116.7 ps | `afe_q` +54.6 ps, `commit_q` +116.4 ps | own script |
| Skew in the core domain | <= 60 ps | 18.5 ps [1] | 18.1 ps | own script |
| Clock slew / port-register clock skew | <= 60 ps / <= 35.5 ps | 33.7 ps / 8.7 ps | 40.8 ps [2] / 8.6 ps | `clocks` |
| SLVT share | <= 28% of cells | 8.0% | 8.2% | own script |
| Starting / final utilization | 66% / <= 75% | 66.15% / 69.34% | 66.15% / 69.71% | own script |
| Die area, 1.6:1 | <= 40,912 um2 | 40,911.8 um2 | 40,911.8 um2 | `goals` |
| Size, with the 8 macros | as planned in specification 14.1 | 119,061 synthesized, 132,899 routed logic cells | 119,162 synthesized, 134,210 routed logic cells | `size`, `placement` |
| Static IR drop per rail, 3 mW per macro | <= 3% | VDD 1.75%, VSS 1.71% | VDD 1.75%, VSS 1.71% | `ir` |
| Power, quad-mode window of `workload`, TT | | 156.8 mW | 157.0 mW | `power` |
| Signal layers up to M7, supply up to M9 | | no signal wire above M7, supply pins on M9 | same | `routing` |
| Router violations, global routing overflow | 0 | 0, 0 | 0, 0 | own script, routing log |
| Coverage, lines / branches | >= 90% | 99.8% / 99.4% | 99.8% / 99.5% | `coverage` |
| Mutants caught | >= 85% / >= 70% | 28 of 30 / 20 of 20 | 28 of 30 / 20 of 20 | `mutants` |
| ECO: cells added / removed / resized / moved, nets rerouted | <= 1,600 / 168 / 0 / 0, <= 3,000 | | 1,479 / 168 / 0 / 0, 2,575 | `frozen`, `goals` |
| Views at a two-instance top | slack >= 0, within 10 ps of the block | all met, 8.6 ps at most | all met, 8.6 ps at most | own script |

[1] Corrected. The skew script reported 31.9 ps for release 1.0 because
it never read its own extraction back, so the timer saw no clock wires
(review table, E12). The figure is that of the corrected script on the
same layout, in run s09.

[2] The slowest clock edge of release 1.1 is at a new flop of bank H6,
`ga_metric[1]` of its threshold stage. The ECO puts each new flop on the
leaf of the nearest 1.0 flop, so the new flops of bank H6, placed close
together, loaded a few leaves. It is within the limit, and listed under
Closed and open.

Hold at FF lost 2.45 ps against 1.0, on a scan hop from bank H4 into the
new flop `ga_metric[23]` of bank H6, which hold repair brought to its
5 ps margin on the flow's extraction. Setup is unchanged: the worst
path is still the 1.0 path of the splitter's half-band stage.

## Closed and open

| Item | State |
|---|---|
| Whole sign-off of both levels, both modes, every corner, from a clean checkout | SIGNOFF PASS for `golay_sync` and `golay_sync_eco1`, the ECO with the release bars (s09); release 1.0 also s04, s05, s06 |
| ECO frozen layout | `frozen` passes: ports, pins, pin order, outline, placement and clock tree of 1.0 kept, with the 125 new flops listed as new sinks and the 168 dead cells as removed |
| Own scripts on both routed blocks | all pass (s09): slack, skew, utilization, SLVT, broadcasts, floorplan and scan rules, four-state reset, shift through 33 chains, equivalence, views, worst paths, cells by unit |
| Mutants | the two mutants that survive (16 and 28) are those of 1.0, argued in `runs/m02_mutants.rst` to make no difference at the ports; none lies in the ECO's logic |
| Clock tree structure (review item R10) | one tree with a skew bound; the planned equal-depth, always-enabled and cloned gates were not built |
| `rtl` check | part of the compare points rest on random simulation, as in 1.0; `equiv` proves the final netlist against the synthesized one in full |
| DRC | the deck runs on a draw of 89 of the die's 442 windows in every whole run, `--release` included; the rest of the die has not been run through it |
| Lag memories | typical-only black-box view, so their timing, power and IR drop are estimates |
| ECO clock leaves | new flops go on the leaf of the nearest 1.0 flop with no load balance, which raised the worst clock slew from 33.7 to 40.8 ps (limit 60); choosing the least-loaded of the nearest leaves would avoid it |
| ECO changed-register search | finds registers that reach an added flop, and whole registers; a change that reaches none would be found only by the equivalence proof, which passed (review table, E10) |

## Building

`make` builds release 1.0 to its routed GDS and `make eco1` ECO 1 from
it (`build/eco1/`). `make handoff` builds the views of release 1.1
(GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC of both modes) into
`build/handoff/` with a manifest of their release and commit,
`make handoff-1.0` those of release 1.0, and `make views-check` times
the 1.1 views at a two-instance top. `make signoff` rebuilds both
levels from a clean checkout, runs the whole sign-off of each and the
project's scripts on both; give `SIGNOFF_ECO1_ARGS=--release` for the
release bars on the ECO. It took 161.7 minutes on a 15-core machine
(s09), with the sign-off at six jobs taking at most 20.0 GB in one process and 31.7 GB on the machine.

`make ci`, which `.ci/run` calls, runs the functional checks of both
releases, the 1.0 flow at full size to GDS with the early sign-off and
the checks on the placed, clock-tree and routed block, the ECO flow
with its checks, the routed equivalence proofs of both, the ECO's
shift simulation and the 1.1 views check. The placed netlist's
equivalence and the 1.0 shift simulation run in `make signoff` alone,
to keep CI near its 30-minute aim. It passed 25 of 25 in 28.9 minutes on a clean clone of commit 48776ae with an empty home folder, beside sign-off runs. It needs GNU `time` and
`patch`, which `.ci/run` installs when they are missing.

The project needs the installed `signoff` command (the sign-off), the
synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, OpenROAD for pictures, Verilator, Python 3 with
NumPy, and the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME`. Everything that names those four tools lives in `tools/`.
