# ============================================================================
# stage_cts.tcl   Clock tree and timing repair behind it
# ============================================================================

source $::env(FLOW_ROOT)/flow/lib/util.tcl
source $flow_root/flow/lib/clock.tcl

flow_open place
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# ----------------------------------------------------------------------------
# Clock tree of the level
# ----------------------------------------------------------------------------

source $flow_root/flow/$level/clock.tcl
detailed_placement

flow_clock_tree_built
estimate_parasitics -placement
report_clock_skew -digits 1 > $build_dir/reports/cts.skew

# ----------------------------------------------------------------------------
# Timing repair at the slow and fast corners
# ----------------------------------------------------------------------------

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold  -hold_margin  $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
flow_save cts
flow_report cts
