# ============================================================================
# channels.tcl   Plain channels with the west ports' repeaters
# ============================================================================

set block [ord::get_db_block]
set south_top    [expr {[dict get $rows south] + $partition_height}]
set north_bottom [dict get $rows north]
set spine_west   [expr {$edge_channel + $partition_width}]

# The scan swap joins every scan enable to the scan_en port net, and repair
# then builds its buffer tree from there. The clocks cross on clock buffers,
# from which the tree starts.
set channel_skip {scan_en}

# Rows that lie within the box
proc channel_rows {x1 y1 x2 y2} {
    set block [ord::get_db_block]
    set found {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] < [flow_um $y1] || [$box yMax] > [flow_um $y2]} continue
        if {[$box xMax] <= [flow_um $x1] || [$box xMin] >= [flow_um $x2]} continue
        lappend found $row
    }
    return $found
}

# Spans taken in each channel row, by the row's lower edge
proc channel_taken {rows} {
    set taken {}
    foreach row $rows {
        dict set taken [[$row getBBox] yMin] {}
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "NONE"} continue
        set box [$inst getBBox]
        if {![dict exists $taken [$box yMin]]} continue
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
    return $taken
}

# The first free stretch of the master's width at or east of x, in the row
# nearest to y that has one
proc channel_place {inst x y rows} {
    set width  [[$inst getMaster] getWidth]
    set ranked [lsort -real -index 0 [lmap row $rows {
        list [expr {abs([[$row getBBox] yMin] - [flow_um $y])}] $row
    }]]
    foreach entry $ranked {
        set row   [lindex $entry 1]
        set box   [$row getBBox]
        set step  [[$row getSite] getWidth]
        set start [expr {max([$box xMin], [flow_um $x])}]
        set start [expr {[$box xMin] + (($start - [$box xMin] + $step - 1) / $step) * $step}]
        set spans [dict get $::channel_spans [$box yMin]]
        for {set left $start} {$left + $width <= [$box xMax]} {incr left $step} {
            set clear 1
            foreach span $spans {
                if {$left < [lindex $span 1] && $left + $width > [lindex $span 0]} {
                    set clear 0
                    break
                }
            }
            if {$clear} {
                $inst setOrient [$row getOrient]
                $inst setLocation $left [$box yMin]
                $inst setPlacementStatus FIRM
                dict lappend ::channel_spans [$box yMin] [list $left [expr {$left + $width}]]
                return
            }
        }
    }
    error "channels: no free site for [$inst getName] near $x $y"
}

# ----------------------------------------------------------------------------
# West port repeaters
# ----------------------------------------------------------------------------

set west_rows     [channel_rows 0 $south_top $spine_west $north_bottom]
set channel_spans [channel_taken $west_rows]
set repeaters 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name in $channel_skip || [$bterm getSigType] in {POWER GROUND}} continue
    set pin_box [$bterm getBBox]
    if {[$pin_box xMin] != [[$block getDieArea] xMin] || [$bterm getNet] eq "NULL"} continue
    set pin_y  [flow_dbu_to_um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
    set output [expr {[$bterm getIoType] eq "OUTPUT"}]

    # An input runs port, pin repeater, middle repeater, spine: each new
    # buffer takes the loads of the last one. An output runs the other way:
    # each new buffer goes in after the last driver, next to the port. An
    # input that the design leaves unread gets none.
    set cell [expr {$name in {clk axi_clk} ? $clock_channel_repeater : $channel_repeater}]
    set net_name [[$bterm getNet] getName]
    foreach x [list $channel_repeater_gap [expr {$spine_west / 2}]] index {0 1} {
        set label channel_${index}_[string map {[ _ ] _} $name]
        if {$output} {
            set x [expr {$index ? $channel_repeater_gap : $spine_west / 2}]
            set buffer [insert_buffer -buffer_cell $cell -net [[$bterm getNet] getName] \
                -buffer_name $label -net_name $label]
        } else {
            set loads [get_pins -quiet -of_objects [get_nets $net_name] -filter "direction == input"]
            if {![llength $loads]} break
            set buffer [insert_buffer -buffer_cell $cell -load_pins $loads \
                -buffer_name $label -net_name $label]
        }
        set inst [$block findInst [get_full_name $buffer]]
        channel_place $inst $x $pin_y $west_rows
        if {!$output} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal]} {
                    set net_name [[$iterm getNet] getName]
                }
            }
        }
        incr repeaters
    }
    # The port net is kept as built, so that no port buffer lands beyond
    # the channel
    set_dont_touch [get_nets [[$bterm getNet] getName]]
}
puts "channels: $repeaters repeaters for the west ports"

# ----------------------------------------------------------------------------
# Blockages
# ----------------------------------------------------------------------------

# The channels hold routing and repeaters only. Every free stretch of a
# channel row is blocked, around the taps and the repeaters, since a fixed
# cell may not lie under a blockage.
set east_rows [channel_rows [dict get $columns east] $south_top $die_width $north_bottom]
set blockages 0
dict for {row_y spans} [channel_taken [concat $west_rows $east_rows]] {
    foreach row [concat $west_rows $east_rows] {
        set box [$row getBBox]
        if {[$box yMin] != $row_y} continue
        set edge [$box xMin]
        foreach span [lsort -integer -index 0 [concat $spans [list [list [$box xMax] [$box xMax]]]]] {
            lassign $span span_start span_end
            if {$span_start > [$box xMax]} break
            if {$span_start > $edge} {
                create_blockage -region [lmap value [list $edge [$box yMin] $span_start [$box yMax]] { flow_dbu_to_um $value }]
                incr blockages
            }
            set edge [expr {max($edge, $span_end)}]
        }
    }
}
puts "channels: $blockages blockages over the free stretches of the channel rows"
