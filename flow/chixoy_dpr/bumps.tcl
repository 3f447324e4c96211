# ============================================================================
# bumps.tcl   Supply bumps of the top as sign-off feed points
# ============================================================================

set block [ord::get_db_block]
set die   [$block getDieArea]
set die_x [flow_dbu_to_um [$die xMax]]
set die_y [flow_dbu_to_um [$die yMax]]

set middles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition} continue
    set box [$inst getBBox]
    lappend middles [flow_dbu_to_um [expr {([$box xMin] + [$box xMax]) / 2}]]
}
set middles [lsort -real -unique $middles]
# Across, the pitch divides the distance between the two partition
# columns, and the middle of each column falls between two bump columns,
# where sign-off puts the partition's current.
set column_distance [expr {[lindex $middles 1] - [lindex $middles 0]}]
set pitch_x [expr {$column_distance / round($column_distance / $bump_pitch)}]
set first_x [expr {fmod([lindex $middles 0] - $pitch_x / 2, $pitch_x)}]
if {$first_x < $bump_size / 2} {
    set first_x [expr {$first_x + $pitch_x}]
}
# Up, the pitch fits the die height with the outer pads at the die edges
set span_y  [expr {$die_y - $bump_size}]
set pitch_y [expr {$span_y / round($span_y / $bump_pitch)}]
set first_y [expr {$bump_size / 2}]

# Strap centres of each net on M9 and M8
set centres [dict create]
foreach net {VDD VSS} {
    foreach layer {M8 M9} {
        set values {}
        foreach swire [[$block findNet $net] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
                lappend values [flow_dbu_to_um [expr {$layer eq "M9" ?
                    ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]]
            }
        }
        dict set centres $net $layer [lsort -real -unique $values]
    }
}

proc nearest {values target} {
    set best [lindex $values 0]
    foreach value $values {
        if {abs($value - $target) < abs($best - $target)} {
            set best $value
        }
    }
    return $best
}

# Feed points under a pad, as offsets from its centre. Each point is the
# crossing of the net's M9 and M8 straps nearest to one column and row of
# bump_points. Sign-off matches each point against every wire of the net,
# and a point on every strap under each pad (7,000 a rail) kept it busy
# for over ten minutes a rail.
proc point_offsets {count} {
    set offsets {}
    for {set index 0} {$index < $count} {incr index} {
        lappend offsets [expr {(($index + 0.5) / $count - 0.5) * $::bump_size}]
    }
    return $offsets
}
lassign $bump_points point_count_x point_count_y
set point_columns [point_offsets $point_count_x]
set point_rows    [point_offsets $point_count_y]

set sources [dict create VDD {} VSS {}]
set bumps   [dict create VDD 0 VSS 0]
for {set column 0} {$first_x + $column * $pitch_x <= $die_x - $bump_size / 2 + 1e-6} {incr column} {
    set bump_x [expr {$first_x + $column * $pitch_x}]
    for {set row 0} {$first_y + $row * $pitch_y <= $die_y - $bump_size / 2 + 1e-6} {incr row} {
        set bump_y [expr {$first_y + $row * $pitch_y}]
        # Sites alternate between VDD and VSS in both directions
        set net    [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
        dict incr bumps $net
        foreach offset_x $point_columns {
            set strap_x [nearest [dict get $centres $net M9] [expr {$bump_x + $offset_x}]]
            foreach offset_y $point_rows {
                set strap_y [nearest [dict get $centres $net M8] [expr {$bump_y + $offset_y}]]
                dict lappend sources $net [format {["M9", %.3f, %.3f]} $strap_x $strap_y]
            }
        }
    }
}

# Power section of the sign-off configuration
set table [open $build_dir/bumps.toml w]
puts $table "\[power\]"
dict for {net points} $sources {
    puts $table "sources.$net = \[[join $points {, }]\]"
}
close $table
puts [format "bumps: %d VDD and %d VSS bumps, %d and %d feed points, pitch %.3f x %.3f um, pad %.1f um" \
    [dict get $bumps VDD] [dict get $bumps VSS] \
    [llength [dict get $sources VDD]] [llength [dict get $sources VSS]] \
    $pitch_x $pitch_y $bump_size]
