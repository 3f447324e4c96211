# ============================================================================
# stage_eco.tcl   Scripted changes on the routed database
# ============================================================================

source $::env(FLOW_ROOT)/flow/lib/util.tcl

flow_open route
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
flow_extract
flow_report eco_start

# ----------------------------------------------------------------------------
# Net signatures before the change
# ----------------------------------------------------------------------------

# A net is routed again when any of its pins changed or moved.
proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]@[[$iterm getInst] getLocation]
    }
    foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
    lsort $pins
}

set signatures {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    dict set signatures [$net getName] [net_signature $net]
}

# ----------------------------------------------------------------------------
# Changes of the level
# ----------------------------------------------------------------------------

remove_fillers
global_route -start_incremental
source $flow_root/flow/$level/eco.tcl
detailed_placement

set changed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $signatures $name] && [dict get $signatures $name] eq [net_signature $net]} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    incr changed
}
puts "eco: $changed nets changed and routed again"
global_route -end_incremental

# ----------------------------------------------------------------------------
# Route and fill again
# ----------------------------------------------------------------------------

detailed_route \
    -bottom_routing_layer [lindex $signal_layers 0] \
    -top_routing_layer    [lindex $signal_layers 1] \
    -output_drc $build_dir/reports/eco.drc \
    -verbose 1
filler_placement $filler_masters
global_connect
check_placement -verbose

flow_extract
flow_save eco
flow_report eco
