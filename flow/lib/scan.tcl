# ============================================================================
# scan.tcl   Scan flop swap and chain stitching by location
# ============================================================================

# ----------------------------------------------------------------------------
# Swap after the floorplan
# ----------------------------------------------------------------------------

# Each plain flop becomes its scan twin of the same drive and threshold
# flavour, under the same name and on the same nets. The twin has more pins,
# so the database can't swap the master in place. The shift enable reaches
# every twin at once and gets its buffer tree from the design repair after
# placement. Flops named by scan_exclude, the synchronizers' first stages,
# stay plain.
proc scan_replace_flops {} {
    global scan_twins scan_enable_port
    set excluded {}
    if {[info exists ::scan_exclude]} {
        set excluded $::scan_exclude
    }
    set db    [ord::get_db]
    set block [ord::get_db_block]
    set enable_net [[$block findBTerm $scan_enable_port] getNet]
    set swapped 0
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {![regexp {^(\w+?)_(ASAP7_75t_\w+)$} $name -> base flavour]} continue
        if {![dict exists $scan_twins $base]} continue
        set skip 0
        foreach pattern $excluded {
            if {[string match $pattern [$inst getName]]} { set skip 1 }
        }
        if {$skip} continue
        set twin [$db findMaster [dict get $scan_twins $base]_$flavour]
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
        set inst_name [$inst getName]
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $block $twin $inst_name]
        dict for {pin net} $nets { [$inst findITerm $pin] connect $net }
        [$inst findITerm SE] connect $enable_net
        incr swapped
    }
    puts "scan: $swapped flops replaced by their scan twins"
}

# ----------------------------------------------------------------------------
# Stitching after the first global placement
# ----------------------------------------------------------------------------

# The clock source of a flop: the port or net that its clock pin reaches
# back through clock gates and buffers.
proc scan_clock_source {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} break
        set cell  [$driver getInst]
        set input ""
        foreach iterm [$cell getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK A}} { set input $iterm }
        }
        if {$input eq "" || [$input getNet] eq "NULL"} break
        set net [$input getNet]
    }
    return [$net getName]
}

# Flops are ordered in vertical strips, up one strip and down the next, and
# the order is cut into chains of equal length. A chain crosses between
# clock sources only through a lockup latch.
proc scan_stitch_chains {chain_count strip_width_um} {
    global scan_in_port scan_out_port lockup_latch
    set block [ord::get_db_block]
    set strip [flow_um $strip_width_um]

    set flops {}
    foreach inst [$block getInsts] {
        if {![string match "SDFH*" [[$inst getMaster] getName]]} continue
        lassign [$inst getLocation] x y
        set column [expr {$x / $strip}]
        set height [expr {$column % 2 ? -$y : $y}]
        lappend flops [list [scan_clock_source $inst] $column $height $inst]
    }
    # Tcl sorts are stable, so the last key sorted is the first in rank.
    set flops [lsort -index 2 -integer $flops]
    set flops [lsort -index 1 -integer $flops]
    set flops [lsort -index 0 $flops]

    set total [llength $flops]
    set length [expr {($total + $chain_count - 1) / $chain_count}]
    set latches 0
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set members [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
        set net [[$block findBTerm "$scan_in_port\[$chain\]"] getNet]
        set source ""
        foreach member $members {
            lassign $member clock column height inst
            if {$source ne "" && $clock ne $source} {
                set net [scan_lockup_latch $net [[$previous findITerm CLK] getNet] $chain $latches]
                incr latches
            }
            set source   $clock
            set previous $inst
            [$inst findITerm SI] connect $net
            set net [scan_output_net $inst]
        }
        scan_drive_output "$scan_out_port\[$chain\]" $net
        puts "scan: chain $chain holds [llength $members] flops"
    }
    puts "scan: $total flops in $chain_count chains, $latches lockup latches"
}

proc scan_output_net {inst} {
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
        $output connect $net
    }
    return [$output getNet]
}

# The scan output ports are tied low in the RTL. The tie goes, and the last
# flop of the chain drives the port.
proc scan_drive_output {port net} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    set old [$bterm getNet]
    $bterm disconnect
    $bterm connect $net
    if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
        set loads 0
        foreach iterm [$old getITerms] {
            if {[$iterm isInputSignal]} { incr loads }
        }
        if {$loads == 0} {
            foreach iterm [$old getITerms] { odb::dbInst_destroy [$iterm getInst] }
            odb::dbNet_destroy $old
        }
    }
}

# A latch on the launching flop's clock, open while that clock is low, holds
# the shifted bit over the skew to the next tree.
proc scan_lockup_latch {input_net clock_net chain index} {
    global lockup_latch
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $lockup_latch]
    set latch  [odb::dbInst_create $block $master "scan_lockup_${chain}_$index"]
    set output [odb::dbNet_create $block "scan_lockup_${chain}_${index}_q"]
    [$latch findITerm D]   connect $input_net
    [$latch findITerm CLK] connect $clock_net
    [$latch findITerm Q]   connect $output
    return $output
}

# Length of the chains' links: from each scan input to the driver of its
# net, along x and y, in microns
proc scan_link_length {} {
    set block [ord::get_db_block]
    set total 0
    set links 0
    foreach inst [$block getInsts] {
        if {![string match "SDFH*" [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm SI] getNet]
        if {$net eq "NULL"} continue
        lassign [$inst getLocation] x y
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            lassign [[$iterm getInst] getLocation] from_x from_y
            set total [expr {$total + abs($x - $from_x) + abs($y - $from_y)}]
            incr links
        }
        foreach bterm [$net getBTerms] {
            lassign [$bterm getFirstPinLocation] found from_x from_y
            if {!$found} continue
            set total [expr {$total + abs($x - $from_x) + abs($y - $from_y)}]
            incr links
        }
    }
    puts [format "scan: %d links, %.0f um of chain wire" $links [flow_dbu_to_um $total]]
    return [flow_dbu_to_um $total]
}

# ----------------------------------------------------------------------------
# Order by clock leaf after the tree
# ----------------------------------------------------------------------------

# A link between flops of two clock leaves shares only part of their clock
# paths, and the derate on the rest costs hold delay: every hold buffer on
# the chains of run t31 sat on such a link. Each run of flops that one
# chain passes from QN to SI is therefore put in order again, the flops of
# one leaf net together and in their stitched order, the leaves in the
# order in which the run first reaches them. A link may pass buffers that
# drive nothing else; those within a run go, and the new links are direct.
# A run ends where a link passes other loads, or at a lockup latch, a port
# or a hardened block; its last flop keeps its place.
proc scan_single_buffer {inst} {
    set load [scan_buffer_load $inst]
    if {[lindex $load 0] ne "iterm"} { return "" }
    return [lindex $load 1]
}

# The one load of a buffer, as {iterm X} or {bterm X}, or nothing where it
# drives more
proc scan_buffer_load {inst} {
    if {![string match "BUF*" [[$inst getMaster] getName]]} { return "" }
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { set output [$iterm getNet] }
    }
    if {$output eq "" || $output eq "NULL"} { return "" }
    set loads [lmap iterm [$output getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    set ports [$output getBTerms]
    if {[llength $loads] == 1 && ![llength $ports]} { return [list iterm [lindex $loads 0]] }
    if {![llength $loads] && [llength $ports] == 1} { return [list bterm [lindex $ports 0]] }
    return ""
}

# The flop that drives a scan input, through buffers that drive nothing
# else, as {flop buffers}
proc scan_link_source {iterm} {
    set buffers {}
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 16} {incr depth} {
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        if {[string match "SDFH*" [[$inst getMaster] getName]] && [[$driver getMTerm] getName] eq "QN"} {
            return [list $inst $buffers]
        }
        if {[scan_single_buffer $inst] eq ""} { return "" }
        lappend buffers $inst
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

proc scan_order_by_leaf {} {
    set block [ord::get_db_block]
    set before [scan_link_length]

    set flops {}
    set next [dict create]
    set link_buffers [dict create]
    foreach inst [$block getInsts] {
        if {![string match "SDFH*" [[$inst getMaster] getName]]} continue
        lappend flops $inst
        set source [scan_link_source [$inst findITerm SI]]
        if {$source eq ""} continue
        lassign $source driver buffers
        dict set next $driver $inst
        dict set link_buffers $inst $buffers
    }
    set is_next [dict create]
    dict for {driver inst} $next { dict set is_next $inst 1 }

    set runs 0
    set moved 0
    set removed 0
    foreach head $flops {
        if {[dict exists $is_next $head]} continue
        set run [list $head]
        set inst $head
        while {[dict exists $next $inst]} {
            set inst [dict get $next $inst]
            lappend run $inst
        }
        if {[llength $run] < 3} continue

        # Leaves in the order of first reach, flops of a leaf in run order.
        # The last flop keeps its place and its way to the next element, and
        # its leaf comes last.
        set tail [lindex $run end]
        set tail_leaf [[[$tail findITerm CLK] getNet] getName]
        set leaves {}
        set members [dict create]
        foreach inst [lrange $run 0 end-1] {
            set leaf [[[$inst findITerm CLK] getNet] getName]
            if {$leaf ni $leaves && $leaf ne $tail_leaf} { lappend leaves $leaf }
            dict lappend members $leaf $inst
        }
        lappend leaves $tail_leaf
        dict lappend members $tail_leaf $tail
        set order {}
        foreach leaf $leaves { lappend order {*}[dict get $members $leaf] }
        if {$order eq $run} continue

        # The links within the run go, with their buffers
        set input_net [[$head findITerm SI] getNet]
        foreach inst $run { [$inst findITerm SI] disconnect }
        foreach inst [lrange $run 1 end] {
            foreach buffer [dict get $link_buffers $inst] {
                set nets {}
                foreach iterm [$buffer getITerms] {
                    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                        lappend nets [$iterm getNet]
                    }
                }
                odb::dbInst_destroy $buffer
                incr removed
                foreach net $nets {
                    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} { odb::dbNet_destroy $net }
                }
            }
        }
        set net $input_net
        foreach inst $order {
            [$inst findITerm SI] connect $net
            set net [[$inst findITerm QN] getNet]
        }
        incr runs
        incr moved [llength $run]
    }
    set after [scan_link_length]
    puts [format "scan: %d runs of %d flops ordered by clock leaf, %d link buffers removed; chain wire %.0f to %.0f um" \
        $runs $moved $removed $before $after]
}
