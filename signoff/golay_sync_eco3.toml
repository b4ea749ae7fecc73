# ==================================================================
# golay_sync_eco3.toml
# Sign-off configuration of ECO 3 on the synchronizer block
# ==================================================================

include = "signoff/golay_sync_eco3.limits.toml"
design  = "eco/eco3/design.json"
patience = 3

# The netlist is the patched RTL synthesized with the settings of
# release 1.1, which the spare-built logic of the layout is proved
# against. The layout is the metal fix made on the routed 1.2 database.
[files]
synth = "build/eco3/synth/golay_sync.v"
def   = "build/eco3/flow/final.def"
gds   = "build/eco3/flow/final.gds"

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
# Frozen release 1.2 layout
# ------------------------------------------------------------------

# The fix routes its nets on M1 to M4, so the layers from V4 up hold
# every wire, via and strap of 1.2: the clock trunks on M5 to M7 and
# the supply grid on M5 to M9.
[frozen]
start  = "build/eco3/start/golay_sync.def"
keep   = ["base_layers", "placement", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "ECO 3 is a metal-only fix on the routed 1.2 block: the spares that it takes were placed in 1.2, and every cell, filler, port, pin, clock tree sink and the outline stay as they are"

# ------------------------------------------------------------------
# ECO goals
# ------------------------------------------------------------------

# A metal fix adds, removes, resizes and moves no cell.
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# The stage routes again only the nets whose pins changed, with every
# other wire held as fixed metal, so the trial's 34 nets are the whole
# figure: 13 new nets of the taken spares, the 2 QN nets of the taken
# flops, 5 tie nets of three clusters, and 14 nets of 1.2 that the fix
# reads or whose loads it moves.
[[goal]]
figure = "nets_rerouted"
max    = 34
