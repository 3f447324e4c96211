# ============================================================================
# dpr_pipe.toml   Sign-off configuration of the pipe partition
# ============================================================================

include = "signoff/dpr_pipe.limits.toml"
design  = "designs/dpr_pipe.json"
patience = 3

[files]
synth = "build/dpr_pipe/synth/dpr_pipe.v"
def   = "build/dpr_pipe/final/dpr_pipe.def"
gds   = "build/dpr_pipe/final/dpr_pipe.gds"

[[mode]]
name = "func"
sdc  = ["constraints/dpr_pipe.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dpr_pipe.shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets of the partition, from the top's station registers
# ----------------------------------------------------------------------------

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.213]
output_ns = [0.0, 0.213]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[macro]]
name  = "fakeram7_256x34"
model = ["tb/models/fakeram7_256x34.v"]

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are stitched after the floorplan"

[[allow]]
what   = "unread_input"
names  = ["cfg_req_wdata[27]", "cfg_req_wdata[28]", "cfg_req_wdata[29]", "cfg_req_wdata[30]", "cfg_req_wdata[31]", "test_mode"]
reason = "node writes ignore write-data bits 31:27 (interface specification, section 3.7); the partition has no clock gate for test_mode to hold open"
