# ============================================================================
# chains.tcl   Scan chains of the top through spine and partitions
# ============================================================================

# Chain 4p+c runs from scan_in[4p+c] through a share of the spine's flops
# and chain c of partition p to scan_out[4p+c]
proc scan_stitch_top {} {
    global scan_chain_count partition_chains placements scan_exclude
    set block [ord::get_db_block]
    set die   [$block getDieArea]
    set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0}]
    set centre_y [expr {([$die yMin] + [$die yMax]) / 2.0}]

    # Spine flops by clock tree; synchronizer first stages stay off the chains
    set core_flops {}
    set axi_flops  {}
    foreach inst [$block getInsts] {
        if {![string match "SDFH*" [[$inst getMaster] getName]]} continue
        set skip 0
        foreach pattern $scan_exclude {
            if {[string match $pattern [$inst getName]]} { set skip 1 }
        }
        if {$skip} continue
        lassign [$inst getLocation] x y
        set angle [expr {atan2($y - $centre_y, $x - $centre_x)}]
        if {$angle < 0} { set angle [expr {$angle + 2 * acos(-1)}] }
        set radius [expr {hypot($x - $centre_x, $y - $centre_y)}]
        if {[scan_clock_source $inst] eq "axi_clk"} {
            lappend axi_flops [list $angle $radius $inst]
        } else {
            lappend core_flops [list $angle $radius $inst]
        }
    }
    # By angle about the die centre, cut into equal runs below, so that each
    # partition's four runs lie mostly in its own quarter of the spine
    set core_flops [lsort -real -index 0 $core_flops]
    set axi_flops  [lsort -real -index 0 $axi_flops]

    # Partitions in the order of their quarters about the centre, from the
    # north-east anticlockwise
    set quarter_of {north,east 0 north,west 1 south,west 2 south,east 3}
    set ring {}
    dict for {name placement} $placements {
        lassign $placement column row orientation
        lappend ring [list [dict get $quarter_of $row,$column] $name]
    }
    set ring [lmap entry [lsort -integer -index 0 $ring] { lindex $entry 1 }]

    set latches 0
    set run 0
    foreach partition_name $ring {
        set partition_inst [$block findInst $partition_name]
        set pipe [string index $partition_name end]
        for {set chain 0} {$chain < $partition_chains} {incr chain} {
            set top_chain [expr {$partition_chains * $pipe + $chain}]

            # This chain's runs of AXI and core flops, each from the centre outward
            set members {}
            foreach flops [list $axi_flops $core_flops] {
                set count [llength $flops]
                set first [expr {$run * $count / $scan_chain_count}]
                set last  [expr {($run + 1) * $count / $scan_chain_count - 1}]
                lappend members {*}[lsort -real -index 1 [lrange $flops $first $last]]
            }
            incr run

            # The core flop of the run nearest the west side's middle ends
            # the chain, after the partition, so that the scan output
            # leaves a spine register near the port
            set tail ""
            foreach member $members {
                set inst [lindex $member 2]
                if {[scan_clock_source $inst] eq "axi_clk"} continue
                lassign [$inst getLocation] x y
                set distance [expr {$x + abs($y - $centre_y)}]
                if {$tail eq "" || $distance < $tail_distance} {
                    set tail $member
                    set tail_distance $distance
                }
            }
            set members [lsearch -all -inline -not -exact $members $tail]

            # The chain starts on the net that reaches the partition's
            # scan input from the port, past the channel's repeaters
            set entry [$partition_inst findITerm "scan_in\[$chain\]"]
            set net   [$entry getNet]
            $entry disconnect

            set source ""
            set previous ""
            foreach member $members {
                set inst [lindex $member 2]
                set clock [scan_clock_source $inst]
                # A lockup latch wherever the chain changes clock tree
                if {$source ne "" && $clock ne $source} {
                    set net [scan_lockup_latch $net [[$previous findITerm CLK] getNet] $top_chain $latches]
                    incr latches
                }
                set source   $clock
                set previous $inst
                [$inst findITerm SI] connect $net
                set net [scan_output_net $inst]
            }

            # The partition has trees of its own
            if {$previous ne ""} {
                set net [scan_lockup_latch $net [[$previous findITerm CLK] getNet] $top_chain $latches]
                incr latches
            }
            $entry connect $net

            # The partition's scan output reaches the tail flop through a
            # lockup latch on the flop's clock, and the tail flop drives
            # what the partition's output drove, the channel's repeaters
            set exit     [$partition_inst findITerm "scan_out\[$chain\]"]
            set port_net [$exit getNet]
            set exit_net [odb::dbNet_create $block "scan_exit_$top_chain"]
            $exit disconnect
            $exit connect $exit_net
            set tail_inst [lindex $tail 2]
            set net [scan_lockup_latch $exit_net [[$tail_inst findITerm CLK] getNet] $top_chain $latches]
            incr latches
            [$tail_inst findITerm SI] connect $net
            set tail_net [scan_output_net $tail_inst]
            foreach iterm [$port_net getITerms] {
                $iterm disconnect
                $iterm connect $tail_net
            }
            foreach bterm [$port_net getBTerms] {
                $bterm disconnect
                $bterm connect $tail_net
            }
            odb::dbNet_destroy $port_net
            puts "scan: chain $top_chain holds [expr {[llength $members] + 1}] spine flops around $partition_name chain $chain"
        }
    }
    puts "scan: [llength $core_flops] core and [llength $axi_flops] AXI flops of the spine in $scan_chain_count chains, $latches lockup latches"
}
