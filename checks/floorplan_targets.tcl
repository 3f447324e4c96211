# ============================================================================
# floorplan_targets.tcl   Placed layout and flow settings against the plan
# ============================================================================

source [file join [file dirname [info script]] kit.tcl]

# Settings of the level's flow, read as the flow reads them
proc flow_settings {level} {
    set flow_root [setting FLOW_ROOT]
    set settings [interp create]
    $settings eval [list set flow_root $flow_root]
    $settings eval [list source [need_file [file join $flow_root flow $level setup.tcl]]]
    return $settings
}

proc flow_value {settings name} {
    if {![$settings eval [list info exists $name]]} {
        fail "the flow's settings have no $name"
    }
    return [$settings eval [list set $name]]
}

# Edge of the die that a pin lies on
proc pin_edge {bterm die_box} {
    lassign $die_box x0 y0 x1 y1
    foreach pin [$bterm getBPins] {
        set box [$pin getBBox]
        set px0 [microns [$box xMin]]
        set py0 [microns [$box yMin]]
        set px1 [microns [$box xMax]]
        set py1 [microns [$box yMax]]
        if {abs($px1 - $x1) < 0.01} { return east }
        if {abs($px0 - $x0) < 0.01} { return west }
        if {abs($py1 - $y1) < 0.01} { return north }
        if {abs($py0 - $y0) < 0.01} { return south }
    }
    return none
}

# Edge that the top's architecture names for a port
proc planned_edge {name} {
    if {[string match phv* $name]} { return north }
    if {[string match bo* $name]}  { return south }
    return west
}

# Inputs on a net and what they lead to on a scan path: scan flop inputs,
# scan output ports and partition scan inputs, reached directly or through
# buffers, inverters and lockup latches
proc scan_successors {net depth} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [regexp {^scan_out\[(\d+)\]$} [$bterm getName]]} {
            lappend found [list port $bterm]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDF* [$master getName]] && $pin eq "SI"} {
            lappend found [list flop $inst]
        } elseif {[is_block_master $master] && [regexp {^scan_in\[(\d+)\]$} $pin -> chain]} {
            lappend found [list partition $inst $chain]
        } elseif {$depth < 6 && [regexp {^(BUF|INV|CKINV|HB|DLL)} [$master getName]] && $pin in {A D}} {
            # Synthesis can take a clock inverter for a heavily loaded one
            # on a scan path (CKINVDCx16 behind u_cfg_bridge.req_addr_q[0]
            # in CI's build of commit a08a5b5)
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[scan_successors [$output getNet] [expr {$depth + 1}]]
                }
            }
        }
    }
    return $found
}

run_check floorplan_targets {
    set level   [setting CHECK_LEVEL]
    set def     [need_file [setting CHECK_DEF]]
    set chains  [setting SCAN_CHAINS]
    set spread  [setting SCAN_BALANCE_PCT]
    set out     [setting CHECK_OUT]
    set faults  {}

    set settings [flow_settings $level]
    read_kit_lefs
    read_def $def
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set die_box [list [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]]

    # Utilization: the flow's setting and the placed figure
    if {$level eq "dpr_pipe"} {
        set planned [flow_value $settings core_utilization]
        figure flow_core_utilization $planned
        if {abs($planned - 0.56) > 1e-6} {
            lappend faults "the flow starts the partition at $planned, not 0.56"
        }
        set halo [flow_value $settings macro_halo]
    } else {
        set halo [lindex [flow_value $settings partition_halo] 0]
    }
    set measured [measure_utilization $block $halo]
    figure utilization_pct_${level}_placed [format %.2f [dict get $measured percent]]

    # Routing layers, from the settings and from any routed wire
    set top_metal [dict get {dpr_pipe 6 chixoy_dpr 7} $level]
    set layers [flow_value $settings signal_layers]
    figure flow_signal_layers [join $layers -]
    if {[metal_index [lindex $layers end]] > $top_metal || [metal_index [lindex $layers 0]] < 1} {
        lappend faults "the flow routes signals on [join $layers -], outside M1-M$top_metal"
    }
    set high_wires [lsort -unique [wires_in_box $def $die_box [expr {$top_metal + 1}] 9]]
    figure signal_wires_above_M$top_metal [llength $high_wires]
    foreach entry [lrange $high_wires 0 9] {
        lappend faults "net [lindex $entry 0] routed on [lindex $entry 1]"
    }

    # Pin sides
    set misplaced 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$bterm getName]
        set edge [pin_edge $bterm $die_box]
        set wanted [expr {$level eq "dpr_pipe" ? "east" : [planned_edge $name]}]
        if {$edge ne $wanted} {
            incr misplaced
            if {$misplaced <= 10} {
                lappend faults "pin $name on the $edge edge, planned $wanted"
            }
        }
    }
    figure pins_off_planned_edge $misplaced

    # Macro orientation
    if {$level eq "dpr_pipe"} {
        # Banks in mirrored pairs along each row, pin edges facing each other
        # (the memories' pins are on their west edge when unturned)
        set rows [dict create]
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} {
                continue
            }
            lassign [inst_box $inst] x0 y0 x1 y1
            dict lappend rows [format %.1f $y0] [list $x0 $inst]
        }
        set pairs 0
        dict for {row members} $rows {
            set members [lsort -real -index 0 $members]
            if {[llength $members] < 2} {
                continue
            }
            if {[llength $members] % 2} {
                lappend faults "row at y $row holds [llength $members] banks, an odd count"
                continue
            }
            foreach {left right} $members {
                set west [lindex $left 1]
                set east [lindex $right 1]
                set pair "[$west getOrient]/[$east getOrient]"
                if {$pair ni {MY/R0 R180/MX}} {
                    lappend faults "banks [$west getName] and [$east getName] turned $pair, not a facing mirrored pair"
                }
                incr pairs
            }
        }
        figure bank_pairs $pairs
    } else {
        set planned_orient {u_pipe0 R0 u_pipe1 MY u_pipe2 MX u_pipe3 R180}
        dict for {name orient} $planned_orient {
            set inst [$block findInst $name]
            if {$inst eq "NULL" || $inst eq ""} {
                lappend faults "no partition $name"
            } elseif {[$inst getOrient] ne $orient} {
                lappend faults "$name turned [$inst getOrient], planned $orient"
            }
        }

        # Monitor keep-out: the settings, and blockages over the box
        set offset [flow_value $settings keepout_offset]
        set size   [flow_value $settings keepout_size]
        set keep_layers [flow_value $settings keepout_layers]
        if {$offset != [setting KEEPOUT_OFFSET_UM] || $size != [setting KEEPOUT_SIZE_UM]} {
            lappend faults "the flow's keep-out is $size um at $offset um from the axis"
        }
        if {$keep_layers ne {M1 M2 M3 M4 M5 M6 M7}} {
            lappend faults "the flow's keep-out blocks [join $keep_layers { }], not M1 to M7"
        }
        lassign $die_box x0 y0 x1 y1
        set centre [expr {($x0 + $x1) / 2.0}]
        set keepout [list [expr {$centre + $offset}] [expr {$y1 - $size}] [expr {$centre + $offset + $size}] $y1]
        set covered 0
        foreach blockage [$block getBlockages] {
            set box [$blockage getBBox]
            set area [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
            if {[lindex $area 0] <= [lindex $keepout 0] + 0.01 && [lindex $area 2] >= [lindex $keepout 2] - 0.01 &&
                [lindex $area 1] <= [lindex $keepout 1] + 0.01 && [lindex $area 3] >= [lindex $keepout 3] - 0.01} {
                set covered 1
            }
        }
        if {!$covered} {
            lappend faults "no placement blockage covers the monitor keep-out"
        }
        set blocked {}
        foreach obstruction [$block getObstructions] {
            set box [$obstruction getBBox]
            set area [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
            if {[lindex $area 0] <= [lindex $keepout 0] + 0.01 && [lindex $area 2] >= [lindex $keepout 2] - 0.01 &&
                [lindex $area 1] <= [lindex $keepout 1] + 0.01 && [lindex $area 3] >= [lindex $keepout 3] - 0.01} {
                lappend blocked [[$box getTechLayer] getName]
            }
        }
        foreach layer {M1 M2 M3 M4 M5 M6 M7} {
            if {$layer ni $blocked} {
                lappend faults "no $layer routing blockage covers the monitor keep-out"
            }
        }
    }

    # Scan chains, traced from each scan input to its scan output
    set partition_chains {}
    if {$level eq "chixoy_dpr"} {
        set record [need_file [setting PARTITION_CHAINS]]
        set channel [open $record r]
        set partition_chains [string trim [read $channel]]
        close $channel
    }
    set total_flops 0
    foreach inst [$block getInsts] {
        if {[string match SDF* [[$inst getMaster] getName]]} {
            incr total_flops
        }
    }
    set lengths {}
    set chained 0
    for {set chain 0} {$chain < $chains} {incr chain} {
        set bterm [$block findBTerm "scan_in\[$chain\]"]
        if {$bterm eq "NULL" || $bterm eq "" || [$bterm getNet] eq "NULL"} {
            lappend faults "scan_in\[$chain\] is missing or unconnected"
            continue
        }
        set net [$bterm getNet]
        set length 0
        set end ""
        for {set step 0} {$step < 200000} {incr step} {
            set next [scan_successors $net 0]
            if {[llength $next] != 1} {
                set end "[llength $next] successors after $length flops"
                break
            }
            lassign [lindex $next 0] kind object index
            if {$kind eq "port"} {
                set end [$object getName]
                break
            }
            if {$kind eq "flop"} {
                incr length
                incr chained
                set net [[$object findITerm QN] getNet]
            } else {
                if {[llength $partition_chains] <= $index} {
                    fail "no recorded length of partition chain $index"
                }
                incr length [lindex $partition_chains $index]
                set net [[$object findITerm "scan_out\[$index\]"] getNet]
            }
            if {$net eq "NULL"} {
                set end "an unconnected output after $length flops"
                break
            }
        }
        figure scan_chain_length_${level}_$chain $length
        if {$end ne "scan_out\[$chain\]"} {
            lappend faults "chain $chain ends at $end, not scan_out\[$chain\]"
        }
        lappend lengths $length
    }
    figure scan_flops_${level} $total_flops
    figure scan_chained_flops_${level}_own $chained
    if {$chained != $total_flops} {
        lappend faults "[expr {$total_flops - $chained}] scan flops of $total_flops on no chain"
    }
    if {[llength $lengths] == $chains && [tcl::mathfunc::max {*}$lengths] > 0} {
        set longest [tcl::mathfunc::max {*}$lengths]
        set balance [expr {100.0 * ($longest - [tcl::mathfunc::min {*}$lengths]) / $longest}]
        figure scan_chain_spread_pct_$level [format %.2f $balance]
        if {$balance > $spread} {
            lappend faults [format "chains differ by %.2f%% of the longest, over %s%%" $balance $spread]
        }
        set channel [open [file join $out scan_chains.txt] w]
        puts $channel $lengths
        close $channel
    }

    if {[llength $faults] > 0} {
        fail [join [lrange $faults 0 24] "; "]
    }
}
