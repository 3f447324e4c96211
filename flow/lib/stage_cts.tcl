# ============================================================================
# stage_cts.tcl   Clock tree and timing repair behind it
# ============================================================================

source $::env(FLOW_ROOT)/flow/lib/util.tcl
source $flow_root/flow/lib/clock.tcl
source $flow_root/flow/lib/scan.tcl

flow_open place
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# ----------------------------------------------------------------------------
# Clock tree of the level
# ----------------------------------------------------------------------------

source $flow_root/flow/$level/clock.tcl
detailed_placement
scan_order_by_leaf

flow_clock_tree_built
estimate_parasitics -placement
report_clock_skew -digits 1 > $build_dir/reports/cts.skew

# ----------------------------------------------------------------------------
# Setup repair at the slow and fast corners
# ----------------------------------------------------------------------------

# Hold waits for the global routes. On placement estimates it put in 7,643
# buffers on the top of run t25, most of which the routed wires did not
# need (runs/chixoy_dpr/t25_cell_mix.rst, section 4).
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
flow_save cts
flow_report cts
