# ============================================================================
# stage_views.tcl   Hand-off views of one corner
# ============================================================================

source $::env(FLOW_ROOT)/flow/lib/util.tcl

# One corner a session: with several loaded, every timing view takes the slow
# corner's clock-to-output.
set view_corner $::env(VIEW_CORNER)
set role        $corner_role($view_corner)
set views_dir   $build_dir/views
set final_dir   $build_dir/final
file mkdir $views_dir

flow_read_lefs
flow_read_libraries [list $role]
read_db $build_dir/final.odb

# ----------------------------------------------------------------------------
# Constraints without driving cells
# ----------------------------------------------------------------------------

# The timing model would count the driving cell of the clock port into every
# arc, so the views are written from a copy of the constraints without it.
set source [open $sdc_file]
set text   [read $source]
close $source
set view_sdc $views_dir/${design_name}_views.sdc
set copy [open $view_sdc w]
foreach line [split $text \n] {
    if {![string match "set_driving_cell*" [string trim $line]]} { puts $copy $line }
}
close $copy
# Files that the constraints source from their own folder go with the copy.
foreach file [glob -nocomplain $flow_root/constraints/$design_name.*.tcl] {
    file copy -force $file $views_dir
}

set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]
source $rc_script

# ----------------------------------------------------------------------------
# Parasitics, timing model and abstract
# ----------------------------------------------------------------------------

# The kit has one set of extraction rules, so the corners differ in their
# cells alone.
flow_read_wires $final_dir/${design_name}_$view_corner.spef
write_timing_model -library_name ${design_name}_$view_corner \
    $views_dir/${design_name}_$view_corner.lib

if {$view_corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/$design_name.lef
}
report_checks -path_delay min_max -digits 1 > $build_dir/reports/views_$view_corner.paths
