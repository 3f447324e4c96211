# ============================================================================
# pins.tcl   Top-level pins by group and edge
# ============================================================================

# Port names matching the pattern, in bit order
proc port_names {pattern} {
    lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }]
}

# Spans along an edge that the straps of one layer cover, widened by two
# tracks, since a pin end beside a strap end needs more than the plain
# spacing. The grid centres the ground strap on the offset and the power
# strap one width and gap further on.
proc strap_spans {name} {
    if {![dict exists $::straps $name]} {
        return {}
    }
    lassign [dict get $::straps $name] width pitch offset gap
    set guard [flow_dbu_to_um [[[ord::get_db_tech] findLayer $name] getPitch]]
    set reach [expr {$width / 2 + 2 * $guard}]
    set spans {}
    for {set ground $offset} {$ground < max($::die_width, $::die_height) + $pitch} {set ground [expr {$ground + $pitch}]} {
        foreach centre [list $ground [expr {$ground + $width + $gap}]] {
            lappend spans [list [expr {$centre - $reach}] [expr {$centre + $reach}]]
        }
    }
    return $spans
}

# Every step-th track of the layers within [from, to], outside the spans
# given and the straps, as {position layer} in microns, in order along the edge
proc edge_slots {layers step from to {excluded {}}} {
    set block [ord::get_db_block]
    set slots {}
    foreach name $layers {
        set layer [[ord::get_db_tech] findLayer $name]
        set grid  [$block findTrackGrid $layer]
        set tracks [expr {[$layer getDirection] eq "VERTICAL" ? [$grid getGridX] : [$grid getGridY]}]
        set spans [concat $excluded [strap_spans $name]]
        set index 0
        foreach track $tracks {
            if {[incr index] % $step} continue
            set position [flow_dbu_to_um $track]
            if {$position < $from || $position > $to} continue
            set clear 1
            foreach span $spans {
                if {$position >= [lindex $span 0] && $position <= [lindex $span 1]} {
                    set clear 0
                    break
                }
            }
            if {$clear} {
                lappend slots [list $position $name]
            }
        }
    }
    return [lsort -real -index 0 $slots]
}

proc place_one_pin {name slot edge} {
    lassign $slot position layer_name
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set width [flow_dbu_to_um [$layer getWidth]]
    set length $::pin_length
    switch $edge {
        north { set location [list $position [expr {$::die_height - $length / 2}]]; set size [list $width $length] }
        south { set location [list $position [expr {$length / 2}]];                  set size [list $width $length] }
        west  { set location [list [expr {$length / 2}] $position];                  set size [list $length $width] }
    }
    place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size \
        -force_to_die_boundary -placed_status
}

# Names spread evenly over the slots, in order
proc place_names {names slots edge} {
    set count [llength $names]
    if {$count > [llength $slots]} {
        error "pins: $count pins on the $edge edge need more than [llength $slots] slots"
    }
    for {set bit 0} {$bit < $count} {incr bit} {
        set index [expr {int($bit * double([llength $slots]) / $count)}]
        place_one_pin [lindex $names $bit] [lindex $slots $index] $edge
    }
}

# Groups share the slots in proportion to their bits, each in one run
proc place_groups {groups slots edge} {
    set total 0
    foreach group $groups {
        incr total [llength [get_ports ${group}_*]]
    }
    set first 0
    foreach group $groups {
        set names [port_names ${group}_*]
        set share [expr {int(floor(double([llength $slots]) * [llength $names] / $total))}]
        place_names $names [lrange $slots $first [expr {$first + $share - 1}]] $edge
        incr first $share
    }
}

# ----------------------------------------------------------------------------
# North edge: PHV links, both sides of the keep-out
# ----------------------------------------------------------------------------

set spine_west  [expr {$spine_axis - $half_spine + $pin_guard}]
set spine_east  [expr {$spine_axis + $half_spine - $pin_guard}]
set keep_west   [expr {$spine_axis + $keepout_offset - $pin_guard}]
set keep_east   [expr {$spine_axis + $keepout_offset + $keepout_size + $pin_guard}]

place_groups $north_groups [edge_slots $north_layers 2 $spine_west $keep_west] north
place_groups [list $north_east_group] [edge_slots $north_layers 2 $keep_east $spine_east] north

# ----------------------------------------------------------------------------
# South edge: burst links
# ----------------------------------------------------------------------------

place_groups $south_groups [edge_slots $south_layers 2 $spine_west $spine_east] south

# ----------------------------------------------------------------------------
# West edge: clocks, resets, test and AXI at the centreline
# ----------------------------------------------------------------------------

# The clocks take the two clock-layer slots nearest the centreline, each
# with its neighbours left free.
set channel_low  [expr {$centreline - $centre_channel / 2 + $pin_guard}]
set channel_high [expr {$centreline + $centre_channel / 2 - $pin_guard}]
set ranked {}
foreach slot [edge_slots [list $clock_layer] 2 $channel_low $channel_high] {
    lappend ranked [list [expr {abs([lindex $slot 0] - $centreline)}] $slot]
}
set clock_slots [lsort -real -index 0 [lmap entry [lrange [lsort -real -index 0 $ranked] 0 1] { lindex $entry 1 }]]
place_one_pin clk     [lindex $clock_slots 0] west
place_one_pin axi_clk [lindex $clock_slots 1] west

set clock_spans {}
foreach slot $clock_slots {
    set position [lindex $slot 0]
    lappend clock_spans [list [expr {$position - 0.2}] [expr {$position + 0.2}]]
}

# The west pins share a channel of about 10 um, so they take every track.
# Test, scan, resets and the read channels lie below the clocks, the write
# channels above.
set below_slots {}
set above_slots {}
foreach slot [edge_slots $west_layers 1 $channel_low $channel_high $clock_spans] {
    if {[lindex $slot 0] < [lindex $clock_slots 0 0]} {
        lappend below_slots $slot
    } else {
        lappend above_slots $slot
    }
}

set below [concat \
    [port_names {scan_out[*]}] \
    [port_names {scan_in[*]}] \
    scan_en test_mode rst_n axi_aresetn \
    [port_names s_axi_r*] [port_names s_axi_ar*]]
set above {}
foreach channel {aw w b} {
    set above [concat $above [port_names s_axi_${channel}*]]
}
place_names $below $below_slots west
place_names $above $above_slots west
