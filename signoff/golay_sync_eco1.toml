# ==================================================================
# golay_sync_eco1.toml
# Sign-off configuration of ECO 1 on the synchronizer block
# ==================================================================

include = "signoff/golay_sync_eco1.limits.toml"
design  = "eco/design.json"
patience = 3

# The patched RTL, resynthesized by the release's script, and the ECO
# layout made from the routed 1.0 database
[files]
synth = "build/eco1/synth/golay_sync.v"
def   = "build/eco1/flow/final.def"
gds   = "build/eco1/flow/final.gds"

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
# Frozen release 1.0 layout
# ------------------------------------------------------------------

# The start is the final DEF of release 1.0, copied aside with its
# checksum before the ECO stage runs.
# The new flops join the trees at existing leaves, so they are listed as
# added sinks. The removed cells are the dead gates and repair buffers
# of the old data cones of the rewired flops, as the ECO stage lists
# them in build/eco1/flow/1_edit_removed.txt (trial run e01).
[frozen]
start  = "build/eco1/start/golay_sync.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "ECO 1 adds the PEAK register on the routed 1.0 block, which keeps its ports, pins, outline, placement and clock tree; the exceptions are the 125 new flops as new sinks of the core and ring trees, and the 168 dead cells swept from the old cones"
except = [
    "g_hyp[6].g_used.u_bank.u_lane_select.ga_metric*",
    "g_hyp[6].g_used.u_bank.u_threshold.ga_metric*",
    "u_arbiter.hyp[6].used.u_tracker.metric*",
    "u_arbiter.peak*",
    "u_core_config.status_q*",
    "u_ring_node.core_peak*",
    "_177867_", "_177868_", "_177869_", "_177870_", "_177871_", "_177872_",
    "_177873_", "_198716_", "_190839_", "_190986_", "_190958_", "_177341_",
    "_177344_", "_177346_", "_177483_", "_177488_", "_190814_", "_190817_",
    "_190821_", "_190824_", "_190828_", "_190833_", "_190946_", "_177865_",
    "_177864_", "rebuffer4320", "_198715_", "_169140_", "_190838_",
    "_169141_", "_190985_", "_169142_", "_190957_", "_165129_", "_177340_",
    "_177342_", "rebuffer4330", "_177343_", "_155503_", "_165131_",
    "_177345_", "_155535_", "rebuffer4334", "_177482_", "rebuffer4336",
    "_177487_", "_190813_", "rebuffer4338", "_190816_", "rebuffer4340",
    "_190820_", "rebuffer4342", "_190823_", "rebuffer4344", "rebuffer4346",
    "_190827_", "_169138_", "_190832_", "_169139_", "_190945_", "_190786_",
    "_190837_", "_190984_", "_177166_", "_177336_", "_155004_", "_177339_",
    "_177337_", "_177334_", "_155539_", "_177481_", "_177486_", "_190812_",
    "_190815_", "_190819_", "_190822_", "_190826_", "_190831_", "_190944_",
    "_190943_", "_190785_", "_190836_", "_190983_", "_177165_", "_155005_",
    "_177338_", "_155506_", "_155538_", "_177480_", "_177485_", "_177489_",
    "_177306_", "_177490_", "_177491_", "_177308_", "_177492_", "_190818_",
    "_177494_", "_177315_", "_177495_", "_190825_", "_190830_", "_155546_",
    "_190942_", "_177327_", "rebuffer4246", "_177479_", "_155522_",
    "_155515_", "_155532_", "_190835_", "_190841_", "_177335_", "_155003_",
    "_177161_", "_177164_", "_155537_", "_155542_", "_177484_", "_155541_",
    "_155543_", "_155553_", "_177312_", "_177311_", "_177493_", "_177310_",
    "_177496_", "_177316_", "_177497_", "_190829_", "_190845_", "_155519_",
    "rebuffer4020", "_190834_", "_177332_", "_190840_", "_177162_",
    "_177163_", "_177160_", "_177309_", "_177320_", "_177319_", "_177498_",
    "_155554_", "_177330_", "_177328_", "_177159_", "_177499_", "_155526_",
    "_155512_", "_155514_", "_155552_", "_155521_", "rebuffer4021",
    "_177318_", "_155524_", "_177329_", "_155549_", "_155550_", "_155510_",
    "_155530_", "_155551_", "_155528_", "_155548_", "_155529_", "_155517_",
    "_155547_", "rebuffer4245"
]

# ------------------------------------------------------------------
# ECO goals
# ------------------------------------------------------------------

# From the trial ECO (run e01) and the reason for each figure. The
# patch itself adds 1,293 cells (1,168 cone cells and 125 flops) and
# repair adds buffers on the new paths and hops, so 1,600 leaves room
# for repair alone. The dead cones are fixed by the netlists. No 1.0
# cell may be resized or moved. Routing takes the 2,500 or so nets whose
# pins changed and the neighbours that the router moves for them.
[[goal]]
figure = "cells_added"
max    = 1600

[[goal]]
figure = "cells_removed"
max    = 168

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 3000
