# ============================================================================
# chixoy_dpr.toml   Sign-off configuration of the subsystem top
# ============================================================================

include  = "signoff/chixoy_dpr.limits.toml"
design   = "designs/chixoy_dpr.json"
patience = 4

[files]
synth = "build/chixoy_dpr/synth/chixoy_dpr.v"
def   = "build/chixoy_dpr/final/chixoy_dpr.def"
gds   = "build/chixoy_dpr/final/chixoy_dpr.gds"

[[mode]]
name = "func"
sdc  = ["constraints/chixoy_dpr.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/chixoy_dpr.shift.sdc"]

[[macro]]
name  = "dpr_pipe"
lef   = "build/dpr_pipe/views/dpr_pipe.lef"
gds   = "build/dpr_pipe/final/dpr_pipe.gds"
lib   = { slow = "build/dpr_pipe/views/dpr_pipe_SS.lib", typical = "build/dpr_pipe/views/dpr_pipe_TT.lib", fast = "build/dpr_pipe/views/dpr_pipe_FF.lib" }

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[macro]]
name  = "fakeram7_256x34"
model = ["tb/models/fakeram7_256x34.v"]

[[crossing]]
scheme = "reset"
from   = ["rst_n", "axi_aresetn"]
reason = "asynchronous reset inputs, each synchronized in its own clock domain"

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, chains and lockup latches are stitched after the floorplan"
