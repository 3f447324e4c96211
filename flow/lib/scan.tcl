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
