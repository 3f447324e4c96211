# ============================================================================
# kit.tcl   Kit views, settings and result lines for the checks
# ============================================================================

# Result lines
proc fail {message} {
    puts "FAIL $::check_name: $message"
    exit 1
}

proc figure {name value} {
    puts [format "%-44s %s" $name $value]
}

proc pass {} {
    puts "PASS $::check_name"
    exit 0
}

# Run the check body, so that any Tcl error ends as a failure line
proc run_check {name body} {
    set ::check_name $name
    if {[catch {uplevel #0 $body} message]} {
        fail "script error: $message"
    }
    pass
}

# Settings from the make include
proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default ne ""} {
        return $default
    }
    fail "setting $name is not given"
}

proc need_file {path} {
    if {![file readable $path]} {
        fail "missing file $path"
    }
    return $path
}

proc kit_dir {} {
    return [file join [setting FLOW_HOME] platforms asap7]
}

# Technology, standard cells of every threshold, memories, and any extra LEF
proc read_kit_lefs {} {
    set lef_dir [file join [kit_dir] lef]
    read_lef [need_file [file join $lef_dir asap7_tech_1x_201209.lef]]
    foreach vt {R L SL} {
        read_lef [need_file [file join $lef_dir asap7sc7p5t_28_${vt}_1x_220121a.lef]]
    }
    foreach macro {fakeregfile_64x64 fakeram7_256x34} {
        read_lef [need_file [file join $lef_dir $macro.lef]]
    }
    foreach lef [setting CHECK_EXTRA_LEF none] {
        if {$lef ne "none"} {
            read_lef [need_file $lef]
        }
    }
}

# Standard cells of every threshold at one corner (SS, TT or FF), and the memories
proc read_kit_liberty {corner} {
    set lib_dir [file join [kit_dir] lib NLDM]
    set families {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                  OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                  SEQ_%s_%s_nldm_220123.lib}
    foreach vt {RVT LVT SLVT} {
        foreach family $families {
            read_liberty [need_file [file join $lib_dir asap7sc7p5t_[format $family $vt $corner]]]
        }
    }

    # The memories have a typical view only; the constraints derate them
    foreach macro {fakeregfile_64x64 fakeram7_256x34} {
        read_liberty [need_file [file join $lib_dir $macro.lib]]
    }
}

# Liberty of hardened blocks at one corner, from a list of NAME=SS,TT,FF paths
proc read_block_liberty {corner} {
    set index [lsearch -exact {SS TT FF} $corner]
    foreach entry [setting CHECK_BLOCK_LIBS none] {
        if {$entry eq "none"} {
            continue
        }
        set paths [split [lindex [split $entry =] 1] ,]
        read_liberty [need_file [lindex $paths $index]]
    }
}

# Liberty warnings that the kit's own flow silences
proc quiet_kit_warnings {} {
    if {[info commands suppress_message] ne ""} {
        suppress_message STA 1212
    } else {
        suppress_msg 1212
    }
}

# A path template with {CORNER} in it, for one corner
proc corner_path {template corner} {
    return [string map [list "{CORNER}" $corner] $template]
}

# Netlists, constraints of one mode and parasitics at one corner, for a timer
# Each SDC reads the mode and corner from the same variables as under sign-off.
proc load_timing {corner mode} {
    quiet_kit_warnings
    read_kit_liberty $corner
    read_block_liberty $corner
    foreach netlist [setting CHECK_NETLISTS] {
        read_verilog [need_file $netlist]
    }
    link_design [setting CHECK_TOP]

    set ::env(SIGNOFF_MODE)   $mode
    set ::env(SIGNOFF_CORNER) $corner
    set ::env(SIGNOFF_ROLE)   [dict get {SS slow TT typical FF fast} $corner]
    set ::clock_tree_built 1
    read_sdc [need_file [setting CHECK_SDC_$mode]]

    read_spef [need_file [corner_path [setting CHECK_SPEF] $corner]]
    foreach entry [setting CHECK_BLOCK_SPEFS none] {
        if {$entry eq "none"} {
            continue
        }
        lassign [split $entry =] instance template
        read_spef -path $instance [need_file [corner_path $template $corner]]
    }

    foreach clock [all_clocks] {
        if {[llength [get_property $clock sources]] > 0} {
            set_propagated_clock $clock
        }
    }
}

# ----------------------------------------------------------------------------
# Clock paths of a flat design
# ----------------------------------------------------------------------------

# Pins and ports go by full name; times are rising-edge arrivals
proc pin_object {name} {
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 1} {
        return $pin
    }
    return [get_ports $name]
}
proc late  {name} { get_property [pin_object $name] arrival_max_rise }
proc early {name} { get_property [pin_object $name] arrival_min_rise }

# The pins of a clock pin's path from the port, as a list of full names:
# every driving output pin and the clock pin itself. A net inside a
# partition that has no driver there continues outside through the
# partition's pin of the same name.
set clock_chains [dict create]
proc clock_chain {pin_name} {
    if {[dict exists $::clock_chains $pin_name]} {
        return [dict get $::clock_chains $pin_name]
    }
    set pin [get_pins $pin_name]
    set net [get_nets -of_objects $pin]
    set driver ""
    while {$driver eq ""} {
        foreach candidate [get_pins -of_objects $net] {
            if {[get_property $candidate direction] eq "output" && ![get_property $candidate is_hierarchical]} {
                set driver $candidate
            }
        }
        if {$driver ne ""} break
        set outer [get_pins -quiet [get_full_name $net]]
        if {[llength $outer] == 1 && [get_property $outer is_hierarchical]} {
            set net [get_nets -of_objects $outer]
            continue
        }
        set port [get_ports -quiet -of_objects $net]
        if {[llength $port] == 0} {
            foreach candidate [get_ports -quiet *] {
                if {[get_full_name [get_nets -of_objects $candidate]] eq [get_full_name $net]} {
                    set port $candidate
                }
            }
        }
        if {[llength $port] == 1} {
            set chain [list [get_full_name $port] $pin_name]
            dict set ::clock_chains $pin_name $chain
            return $chain
        }
        fail "no driver of [get_full_name $net] behind $pin_name"
    }

    # Buffers and inverters pass the clock on their input, gates on CLK
    set cell [get_cells -of_objects $driver]
    set cell_name [get_full_name $cell]
    if {[string match ICG* [get_property $cell ref_name]]} {
        set input $cell_name/CLK
    } else {
        set inputs [get_pins -of_objects $cell -filter "direction == input"]
        if {[llength $inputs] != 1} {
            fail "clock path cell $cell_name ([get_property $cell ref_name]) has [llength $inputs] inputs"
        }
        set input [get_full_name $inputs]
    }
    set chain [concat [clock_chain $input] [list [get_full_name $driver] $pin_name]]
    dict set ::clock_chains $pin_name $chain
    return $chain
}

# The last pin that two clock paths share
proc common_pin {chain_a chain_b} {
    set common ""
    foreach a $chain_a b $chain_b {
        if {$a ne $b} break
        set common $a
    }
    if {$common eq ""} {
        fail "clock paths share no pin: [lindex $chain_a end] and [lindex $chain_b end]"
    }
    return $common
}

# The clock pin of the register that owns a pin
proc clock_pin_of {pin} {
    set cell [get_cells -of_objects $pin]
    set clock_pins [get_pins -quiet -of_objects $cell -filter "is_register_clock"]
    if {[llength $clock_pins] != 1} {
        fail "[get_full_name $cell] ([get_property $cell ref_name]) has [llength $clock_pins] register clock pins"
    }
    return [get_full_name $clock_pins]
}

# Setup paths through the inputs or outputs of a partition, up to a number
# per endpoint
set boundary_group_cap 1000000
proc boundary_paths {partition direction per_endpoint} {
    set through [get_pins -of_objects [get_cells $partition] -filter "direction == $direction"]
    return [find_timing_paths -through $through -path_delay max \
        -group_path_count $::boundary_group_cap -endpoint_path_count $per_endpoint -unique_paths_to_endpoint]
}

# Physical-only cells that no utilization or share counts
proc is_fill_master {master} {
    set name [$master getName]
    return [expr {[$master isFiller] || [string match FILLER* $name] || [string match DECAP* $name]}]
}

proc is_block_master {master} {
    return [string match BLOCK* [$master getType]]
}

proc microns {dbu_value} {
    return [expr {double($dbu_value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

# Area of the union of rectangles {x0 y0 x1 y1}, by coordinate compression
proc union_area {boxes} {
    set xs {}
    set ys {}
    foreach box $boxes {
        lappend xs [lindex $box 0] [lindex $box 2]
        lappend ys [lindex $box 1] [lindex $box 3]
    }
    set xs [lsort -real -unique $xs]
    set ys [lsort -real -unique $ys]
    set area 0.0
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        set x0 [lindex $xs $i]
        set x1 [lindex $xs [expr {$i + 1}]]
        for {set j 0} {$j < [llength $ys] - 1} {incr j} {
            set y0 [lindex $ys $j]
            set y1 [lindex $ys [expr {$j + 1}]]
            foreach box $boxes {
                lassign $box bx0 by0 bx1 by1
                if {$bx0 <= $x0 && $x1 <= $bx1 && $by0 <= $y0 && $y1 <= $by1} {
                    set area [expr {$area + ($x1 - $x0) * ($y1 - $y0)}]
                    break
                }
            }
        }
    }
    return $area
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc inst_box {inst} {
    set box [$inst getBBox]
    return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# Routing layer index M1 = 1 ... M9 = 9, or 0 for another layer
proc metal_index {name} {
    if {[regexp {^M(\d+)$} $name -> index]} {
        return $index
    }
    return 0
}

# Signal wires and vias of the DEF's NETS section that enter a box on metals
# low to high, as "net layer" entries. Power stands in SPECIALNETS.
proc wires_in_box {def box low_metal top_metal} {
    set tech  [ord::get_db_tech]
    set block [ord::get_db_block]
    set scale [$tech getDbUnitsPerMicron]
    lassign $box bx0 by0 bx1 by1
    set found {}

    set channel [open $def r]
    set inside 0
    set text ""
    while {[gets $channel line] >= 0} {
        if {!$inside} {
            if {[regexp {^\s*NETS\s+\d+\s*;} $line]} {
                set inside 1
            }
            continue
        }
        if {[regexp {^\s*END\s+NETS} $line]} {
            break
        }
        append text " " $line
        if {![regexp {;\s*$} $line]} {
            continue
        }

        # One whole net statement
        set tokens [regexp -all -inline {\S+} [string map {( " ( " ) " ) "} $text]]
        set text ""
        set net [lindex $tokens 1]
        set layer ""
        set half 0.0
        set last {}
        set count [llength $tokens]
        for {set i 2} {$i < $count} {incr i} {
            set token [lindex $tokens $i]
            if {$token in {ROUTED FIXED COVER NEW}} {
                incr i
                set layer [lindex $tokens $i]
                set tech_layer [$tech findLayer $layer]
                if {$tech_layer eq "NULL" || $tech_layer eq ""} {
                    fail "net $net is routed on unknown layer $layer"
                }
                set half [expr {0.5 * [$tech_layer getWidth] / double($scale)}]
                set last {}
                continue
            }
            if {$token eq "USE" && [lindex $tokens $i+1] in {POWER GROUND}} {
                break
            }
            if {$layer eq ""} {
                continue
            }
            if {$token eq "("} {
                set x [lindex $tokens $i+1]
                set y [lindex $tokens $i+2]
                set close [lsearch -start $i $tokens ")"]
                set i $close
                # A star repeats the last point's coordinate, which is kept
                # in microns, so it is scaled back to database units here.
                if {$x eq "*"} { set x [expr {[lindex $last 0] * $scale}] }
                if {$y eq "*"} { set y [expr {[lindex $last 1] * $scale}] }
                if {![string is double -strict $x] || ![string is double -strict $y]} {
                    fail "net $net: point ( $x $y ) not understood"
                }
                set point [list [expr {$x / double($scale)}] [expr {$y / double($scale)}]]
                if {[llength $last] == 2} {
                    set x0 [expr {min([lindex $last 0], [lindex $point 0]) - $half}]
                    set y0 [expr {min([lindex $last 1], [lindex $point 1]) - $half}]
                    set x1 [expr {max([lindex $last 0], [lindex $point 0]) + $half}]
                    set y1 [expr {max([lindex $last 1], [lindex $point 1]) + $half}]
                    set index [metal_index $layer]
                    if {$index >= $low_metal && $index <= $top_metal && [overlaps [list $x0 $y0 $x1 $y1] $box]} {
                        lappend found "$net $layer"
                    }
                }
                set last $point
                continue
            }
            if {$token eq "RECT"} {
                set i [lsearch -start $i $tokens ")"]
                set offsets [lrange $tokens [expr {$i - 4}] [expr {$i - 1}]]
                if {[llength $last] == 2} {
                    lassign $offsets dx0 dy0 dx1 dy1
                    set rect [list [expr {[lindex $last 0] + $dx0 / double($scale)}] [expr {[lindex $last 1] + $dy0 / double($scale)}] \
                                   [expr {[lindex $last 0] + $dx1 / double($scale)}] [expr {[lindex $last 1] + $dy1 / double($scale)}]]
                    set index [metal_index $layer]
                    if {$index >= $low_metal && $index <= $top_metal && [overlaps $rect $box]} {
                        lappend found "$net $layer"
                    }
                }
                continue
            }
            if {$token eq "+"} {
                set layer ""
                continue
            }

            # A via at the last point, on both of its metals
            set via [$tech findVia $token]
            if {$via eq "NULL" || $via eq ""} {
                set via [$block findVia $token]
            }
            if {$via ne "NULL" && $via ne "" && [llength $last] == 2} {
                lassign $last x y
                set low  [metal_index [[$via getBottomLayer] getName]]
                set high [metal_index [[$via getTopLayer] getName]]
                if {$x > $bx0 && $x < $bx1 && $y > $by0 && $y < $by1 && $low >= $low_metal && $low <= $top_metal} {
                    lappend found "$net $token"
                } elseif {$x > $bx0 && $x < $bx1 && $y > $by0 && $y < $by1 && $high >= $low_metal && $high <= $top_metal} {
                    lappend found "$net $token"
                }
            }
        }
    }
    close $channel
    if {!$inside} {
        fail "$def has no NETS section"
    }
    return $found
}

# Standard-cell area over the core less macros and their halos, as a dict
# A DEF without halos takes the flow's halo, the same on every side.
proc measure_utilization {block default_halo} {
    set core [$block getCoreArea]
    set core_box [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
    lassign $core_box core_x0 core_y0 core_x1 core_y1
    set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
    if {$core_area <= 0} {
        fail "the layout has no core area"
    }

    set macro_boxes {}
    set cell_area 0.0
    set cell_count 0
    set macro_count 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[is_block_master $master]} {
            lassign [inst_box $inst] x0 y0 x1 y1
            set halo [$inst getHalo]
            if {$halo ne "NULL" && $halo ne ""} {
                set x0 [expr {$x0 - [microns [$halo xMin]]}]
                set y0 [expr {$y0 - [microns [$halo yMin]]}]
                set x1 [expr {$x1 + [microns [$halo xMax]]}]
                set y1 [expr {$y1 + [microns [$halo yMax]]}]
            } elseif {$default_halo ne "none"} {
                set x0 [expr {$x0 - $default_halo}]
                set y0 [expr {$y0 - $default_halo}]
                set x1 [expr {$x1 + $default_halo}]
                set y1 [expr {$y1 + $default_halo}]
            } else {
                fail "macro [$inst getName] has no halo in the DEF and MACRO_HALO_UM is not given"
            }
            set x0 [expr {max($x0, $core_x0)}]
            set y0 [expr {max($y0, $core_y0)}]
            set x1 [expr {min($x1, $core_x1)}]
            set y1 [expr {min($y1, $core_y1)}]
            if {$x1 > $x0 && $y1 > $y0} {
                lappend macro_boxes [list $x0 $y0 $x1 $y1]
            }
            incr macro_count
        } elseif {![is_fill_master $master]} {
            set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
            incr cell_count
        }
    }
    if {$cell_count == 0} {
        fail "the layout has no standard cell"
    }

    set macro_area [union_area $macro_boxes]
    set free_area [expr {$core_area - $macro_area}]
    if {$free_area <= 0} {
        fail "macros and halos cover the core"
    }
    return [dict create core $core_area macros $macro_count macro_area $macro_area \
                        cells $cell_count cell_area $cell_area \
                        percent [expr {100.0 * $cell_area / $free_area}]]
}
