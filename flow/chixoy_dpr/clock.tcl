# ============================================================================
# clock.tcl   Clock roots, partition branches and trees of the top
# ============================================================================

set block [ord::get_db_block]
set die   [$block getDieArea]
set spine_axis [flow_dbu_to_um [expr {([$die xMin] + [$die xMax]) / 2}]]
set centreline [flow_dbu_to_um [expr {([$die yMin] + [$die yMax]) / 2}]]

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

# The buffers are legalized where they were put and then fixed, and repairs
# keep them as built.
proc clock_fix_structure {} {
    detailed_placement
    foreach name $::clock_structure {
        [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
    }
    set_dont_touch [get_cells $::clock_structure]
}

# Mean register latency of a clock at the slow corner
proc clock_mean_latency {clock} {
    mean_clock_arrival $clock slow
}

# Latest arrival of the clock's rising edge at a pin at the slow corner
proc clock_pin_latency {pin} {
    sta::with_output_to_variable report [list report_arrival -scene slow -digits 1 $pin]
    regexp {\(core_clk \^\) r [0-9.]+:([0-9.]+)} $report -> late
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
# Clock entries
# ----------------------------------------------------------------------------

# Both clocks cross the west channel on the floorplan's repeaters
set clock_structure {}
set core_entry_net  [clock_after_channel clk]
set axi_entry_net   [clock_after_channel axi_clk]
foreach name [list $core_entry_net $axi_entry_net] {
    [$block findNet $name] setSigType CLOCK
}

# The core clock's last channel repeater drives about 120 um to the spine
# centre, where the root and the partition branch buffer (both BUFx24) load
# it. In run t28, with no partition delay buffer in between, the two roots'
# inputs read 63.3 ps at SS against the 60 ps limit (r1, with a BUFx4 there,
# 57.5 ps). A repeater halfway along that wire holds the slew whatever the
# balancing below puts at the centre; both sides share it.
set channel_end [[[[$block findNet $core_entry_net] getFirstOutput] getInst] getLocation]
set core_entry_net [clock_buffer $core_entry_net $clock_partition_buffer clock_core_entry_repeater \
    [list [expr {([flow_dbu_to_um [lindex $channel_end 0]] + $spine_axis) / 2}] $centreline]]

# ----------------------------------------------------------------------------
# Core root and partition branches
# ----------------------------------------------------------------------------

# Both the spine's root and the partitions' branch buffer sit at the spine
# centre, side by side on the clock's entry net, so that the tree builder
# sees the spine's registers alone. The branches form an H: the branch
# buffer, one buffer on the spine axis at the height of each pair of
# partition clock pins, and one beside each pin. Mirrored placements put
# the pins at mirrored points, so the four branches are equal.
set partition_pins {}
foreach inst [flow_insts_of $partition] {
    lappend partition_pins [$inst getName]/clk
}
set branch_net [clock_buffer $core_entry_net $clock_root_buffer clock_partitions \
    [list $spine_axis [expr {$centreline - 1.08}]] $partition_pins]
set branch_buffer [[[[$block findNet $branch_net] getFirstOutput] getInst] getName]
set core_root_net [clock_buffer $core_entry_net $clock_root_buffer clock_core_root \
    [list $spine_axis $centreline] [clock_loads $core_entry_net [list $branch_buffer/A]]]

foreach half {north south} {
    set pins {}
    foreach pin $partition_pins {
        lassign [[$block findITerm $pin] getAvgXY] found pin_x pin_y
        if {($pin_y > [flow_um $centreline]) == ($half eq "north")} {
            lappend pins $pin
            set row_y [flow_dbu_to_um $pin_y]
        }
    }
    set half_net [clock_buffer $branch_net $clock_partition_buffer clock_partitions_$half \
        [list $spine_axis $row_y] $pins]

    # A repeater halfway along the spine axis: on the full 100 um the
    # north half buffer's input reached 65.3 ps of slew at SS (run t16).
    set half_buffer [[[[$block findNet $half_net] getFirstOutput] getInst] getName]
    clock_buffer $branch_net $clock_partition_buffer clock_partitions_${half}_repeater \
        [list $spine_axis [expr {($centreline + $row_y) / 2}]] [list $half_buffer/A]
    foreach pin $pins {
        lassign [[$block findITerm $pin] getAvgXY] found pin_x pin_y
        set pin_x [flow_dbu_to_um $pin_x]
        set side  [expr {$pin_x < $spine_axis ? 1 : -1}]
        clock_buffer $half_net $clock_partition_buffer clock_[lindex [split $pin /] 0] \
            [list [expr {$pin_x + $side * $partition_branch_gap}] $row_y] [list $pin]
    }
}

# ----------------------------------------------------------------------------
# Register trees
# ----------------------------------------------------------------------------

# The tree builder balances each net that it is given on its own, and the
# root's tree ends at the clock gates as early as at the registers that it
# reaches directly, some 150 ps before the registers behind the gates. The
# root's own registers therefore go behind one buffer, so that every branch
# of the root starts at a gate or that buffer, and the branches are brought
# to the latest after the build.
set gate_pins {}
foreach inst [flow_insts_of ICG*] {
    set pin [$inst findITerm CLK]
    if {[[$pin getNet] getName] eq $core_root_net} {
        lappend gate_pins [$inst getName]/CLK
    }
}
set direct_net [clock_buffer $core_root_net $clock_partition_buffer clock_core_direct \
    [list $spine_axis [expr {$centreline + 1.08}]] [clock_loads $core_root_net $gate_pins]]
set direct_buffer [[[[$block findNet $direct_net] getFirstOutput] getInst] getName]
lappend gate_pins $direct_buffer/A

clock_fix_structure

# The tree builder works below the fixed roots only, so it neither buffers
# the branches again nor balances the partitions against the spine's flops.
# The nets behind clock gates get a tree only when they are listed.
set tree_nets [list $core_root_net $axi_entry_net $direct_net]
foreach inst [flow_insts_of ICG*] {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
}

set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis \
    -clk_nets      $tree_nets \
    -root_buf      $clock_root_buffer \
    -buf_list      $clock_buffers \
    -sink_clustering_enable \
    -balance_levels \
    -repair_clock_nets

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Root branches balanced to the latest
# ----------------------------------------------------------------------------

# A register at the end of a branch, the nearest found by following the
# branch's buffers and inverters level by level
proc clock_branch_register {head_pin} {
    set block [ord::get_db_block]
    set inst  [$block findInst [lindex [split $head_pin /] 0]]
    set nets  {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { lappend nets [$iterm getNet] }
    }
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set master [[$iterm getInst] getMaster]
                if {[string match SDFH* [$master getName]]} {
                    return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
                }
                if {![regexp {^(BUF|INV|HB)} [$master getName]]} continue
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal]} { lappend next [$output getNet] }
                }
            }
        }
        set nets $next
    }
    error "clock: no register behind $head_pin"
}

# Branches earlier than the latest by more than the tolerance get one delay
# buffer at their head each step. The aim is the latest branch as built,
# since the delay buffers load the root's leaves and move every branch a
# little later.
set branch_leaves [dict create]
foreach pin $gate_pins {
    dict set branch_leaves $pin [clock_branch_register $pin]
}
set arrivals [dict map {pin leaf} $branch_leaves { clock_pin_latency $leaf }]
set latest   [tcl::mathfunc::max {*}[dict values $arrivals]]
for {set step 0} {$step < $clock_balance_steps} {incr step} {
    set arrivals [dict map {pin leaf} $branch_leaves { clock_pin_latency $leaf }]
    set early [dict filter $arrivals script {pin arrival} {
        expr {$latest - $arrival > $clock_balance_tolerance}
    }]
    if {![dict size $early]} break
    foreach pin [dict keys $early] {
        set head [get_cells [lindex [split $pin /] 0]]
        set net  [[[$block findITerm $pin] getNet] getName]
        unset_dont_touch $head
        clock_buffer $net $clock_delay_buffer clock_branch_delay_[llength $::clock_structure] \
            [lmap value [lrange [[$block findITerm $pin] getAvgXY] 1 2] { flow_dbu_to_um $value }] [list $pin]
        set_dont_touch $head
    }
    estimate_parasitics -placement
}
puts [format "clock: %d root branches from %.1f to %.1f ps after %d steps" \
    [dict size $arrivals] [tcl::mathfunc::min {*}[dict values $arrivals]] \
    [tcl::mathfunc::max {*}[dict values $arrivals]] $step]

# ----------------------------------------------------------------------------
# Partitions balanced to the spine
# ----------------------------------------------------------------------------

# A partition's registers are clocked its own mean insertion delay after its
# clock pin. Delay buffers go in front of the partition branches, or in
# front of the spine's register tree, until the two means meet. Without the
# partition's figure the branches stay as built.
set latency_file $partition_views/dpr_pipe.latency
if {[file exists $latency_file]} {
    set partition_latency [string trim [read [open $latency_file]]]
    set spine_net $core_root_net
    set side ""
    for {set step 0} {$step < $clock_balance_steps} {incr step} {
        set pin_mean 0.0
        foreach pin $partition_pins {
            set pin_mean [expr {$pin_mean + [clock_pin_latency $pin] / [llength $partition_pins]}]
        }
        set gap [expr {[clock_mean_latency core_clk] - $pin_mean - $partition_latency}]
        if {$side eq ""} {
            set side [expr {$gap > 0 ? "partitions" : "spine"}]
        }

        # One side only is delayed, and a step of about one buffer may pass
        # the other mean by less than the step.
        if {abs($gap) < $clock_balance_tolerance || ($side eq "partitions") != ($gap > 0)} break
        if {$side eq "partitions"} {
            unset_dont_touch [get_cells $branch_buffer]
            clock_buffer $core_entry_net $clock_delay_buffer clock_partition_delay_$step \
                [list [expr {$spine_axis + 2.0 * ($step + 1)}] $centreline] [list $branch_buffer/A]
            set_dont_touch [get_cells $branch_buffer]
        } else {
            set spine_net [clock_buffer $spine_net $clock_delay_buffer clock_spine_delay_$step \
                [list [expr {$spine_axis - 2.0 * ($step + 1)}] $centreline] \
                [clock_loads $spine_net [list $branch_buffer/A]]]
        }
        estimate_parasitics -placement
    }
    puts [format "clock: partition insertion %s ps, spine less partitions %.1f ps" $partition_latency $gap]
}

# ----------------------------------------------------------------------------
# AXI tree balanced to the core tree
# ----------------------------------------------------------------------------

# Transfers between the two domains are timed at the core period, so the AXI
# registers are brought to the spine's mean core latency by delay buffers at
# the AXI root.

set axi_net $axi_entry_net
for {set step 0} {$step < $clock_balance_steps} {incr step} {
    set gap [expr {[clock_mean_latency core_clk] - [clock_mean_latency axi_clk]}]
    if {$gap < $clock_balance_tolerance} break
    set axi_net [clock_buffer $axi_net $clock_delay_buffer clock_axi_delay_$step \
        [list [expr {$spine_axis - 2.0 * ($step + 1)}] [expr {$centreline - 1.08}]] [clock_loads $axi_net]]
    estimate_parasitics -placement
}
clock_fix_structure

# The design repairs after the tree would buffer the fixed branches and the
# long entry nets with data buffers, as on the north partitions' branch
# (four BUFx2 and BUFx3, 66 ps later than the south). The fixed structure's
# nets are marked clock nets as they are made, so that they are also timed
# as clock wires here, and all clock nets are kept as built.
set clock_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} { lappend clock_nets [$net getName] }
}
set_dont_touch [get_nets $clock_nets]
puts "clock: [llength $clock_nets] clock nets kept as built"

puts [format "clock: core mean %.1f ps, axi mean %.1f ps" \
    [clock_mean_latency core_clk] [clock_mean_latency axi_clk]]
foreach pin $partition_pins {
    puts [format "clock: %s %s ps" $pin [clock_pin_latency $pin]]
}
