# ============================================================================
# hold_trial.tcl   Trial removal of hold buffers with spare slack
# ============================================================================

source $::env(FLOW_ROOT)/flow/lib/util.tcl

# The trial changes the loaded design only and saves nothing. Its wires
# are estimated from the placement before and after the change, since the
# nets that it joins lose their routes.
set stage        $::env(HOLD_STAGE)
set margin       2.0
set setup_keep   60.0
flow_open $stage
estimate_parasitics -placement
set block [ord::get_db_block]

proc worst_path {paths} {
    set worst ""
    foreach path $paths {
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
            set worst $path
        }
    }
    return $worst
}

proc worst_slack {type scene} {
    get_property [worst_path [find_timing_paths -path_delay $type -scene $scene -group_path_count 1]] slack
}

proc hold_count {} {
    llength [lmap inst [[ord::get_db_block] getInsts] {
        if {![regexp {^hold\d+$} [$inst getName]]} continue
        set inst
    }]
}

# Delay of each hold buffer on a path
proc hold_cells {path} {
    set cells [dict create]
    set previous {}
    foreach point [get_property $path points] {
        set pin     [get_full_name [get_property $point pin]]
        set arrival [get_property $point arrival]
        if {[regexp {^(hold\d+)/Y$} $pin -> inst] && [lindex $previous 0] eq "$inst/A"} {
            dict set cells $inst [expr {$arrival - [lindex $previous 1]}]
        }
        set previous [list $pin $arrival]
    }
    return $cells
}

proc figures {label} {
    set line "hold_trial: $label: [hold_count] hold buffers"
    foreach scene {fast slow} {
        append line [format "; %s hold %.1f setup %.1f ps, %d hold ends under 0" $scene \
            [worst_slack min $scene] [worst_slack max $scene] \
            [llength [find_timing_paths -path_delay min -scene $scene -slack_max 0 \
                -group_path_count 100000 -endpoint_path_count 1]]]
    }
    puts $line
}

figures before

# ----------------------------------------------------------------------------
# Choice
# ----------------------------------------------------------------------------

# Along the worst hold path through each buffer at either corner, buffers
# go while the slack left at both corners stays above the margin. A buffer
# on a path within the setup limit at the slow corner stays, since it also
# drives a long wire there.
set chosen {}
set seen [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^hold\d+$} $name] || [dict exists $seen $name]} continue
    set fast  [worst_path [find_timing_paths -path_delay min -through [get_pins $name/Y] -scene fast \
        -group_path_count 1 -endpoint_path_count 1]]
    set slow  [worst_path [find_timing_paths -path_delay min -through [get_pins $name/Y] -scene slow \
        -group_path_count 1 -endpoint_path_count 1]]
    set setup [worst_path [find_timing_paths -path_delay max -through [get_pins $name/Y] -scene slow \
        -group_path_count 1 -endpoint_path_count 1]]
    if {$fast eq "" || $slow eq ""} continue
    set keep [expr {$setup ne "" && [get_property $setup slack] <= $setup_keep}]
    set fast_left [expr {[get_property $fast slack] - $margin}]
    set slow_left [expr {[get_property $slow slack] - $margin}]
    set slow_cells [hold_cells $slow]
    dict for {cell fast_delay} [hold_cells $fast] {
        dict set seen $cell 1
        if {$keep || ![dict exists $slow_cells $cell]} continue
        set slow_delay [dict get $slow_cells $cell]
        if {$fast_delay <= $fast_left && $slow_delay <= $slow_left} {
            lappend chosen $cell
            set fast_left [expr {$fast_left - $fast_delay}]
            set slow_left [expr {$slow_left - $slow_delay}]
        }
    }
}
puts "hold_trial: [llength $chosen] hold buffers chosen"

# ----------------------------------------------------------------------------
# Removal and repair
# ----------------------------------------------------------------------------

remove_buffers {*}[get_cells $chosen]
estimate_parasitics -placement
figures removed

repair_timing -hold -hold_margin 0 -hold_missed_only
estimate_parasitics -placement
figures repaired
