# ============================================================================
# stage_place.tcl   Global placement, scan chains and design repair
# ============================================================================

source $::env(FLOW_ROOT)/flow/lib/util.tcl
source $flow_root/flow/lib/scan.tcl

flow_open floorplan
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $route_adjustment

# ----------------------------------------------------------------------------
# Scan chains from a first placement
# ----------------------------------------------------------------------------

# The chains are stitched by location, so the cells need places first. The
# timing-driven placement below starts again from the stitched netlist, so
# that the links pull their flops together: stitched after it instead, the
# chains took 49,679 um of wire in the partition against 35,073 um, and
# 103,977 um against 49,479 um at the top (runs p18 and t32). A level with
# chains of its own through hardened blocks stitches them itself.
global_placement -density $place_density -skip_routability
set level_chains $flow_root/flow/$level/chains.tcl
if {[file exists $level_chains]} {
    source $level_chains
    scan_stitch_top
} else {
    scan_stitch_chains $scan_chain_count $scan_strip_um
}

# ----------------------------------------------------------------------------
# Timing-driven placement
# ----------------------------------------------------------------------------

# A buffer at each port, so that every port sees one known cell.
buffer_ports
global_placement -timing_driven -routability_driven -density $place_density \
    -keep_resize_below_overflow $place_keep_resize
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Design repair
# ----------------------------------------------------------------------------

repair_design
repair_tie_fanout -separation 1.0 [lindex $tie_high 0]/[lindex $tie_high 1]
repair_tie_fanout -separation 1.0 [lindex $tie_low 0]/[lindex $tie_low 1]
detailed_placement
optimize_mirroring
check_placement -verbose
scan_link_length

estimate_parasitics -placement
flow_save place
flow_report place
