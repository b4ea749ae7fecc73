# ==================================================================
# golay_sync.toml
# Sign-off configuration of the flat synchronizer block
# ==================================================================

include = "signoff/golay_sync.limits.toml"
design  = "design.json"
patience = 3

[files]
synth = "build/synth/golay_sync.v"
def   = "build/flow/final.def"
gds   = "build/flow/final.gds"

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
