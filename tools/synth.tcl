# ============================================================================
# synth.tcl   Synthesis of one level with gatesyn
# ============================================================================

set flow_root $::env(FLOW_ROOT)
set level     $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set netlist   $::env(SYNTH_NETLIST)

source $flow_root/flow/lib/platform.tcl
source $flow_root/flow/$level/setup.tcl

set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The first library sets the time unit, so the memories' views come last.
foreach file [liberty_files SS] {
    read_liberty $file
}
foreach file [memory_liberty_files] {
    read_liberty $file
}

# A level that places hardened blocks reads their slow views, so that each
# block stays one cell of the netlist.
if {[info exists level_libraries]} {
    read_liberty [dict get $level_libraries SS]
}

set_dont_use $dont_use_cells

# ----------------------------------------------------------------------------
# Register rules
# ----------------------------------------------------------------------------

# Registers keep their polarity and their names, and constant or equal
# registers stay, so that equivalence and sign-off's structure check can pair
# every register of the RTL with one flop.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# One module a file: modules that the top files lack come from rtl/.
read_rtl -top $design_name -library_dir $flow_root/rtl \
    {*}[lmap file $rtl_files { string cat $flow_root/$file }]
link_design $design_name
read_sdc -read_dir /opt/signoff $sdc_file

# ----------------------------------------------------------------------------
# Build and write
# ----------------------------------------------------------------------------

synthesize -stages $build_dir/synth/stages
write_netlist $netlist

report_cell_usage -flat > $build_dir/synth/cells.rpt
report_checks -path_delay max -group_path_count 5 -digits 1 > $build_dir/synth/paths.rpt
report_worst_slack -max -digits 1
report_design_area
