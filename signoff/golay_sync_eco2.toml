# ==================================================================
# golay_sync_eco2.toml
# Sign-off configuration of ECO 2 on the synchronizer block
# ==================================================================

include = "signoff/golay_sync_eco2.limits.toml"
design  = "eco/design.json"
patience = 3

# The function is that of release 1.1, so the design, its patched
# sources and the netlist are those of ECO 1. The layout is the spare
# ECO made from the routed 1.1 database.
[files]
synth = "build/eco1/synth/golay_sync.v"
def   = "build/eco2/flow/final.def"
gds   = "build/eco2/flow/final.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement and are off in functional mode"

# ------------------------------------------------------------------
# Power
# ------------------------------------------------------------------

# The quad-mode window of the workload, where every bank, estimator
# and the derotator run at once, gives the power for the drop.
[power]
workload = "test=workload"
from_ns  = "power_from_ns"
to_ns    = "power_to_ns"

# ------------------------------------------------------------------
# Clock domain crossings
# ------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_core_reset.stage1_q"]
reason = "asynchronous core reset pin, sampled by its own two-stage synchronizer for assertion and release"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
to     = ["u_ring_reset.stage1_q"]
reason = "asynchronous ring reset pin, sampled by its own two-stage synchronizer for assertion and release"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core_config.core_up", "u_ring_node.seen_down",
          "u_ring_node.u_cfg_send.req", "u_core_config.u_cfg_receive.ack",
          "u_core_config.u_stat_send.req", "u_ring_node.u_stat_receive.ack"]
reason = "level signals of the core ready exchange and of the two four-phase handshakes, each into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.cfg_data"]
to     = ["u_core_config.command_q", "u_core_config.qual_q", "u_core_config.thresh", "u_core_config.track"]
reason = "configuration words held by the ring node while cfg_req is high; the core loads them on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_core_config.status_q"]
to     = ["u_ring_node.core_status", "u_ring_node.core_peak"]
reason = "status and peak metric held by the core while its request is high; the ring node loads them on the synchronized request"

# ------------------------------------------------------------------
# Frozen release 1.1 layout
# ------------------------------------------------------------------

[frozen]
start  = "build/eco2/start/golay_sync.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
reason = "ECO 2 adds tied-off spare cells on the routed 1.1 block, which keeps its ports, pins, outline, placement, clock tree and logic; the exceptions are the spare flops, which are new registers and new sinks of the trees, and the 1.1 flops whose scan input now comes from a spare segment"
except = [
    "spare_*",
    "u_ring_node.thresh_q[55]$_DFFE_PP_",
    "g_hyp[6].g_used.u_bank.stage[2].u_stage.u_delay_line.tap[1].stored_q[2]$_DFF_P_",
    "g_hyp[4].g_used.u_estimator.acc_b1_re[4]$_SDFF_PP0_",
    "u_arbiter.pair_im_q[42]$_SDFFE_PP0P_",
    "g_hyp[2].g_used.u_lag.data_d3[19]$_SDFF_PP0_",
    "u_derotator.rotate[1].u_lane.sine_q[4]$_SDFF_PP0_",
    "g_hyp[6].g_used.u_bank.stage[7].u_stage.u_delay_line.tap[37].stored_q[7]$_DFF_P_",
    "g_hyp[4].g_used.u_bank.u_quantizer.out_word[15]$_SDFF_PP0_",
    "g_hyp[0].g_used.u_lag.data_d3[6]$_SDFF_PP0_",
    "g_hyp[1].g_used.u_bank.stage[7].u_stage.u_delay_line.tap[0].stored_q[8]$_DFF_P_",
    "g_hyp[3].g_used.u_bank.stage[7].u_stage.u_delay_line.tap[7].stored_q[15]$_DFF_P_",
    "g_hyp[6].g_used.u_bank.stage[8].u_stage.u_delay_line.tap[111].stored_q[17]$_DFF_P_",
    "g_hyp[4].g_used.u_bank.stage[6].u_stage.pipeline.b_q[41]$_SDFF_PP0_",
    "g_hyp[5].g_used.u_bank.stage[7].u_stage.u_delay_line.tap[52].stored_q[12]$_DFF_P_",
    "g_hyp[5].g_used.u_bank.stage[2].u_stage.pipeline.a_q[40]$_SDFF_PP0_",
    "g_hyp[3].g_used.u_bank.stage[7].u_stage.pipeline.b_q[42]$_SDFF_PP0_",
]

# ------------------------------------------------------------------
# ECO goals
# ------------------------------------------------------------------

# The plan fixes the spares at 1,260 cells (63 clusters of 20). Hold
# repair may add one buffer on each of the 142 new scan hops (126 spare
# flops and 16 rewired 1.1 flops). The trial added 30.
[[goal]]
figure = "cells_added"
max    = 1402

# Spares replace fillers only, and fillers are not logic cells.
[[goal]]
figure = "cells_removed"
max    = 0

# Every 1.1 cell is locked through the stage.
[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# The stage routes the 480 nets whose pins changed (ties, spare
# clocks, scan and enable nets). Hold repair and the router's moves of
# neighbours add the rest, 168 nets in the trial. The bound keeps a
# fifth over the trial's 648, the margin that ECO 1 kept.
[[goal]]
figure = "nets_rerouted"
max    = 780
