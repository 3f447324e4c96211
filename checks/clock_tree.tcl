# ============================================================================
# clock_tree.tcl   Clock skew and insertion delay of one level
# ============================================================================

source [file join [file dirname [info script]] kit.tcl]

run_check clock_tree {
    set level       [setting CHECK_LEVEL]
    set corner      [setting CHECK_CORNER]
    set mode        [setting CHECK_MODE]
    set skew_limit  [setting CLOCK_SKEW_MAX_PS]
    set delay_limit [setting CLOCK_LATENCY_MAX_PS]

    load_timing $corner $mode

    set faults {}
    set measured 0
    foreach clock [all_clocks] {
        set name [get_name $clock]
        if {[llength [get_property $clock sources]] == 0} {
            continue
        }

        # Rising-edge sinks, standard-cell registers apart from memories and
        # partitions. Every clock of the project rises at time 0, so an
        # arrival is the latency.
        set early {}
        set late {}
        set macro_late {}
        foreach pin [all_registers -rise_clock $name -edge_triggered -clock_pins] {
            set arrival_early [get_property $pin arrival_min_rise]
            set arrival_late  [get_property $pin arrival_max_rise]
            if {![string is double -strict $arrival_early] || ![string is double -strict $arrival_late]} {
                fail "$name: no arrival at [get_full_name $pin]"
            }
            if {![string match *_ASAP7_75t_* [get_property [get_cells -of_objects $pin] ref_name]]} {
                lappend macro_late $arrival_late
            } else {
                lappend early $arrival_early
                lappend late  $arrival_late
            }
        }
        if {[llength $late] == 0} {
            continue
        }
        incr measured

        # Skew compares late arrivals only, so the derates' early-late
        # spread is not counted as tree imbalance
        set insertion [tcl::mathfunc::max {*}$late]
        set skew [expr {$insertion - [tcl::mathfunc::min {*}$late]}]
        set tag ${level}_${mode}_${name}_$corner
        figure clock_sinks_$tag               [llength $late]
        figure clock_latency_min_ps_$tag      [format %.1f [tcl::mathfunc::min {*}$late]]
        figure clock_early_min_ps_$tag        [format %.1f [tcl::mathfunc::min {*}$early]]
        figure clock_latency_max_ps_$tag      [format %.1f $insertion]
        figure clock_skew_ps_$tag             [format %.1f $skew]
        if {[llength $macro_late] > 0} {
            figure macro_clock_min_ps_$tag    [format %.1f [tcl::mathfunc::min {*}$macro_late]]
            figure macro_clock_max_ps_$tag    [format %.1f [tcl::mathfunc::max {*}$macro_late]]
        }

        if {$skew > $skew_limit} {
            lappend faults [format "%s at %s: skew %.1f ps over %s ps" $name $corner $skew $skew_limit]
        }
        if {$insertion > $delay_limit} {
            lappend faults [format "%s at %s: insertion delay %.1f ps over %s ps" $name $corner $insertion $delay_limit]
        }
    }
    if {$measured == 0} {
        fail "no clock of mode $mode reaches a register"
    }
    if {[llength $faults] > 0} {
        fail [join $faults "; "]
    }
}
