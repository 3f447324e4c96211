# ============================================================================
# stage_final.tcl   Final database, netlist and constraints
# ============================================================================

source $::env(FLOW_ROOT)/flow/lib/util.tcl

flow_open eco
set final_dir $build_dir/final
file mkdir $final_dir

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

write_db  $final_dir/$design_name.odb
write_def $final_dir/$design_name.def
file copy -force $final_dir/$design_name.odb $build_dir/final.odb

# ----------------------------------------------------------------------------
# Netlist and constraints
# ----------------------------------------------------------------------------

# Taps and fill carry no logic and have no simulation model.
set physical_only [lsort -unique [concat $tap_master $filler_masters]]
write_verilog -remove_cells $physical_only $final_dir/$design_name.v
write_sdc -no_timestamp $final_dir/$design_name.sdc

# ----------------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------------

flow_extract
flow_report final
