# ============================================================================
# unshared_clock.tcl   Unshared clock path of boundary register paths, flat
# ============================================================================

source [file join [file dirname [info script]] kit.tcl]

# A partition that holds a pin, or top
proc owner {pin_name partitions} {
    foreach partition $partitions {
        if {[string first $partition/ $pin_name] == 0} {
            return $partition
        }
    }
    return top
}

run_check unshared_clock {
    set corner     [setting CHECK_CORNER]
    set mode       [setting CHECK_MODE]
    set partitions [setting FLAT_PARTITIONS]
    set limit      [setting UNSHARED_CLOCK_MAX_PS]
    set tag        ${mode}_$corner

    load_timing $corner $mode

    # Setup paths only. The scan pins are false for setup in functional mode,
    # so the chains' lockup latches, timed for hold, are not paired. An
    # endpoint or a path group that reaches its cap may have more paths than
    # were read, so it fails rather than counting short.
    set per_endpoint 1000
    set faults {}
    set rows {}
    foreach partition $partitions {
        set pairs [dict create]
        set left_out [dict create]
        set worst [dict create top {-1 "" ""} partition {-1 "" ""}]
        foreach direction {input output} {
            set paths [boundary_paths $partition $direction $per_endpoint]
            if {[llength $paths] >= $::boundary_group_cap} {
                fail "[llength $paths] paths through the ${direction}s of $partition, at the cap of a path group"
            }
            set endpoint_paths [dict create]
            foreach path $paths {
                dict incr endpoint_paths [get_full_name [get_property $path endpoint]]
                set start [get_property $path startpoint]
                set capture_pin [get_property $path endpoint_clock_pin]
                if {[get_property $start is_port] || [get_property $path startpoint_clock] eq "" || $capture_pin eq ""} {
                    dict incr left_out "from or to a port"
                    continue
                }
                if {![get_property $capture_pin is_register_clock]} {
                    dict incr left_out "to a clock gate"
                    continue
                }
                set launch  [clock_pin_of $start]
                set capture [get_full_name $capture_pin]

                # A top register with one of this partition's; a path from
                # top to top through the partition's logic has no partition side
                set sides [list [owner $launch $partitions] [owner $capture $partitions]]
                if {$sides eq {top top}} {
                    dict incr left_out "from top to top"
                    continue
                }
                if {"top" ni $sides} {
                    dict incr left_out "between partitions"
                    continue
                }
                if {[dict exists $pairs "$launch $capture"]} continue
                dict set pairs "$launch $capture" 1

                # Both sides are read on late arrivals from the last common
                # pin. Setup takes the launch side late and hold the capture
                # side, so the late arrival, derate included, is the longest
                # that either check puts on a side.
                set common [common_pin [clock_chain $launch] [clock_chain $capture]]
                if {[lindex $sides 0] eq "top"} {
                    set registers [dict create top $launch partition $capture]
                } else {
                    set registers [dict create top $capture partition $launch]
                }
                dict for {side register} $registers {
                    set delay [expr {[late $register] - [late $common]}]
                    if {$delay > [lindex [dict get $worst $side] 0]} {
                        dict set worst $side [list $delay $register $common]
                    }
                }
            }
            dict for {endpoint count} $endpoint_paths {
                if {$count >= $per_endpoint} {
                    fail "$endpoint has $count or more paths through the ${direction}s of $partition"
                }
            }
        }

        figure unshared_clock_pairs_${partition}_$tag [dict size $pairs]
        if {[dict size $left_out]} {
            puts "note unshared_clock: $partition, setup paths left out: [join [lmap {reason count} $left_out {string cat "$count $reason"}] ", "]"
        }
        if {![dict size $pairs]} {
            lappend faults "no boundary register path through the pins of $partition"
            continue
        }
        foreach side {top partition} {
            lassign [dict get $worst $side] delay register common
            figure unshared_clock_${side}_ps_${partition}_$tag [format %.1f $delay]
            lappend rows [format "  %-9s %-10s %8.1f  %s from %s" $partition $side $delay $register $common]
            if {$delay > $limit} {
                lappend faults [format "%s %s side %.1f ps over %s ps at %s" $partition $side $delay $limit $corner]
            }
        }
    }

    puts "Worst register of each side, late arrival from the last common clock pin, ps"
    puts [join $rows \n]
    if {[llength $faults]} {
        fail [join $faults "; "]
    }
}
