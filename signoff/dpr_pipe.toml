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

# The budgets of constraints/dpr_pipe.budget.tcl (plan, section 5.4): the
# least of them for every port, and each group's own after it. The SDC must
# give each port at least its budget.

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.170]
output_ns = [0.0, 0.170]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "phv_valid"
modes     = ["func"]
input_ns  = [0.0, 0.332]

[[timing.port]]
name      = "phv_last"
modes     = ["func"]
input_ns  = [0.0, 0.332]

[[timing.port]]
name      = "phv_data*"
modes     = ["func"]
input_ns  = [0.0, 0.487]

[[timing.port]]
name      = "phv_hv*"
modes     = ["func"]
input_ns  = [0.0, 0.487]

[[timing.port]]
name      = "phv_tenant*"
modes     = ["func"]
input_ns  = [0.0, 0.487]

[[timing.port]]
name      = "phv_tag*"
modes     = ["func"]
input_ns  = [0.0, 0.487]

[[timing.port]]
name      = "phv_ready"
modes     = ["func"]
output_ns = [0.0, 0.395]

[[timing.port]]
name      = "bo_credit"
modes     = ["func"]
input_ns  = [0.0, 0.383]

[[timing.port]]
name      = "bo_valid"
modes     = ["func"]
output_ns = [0.0, 0.329]

[[timing.port]]
name      = "bo_last"
modes     = ["func"]
output_ns = [0.0, 0.329]

[[timing.port]]
name      = "bo_bytes*"
modes     = ["func"]
output_ns = [0.0, 0.409]

[[timing.port]]
name      = "bo_tag*"
modes     = ["func"]
output_ns = [0.0, 0.409]

[[timing.port]]
name      = "bo_data*"
modes     = ["func"]
output_ns = [0.0, 0.409]

[[timing.port]]
name      = "bo_up"
modes     = ["func"]
output_ns = [0.0, 0.409]

[[timing.port]]
name      = "cfg_req_valid"
modes     = ["func"]
input_ns  = [0.0, 0.281]

[[timing.port]]
name      = "cfg_req_write"
modes     = ["func"]
input_ns  = [0.0, 0.387]

[[timing.port]]
name      = "cfg_req_addr*"
modes     = ["func"]
input_ns  = [0.0, 0.387]

[[timing.port]]
name      = "cfg_req_wdata*"
modes     = ["func"]
input_ns  = [0.0, 0.387]

[[timing.port]]
name      = "cfg_rsp*"
modes     = ["func"]
output_ns = [0.0, 0.415]

[[timing.port]]
name      = "test_mode"
modes     = ["func"]
input_ns  = [0.0, 0.213]

[[timing.port]]
name      = "scan_en"
modes     = ["func"]
input_ns  = [0.0, 0.213]

[[timing.port]]
name      = "scan_in*"
modes     = ["func"]
input_ns  = [0.0, 0.213]

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.213]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "scan_in*"
modes     = ["shift"]
input_ns  = [0.0, 6.0]

[[timing.port]]
name      = "scan_out*"
modes     = ["shift"]
output_ns = [0.0, 6.0]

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

# Release 1.1: below the cell area and power of release 1.0 (run r2)
[[goal]]
figure = "cell_area_um2"
max = 10622.8

[[goal]]
figure = "power_mw"
max = 232.2
