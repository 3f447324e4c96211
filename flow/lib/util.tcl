# ============================================================================
# util.tcl   Loading, saving and reporting of flow stages
# ============================================================================

set flow_root  $::env(FLOW_ROOT)
set level      $::env(LEVEL)
set build_dir  $::env(BUILD_DIR)

source $flow_root/flow/lib/platform.tcl
source $flow_root/flow/$level/setup.tcl
source $::env(LAYOUT_HOOKS)

file mkdir $build_dir/reports

# ----------------------------------------------------------------------------
# Libraries and layout views
# ----------------------------------------------------------------------------

# Every stage times the slow and the fast corner, as sign-off does. A level
# that holds hardened blocks names their views in level_lefs and, by corner,
# in level_libraries.
proc flow_read_libraries {{corners {slow fast}}} {
    define_corners {*}$corners
    foreach corner $corners {
        set name [dict get {slow SS typical TT fast FF} $corner]
        set files [concat [liberty_files $name] [memory_liberty_files]]
        if {[info exists ::level_libraries]} {
            lappend files [dict get $::level_libraries $name]
        }
        foreach file $files {
            read_liberty -corner $corner $file
        }
    }
    suppress_message STA 1212
}

proc flow_lef_files {} {
    set files [lef_files]
    if {[info exists ::level_lefs]} {
        lappend files {*}$::level_lefs
    }
    return $files
}

proc flow_read_lefs {} {
    foreach file [flow_lef_files] { read_lef $file }
}

# ----------------------------------------------------------------------------
# Stage input and output
# ----------------------------------------------------------------------------

# Behind the tree the clocks are propagated before the constraints are read,
# so that the port budgets count from the registers' mean clock arrival.
proc flow_open {stage {corners {slow fast}}} {
    global build_dir
    flow_read_lefs
    flow_read_libraries $corners
    read_db $build_dir/$stage.odb
    flow_tool_settings
    if {$stage ni {floorplan place}} {
        set ::clock_tree_built 1
    }
    flow_read_constraints
}

proc flow_read_constraints {} {
    global sdc_file rc_script clock_wire_layer
    read_sdc $sdc_file
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
    source $rc_script
    set_wire_rc -clock -layer $clock_wire_layer
}

# Routed wires are extracted as sign-off extracts them, by its extractor and
# rules with the kit's via resistances (flow/lib/extract_wires.tcl), on a
# DEF of the layout as it stands. The layout tool's own extraction gave the
# partition of release 1.1 9% more capacitance than sign-off at the median
# net, and on its wires the flow read setup up to 12.7 ps worse in the
# partition and up to 11.5 ps better at the top's PHV inputs (runs p20 and
# t56, runs/chixoy_dpr/t70_t74_agreement.rst). One SPEF serves every
# corner, as in sign-off. With a file name the SPEF is kept there.
proc flow_read_wires {{keep ""}} {
    global build_dir design_name flow_root
    if {![info exists ::env(EXTRACT_RUN)]} {
        error "flow_read_wires: EXTRACT_RUN names no extractor (tools/tools.mk)"
    }
    set dir $build_dir/extract/wires_[pid]
    file delete -force $dir
    file mkdir $dir
    write_def $dir/$design_name.def
    set ::env(WIRES_LEFS) [flow_lef_files]
    set ::env(WIRES_DEF)  $dir/$design_name.def
    set ::env(WIRES_SPEF) $dir/$design_name.spef
    exec {*}$::env(EXTRACT_RUN) $flow_root/flow/lib/extract_wires.tcl >@ stdout 2>@ stderr
    read_spef $dir/$design_name.spef
    flow_wire_timing
    if {$keep ne ""} {
        file rename -force $dir/$design_name.spef $keep
    }
    file delete -force $dir
}

# The port budgets count from the register nearest the mean clock arrival,
# which the constraints choose when they are read. They are read again on
# each new extraction, so that the reports of a layout agree with each other
# (on the partition of release 1.0 the final report read setup -1.5 ps
# against +4.9 ps in the ECO stage on the same layout).
proc flow_extract {} {
    flow_read_wires
    flow_read_constraints
}

# The constraints are read again once the tree is built, so that the port
# budgets follow the registers' mean clock arrival.
proc flow_clock_tree_built {} {
    set ::clock_tree_built 1
    flow_read_constraints
}

proc flow_save {stage} {
    global build_dir
    write_db  $build_dir/$stage.odb
    write_def $build_dir/$stage.def
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

proc flow_stage_figures {stage} {
    set block [ord::get_db_block]
    set cells 0
    set area  0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
        if {[string match "FILLER*" [$master getName]] || [string match "DECAP*" [$master getName]]} continue
        incr cells
        set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
    set dbu [$block getDbUnitsPerMicron]
    dict create \
        stage          $stage \
        cells          $cells \
        cell_area_um2  [format %.1f [expr {$area / $dbu / $dbu}]] \
        setup_ws_ps    [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] \
        setup_tns_ps   [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] \
        hold_ws_ps     [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

# One line of figures a stage, and the worst paths beside it.
proc flow_report {stage} {
    global build_dir
    set figures [flow_stage_figures $stage]
    set figures [dict merge $figures [list memory_mb [flow_peak_memory_mb]]]
    set line [join [lmap {key value} $figures { string cat $key=$value }] " "]
    puts "FIGURES $line"
    set out [open $build_dir/reports/$stage.figures w]
    puts $out $line
    close $out

    set path_report $build_dir/reports/$stage.paths
    report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} \
        -digits 1 > $path_report
    report_checks -path_delay min -group_path_count 3 -digits 1 >> $path_report
    report_design_area >> $path_report
}

proc flow_peak_memory_mb {} {
    set status [open /proc/self/status]
    set text [read $status]
    close $status
    if {[regexp {VmHWM:\s+(\d+)} $text -> kilobytes]} {
        return [expr {$kilobytes / 1024}]
    }
    return 0
}

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------

proc flow_insts_of {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]]} { lappend found $inst }
    }
    return $found
}

proc flow_macros {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend found $inst }
    }
    return $found
}

proc flow_um {value} {
    expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

proc flow_dbu_to_um {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}
