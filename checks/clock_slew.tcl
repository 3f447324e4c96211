# ============================================================================
# clock_slew.tcl   Slew at every clock-tree pin against the SDC
# ============================================================================

source [file join [file dirname [info script]] kit.tcl]

# Clock-path slew limits of the SDC, by clock name
# The timer keeps no public record of them, so the command is wrapped while
# the SDC is read, and each call is passed on unchanged.
set ::clock_path_limits [dict create]
rename ::set_max_transition ::checks_set_max_transition
proc ::set_max_transition {args} {
    if {"-clock_path" in $args} {
        set words [lsearch -all -inline -not -regexp $args {^-(clock_path|data_path|rise|fall)$}]
        if {[llength $words] != 2} {
            fail "set_max_transition -clock_path with an argument list not understood: $args"
        }
        lassign $words value objects
        foreach object $objects {
            set name [get_name $object]
            if {![dict exists $::clock_path_limits $name] || $value < [dict get $::clock_path_limits $name]} {
                dict set ::clock_path_limits $name $value
            }
        }
    }
    uplevel 1 [list ::checks_set_max_transition {*}$args]
}

run_check clock_slew {
    set level  [setting CHECK_LEVEL]
    set corner [setting CHECK_CORNER]
    set mode   [setting CHECK_MODE]

    load_timing $corner $mode
    dict for {name value} $::clock_path_limits {
        figure clock_path_slew_limit_ps_${mode}_$name $value
    }

    # Every cell pin that carries a clock: buffers, gates, muxes, clock pins
    set pins {}
    foreach pin [get_pins -hierarchical *] {
        if {![get_property $pin is_hierarchical]} {
            lappend pins $pin
        }
    }

    set tree_pins 0
    set worst 0.0
    set worst_pin ""
    set over {}
    foreach pin $pins {
        set clocks [get_property $pin clocks]
        if {[llength $clocks] == 0} {
            continue
        }
        incr tree_pins
        set slew [get_property $pin slew_max]
        if {![string is double -strict $slew]} {
            fail "no slew at [get_full_name $pin]"
        }
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
        set limit ""
        foreach clock $clocks {
            set name [get_name $clock]
            if {[dict exists $::clock_path_limits $name]} {
                set value [dict get $::clock_path_limits $name]
                if {$limit eq "" || $value < $limit} {
                    set limit $value
                }
            }
        }
        if {$limit ne "" && $slew > $limit} {
            lappend over [format "%s %.1f ps over %s" [get_full_name $pin] $slew $limit]
        }
    }
    if {$tree_pins == 0} {
        fail "no pin carries a clock in mode $mode"
    }

    set tag ${level}_${mode}_$corner
    figure clock_tree_pins_$tag        $tree_pins
    figure clock_slew_max_ps_$tag      [format %.1f $worst]
    figure clock_slew_worst_pin_$tag   $worst_pin
    figure clock_slew_over_$tag        [llength $over]
    if {[dict size $::clock_path_limits] == 0} {
        puts "note: the SDC of mode $mode sets no clock-path slew limit"
    }

    if {[llength $over] > 0} {
        foreach line [lrange $over 0 19] {
            puts "over: $line"
        }
        fail "[llength $over] clock-tree pins over the SDC's clock-path slew limit at $corner in $mode"
    }
}
