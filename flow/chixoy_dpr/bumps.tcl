# ============================================================================
# bumps.tcl   Supply bumps of the top as sign-off feed points
# ============================================================================

# Each supply has bumps on a square grid of the bump pitch, the ground grid
# offset by half a pitch both ways. A bump stands on the nearest M9 strap of
# its net, and feeds that strap at four points under its pad. The table is
# written for the sign-off configuration's power section.
set block [ord::get_db_block]
set die   [$block getDieArea]
set die_x [flow_dbu_to_um [$die xMax]]
set die_y [flow_dbu_to_um [$die yMax]]
set sources [dict create VDD {} VSS {}]
foreach net {VDD VSS} shift {0.0 0.5} {
    set centres {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            lappend centres [flow_dbu_to_um [expr {([$box xMin] + [$box xMax]) / 2}]]
        }
    }
    set centres [lsort -real -unique $centres]

    set first [expr {$bump_pitch * (0.5 + $shift)}]
    for {set bump_x $first} {$bump_x < $die_x - $bump_size / 2} {set bump_x [expr {$bump_x + $bump_pitch}]} {
        set strap_x [lindex $centres 0]
        foreach centre $centres {
            if {abs($centre - $bump_x) < abs($strap_x - $bump_x)} {
                set strap_x $centre
            }
        }
        for {set bump_y $first} {$bump_y < $die_y - $bump_size / 2} {set bump_y [expr {$bump_y + $bump_pitch}]} {
            for {set point 0} {$point < 4} {incr point} {
                set point_y [expr {$bump_y - $bump_size / 2 + $bump_size * (2 * $point + 1) / 8.0}]
                dict lappend sources $net [format {["M9", %.3f, %.3f]} $strap_x $point_y]
            }
        }
    }
}

set table [open $build_dir/bumps.toml w]
puts $table "\[power\]"
dict for {net points} $sources {
    puts $table "sources.$net = \[[join $points {, }]\]"
}
close $table
puts [format "bumps: %d VDD and %d VSS feed points, pitch %.1f um, pad %.1f um" \
    [llength [dict get $sources VDD]] [llength [dict get $sources VSS]] $bump_pitch $bump_size]
