# ============================================================================
# stage_floorplan.tcl   Floorplan, power grid and scan flops
# ============================================================================

source $::env(FLOW_ROOT)/flow/lib/util.tcl
source $flow_root/flow/lib/scan.tcl

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

flow_read_lefs
flow_read_libraries
read_verilog $::env(SYNTH_NETLIST)
link_design $design_name
flow_read_constraints
set_dont_use $dont_use_cells

# ----------------------------------------------------------------------------
# Die, memories, pins, taps and grid of the level
# ----------------------------------------------------------------------------

source $flow_root/flow/$level/floorplan.tcl
source $flow_root/flow/$level/grid.tcl

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

scan_replace_flops
global_connect

flow_save floorplan
flow_report floorplan
