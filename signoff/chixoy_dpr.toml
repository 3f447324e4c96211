# ============================================================================
# chixoy_dpr.toml   Sign-off configuration of the subsystem top
# ============================================================================

# The bump feed points follow the die, so the floorplan writes them.
include  = ["signoff/chixoy_dpr.limits.toml", "build/chixoy_dpr/bumps.toml"]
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

# In shift mode the clock at axi_clk is a copy of scan_clk, so that the
# transfers between the two trees carry the 20 ps pin skew.
[[timing.clock]]
name           = "scan_axi_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.021]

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
hold   = { scan_en = 0, test_mode = 0, "u_pipe*/scan_in*" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, chains and lockup latches are stitched after the floorplan; the partitions' scan inputs then come from the spine's share of each chain and are read only in shift mode"

[[timing.port]]                # north edge in shift: the functional budget
name = "phv*"
modes = ["shift"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]                # south edge in shift: the functional budget
name = "bo*"
modes = ["shift"]
input_ns = [0.0, 0.250]
output_ns = [0.0, 0.250]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]                # west edge in shift: the functional budget
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.0, 0.700]
output_ns = [0.0, 0.700]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]                # scan and test ports in func, where they are static
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.100]
output_ns = [0.0, 0.100]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]                # clocks, resets and test controls: driver only
name = "clk"
driver = "BUFx4_ASAP7_75t_R"
[[timing.port]]
name = "axi_clk"
driver = "BUFx4_ASAP7_75t_R"
[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_R"
[[timing.port]]
name = "axi_aresetn"
input_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_R"
[[timing.port]]
name = "test_mode"
driver = "BUFx4_ASAP7_75t_R"
[[timing.port]]
name = "scan_en"
input_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_R"

[[allow]]
what   = "unread_input"
names  = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awprot", "s_axi_arprot"]
reason = "the slave ignores address bits 1:0 and the protection type (interface specification, section 4.4)"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches (DLLx1) where a scan chain passes between the spine's and a partition's clock trees, or between the core and AXI trees"

# Release 1.1: below the cell area and power of release 1.0 (run r2)
[[goal]]
figure = "cell_area_um2"
max = 10150.6

[[goal]]
figure = "power_mw"
max = 961.7
