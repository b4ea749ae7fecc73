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
