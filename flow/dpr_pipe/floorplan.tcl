# ============================================================================
# floorplan.tcl   Outline, memories, pins and taps of the pipe partition
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Memories by query
# ----------------------------------------------------------------------------

# Row banks carry their index in the instance name. The store memory without
# a row index, or with index 16, is the sideband bank.
set row_banks     {}
set sideband_bank ""
set graph_rams    {}
foreach inst [flow_macros] {
    set master [[$inst getMaster] getName]
    if {$master eq "fakeregfile_64x64"} {
        if {[regexp {bank\\?\[?(\d+)} [$inst getName] -> index] && $index < 16} {
            dict set row_banks $index $inst
        } else {
            set sideband_bank $inst
        }
    } elseif {$master eq "fakeram7_256x34"} {
        lappend graph_rams [list [$inst getName] $inst]
    }
}
set graph_rams [lmap entry [lsort -dictionary -index 0 $graph_rams] { lindex $entry 1 }]

if {[dict size $row_banks] != 16 || $sideband_bank eq "" || [llength $graph_rams] != 4} {
    error "floorplan: found [dict size $row_banks] row banks, [llength $sideband_bank] sideband bank and [llength $graph_rams] graph memories, expected 16, 1 and 4"
}

set bank_master  [$db findMaster fakeregfile_64x64]
set graph_master [$db findMaster fakeram7_256x34]
set bank_width   [flow_dbu_to_um [$bank_master getWidth]]
set bank_height  [flow_dbu_to_um [$bank_master getHeight]]
set graph_width  [flow_dbu_to_um [$graph_master getWidth]]
set graph_height [flow_dbu_to_um [$graph_master getHeight]]

# ----------------------------------------------------------------------------
# Area to place
# ----------------------------------------------------------------------------

# Flops are counted at the area of their scan twins, which replace them below.
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[regexp {^(\w+?)_(ASAP7_75t_\w+)$} [$master getName] -> base flavour] && [dict exists $scan_twins $base]} {
        set master [$db findMaster [dict get $scan_twins $base]_$flavour]
    }
    set cell_area [expr {$cell_area + [flow_dbu_to_um [$master getWidth]] * [flow_dbu_to_um [$master getHeight]]}]
}

# A bank row needs the walker's strip, four pairs and the east end side by
# side. The graph memories and the sideband bank stand in a column at the west
# end of the central band, between the rows, so they add height, not width.
set pin_channel   6.0
set graph_channel 6.0
set west_width    [expr {2 * $graph_width + $graph_channel}]
set pair_width    [expr {2 * $bank_width + $pin_channel}]
set walker_width  8.0
set east_width    12.0
set row_width     [expr {$walker_width + 4 * ($pair_width + 2 * $macro_halo) + $east_width}]
set column_height [expr {2 * ($bank_height + 2 * $macro_halo + $graph_channel + $graph_height) + $bank_height}]
set min_height    [expr {$column_height + 2 * ($bank_height + 2 * $macro_halo + $graph_channel / 2)}]

# ----------------------------------------------------------------------------
# Outline, memories and taps
# ----------------------------------------------------------------------------

# Die sides are whole multiples of the tracks' common pitch (1.728 um across,
# 8.64 um up), so that copies placed on track stay on track. The height is
# taken on whole steps, at the planned aspect where the bank row allows, and
# the width takes up the rest of the area to within one step.
proc core_outline {core_area} {
    global core_aspect core_margin row_width min_height
    set step_x 1.728
    set step_y 8.64
    set width  [expr {max(sqrt($core_area / $core_aspect), $row_width)}]
    set steps  [expr {max(round(($core_area / $width + 2 * $core_margin) / $step_y),
                          int(ceil(($min_height + 2 * $core_margin) / $step_y)))}]
    while {$core_area / ($steps * $step_y - 2 * $core_margin) < $row_width} { incr steps -1 }
    set die_height [expr {$steps * $step_y}]
    set width      [expr {$core_area / ($die_height - 2 * $core_margin)}]
    set die_width  [expr {max(round(($width + 2 * $core_margin) / $step_x),
                              ceil(($row_width + 2 * $core_margin) / $step_x)) * $step_x}]
    list $die_width $die_height
}

# A memory's pins lie on its west edge in R0. It goes where asked, moved
# onto the site grid and down, or up at the core's bottom edge, until its M4
# pins sit on M4 tracks.
proc place_memory {inst x y orientation} {
    set master [$inst getMaster]
    set height [flow_dbu_to_um [$master getHeight]]
    set pin_y ""
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
        set pin_y [expr {[flow_dbu_to_um [expr {([$box yMin] + [$box yMax]) / 2}]]}]
        break
    }
    if {$orientation in {MX R180}} { set pin_y [expr {$height - $pin_y}] }
    set track_offset 0.012
    set track_pitch  0.048
    set snapped [expr {floor(($y + $pin_y - $track_offset) / $track_pitch) * $track_pitch + $track_offset - $pin_y}]
    if {$snapped < $::core_bottom} { set snapped [expr {$snapped + $track_pitch}] }
    set y [format %.3f $snapped]
    set x [expr {round($x / 0.054) * 0.054}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

proc build_core {die_width die_height} {
    global site_name core_margin tracks_script tap_master macro_halo
    global graph_rams graph_width graph_height graph_channel sideband_bank bank_height
    global row_banks bank_width pin_channel pair_width west_width walker_width east_width
    global core_left core_bottom core_right core_top core_middle

    initialize_floorplan -site $site_name \
        -die_area  [list 0 0 $die_width $die_height] \
        -core_area [list $core_margin $core_margin \
                         [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
    source $tracks_script

    set core_left   $core_margin
    set core_bottom $core_margin
    set core_right  [expr {$die_width  - $core_margin}]
    set core_top    [expr {$die_height - $core_margin}]
    set core_middle [expr {$die_height / 2.0}]

    # Graph memories: facing pairs above and below the sideband bank, in the
    # west column of the central band.
    set graph_east  [expr {$core_left + $graph_width + $graph_channel}]
    set graph_north [expr {$core_middle + $bank_height / 2 + $graph_channel}]
    set graph_south [expr {$core_middle - $bank_height / 2 - $graph_channel - $graph_height}]
    place_memory [lindex $graph_rams 0] $core_left  $graph_north MY
    place_memory [lindex $graph_rams 1] $graph_east $graph_north R0
    place_memory [lindex $graph_rams 2] $core_left  $graph_south R180
    place_memory [lindex $graph_rams 3] $graph_east $graph_south MX

    # Sideband bank: middle of the west edge, pins toward the walker.
    place_memory $sideband_bank $core_left [expr {$core_middle - $bank_height / 2}] MY

    # Row banks: each row holds four facing pairs, centred in equal slots
    # between the walker and the east end. The south row is flipped so that
    # the read-data pins of both rows face the central band.
    set rows_left  [expr {$core_left + $walker_width}]
    set rows_right [expr {$core_right - $east_width}]
    set slot       [expr {($rows_right - $rows_left) / 4.0}]
    for {set bank 0} {$bank < 16} {incr bank} {
        set pair [expr {($bank % 8) / 2}]
        set left [expr {$rows_left + $pair * $slot + ($slot - $pair_width) / 2}]
        set x    [expr {$bank % 2 ? $left + $bank_width + $pin_channel : $left}]
        if {$bank < 8} {
            set y [expr {$core_top - $bank_height}]
            set orientation [expr {$bank % 2 ? "R0" : "MY"}]
        } else {
            set y $core_bottom
            set orientation [expr {$bank % 2 ? "MX" : "R180"}]
        }
        place_memory [dict get $row_banks $bank] $x $y $orientation
    }

    tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
        -halo_width_x $macro_halo -halo_width_y $macro_halo
}

# Area of the memories with their halos inside the core, and of the taps.
# The halos never overlap, since every channel is wider than two halos.
proc core_footprint {} {
    global macro_halo tap_master core_left core_bottom core_right core_top
    set memories 0.0
    set taps     0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set box    [$inst getBBox]
        if {[$master isBlock]} {
            set x0 [expr {max([flow_dbu_to_um [$box xMin]] - $macro_halo, $core_left)}]
            set y0 [expr {max([flow_dbu_to_um [$box yMin]] - $macro_halo, $core_bottom)}]
            set x1 [expr {min([flow_dbu_to_um [$box xMax]] + $macro_halo, $core_right)}]
            set y1 [expr {min([flow_dbu_to_um [$box yMax]] + $macro_halo, $core_top)}]
            set memories [expr {$memories + ($x1 - $x0) * ($y1 - $y0)}]
        } elseif {[$master getName] eq $tap_master} {
            set taps [expr {$taps + [flow_dbu_to_um [$master getWidth]] * [flow_dbu_to_um [$master getHeight]]}]
        }
    }
    list $memories $taps
}

# The memories' share inside the core and the taps' area are known only once
# they stand. The core is first sized from the memories with full halos and
# no taps, then again from both as measured, until the outline stays.
set memory_area 0.0
foreach inst [flow_macros] {
    set master [$inst getMaster]
    set memory_area [expr {$memory_area + ([flow_dbu_to_um [$master getWidth]] + 2 * $macro_halo) *
                                          ([flow_dbu_to_um [$master getHeight]] + 2 * $macro_halo)}]
}
set tap_area 0.0
set outline  {}
for {set pass 0} {$pass < 4} {incr pass} {
    set core_area [expr {($cell_area + $tap_area) / $core_utilization + $memory_area}]
    set next [core_outline $core_area]
    if {$next eq $outline} break
    set outline $next
    foreach inst [flow_insts_of $tap_master] { odb::dbInst_destroy $inst }
    foreach inst [flow_macros] { $inst setPlacementStatus UNPLACED }
    build_core {*}$outline
    lassign [core_footprint] memory_area tap_area
}
lassign $outline die_width die_height

set free_area [expr {($core_right - $core_left) * ($core_top - $core_bottom) - $memory_area}]
puts [format "floorplan: cells %.0f um2, taps %.0f um2, memories with halos %.0f um2, die %.3f x %.3f um, utilization %.1f%%" \
    $cell_area $tap_area $memory_area $die_width $die_height [expr {100 * ($cell_area + $tap_area) / $free_area}]]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc port_names {args} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach pattern $args {
            if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName]; break }
        }
    }
    return $names
}

# The clock pin sits on the horizontal centerline, so that a copy mirrored
# about that line has it at the same height.
place_pin -pin_name clk -layer M4 -location [list $die_width $core_middle] -force_to_die_boundary

# PHV pins just north of the clock pin, burst pins just south, configuration
# and test pins beyond them, on alternate M4 tracks. Each group has 20% room
# over its pin count.
set pin_pitch 0.096
proc edge_span {count} { expr {1.2 * $count * $::pin_pitch} }

set phv_pins   [port_names phv_*]
set burst_pins [port_names bo_*]
set cfg_pins   [port_names cfg_*]
set test_pins  [port_names rst_n test_mode scan_*]

set phv_low    [expr {$core_middle + 1.0}]
set phv_high   [expr {$phv_low + [edge_span [llength $phv_pins]]}]
set burst_high [expr {$core_middle - 1.0}]
set burst_low  [expr {$burst_high - [edge_span [llength $burst_pins]]}]
set cfg_high   [expr {$phv_high + 1.0 + [edge_span [llength $cfg_pins]]}]
set test_low   [expr {$burst_low - 1.0 - [edge_span [llength $test_pins]]}]

set_io_pin_constraint -pin_names $phv_pins   -region right:$phv_low-$phv_high
set_io_pin_constraint -pin_names $burst_pins -region right:$burst_low-$burst_high
set_io_pin_constraint -pin_names $cfg_pins   -region right:[expr {$phv_high + 1.0}]-$cfg_high
set_io_pin_constraint -pin_names $test_pins  -region right:$test_low-[expr {$burst_low - 1.0}]
place_pins -hor_layers $pin_layers -ver_layers M5 -min_distance 2 -min_distance_in_tracks
