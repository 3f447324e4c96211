# ============================================================================
# clock_tree.tcl   Clock skew and insertion delay of one level
# ============================================================================

source [file join [file dirname [info script]] kit.tcl]

# Clock pins of the registers that launch into a hardened block's inputs or
# capture from its outputs; scan pins, clock gates and the blocks left out
proc boundary_registers {block_cell} {
    set pins {}
    foreach pin [get_pins -of_objects $block_cell] {
        set port [get_property $pin lib_pin_name]
        if {![get_property $pin is_clock] && ![string match scan_* $port]} {
            lappend pins $pin
        }
    }
    set inputs  [get_pins -quiet $pins -filter "direction == input"]
    set outputs [get_pins -quiet $pins -filter "direction == output"]
    if {![llength $inputs] || ![llength $outputs]} {
        fail "[get_full_name $block_cell] has no data inputs or outputs"
    }
    set found {}
    foreach pin [concat [get_fanin -to $inputs -flat -startpoints_only] \
                        [get_fanout -from $outputs -flat -endpoints_only]] {
        if {[get_property $pin is_port]} continue
        set cell [get_cells -of_objects $pin]
        set ref_name [get_property $cell ref_name]
        if {$ref_name eq [get_property $block_cell ref_name] || [string match ICG* $ref_name]} continue
        foreach clock_pin [get_pins -quiet -of_objects $cell -filter "is_register_clock"] {
            lappend found [get_full_name $clock_pin]
        }
    }
    return [lsort -unique $found]
}

run_check clock_tree {
    set level       [setting CHECK_LEVEL]
    set corner      [setting CHECK_CORNER]
    set mode        [setting CHECK_MODE]
    set skew_limit  [setting CLOCK_SKEW_MAX_PS]
    set delay_limit [setting CLOCK_LATENCY_MAX_PS]

    # A level that places hardened blocks is also held at their clock pins
    # and at the registers that exchange data with them; the blocks'
    # registers stand their mean insertion delay behind the pin.
    set block_name     [setting CLOCK_BLOCK_CELL none]
    set pin_limit      [setting CLOCK_PIN_LATENCY_MAX_PS none]
    set boundary_limit [setting CLOCK_BOUNDARY_SKEW_MAX_PS none]
    if {$block_name ne "none"} {
        set latency_file [need_file [setting CLOCK_BLOCK_LATENCY_FILE]]
        set block_corner [setting CLOCK_BLOCK_LATENCY_CORNER]
        set channel [open $latency_file]
        set block_latency [string trim [read $channel]]
        close $channel
        if {![string is double -strict $block_latency]} {
            fail "$latency_file holds no insertion delay: '$block_latency'"
        }
        if {$pin_limit eq "none" || $boundary_limit eq "none"} {
            fail "a level with $block_name needs CLOCK_PIN_LATENCY_MAX_PS and CLOCK_BOUNDARY_SKEW_MAX_PS"
        }
    }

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
        set block_pins [dict create]
        foreach pin [all_registers -rise_clock $name -edge_triggered -clock_pins] {
            set arrival_early [get_property $pin arrival_min_rise]
            set arrival_late  [get_property $pin arrival_max_rise]
            if {![string is double -strict $arrival_early] || ![string is double -strict $arrival_late]} {
                fail "$name: no arrival at [get_full_name $pin]"
            }
            set ref_name [get_property [get_cells -of_objects $pin] ref_name]
            if {$ref_name eq $block_name} {
                dict set block_pins [get_full_name $pin] $arrival_late
            } elseif {![string match *_ASAP7_75t_* $ref_name]} {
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

        # Hardened blocks: insertion to each clock pin, and the skew of each
        # register on a boundary path against the block's registers
        if {![dict size $block_pins]} continue
        set pin_arrivals [dict values $block_pins]
        figure block_clock_pins_$tag           [dict size $block_pins]
        figure block_pin_latency_min_ps_$tag   [format %.1f [tcl::mathfunc::min {*}$pin_arrivals]]
        figure block_pin_latency_max_ps_$tag   [format %.1f [tcl::mathfunc::max {*}$pin_arrivals]]
        figure block_register_latency_ps_$tag  [format %.1f [expr {[tcl::mathfunc::max {*}$pin_arrivals] + $block_latency}]]
        dict for {clock_pin arrival} $block_pins {
            if {$arrival > $pin_limit} {
                lappend faults [format "%s at %s: insertion delay to %s %.1f ps over %s ps" $name $corner $clock_pin $arrival $pin_limit]
            }
        }
        # The block's mean insertion delay is measured at one corner only
        if {$corner ne $block_corner} {
            puts "note clock_tree: boundary skew is measured at $block_corner, where the mean insertion delay of $block_name is known"
            continue
        }
        set boundary {}
        dict for {clock_pin arrival} $block_pins {
            set block_cell [get_cells -of_objects [get_pins $clock_pin]]
            set registers  [boundary_registers $block_cell]
            if {![llength $registers]} {
                fail "$name: no register exchanges data with [get_full_name $block_cell]"
            }
            set target [expr {$arrival + $block_latency}]
            foreach register $registers {
                set register_late [get_property [get_pins $register] arrival_max_rise]
                if {![string is double -strict $register_late]} {
                    fail "$name: no arrival at $register"
                }
                lappend boundary [expr {$register_late - $target}]
            }
        }
        set boundary_low  [tcl::mathfunc::min {*}$boundary]
        set boundary_high [tcl::mathfunc::max {*}$boundary]
        figure boundary_registers_$tag         [llength $boundary]
        figure boundary_skew_min_ps_$tag       [format %.1f $boundary_low]
        figure boundary_skew_max_ps_$tag       [format %.1f $boundary_high]
        if {max(abs($boundary_low), abs($boundary_high)) > $boundary_limit} {
            lappend faults [format "%s at %s: boundary skew %.1f to %.1f ps against the blocks' registers, over %s ps" \
                $name $corner $boundary_low $boundary_high $boundary_limit]
        }
    }
    if {$measured == 0} {
        fail "no clock of mode $mode reaches a register"
    }
    if {[llength $faults] > 0} {
        fail [join $faults "; "]
    }
}
