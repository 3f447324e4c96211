# ============================================================================
# clock_branches.tcl   Clock branch heads of the top and their balance
# ============================================================================

# A buffer of the given cell near a point. The tool may add a number to the
# names given, so the output net is taken from the new buffer.
proc clock_buffer {net cell name location {loads {}}} {
    set options [list -buffer_cell $cell -buffer_name $name -net_name ${name}_net -location $location]
    if {[llength $loads]} {
        lappend options -load_pins $loads
    } else {
        lappend options -net $net
    }
    set buffer [get_full_name [insert_buffer {*}$options]]
    set inst [[ord::get_db_block] findInst $buffer]
    lappend ::clock_structure $buffer
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            [$iterm getNet] setSigType CLOCK
            return [[$iterm getNet] getName]
        }
    }
}

proc clock_driver {net_name} {
    set net [[ord::get_db_block] findNet $net_name]
    [[$net getFirstOutput] getInst] getName
}

# Latest arrival of a clock's rising edge at a pin at the slow corner
proc clock_pin_latency {pin} {
    sta::with_output_to_variable report [list report_arrival -scene slow -digits 1 $pin]
    regexp {\((?:core|axi)_clk \^\) r [0-9.]+:([0-9.]+)} $report -> late
    return $late
}

# Input pins on a net, as names for insert_buffer
proc clock_loads {net_name {except {}}} {
    set loads {}
    foreach iterm [[[ord::get_db_block] findNet $net_name] getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        if {$pin ni $except} {
            lappend loads $pin
        }
    }
    return $loads
}

proc clock_is_gate {pin} {
    string match ICG* [[[[ord::get_db_block] findInst [lindex [split $pin /] 0]] getMaster] getName]
}

# The net behind the channel repeaters that the floorplan put on a clock port
proc clock_after_channel {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    while 1 {
        set next ""
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [string match "channel_*" [[$iterm getInst] getName]]} {
                set next [[[$iterm getInst] findITerm Y] getNet]
            }
        }
        if {$next eq ""} {
            return [$net getName]
        }
        set net $next
    }
}

# ----------------------------------------------------------------------------
# Branch heads
# ----------------------------------------------------------------------------

# Every clock gate and every buffer in front of a tap's registers without a
# gate starts a branch, and so does the AXI tree behind the channel.
proc clock_branch_heads {} {
    set heads {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            lappend heads $name/CLK
        } elseif {[string match clock_direct_* $name] && ![string match *_repeater_* $name]} {
            lappend heads $name/A
        }
    }
    set axi_head [lindex [clock_loads [clock_after_channel axi_clk]] 0]
    while {[regexp {^clock_(branch|axi)_delay_} $axi_head]} {
        set output [[[[ord::get_db_block] findITerm $axi_head] getInst] findITerm Y]
        set axi_head [lindex [clock_loads [[$output getNet] getName]] 0]
    }
    lappend heads $axi_head
    return $heads
}

# The partition clock pin whose buffer a head is behind, or none for the
# spine's taps and the AXI tree
proc clock_head_owner {pin} {
    set block [ord::get_db_block]
    set net [[$block findITerm $pin] getNet]
    while 1 {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        if {[string match clock_u_pipe* [$inst getName]]} {
            foreach iterm [$net getITerms] {
                if {[[[$iterm getInst] getMaster] isBlock]} {
                    return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
                }
            }
        }
        if {[regexp {^(clock_core_root|channel_)} [$inst getName]]} { return "" }
        set input [$inst findITerm A]
        if {$input eq "NULL"} { set input [$inst findITerm CLK] }
        if {$input eq "NULL"} { return "" }
        set net [$input getNet]
    }
}

# Register clock pins behind a branch head, through buffers, inverters and
# gates, every few taken
proc clock_branch_sinks {head_pin {samples 24}} {
    set block [ord::get_db_block]
    set nets  {}
    foreach iterm [[$block findInst [lindex [split $head_pin /] 0]] getITerms] {
        if {[$iterm isOutputSignal]} { lappend nets [$iterm getNet] }
    }
    set sinks {}
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[regexp {^(SDF|DFF|DLL)} $master]} {
                    lappend sinks [$inst getName]/[[$iterm getMTerm] getName]
                    continue
                }
                if {![regexp {^(BUF|INV|HB|ICG)} $master] || [[$iterm getMTerm] getName] eq "ENA"} continue
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} { lappend next [$output getNet] }
                }
            }
        }
        set nets $next
    }
    if {![llength $sinks]} {
        error "clock: no register behind $head_pin"
    }
    set step [expr {max(1, [llength $sinks] / $samples)}]
    set taken {}
    for {set index 0} {$index < [llength $sinks]} {incr index $step} {
        lappend taken [lindex $sinks $index]
    }
    return $taken
}

proc clock_branch_mean {sinks} {
    set total 0.0
    foreach pin $sinks {
        set total [expr {$total + [clock_pin_latency $pin]}]
    }
    expr {$total / [llength $sinks]}
}

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

# A station is balanced to its own partition's registers, the arrival at
# the pin plus the partition's mean insertion delay; the spine and the AXI
# tree to the mean over the four partitions.
proc clock_partition_target {{pins {}}} {
    if {![llength $pins]} {
        set pins $::partition_pins
    }
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [clock_pin_latency $pin]}]
    }
    expr {$total / [llength $pins] + $::partition_latency}
}

proc clock_head_target {head} {
    clock_partition_target [dict get $::head_owner $head]
}

# ----------------------------------------------------------------------------
# Delay at the heads
# ----------------------------------------------------------------------------

# On a routed layout a net whose pins change loses its wire, so that the
# ECO routes it again
proc clock_unroute {net_name} {
    set net [[ord::get_db_block] findNet $net_name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# One delay buffer at a head, on the net that now drives it
proc clock_delay_head {pin} {
    set block [ord::get_db_block]
    set head  [get_cells [lindex [split $pin /] 0]]
    set net   [[[$block findITerm $pin] getNet] getName]
    unset_dont_touch $head
    unset_dont_touch [get_nets $net]
    set new_net [clock_buffer $net $::clock_delay_buffer clock_branch_delay_[llength $::clock_structure] \
        [lmap value [lrange [[$block findITerm $pin] getAvgXY] 1 2] { flow_dbu_to_um $value }] [list $pin]]
    set_dont_touch $head
    set_dont_touch [get_cells [clock_driver $new_net]]
    set_dont_touch [get_nets [list $net $new_net]]
    clock_unroute $net
}

# Delay buffers right in front of a head, nearest first
proc clock_head_delays {pin} {
    set block [ord::get_db_block]
    set found {}
    while 1 {
        set driver [[[$block findITerm $pin] getNet] getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {![regexp {^clock_(branch|axi)_delay_} [$inst getName]]} break
        if {[llength [clock_loads [[$driver getNet] getName]]] != 1} break
        lappend found [$inst getName]
        set pin [$inst getName]/A
    }
    return $found
}

proc clock_cell_delay {name} {
    expr {[clock_pin_latency $name/Y] - [clock_pin_latency $name/A]}
}

# A delay buffer taken out: its load goes back on the net that feeds it
proc clock_remove_delay {name} {
    set block  [ord::get_db_block]
    set inst   [$block findInst $name]
    set input  [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    unset_dont_touch [get_cells $name]
    unset_dont_touch [get_nets [list [$input getName] [$output getName]]]
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
            set load [get_cells [[$iterm getInst] getName]]
            unset_dont_touch $load
            $iterm disconnect
            $iterm connect $input
            set_dont_touch $load
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    set_dont_touch [get_nets [$input getName]]
    clock_unroute [$input getName]
}

# ----------------------------------------------------------------------------
# Trim by cell size
# ----------------------------------------------------------------------------

# A delay buffer moves a branch by about 27 ps, and BUFx2 to BUFx12f all
# lie within 25 to 35 ps, so a branch ends up to half a delay buffer from
# its target. The last delay buffer in front of a head, or the head's own
# gate or buffer where it has none, is then tried in each size of its list
# and kept in the one that brings the branch nearest its target. A cell
# that changed size is legalized by the next detailed placement.
proc clock_trim_sizes {inst} {
    set name [$inst getName]
    if {[regexp {^clock_(branch|axi)_delay_} $name]} { return $::clock_trim_delays }
    if {[string match ICG* [[$inst getMaster] getName]]} { return $::clock_trim_gates }
    if {[string match clock_direct_* $name]} { return $::clock_trim_drivers }
    return {}
}

proc clock_trim_head {head target} {
    set block  [ord::get_db_block]
    set sinks  [clock_branch_sinks $head]
    set delays [clock_head_delays $head]
    if {[llength $delays]} {
        set inst [$block findInst [lindex $delays 0]]
    } else {
        set inst [[$block findITerm $head] getInst]
    }
    set start [[$inst getMaster] getName]
    set best $start
    set best_gap [expr {$target - [clock_branch_mean $sinks]}]
    set sizes [clock_trim_sizes $inst]
    if {![llength $sizes]} { return $best_gap }
    set cell [get_cells [$inst getName]]
    unset_dont_touch $cell
    foreach size $sizes {
        if {$size eq $start} continue
        $inst swapMaster [[ord::get_db] findMaster $size]
        set gap [expr {$target - [clock_branch_mean $sinks]}]
        if {abs($gap) < abs($best_gap)} {
            set best $size
            set best_gap $gap
        }
    }
    $inst swapMaster [[ord::get_db] findMaster $best]
    set_dont_touch $cell
    if {$best ne $start} {
        $inst setPlacementStatus PLACED
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} { clock_unroute [[$iterm getNet] getName] }
        }
    }
    return $best_gap
}

# Once the balance's nets are routed and extracted again
proc clock_trim_routed {} {
    set gaps {}
    foreach head [clock_branch_heads] {
        set gap [clock_trim_head $head [clock_head_target $head]]
        puts [format "clock: head %s %+.1f ps from its target after the trim" $head [expr {-$gap}]]
        lappend gaps $gap
    }
    puts [format "clock: routed trim, heads from %+.1f to %+.1f ps of their targets" \
        [expr {-[tcl::mathfunc::max {*}$gaps]}] [expr {-[tcl::mathfunc::min {*}$gaps]}]]
}

# ----------------------------------------------------------------------------
# Balance on routed wires
# ----------------------------------------------------------------------------

# Once, on the extracted wires: each head whose branch misses its target by
# more than half a delay buffer, as measured here, gets delay buffers or
# loses those in front of it. The partition pins are delayed for the spine
# only within their limit.
proc clock_balance_routed {tolerance pin_limit} {
    set ::partition_pins {}
    foreach inst [flow_insts_of $::partition] {
        lappend ::partition_pins [$inst getName]/clk
    }
    set ::partition_latency [string trim [read [open $::partition_views/dpr_pipe.latency]]]

    # New buffers are numbered on from the clock cells that stand
    set ::clock_structure {}
    foreach inst [flow_insts_of BUF*] {
        if {[string match clock_* [$inst getName]]} { lappend ::clock_structure [$inst getName] }
    }

    set heads [clock_branch_heads]
    set ::head_owner [dict create]
    foreach head $heads {
        dict set ::head_owner $head [clock_head_owner $head]
    }

    # Delay of one delay buffer, as they stand in the layout
    set delays {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^clock_(branch|axi)_delay_} [$inst getName]] &&
            [[$inst getMaster] getName] eq $::clock_delay_buffer} {
            lappend delays [clock_cell_delay [$inst getName]]
        }
    }
    if {![llength $delays]} {
        error "clock: no delay buffer to measure"
    }
    set step [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]

    set gaps [dict create]
    foreach head $heads {
        dict set gaps $head [expr {[clock_head_target $head] - [clock_branch_mean [clock_branch_sinks $head]]}]
    }

    # Spine branches later than the partitions move the pins, stations and all
    set spine_gaps [dict filter $gaps script {head gap} { expr {[dict get $::head_owner $head] eq ""} }]
    set pin_latest [tcl::mathfunc::max {*}[lmap pin $::partition_pins { clock_pin_latency $pin }]]
    set pin_delay 0.0
    while {[tcl::mathfunc::min {*}[dict values $spine_gaps]] + $pin_delay < -$tolerance &&
           $pin_latest + $pin_delay + $step < $pin_limit} {
        set pin_delay [expr {$pin_delay + $step}]
    }
    if {$pin_delay > 0} {
        foreach pin $::partition_pins {
            set buffer [clock_driver [[[[ord::get_db_block] findITerm $pin] getNet] getName]]
            for {set added 0.0} {$added < $pin_delay} {set added [expr {$added + $step}]} {
                clock_delay_head $buffer/A
            }
        }
        dict for {head gap} $spine_gaps {
            dict set gaps $head [expr {$gap + $pin_delay}]
        }
    }

    set added 0
    set removed 0
    dict for {head gap} $gaps {
        set before $gap
        foreach name [clock_head_delays $head] {
            set delay [clock_cell_delay $name]
            if {$gap >= -$delay / 2} break
            set gap [expr {$gap + $delay}]
            clock_remove_delay $name
            incr removed
        }
        while {$gap > $step / 2} {
            clock_delay_head $head
            set gap [expr {$gap - $step}]
            incr added
        }
        puts [format "clock: head %s %+.1f ps from its target, %+.1f ps after the balance" $head [expr {-$before}] [expr {-$gap}]]
    }

    puts [format "clock: routed balance, pins %+.1f ps, %d delay buffers added and %d taken out, %.1f ps each" \
        $pin_delay $added $removed $step]
}
