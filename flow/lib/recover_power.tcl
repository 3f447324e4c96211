# ============================================================================
# recover_power.tcl   Smaller and slower buffers where setup slack is spare
# ============================================================================

# Next smaller drive of the same family and threshold voltage
proc recover_power_smaller {master} {
    if {![regexp {^(BUF|INV)x[0-9]+f?_ASAP7_75t_(R|L|SL)$} $master -> family vt]} {
        return ""
    }
    set area [recover_power_area $master]
    set best ""
    set best_area 0
    foreach other [get_lib_cells -quiet ${family}x*_ASAP7_75t_$vt] {
        set name [get_name $other]
        if {![regexp "^${family}x\[0-9\]+f?_ASAP7_75t_${vt}\$" $name]} continue
        if {[recover_power_dont_use $name]} continue
        set other_area [recover_power_area $name]
        if {$other_area < $area && $other_area > $best_area} {
            set best $name
            set best_area $other_area
        }
    }
    return $best
}

proc recover_power_area {master} {
    set m [[ord::get_db] findMaster $master]
    if {$m eq "NULL"} { return 0 }
    expr {[$m getWidth] * [$m getHeight]}
}

proc recover_power_dont_use {name} {
    foreach pattern $::dont_use_cells {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

# LVT twin of an SLVT cell, which has the same layout
proc recover_power_lvt {master} {
    if {![regexp {^(.*)_ASAP7_75t_SL$} $master -> stem]} { return "" }
    set other ${stem}_ASAP7_75t_L
    if {[[ord::get_db] findMaster $other] eq "NULL" || [recover_power_dont_use $other]} {
        return ""
    }
    return $other
}

proc recover_power_slack {inst} {
    set worst 1e30
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set pin [get_pins -quiet [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]]
        if {$pin eq ""} continue
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && $slack < $worst} { set worst $slack }
    }
    return $worst
}

proc recover_power_clock_cell {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 1 }
    }
    set pins [get_pins -quiet -of_objects [get_cells [string map {\\ {}} [$inst getName]]]]
    foreach pin $pins {
        if {[get_property $pin is_clock]} { return 1 }
    }
    return 0
}

# Pins over a slew or capacitance limit at any corner
proc recover_power_electrical_pins {} {
    set pins {}
    foreach check {-max_slew -max_capacitance} {
        sta::redirect_string_begin
        report_check_types $check -violators
        set text [sta::redirect_string_end]
        foreach line [split $text \n] {
            set word [lindex $line 0]
            if {$word eq "" || [get_pins -quiet $word] eq ""} continue
            lappend pins [get_pins $word]
        }
    }
    return [lsort -unique $pins]
}

# The timing repairs size the buffers and inverters of long nets for the
# paths of their stage, and many of them end on paths with far more setup
# slack than the repair needed. Times in ps.
proc eco_recover_power {min_slack keep max_slew prefixes} {
    set block [ord::get_db_block]
    set changed [dict create]
    array set count {drive 0 vt 0}
    # Drive first, on the buffers and inverters that a repair or the port
    # buffering added (names in prefixes), then SLVT to LVT on any cell. A
    # cell changes where its worst setup slack at the slow corner is at
    # least min_slack, on the slack as it stands. Clock cells are never
    # touched.
    foreach step {drive vt} {
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {[$inst isDoNotTouch] || [$inst getPlacementStatus] eq "FIRM"} continue
            set master [[$inst getMaster] getName]
            if {$step eq "drive"} {
                set match 0
                foreach prefix $prefixes {
                    if {[string match $prefix* $name]} { set match 1; break }
                }
                if {!$match} continue
                set target [recover_power_smaller $master]
            } else {
                set target [recover_power_lvt $master]
            }
            if {$target eq "" || [get_lib_cells -quiet */$target] eq ""} continue
            if {[recover_power_clock_cell $inst]} continue
            if {[recover_power_slack $inst] < $min_slack} continue
            if {![dict exists $changed $name]} { dict set changed $name $master }
            replace_cell [get_cells [string map {\\ {}} $name]] [get_lib_cells */$target]
            incr count($step)
        }
    }
    puts "eco: $count(drive) cells to a smaller drive, $count(vt) to LVT"

    # A smaller drive whose output slews over max_slew at the slow corner
    # is taken back: a weak driver on a long wire moves most when the wire
    # is routed again.
    set taken 0
    dict for {cell master} $changed {
        if {[recover_power_area $master] == [recover_power_area [[[$block findInst $cell] getMaster] getName]]} continue
        set slew 0
        foreach pin [get_pins -quiet -of_objects [get_cells $cell] -filter "direction == output"] {
            set slew [expr {max($slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        }
        if {$slew > $max_slew} {
            replace_cell [get_cells $cell] [get_lib_cells */$master]
            dict unset changed $cell
            incr taken
        }
    }
    puts "eco: $taken smaller drives over $max_slew ps of slew taken back"

    # Each end left under keep at the slow corner takes back the changes on
    # its worst path, until none is left under keep.
    for {set round 1} {$round <= 20} {incr round} {
        set taken 0
        set ends [find_timing_paths -path_delay max -scene slow -slack_max $keep \
            -group_path_count 100000 -endpoint_path_count 1]
        foreach end $ends {
            foreach point [get_property $end points] {
                set cell [get_name [get_property [get_property $point pin] instance]]
                if {[dict exists $changed $cell]} {
                    replace_cell [get_cells $cell] [get_lib_cells */[dict get $changed $cell]]
                    dict unset changed $cell
                    incr taken
                }
            }
        }
        puts "eco: power recovery round $round, [llength $ends] ends under $keep ps, $taken changes taken back"
        if {!$taken} break
    }

    # Take back the changes that drive a pin over its slew or capacitance
    # limit, or own it.
    for {set round 1} {$round <= 5} {incr round} {
        set taken 0
        set pins [recover_power_electrical_pins]
        foreach pin $pins {
            set cells [list [get_name [get_property $pin instance]]]
            foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
                lappend cells [get_name [get_property $driver instance]]
            }
            foreach cell $cells {
                if {[dict exists $changed $cell]} {
                    replace_cell [get_cells $cell] [get_lib_cells */[dict get $changed $cell]]
                    dict unset changed $cell
                    incr taken
                }
            }
        }
        puts "eco: electrical round $round, [llength $pins] pins over a limit, $taken changes taken back"
        if {!$taken} break
    }

    # A smaller drive has another layout: its nets are routed again. The
    # threshold voltages share one layout but for the implant.
    set rerouted 0
    dict for {cell master} $changed {
        set inst [$block findInst $cell]
        if {[recover_power_area $master] == [recover_power_area [[$inst getMaster] getName]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
            odb::dbWire_destroy [$net getWire]
            incr rerouted
        }
    }
    puts "eco: [dict size $changed] cells kept at a smaller drive or LVT, $rerouted nets to route again"
    return [dict keys $changed]
}
