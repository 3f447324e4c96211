# ============================================================================
# stage_route.tcl   Global and detailed routing, repair and fill
# ============================================================================

source $::env(FLOW_ROOT)/flow/lib/util.tcl

flow_open cts
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $route_adjustment

# ----------------------------------------------------------------------------
# Global route and repair on its wires
# ----------------------------------------------------------------------------

# The first global route only gives the repairs their wires. On CI's
# placement of commit a08a5b5 it ended with 10 gcells over capacity at a
# partition pin and the west channel's mouth, and stopped the stage
# (GRT-0116), where the route after the repairs and detailed routing left
# none and no DRC fault.
global_route -congestion_report_file $build_dir/reports/congestion.rpt -allow_congestion
estimate_parasitics -global_routing
flow_report global_route

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin

# A level that names a port buffer gets back, ahead of routing, the port
# buffers that the repairs took out, and the repair times them. Put back in
# the ECO instead, 451 of them at the top came after the last repair on
# global routes, and the ECO's routing left phv3_data[18] 11.8 ps short in
# sign-off (run t34).
if {[info exists route_port_buffer]} {
    source $flow_root/flow/lib/port_buffers.tcl
    eco_port_buffers {*}$route_port_buffer
    repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
}
flow_repair_hold $hold_route_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
flow_report global_route_repaired

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route \
    -bottom_routing_layer [lindex $signal_layers 0] \
    -top_routing_layer    [lindex $signal_layers 1] \
    -output_drc $build_dir/reports/route.drc \
    -verbose 1

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Placement blockages kept logic out of a level's channels. Fill must still
# cover every row, or the wells of the channel repeaters reach no tap.
foreach blockage [[ord::get_db_block] getBlockages] {
    odb::dbBlockage_destroy $blockage
}
filler_placement $filler_masters
global_connect
check_placement -verbose

flow_extract
flow_save route
flow_report route
