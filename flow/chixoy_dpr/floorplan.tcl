# ============================================================================
# floorplan.tcl   Die, partitions, keep-out, rows and pins of the top
# ============================================================================

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# Alternate tracks of the given layers, per micron of edge
proc slots_per_micron {layers} {
    set total 0.0
    foreach name $layers {
        set layer [[ord::get_db_tech] findLayer $name]
        set total [expr {$total + 1.0 / (2 * [flow_dbu_to_um [$layer getPitch]])}]
    }
    return $total
}

proc bits_of {group} { llength [get_ports ${group}_*] }

# ----------------------------------------------------------------------------
# Partition size, from its abstract
# ----------------------------------------------------------------------------

set master [[ord::get_db] findMaster $partition]
if {$master eq "NULL"} {
    error "floorplan: no abstract of $partition is loaded"
}
set partition_width  [flow_dbu_to_um [$master getWidth]]
set partition_height [flow_dbu_to_um [$master getHeight]]

# ----------------------------------------------------------------------------
# Spine width, from the north pins
# ----------------------------------------------------------------------------

# The link east of the keep-out sets the half width; the links west of it
# and the south links are then checked against what that gives.
set north_density [expr {[slots_per_micron $north_layers] * $pin_fill}]
set south_density [expr {[slots_per_micron $south_layers] * $pin_fill}]

set east_length [expr {[bits_of $north_east_group] / $north_density + 2 * $pin_guard}]
set half_spine  [expr {$keepout_offset + $keepout_size + $east_length}]

set west_bits 0
foreach group $north_groups {
    incr west_bits [bits_of $group]
}
set west_length [expr {$west_bits / $north_density + 2 * $pin_guard}]
set half_spine  [expr {max($half_spine, $west_length - $keepout_offset)}]

set south_bits 0
foreach group $south_groups {
    incr south_bits [bits_of $group]
}
set half_spine [expr {max($half_spine, ($south_bits / $south_density + 2 * $pin_guard) / 2)}]

set spine_width [expr {2 * $half_spine}]

# ----------------------------------------------------------------------------
# Die
# ----------------------------------------------------------------------------

# The die's width is kept on a common multiple of the site and of every
# vertical track pitch, and its height on the rows; the spine takes the
# remainder of the width.
set column_grid 1.728
foreach lib [[ord::get_db] getLibs] {
    set found_site [$lib findSite $site_name]
    if {$found_site ne "NULL"} {
        set row_height [flow_dbu_to_um [$found_site getHeight]]
    }
}
set die_width   [expr {2 * $partition_width + $spine_width + 2 * $edge_channel}]
set die_width   [expr {ceil($die_width / $column_grid - 1e-6) * $column_grid}]
set die_height  [expr {2 * $partition_height + $centre_channel + 2 * $edge_channel}]
set die_height  [expr {ceil($die_height / $row_height - 1e-6) * $row_height}]
set spine_width [expr {$die_width - 2 * $partition_width - 2 * $edge_channel}]
set half_spine  [expr {$spine_width / 2}]
set aspect      [expr {$die_width / $die_height}]
# An outline outside the range is reported and built, so that the rest of
# the flow still runs; the outline check fails on it.
lassign $aspect_range aspect_low aspect_high
if {$aspect < $aspect_low || $aspect > $aspect_high} {
    puts [format "floorplan: aspect %.3f is outside %s" $aspect $aspect_range]
}

initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height]
source $tracks_script

# The outermost rows go, since their outer rails would lie on the die edge
# and lose their vias. The partitions fill the corners, so only the spine
# loses a row at each end.
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == 0 || [$box yMax] == [[$block getDieArea] yMax]} {
        odb::dbRow_destroy $row
    }
}

set spine_axis [expr {$die_width / 2}]
set centreline [expr {$die_height / 2}]

puts [format "floorplan: partition %.3f x %.3f, spine %.3f, die %.3f x %.3f, aspect %.3f" \
    $partition_width $partition_height $spine_width $die_width $die_height $aspect]

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

set columns [dict create \
    west $edge_channel \
    east [expr {floor(($die_width - $edge_channel - $partition_width) / 0.054 + 1e-6) * 0.054}]]
set rows [dict create \
    north [expr {$die_height - $edge_channel - $partition_height}] \
    south $edge_channel]

# Signal pin heights in the partition, by layer, in database units
proc pin_heights {master} {
    set heights {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                dict lappend heights [[$box getTechLayer] getName] [expr {([$box yMin] + [$box yMax]) / 2}]
            }
        }
    }
    return $heights
}

# A copy mirrored about the centreline turns its pin heights over. Each copy
# therefore moves toward the centreline by less than one track pitch, until
# its pins on the partition's pin layer lie on the top's tracks of that layer.
# The copies are placed directly, since the macro placer's own alignment
# stops at the first pin of another layer that can't be put on track.
set heights      [pin_heights $master]
set track_ys     [[$block findTrackGrid [$tech findLayer $partition_pin_layer]] getGridY]
set track_origin [lindex $track_ys 0]
set track_pitch  [expr {[lindex $track_ys 1] - $track_origin}]
set first_pin    [lindex [dict get $heights $partition_pin_layer] 0]
set master_height [$master getHeight]

proc placed_height {height orientation} {
    expr {$orientation in {MX R180} ? $::master_height - $height : $height}
}

set found {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition} continue
    set name [$inst getName]
    if {![dict exists $placements $name]} {
        error "floorplan: $name has no placement"
    }
    lassign [dict get $placements $name] column row orientation
    set row_y [flow_um [dict get $rows $row]]
    set miss  [expr {($row_y + [placed_height $first_pin $orientation] - $track_origin) % $track_pitch}]
    if {$miss != 0} {
        set row_y [expr {$row eq "north" ? $row_y - $miss : $row_y + $track_pitch - $miss}]
    }
    dict set rows $row [flow_dbu_to_um $row_y]
    $inst setOrient $orientation
    $inst setLocation [flow_um [dict get $columns $column]] $row_y
    $inst setPlacementStatus FIRM
    lappend found $name
}
if {[llength $found] != [dict size $placements]} {
    error "floorplan: found partitions [lsort $found], expected [lsort [dict keys $placements]]"
}

# Pins off the top's tracks, by copy and layer, from the placed copies
foreach name [lsort $found] {
    set inst   [$block findInst $name]
    set bottom [[$inst getBBox] yMin]
    set orientation [$inst getOrient]
    set counts {}
    dict for {layer_name layer_heights} $heights {
        set layer_ys [[$block findTrackGrid [$tech findLayer $layer_name]] getGridY]
        set origin   [lindex $layer_ys 0]
        set pitch    [expr {[lindex $layer_ys 1] - $origin}]
        set off 0
        foreach height $layer_heights {
            if {($bottom + [placed_height $height $orientation] - $origin) % $pitch} { incr off }
        }
        lappend counts "$layer_name [llength $layer_heights] pins, $off off track"
        if {$layer_name eq $partition_pin_layer && $off} {
            error "floorplan: $name has $off $layer_name pins off the top's tracks"
        }
    }
    puts [format "floorplan: %s %s at y %.3f: %s" $name $orientation \
        [flow_dbu_to_um $bottom] [join $counts "; "]]
}

# ----------------------------------------------------------------------------
# Monitor keep-out
# ----------------------------------------------------------------------------

set keepout [list \
    [expr {$spine_axis + $keepout_offset}] \
    [expr {$die_height - $keepout_size}] \
    [expr {$spine_axis + $keepout_offset + $keepout_size}] \
    $die_height]
create_blockage -region $keepout
foreach name $keepout_layers {
    odb::dbObstruction_create $block [$tech findLayer $name] \
        {*}[lmap value $keepout { flow_um $value }]
}

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------

# Rows that cross the keep-out are split around it, since the tap inserter
# does not see placement blockages.
lassign [lmap value $keepout { flow_um $value }] keep_x1 keep_y1 keep_x2 keep_y2
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $keep_y2 || [$box yMax] <= $keep_y1 ||
        [$box xMin] >= $keep_x2 || [$box xMax] <= $keep_x1} continue
    set row_site  [$row getSite]
    set step      [$row_site getWidth]
    set east_x    [expr {$keep_x2 + ($step - ($keep_x2 - [$box xMin]) % $step) % $step}]
    set west_run  [expr {($keep_x1 - [$box xMin]) / $step}]
    set east_run  [expr {([$box xMax] - $east_x) / $step}]
    set row_name  [$row getName]
    set row_orient [$row getOrient]
    odb::dbRow_destroy $row
    if {$west_run > 0} {
        odb::dbRow_create $block ${row_name}_west $row_site [$box xMin] [$box yMin] \
            $row_orient HORIZONTAL $west_run $step
    }
    if {$east_run > 0} {
        odb::dbRow_create $block ${row_name}_east $row_site $east_x [$box yMin] \
            $row_orient HORIZONTAL $east_run $step
    }
}

lassign $partition_halo halo_x halo_y
tapcell -distance $tap_distance \
    -tapcell_master $tap_master \
    -endcap_master  $tap_master \
    -halo_width_x   $halo_x \
    -halo_width_y   $halo_y

# ----------------------------------------------------------------------------
# M7 pairs over the middle of each partition
# ----------------------------------------------------------------------------

# Sign-off feeds a partition's supply current at the middle of each of its
# M6 supply pins, some 9 mA a pin and rail, and an M6 pin has 1.3 ohm/um.
# So one M7 pair, power west and ground east, straddles the middle of every
# partition column, and the pitch divides the distance between the columns.
set middles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition} continue
    set box [$inst getBBox]
    lappend middles [flow_dbu_to_um [expr {([$box xMin] + [$box xMax]) / 2}]]
}
set middles [lsort -real -unique $middles]
if {[llength $middles] != 2} {
    error "floorplan: expected two partition columns, found [llength $middles]"
}
lassign [dict get $straps M7] m7_width m7_target m7_offset m7_gap
set column_distance [expr {[lindex $middles 1] - [lindex $middles 0]}]
set m7_pitch  [expr {$column_distance / round($column_distance / $m7_target)}]
set m7_pitch  [expr {round($m7_pitch * 1000) / 1000.0}]
set m7_offset [expr {fmod([lindex $middles 0] - ($m7_width + $m7_gap) / 2, $m7_pitch)}]
dict set straps M7 [list $m7_width $m7_pitch $m7_offset $m7_gap]
puts [format "floorplan: M7 pairs at pitch %.3f, offset %.3f, around x %s" \
    $m7_pitch $m7_offset [join $middles ", "]]

# ----------------------------------------------------------------------------
# Ground strap beside the keep-out
# ----------------------------------------------------------------------------

# The keep-out cuts every strap that it touches. The first ground strap of
# M5 east of it stood on its east edge, so the spine's north strip there
# took ground over the M1 and M2 rails from 5 um further east, and the drop
# on VSS peaked at 2.27% (run t16). The M5 lattice moves east by the least
# amount that puts a ground strap just outside that edge; the M7 pair there
# has its ground strap on the east side (grid.tcl).
set keep_east [expr {$spine_axis + $keepout_offset + $keepout_size}]
lassign [dict get $straps M5] m5_width m5_pitch m5_offset m5_gap
set target    [expr {$keep_east + $keepout_strap_clearance + $m5_width / 2}]
set shift     [expr {fmod(fmod($target - $m5_offset, $m5_pitch) + $m5_pitch, $m5_pitch)}]
set m5_offset [expr {round(($m5_offset + $shift) * 1000) / 1000.0}]
dict set straps M5 [list $m5_width $m5_pitch $m5_offset $m5_gap]
puts [format "floorplan: M5 straps moved %.3f um east, a ground strap centred at %.3f um" $shift $target]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

source [file dirname [info script]]/pins.tcl
source [file dirname [info script]]/pin_density.tcl
source [file dirname [info script]]/channels.tcl
