# golay_sync

`golay_sync` is the channel-bonded Golay preamble synchronizer of a
60 GHz 802.11ay receive chain. It takes a four-channel capture of five
8-bit I/Q samples per cycle (7.04 Gsps), splits it into four single
channels and two bonded pairs, correlates seven hypotheses with the
Ga/Gb Golay pairs of length 128, 256 and 512, estimates the carrier
offset from eight 128x64 lag memories, decides between bonded and
single-channel reception and sends the derotated winning stream to the
demodulator. It is built flat on ASAP7 at 1.408 GHz (710 ps). The
folder `doc/` holds the specification, the interface description of its
ports and registers, the integration notes and the design review table.

![Routed block](runs/routed.png)

The block is routed to GDS at full size and **signed off**: the
recording run s02 of the whole sign-off gave SIGNOFF PASS, in both
modes (`func` and `shift`) at every corner, at commit dced5f3 (the
layout of run r06). The first whole run (s01), on the same inputs,
passed every check but `record`, for want of the figures row that s02
then wrote to `runs/signoff.csv`. The plain run s03 (`make signoff`),
at commit e001a94 with that row committed, gave SIGNOFF PASS with all
29 checks, `record` included. The items that stay open stand in the
table below.

**RTL freeze.** The RTL is frozen at commit 367c17b, the RTL that every
run from r03 on, the routed block and the whole sign-off used. No
report of the routed block called for an RTL change. A later change
needs a reason from a report, a review or a failing test, named in its
commit.

## Targets and results

The figures below come from the runs named in the last column, whose
records are in `runs/`: r06 is the project's own timing and scripts on
the routed, extracted block, s01 and s02 the sign-off command on the
same layout, with equal figures. The block is flat, so sign-off timing is flat timing.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock, func setup at SS, 5% OCV, routed | 710 ps, WNS >= 0 | +14.3 ps (sign-off), +9.5 ps (own flow) | s01 and r06, b31fbc9 |
| Hold, func and shift, routed | >= 0 | +7.95 ps at FF (sign-off), +7.9 ps (own flow) | s01 and r06, b31fbc9 |
| Shift mode setup at SS, 5 ns | >= 0 | +428.6 ps | s01, b31fbc9 |
| Setup / hold uncertainty | 21 / 8 ps | in both mode constraints | e127339 |
| Sustained output rate (`bench_out_gsps`) | >= 7.04 Gsps | 7.042 | s01, RTL 367c17b |
| Detection latency (`bench_detect_latency_cycles`) | <= 36 cycles | 22 | s01, RTL 367c17b |
| Starting utilization (scan stage) | 66% | 66.15% | r06, b31fbc9 |
| Final utilization | <= 75% | 69.34% | r06, b31fbc9 |
| Aspect ratio | about 1.6:1 | 1.60 (core 250.3 x 156.3 um) | r03, e127339 |
| Planned size | 82,000 placed cells | 119,069 synthesized, 132,899 logic cells routed | r01, r06 |
| SLVT share | <= 28% | 8.0% of 132,899 cells | r06, b31fbc9 |
| Both broadcasts single-cycle, no exception | slack >= 0 | +54.6 ps (`afe_q`, 428 ends), +116.7 ps (`commit_q`, 8,706 ends), routed | r06, b31fbc9 |
| Skew in the core domain, routed | <= 60 ps | 31.9 ps over 42,836 register clock pins | r06, b31fbc9 |
| Clock slew at TT | <= 60 ps | 33.7 ps | s01, b31fbc9 |
| Power, quad-mode window of `workload`, TT | | 156.8 mW, lag memories at 3 mW each | s01, b31fbc9 |
| Static IR drop per rail, fed at the M9 pins | <= 3% | VDD 1.75%, VSS 1.71% | s01, b31fbc9 |
| Signal layers M2 to M7, supply M8 and M9 | | 0 nets above M7, 0 supply above M9 | s01, b31fbc9 |
| Router violations, global routing overflow | 0 | 0, 0 | r06, b31fbc9 |
| Lines / branches covered | >= 90% | 99.8% / 99.4% | s01, RTL 367c17b |

The power window is the part of the `workload` run in quad mode, where
all seven banks, the estimators and the derotator run at once; the
testbench prints its bounds as `power_from_ns` and `power_to_ns`
(15,344 to 17,169 ns).

## Closed and open

| Item | State |
|---|---|
| Specification, interface, integration notes, review table | written |
| Reference model and its self-checks (R1 correlator test) | passing |
| Full-size RTL at `CHANNELS` = 4, elaborates at 2 | done, frozen at 367c17b |
| Top-level testbench, eleven runs, on the RTL and both netlists | passing (sign-off `bench`, `gatesim`) |
| Coverage, 90% lines and branches | passing (sign-off `coverage`, in CI) |
| Mutants | 26 of 30 and 20 of 20 caught (sign-off `mutants`); the four survivors, described in `runs/m01_mutants.rst`, are caught by no test yet |
| `CHANNELS` = 2 input-phase test, four-state reset test | passing |
| Synthesis, placement, scan, clock trees, routing, fill, GDS | done at full size (r06) |
| Equivalence of the placed and the routed netlist with the RTL | proved by the project's script (r03, r06) and by sign-off `equiv` (s01); sign-off `rtl` leaves 1,813 of 130,648 points to random simulation |
| Scan chains, 32 on core_clk and one on ring_clk, shift simulation through every chain | done on the routed netlist |
| Whole sign-off, both modes, every corner | SIGNOFF PASS (s02, recording run, and s03, plain run); s01 failed only `record`, which had no figures row yet |
| Hand-off views (`make handoff`) | abstract, netlist, SDC of both modes, SPEF, GDS, SS and FF timing models, each corner in its own session |
| Cell count against the planned 82,000 | open: 4 channels give 132,899 routed logic cells, 2 channels about 60,000 (r02); the choice of `CHANNELS` for the block is open |
| Clock tree structure (review item R10) | open: one tree over the whole clock network with a skew bound, not the planned gates at equal depth, always-enabled gates and cloned gates; skew 31.9 ps meets the 60 ps that R10 is covered by (see the review table) |
| DRC deck | the sign-off command ran it on a draw of 89 of the die's 442 windows (s03), and on a second draw of 89 (seed 2), both clean; the rest of the die has not been run through the deck |

## Building and testing

The test command is

    make ci

which `.ci/run` calls. It runs the model's self-checks, the sign-off
command's lock, design, bench, coverage and mutant checks, the two own
simulations, the whole flow at full size from synthesis through
detailed routing, fill and the merged GDS, the early sign-off on the
placed block, the floorplan, broadcast, slack, skew, utilization and
SLVT checks, the router violation count, the equivalence proofs of the
placed and the routed netlists, and the shift simulation through every
scan chain of the routed netlist. Both layout stages stop on a supply
net that is not in one piece. `make` builds the routed GDS,
`make handoff` the hand-off views, and `make signoff` runs the whole
sign-off, which takes about 70 minutes at six cores and is not part of
CI. CI itself took 27 minutes on a clean clone of commit 9ae0f15 with an
empty home folder (16 of 16 checks passed).

The project needs the installed `signoff` command (the sign-off), the
synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, OpenROAD for pictures, Verilator, Python 3 with
NumPy, and the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME`. Everything that names those four tools lives in `tools/`.
