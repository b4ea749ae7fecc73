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

![Placed block](runs/placed.png)

The block is **not signed off**. It has been synthesized, placed,
scan-stitched and given its clock trees at full size. Routing and the
whole sign-off run are still to come, and the open items stand in
`signoff/pending`.

## Targets and results

The figures below come from the runs named in the last column, whose
records are in `runs/`.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock, func setup at SS, 5% OCV, after placement | 710 ps, WNS >= 0 | +16.0 ps | r05, 65dceeb |
| Hold at FF, after the clock tree (placement parasitics) | >= 0 | +5.4 ps | r05, 65dceeb |
| Setup at SS, after the clock tree (placement parasitics) | >= 0 | +11.5 ps | r05, 65dceeb |
| Setup / hold uncertainty | 21 / 8 ps | in both mode constraints | e127339 |
| Sustained output rate (`bench_out_gsps`) | >= 7.04 Gsps | 7.042 | bench `workload`, 367c17b |
| Detection latency (`bench_detect_latency_cycles`) | <= 36 cycles | 22 | bench `workload`, 367c17b |
| Starting utilization | 66% | 66.2% at the scan stage, 67.5% placed | r03, e127339 |
| Aspect ratio | about 1.6:1 | 1.60 (core 250.3 x 156.3 um) | r03, e127339 |
| Planned size | 82,000 placed cells | 119,069 synthesized, 124,819 placed, 130,519 after the clock tree | r01, r05 |
| SLVT share | <= 28% | 8.1% after the clock tree | r05, 65dceeb |
| Both broadcasts single-cycle, no exception | slack >= 0 | +55.4 ps (`afe_q`, 428 ends), +107.0 ps (`commit_q`, 8,706 ends), placed | r05, 65dceeb |
| Skew in the core domain | <= 60 ps | 14.7 ps (placement parasitics, not routed) | r05, 65dceeb |
| Static IR drop per rail | <= 3% | not measured by sign-off yet | |
| Signal layers M1 to M7, supply M8 and M9 | | set in the flow, not yet routed | |

## Closed and open

| Item | State |
|---|---|
| Specification, interface, integration notes, review table | written |
| Reference model and its self-checks (R1 correlator test) | passing |
| Full-size RTL at `CHANNELS` = 4, elaborates at 2 | done |
| Top-level testbench, eleven runs, on the RTL | passing (sign-off `bench`) |
| Coverage, 90% lines and branches | passing (sign-off `coverage`) |
| Mutants | 26 of 30 and 20 of 20 caught (sign-off `mutants`); the four survivors are explained in `runs/m01_mutants.rst` |
| `CHANNELS` = 2 input-phase test, four-state reset test | passing |
| Synthesis and placement on the designed floorplan | done |
| Early sign-off (SDC, constrained endpoints, exceptions, taps) | passing on the placed DEF |
| Equivalence of the placed netlist with the RTL | proved (r03) |
| Cell count against the planned 82,000 | open: 4 channels give 126,509 placed cells, 2 channels about 60,000 (r02), and 4 channels exceed the sign-off machine's capacity of about 110,000 synthesized cells |
| Clock trees | built with placement parasitics (r04); the plan's gate structure is not followed, see the review table |
| Scan chains, 32 on core_clk and one on ring_clk, shift simulation through every chain | done (r05) |
| Routing, GDS, whole sign-off | not started |

## Building and testing

The test command is

    make ci

which `.ci/run` calls. It runs the model's self-checks, the sign-off
command's lock, design, bench and mutant checks, the two own
simulations, synthesis and placement at full size, the early sign-off
on the placed block, the floorplan, broadcast and slack checks, the
equivalence proof of the placed netlist, the shift simulation through
every scan chain, and the clock tree stage with its skew and slack
checks. Both layout stages stop on a supply net that is not in one
piece. `make place` builds the placed
database alone, and `make signoff` runs the whole sign-off.

The project needs the installed `signoff` command (the sign-off), the
synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, OpenROAD for pictures, Verilator, Python 3 with
NumPy, and the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME`. Everything that names those four tools lives in `tools/`.
