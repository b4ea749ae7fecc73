# golay_sync

`golay_sync` is the channel-bonded Golay preamble synchronizer of a
60 GHz 802.11ay receive chain. It takes a four-channel capture of five
8-bit I/Q samples per cycle (7.04 Gsps), splits it into four single
channels and two bonded pairs, correlates seven hypotheses with the
Ga/Gb Golay pairs of length 128, 256 and 512, estimates the carrier
offset from eight 128x64 lag memories, decides between bonded and
single-channel reception and sends the derotated winning stream to the
demodulator. It is a flat ASAP7 block of 254.7 x 160.7 um at 1.408 GHz
(710 ps), with 135,500 logic cells in releases 1.2 and 1.3, 1,260 of
them spare cells. The folder `doc/` holds the
specification, the interface description, the integration notes and
the design review table.

![Release 1.2, die with its spare clusters marked (1.3 has the same cells)](runs/release.png)

## Releases

**Release 1.3** (ECO 3) is a metal-only fix on the spares of 1.2, with
the configuration `golay_sync_eco3`. The arbiter now keeps a winner for
2,048 cycles without an accepted peak (1,024 before), and `STATUS[9]`
reads 1 when the ring node refused a request since the last `STATUS`
read (interface description, sections 6 and 7.4; specification,
section 21). The stage (`flow/eco3_*.tcl`) takes 15 spares (the
`arbiter` cluster, the `ring` cluster's flop and the gates of `r5c6`),
adds, removes, moves or resizes no cell, and routes 34 nets on M2 to M4
in a scratch session with every other wire held, so the masks that
change are M1 to M4 and V1 to V3 (9.6 um2 of XOR area, `make
eco3-masks`; trial e05). Its whole sign-off with `[frozen]` keeping the
base layers and V4 to M9, and the goals of 0 cells added, removed,
resized and moved, gave SIGNOFF PASS (run s13, commit 5593d3a), with
setup at SS and hold at FF equal to 1.2's. Release 1.3 is commit
098d278, tagged `release-1.3`. On a clean clone with an empty build
folder and home, beside the locked limits, `make signoff` rebuilt
releases 1.0 to 1.2 with their released checksums and 1.3 with those
of trial e05, and gave SIGNOFF PASS for `golay_sync`,
`golay_sync_eco1`, `golay_sync_eco2` and `golay_sync_eco3`, the three
ECOs under the release bars, with the project's own scripts and the
views check passing on every level, the 1.3 mask list included (run
s14, 4 hours 26 minutes). The run came in two parts: under 40ef8df the
ECO 3 sign-off could not run `size` and `equiv`, because nothing had
built its `files.synth` netlist yet (review table, L11). Commit 098d278
makes `make eco3` build it, and the rest of the list then ran in the
same clone. `make signoff` of 098d278 has not run in one piece.

**Release 1.2** (ECO 2) adds 63 clusters of tied-off spare cells, 1,260
cells in all with two scan flops each, on a 25 um grid over the routed
1.1 block and among the control registers of the arbiter, the core
configuration and the ring node, so that a later functional fix can be
made in metal alone (specification, section 20). Function, ports and
every 1.1 cell are unchanged. The ECO stage (`flow/eco2_*.tcl`) added
1,290 cells (30 of them hold buffers), removed, moved or resized none,
and routed 648 nets again (run e03). It puts at most one spare flop on a
clock leaf, only where the leaf's 1.1 paths keep margin, and hangs the
spare scan segments on scan-only nets, so no tight 1.1 path loses more
than 2 ps (review table, G1 to G3). Its configuration
`golay_sync_eco2`, with the `[frozen]` table and goals judged, gave
SIGNOFF PASS in a whole run (run s11). Release 1.2 is commit 6eeb0b0,
tagged `release-1.2`. On a clean clone of it with an empty build
folder, beside the locked limits, `make signoff` rebuilt releases 1.0
and 1.1 with the checksums of s09 and ECO 2 with those of e03, gave
SIGNOFF PASS for `golay_sync`, `golay_sync_eco1` and `golay_sync_eco2`,
the last with the release bars, and ran the project's own scripts on
all three, spare reach, register timing against 1.1 and the 1.2 views
check included, 40 of 40 passing in 4 hours 17 minutes (run s12).
Against 1.1 the power rose by 0.42 mW, from the spare flops' clocks,
their hold buffers and the added wire.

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

The 1.0 figures come from the release run s05 (commit 04bd491), the
1.1 figures from run s09 (commit 2e0c1bd), the 1.2 figures from the
release run s12, the whole sign-off run s11 and trial e03 (commit
6eeb0b0), and the 1.3 figures from the whole sign-off run s13 and
trial e05 (commit 5593d3a); the release run s14 (commit 098d278)
repeated every 1.0 to 1.3 sign-off figure of the table that it read
(setup, hold, shift, power, clock slew, port skew, IR drop, cells, ECO
footprint, views). The last column names
the check that measured each figure: a sign-off check, or one of the
project's own scripts. Records are in `runs/`.

| Target | Limit | 1.0 | 1.1 | 1.2 | 1.3 | Measured by |
|---|---|---|---|---|---|---|
| Core clock, setup at SS, 5% OCV, extracted | 710 ps, slack >= 0 | +14.3 ps | +14.3 ps | +14.3 ps | +14.3 ps | `slack` |
| Hold at FF, both modes | >= 0 | +7.95 ps | +5.5 ps | +4.4 ps [3] | +4.4 ps [3] | `slack` |
| Shift mode at 200 MHz, setup at SS | >= 0 | +428.6 ps | +424.5 ps | +424.2 ps | +424.2 ps | `slack` |
| Setup / hold uncertainty | 21 / 8 ps | in both mode constraints | same | same | same | `sdc` |
| Sustained output rate | >= 7.04 Gsps | 7.042 | 7.042 | 7.042 | 7.042 | `bench` |
| Detection latency, every hypothesis | <= 36 cycles | 22 | 22 | 22 | 22 | `bench` |
| Both broadcasts single-cycle, no exception | slack >= 0 | `afe_q` +54.6 ps, `commit_q` +116.7 ps | `afe_q` +54.6 ps, `commit_q` +116.4 ps | `afe_q` +54.6 ps, `commit_q` +117.1 ps | `afe_q` +54.6 ps, `commit_q` +117.1 ps | own script |
| Skew in the core domain | <= 60 ps | 18.5 ps [1] | 18.1 ps | 18.5 ps | 18.5 ps | own script |
| Clock slew / port-register clock skew | <= 60 ps / <= 35.5 ps | 33.7 ps / 8.7 ps | 40.8 ps [2] / 8.6 ps | 40.8 ps / 8.4 ps (SS) | 40.8 ps / 8.4 ps (SS) | `clocks` |
| SLVT share | <= 28% of cells | 8.0% | 8.2% | 8.1% | 8.1% | own script |
| Starting / final utilization | 66% / <= 75% | 66.15% / 69.34% | 66.15% / 69.71% | 66.15% / 70.07% | 66.15% / 70.07% | own script |
| Die area, 1.6:1 | <= 40,912 um2 | 40,911.8 um2 | 40,911.8 um2 | 40,911.8 um2 | 40,911.8 um2 | `goals` |
| Size, with the 8 macros | as planned in specification 14.1 | 119,061 synthesized, 132,899 routed logic cells | 119,162 synthesized, 134,210 routed logic cells | 119,162 synthesized, 135,500 routed logic cells | 119,278 synthesized, 135,500 routed logic cells | `size`, `placement` |
| Static IR drop per rail, 3 mW per macro | <= 3% | VDD 1.75%, VSS 1.71% | VDD 1.75%, VSS 1.71% | VDD 1.75%, VSS 1.71% | VDD 1.75%, VSS 1.71% | `ir` |
| Power, quad-mode window of `workload`, TT | | 156.8 mW | 157.0 mW | 157.4 mW | 157.4 mW | `power` |
| Signal layers up to M7, supply up to M9 | | no signal wire above M7, supply pins on M9 | same | same | same | `routing` |
| Router violations, global routing overflow | 0 | 0, 0 | 0, 0 | 0, 0 | 0 on the routed nets [4] | own script, routing log |
| Coverage, lines / branches | >= 90% | 99.8% / 99.4% | 99.8% / 99.5% | 99.8% / 99.5% | 99.8% / 99.5% | `coverage` |
| Mutants caught | >= 85% / >= 70% | 28 of 30 / 20 of 20 | 28 of 30 / 20 of 20 | 28 of 30 / 20 of 20 | 28 of 30 / 20 of 20 | `mutants` |
| ECO: cells added / removed / resized / moved, nets rerouted | <= 1,600 / 168 / 0 / 0, <= 3,000 | | 1,479 / 168 / 0 / 0, 2,575 | 1,290 / 0 / 0 / 0, 648 (goals 1,402 / 0 / 0 / 0, 780) | 0 / 0 / 0 / 0, 34 (goals 0 / 0 / 0 / 0, 34) | `frozen`, `goals` |
| Views at a two-instance top | slack >= 0, within 10 ps of the block | all met, 8.6 ps at most | all met, 8.6 ps at most | all met, 9.1 ps at most | all met, 9.1 ps at most | own script |

[1] Corrected. The skew script reported 31.9 ps for release 1.0 because
it never read its own extraction back, so the timer saw no clock wires
(review table, E12). The figure is that of the corrected script on the
same layout, in run s09.

[2] The slowest clock edge of release 1.1 is at a new flop of bank H6,
`ga_metric[1]` of its threshold stage. The ECO puts each new flop on the
leaf of the nearest 1.0 flop, so the new flops of bank H6, placed close
together, loaded a few leaves. It is within the limit, and listed under
Closed and open.

[3] On a new path of ECO 2, the scan hop between the spare flops of
clusters r0c5 and r1c5, which the ECO's hold repair took to its 5 ps
margin on the flow's extraction. The worst hold of the 1.1 registers
is unchanged (6.75 ps before, 6.81 ps after on the flow's extraction,
run e03), and the worst setup path is that of 1.1 (run s11). ECO 3
leaves both worst paths as they are (run s13).

[4] ECO 3 routes its 34 nets in a scratch session with every other
wire held; the router's count is that of its violations on those nets,
and the final stage also checks their spacing to the clock trunks'
non-default rule, which the sign-off's routing check does not judge.

A first plan of ECO 2 (runs e02 and s10) lost 1.0 ps of setup and
0.9 ps of hold on 1.1 paths whose clock leaves had taken up to three
spare flops; the review of the change found it (G2), and the revised
stage above replaced it. The release run s12 repeated every 1.2
figure of the table.

Hold at FF lost 2.45 ps against 1.0, on a scan hop from bank H4 into the
new flop `ga_metric[23]` of bank H6, which hold repair brought to its
5 ps margin on the flow's extraction. Setup is unchanged: the worst
path is still the 1.0 path of the splitter's half-band stage.

## Closed and open

| Item | State |
|---|---|
| Release 1.3: `make signoff` of all four levels on a clean clone, with the ECO 3 sign-off under the release bars, then the 1.3 views check | done in two parts (s14, release commit 098d278): SIGNOFF PASS for all four levels, 59 steps passed (43 and 16; the own scripts and views on every level included), views within 9.1 ps, checksums of 1.0 to 1.2 as released and of 1.3 as e05. The first part (40ef8df) stopped at the ECO 3 sign-off, whose `files.synth` netlist no step had built (L11); 098d278 builds it in `make eco3`, and the remaining 16 steps passed in the same clone. Not yet run: `make signoff` of 098d278 in one piece. The CI dry run of 172e732 passed 44 of 44 |
| ECO 3 metal fix on the 1.2 spares | done (e05, s13): loss timeout of 2,048 cycles and `STATUS[9]`, 15 spares taken, no cell added, removed, moved or resized, 34 nets routed again on M2 to M4, masks M1 to M4 and V1 to V3 (`make eco3-masks`); `frozen` holds V4 to M9. Setup and hold at sign-off equal 1.2's; the fix's paths keep at least +101.3 ps of setup and +26.7 ps of hold on the core clock |
| Review of the ECO 3 change by a reviewer outside it | done: L1 (fix wires 24 nm beside a clock trunk with a 48 nm rule) and L2 (a selection not clearing the loss bit went unseen by the bench) are closed by the widened held clock wires with a spacing check and by a new case in the `lost` run; L3 to L5 closed in the reports and documents. K1 to K5, raised on the request, are carried in the review table |
| Power-on order of the resets (review table, L8) | open in the design of every release: the core reset must end only after the ring reset has acted (interface description, section 3.1), as the four-state run on the routed netlist showed; the integration notes state it |
| Spare reach after the fix | reported without a bar: the `arbiter` and `r5c6` clusters lack the kinds that the fix took and `ring` one flop, so the largest distance to a complete cluster rises from 25.4 to 37.5 um near the ring node |
| Release 1.2: `make signoff` of all three levels on a clean clone, with the ECO 2 sign-off under the release bars, then the 1.2 views check | done: SIGNOFF PASS for all three, own scripts 40 of 40, views within 9.1 ps (s12, commit 6eeb0b0). That run's register timing check is the version before the second review; the extended one passes on the same database (e03) |
| Review of the ECO 2 change by a reviewer outside it | done: worked fix (+44.0 ps routed), a ring-node sticky bit, spare hop hold, clusters beside macros, tie fanout and leaf loading showed no fault; the four medium findings G1 to G4 are closed in the review table by the revised stage (e03), a register timing check against 1.1 (`make eco2-endpoints`), reach by unit and routed arbiter cases. A second review, of the revised stage, found no high fault and raised J1 to J8: the register timing check now also judges scan inputs, ports and the spares' own hops (J1), the specification gives the gate budget of a spare state bit and the choice of spares for a multi-cell fix (J3, J6), and three low items stay open (J2 spare hops repaired to 5 ps, J4 unit cluster spacing 8.0 um after legalization, J5 the control-register rule) |
| Spare fixes at the arbiter's winner select | a spare gate at a register costs 27 to 34 ps of setup routed, so the five control registers with less slack at D (`winner[0]`, `winner[1]`, `winner_hot_q[0..2]`) can't take one there; a fix must take its term further up the cone (specification, section 20.7) |
| Whole sign-off of both levels, both modes, every corner, from a clean checkout | SIGNOFF PASS for `golay_sync` and `golay_sync_eco1`, the ECO with the release bars (s09); release 1.0 also s04, s05, s06 |
| ECO frozen layout | `frozen` passes: ports, pins, pin order, outline, placement and clock tree of 1.0 kept, with the 125 new flops listed as new sinks and the 168 dead cells as removed |
| Own scripts on both routed blocks | all pass (s09): slack, skew, utilization, SLVT, broadcasts, floorplan and scan rules, four-state reset, shift through 33 chains, equivalence, views, worst paths, cells by unit |
| Mutants | the two mutants that survive (16 and 28) are those of 1.0, argued in `runs/m02_mutants.rst` to make no difference at the ports; none lies in the ECO's logic |
| Clock tree structure (review item R10) | one tree with a skew bound; the planned equal-depth, always-enabled and cloned gates were not built |
| `rtl` check | part of the compare points rest on random simulation, as in 1.0; `equiv` proves the final netlist against the synthesized one in full |
| DRC | the deck runs on a draw of 89 of the die's 442 windows in every whole run, `--release` included. On 1.3 a second draw (`--seed 2`, 89 windows) also passed with 0 violations (s14 record); the overlap of the two draws was not worked out, and the rest of the die has not been run through the deck |
| Lag memories | typical-only black-box view, so their timing, power and IR drop are estimates |
| ECO clock leaves | ECO 1's new flops went on the leaf of the nearest 1.0 flop with no load balance, which raised the worst clock slew from 33.7 to 40.8 ps (limit 60). ECO 2 puts at most one spare flop on an ungated leaf, and the worst slew stayed at 40.8 ps (s11). A spare still moves its own leaf's clock by up to 3.8 ps at SS; only leaves whose 1.1 paths keep 30 ps of setup and 10 ps of hold take one |
| ECO changed-register search | finds registers that reach an added flop, and whole registers; a change that reaches none would be found only by the equivalence proof, which passed (review table, E10) |

## Building

`make` builds release 1.0 to its routed GDS, `make eco1` ECO 1 from
it (`build/eco1/`), `make eco2` ECO 2 from that (`build/eco2/`) and
`make eco3` ECO 3 from the 1.2 database (`build/eco3/`). `make handoff`
builds the views of the newest build, 1.3 (GDS, LEF, Liberty at SS and
FF, netlist, SPEF, SDC of both modes), into `build/handoff/` with a
manifest of their release and commit, `make handoff-1.2`,
`make handoff-1.1` and `make handoff-1.0` those of the earlier
releases, and `make views-check` times the 1.3 views at a two-instance
top. `make signoff` rebuilds all four levels from a clean checkout,
checks that 1.0 to 1.3 come out with the checksums of their release
runs (`signoff/released.md5`), and runs the whole sign-off of each
level and the project's scripts on each; give `SIGNOFF_ECO1_ARGS`,
`SIGNOFF_ECO2_ARGS` and `SIGNOFF_ECO3_ARGS` as `--release` for the
release bars on the ECOs. With eight sign-off jobs (`SIGNOFF_JOBS=8`)
all four levels took 4 hours 26 minutes on the present 15-core, 47 GB
machine, at most 33.6 GB in use (s14); with six, three levels took 4
hours 17 minutes (s12). `make
signoff-newest` signs off ECO 3 alone and checks the released levels by
checksum; it is for use between releases and gives no verdict on 1.0
to 1.2. `make eco3-wrong` runs the fifteen wrong RTL copies and the
1.1 bench against the 1.3 RTL, each of which must fail (about an hour,
outside CI).

`make ci`, which `.ci/run` calls, runs the functional checks of 1.0 and
1.1 and of 1.3, the 1.0 flow at full size to GDS with the early
sign-off and the checks on the placed, clock-tree and routed block, the
three ECO flows with their checks, the routed equivalence proofs of all
four, the register timing checks of 1.2 against 1.1 and of 1.3 against
1.2, the spare reach check, the 1.3 mask list and its failing 1.1 and
1.2 pair, the four-state reset run on the 1.3 netlist, the shift
simulations of 1.2 and 1.3, and `--only lock,design` of the ECO 2 and
ECO 3 configurations (the second with its bench). ECO 2 names the same
design and patched sources as ECO 1, so the ECO 1 bench serves both in
CI; ECO 3 changes the function and runs its own. The placed netlist's
equivalence, the 1.0 and 1.1 shift simulations and the views of every
release with their check run in `make signoff` alone. CI passed 44 of
44 in 59.8 minutes on a clean clone of commit 5593d3a with an empty
home folder, beside the whole sign-off run s13, and 44 of 44 in 55.3
minutes alone on a clean clone of 1539c79, and 44 of 44 in 41.0
minutes on a clean clone of 172e732 (after release 1.3), which is over
the aim of 30 minutes. It needs GNU `time` and `patch`, which `.ci/run`
installs when they are missing. Recipes run in bash with `pipefail`, so
a check piped into `tee` fails the step.

The project needs the installed `signoff` command (the sign-off), the
synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, OpenROAD for pictures, Verilator, Python 3 with
NumPy, and the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME`. Everything that names those four tools lives in `tools/`.
