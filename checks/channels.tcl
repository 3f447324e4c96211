# ============================================================================
# channels.tcl   Channel widths, channel cells and the monitor keep-out
# ============================================================================

source [file join [file dirname [info script]] kit.tcl]

run_check channels {
    set def        [need_file [setting CHECK_DEF]]
    set partitions [setting CHECK_PARTITIONS]
    set limit      [setting CHANNEL_MAX_UM]
    set offset     [setting KEEPOUT_OFFSET_UM]
    set size       [setting KEEPOUT_SIZE_UM]

    read_kit_lefs
    read_def $def
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set die_box [list [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]]
    lassign $die_box die_x0 die_y0 die_x1 die_y1
    set centre_x [expr {($die_x0 + $die_x1) / 2.0}]
    set centre_y [expr {($die_y0 + $die_y1) / 2.0}]

    # Partitions by quadrant
    set boxes [dict create]
    foreach name $partitions {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || $inst eq ""} {
            fail "no instance $name in $def"
        }
        set box [inst_box $inst]
        lassign $box x0 y0 x1 y1
        set side [expr {($x0 + $x1) / 2.0 < $centre_x ? "west" : "east"}]
        set row  [expr {($y0 + $y1) / 2.0 > $centre_y ? "north" : "south"}]
        dict set boxes $name $box
        dict set quadrant $side $row $name
    }
    foreach side {west east} {
        foreach row {north south} {
            if {![dict exists $quadrant $side $row]} {
                fail "no partition in the $row-$side quadrant"
            }
        }
    }

    # Channel widths: to the die edge, and between the north and south rows
    set widths [dict create]
    dict for {name box} $boxes {
        lassign $box x0 y0 x1 y1
        if {$x0 < $centre_x} {
            dict set widths "$name west edge" [expr {$x0 - $die_x0}]
        } else {
            dict set widths "$name east edge" [expr {$die_x1 - $x1}]
        }
        if {$y0 > $centre_y} {
            dict set widths "$name north edge" [expr {$die_y1 - $y1}]
        } else {
            dict set widths "$name south edge" [expr {$y0 - $die_y0}]
        }
    }
    foreach side {west east} {
        set north [dict get $boxes [dict get $quadrant $side north]]
        set south [dict get $boxes [dict get $quadrant $side south]]
        dict set widths "$side centreline" [expr {[lindex $north 1] - [lindex $south 3]}]
    }

    # The spine lies between the inner edges of the two columns
    set spine_x0 [tcl::mathfunc::max [lindex [dict get $boxes [dict get $quadrant west north]] 2] \
                                     [lindex [dict get $boxes [dict get $quadrant west south]] 2]]
    set spine_x1 [tcl::mathfunc::min [lindex [dict get $boxes [dict get $quadrant east north]] 0] \
                                     [lindex [dict get $boxes [dict get $quadrant east south]] 0]]
    set axis [expr {($spine_x0 + $spine_x1) / 2.0}]
    figure spine_width_um [format %.3f [expr {$spine_x1 - $spine_x0}]]
    figure spine_axis_from_die_centre_um [format %.3f [expr {$axis - $centre_x}]]

    set faults {}
    set widest 0.0
    dict for {channel width} $widths {
        figure channel_um_[string map {" " _} $channel] [format %.3f $width]
        set widest [expr {max($widest, $width)}]
        if {$width > $limit + 1e-6} {
            lappend faults [format "%s channel %.3f um wide, over %s um" $channel $width $limit]
        }
        if {$width < -1e-6} {
            lappend faults [format "%s: partition outside the die by %.3f um" $channel [expr {-$width}]]
        }
    }
    figure channel_max_um [format %.3f $widest]

    # Cells in the channels: repeaters only
    # The keep-out is placed from the die's centre, where the plan puts the
    # spine axis; the spine's own midpoint is reported beside it.
    set keepout [list [expr {$centre_x + $offset}] [expr {$die_y1 - $size}] [expr {$centre_x + $offset + $size}] $die_y1]
    set channel_cells 0
    set keepout_cells {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[is_block_master $master] || [$inst getPlacementStatus] in {NONE UNPLACED}} {
            continue
        }
        set box [inst_box $inst]
        if {[overlaps $box $keepout]} {
            lappend keepout_cells [$inst getName]
        }
        lassign $box x0 y0 x1 y1
        set centre [expr {($x0 + $x1) / 2.0}]
        if {$centre > $spine_x0 && $centre < $spine_x1} {
            continue
        }
        if {[is_fill_master $master] || [string match TAPCELL* [$master getName]]} {
            continue
        }
        if {![regexp {^(BUF|INV|HB)} [$master getName]]} {
            incr channel_cells
            if {$channel_cells <= 10} {
                lappend faults "[$inst getName] ([$master getName]) in a channel is no repeater"
            }
        }
    }
    figure channel_non_repeaters $channel_cells
    if {$channel_cells > 10} {
        lappend faults "[expr {$channel_cells - 10}] more cells in channels are no repeaters"
    }

    # Monitor keep-out: no cell, no signal wire or via on M1 to M7
    figure keepout_box_um [join [lmap value $keepout {format %.3f $value}] ,]
    set keepout_wires [wires_in_box $def $keepout 1 7]
    figure keepout_cells [llength $keepout_cells]
    figure keepout_wires [llength $keepout_wires]
    foreach name [lrange $keepout_cells 0 9] {
        lappend faults "cell $name in the monitor keep-out"
    }
    foreach entry [lrange [lsort -unique $keepout_wires] 0 9] {
        lappend faults "wire of [lindex $entry 0] on [lindex $entry 1] in the monitor keep-out"
    }

    if {[llength $faults] > 0} {
        fail [join $faults "; "]
    }
}
