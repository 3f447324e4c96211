# ============================================================================
# pin_density.tcl   Pins per layer along each edge of the top
# ============================================================================

set block [ord::get_db_block]
set die   [$block getDieArea]
set counts {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[$box yMax] == [$die yMax]} {
                set edge north
                set position [expr {([$box xMin] + [$box xMax]) / 2}]
            } elseif {[$box yMin] == [$die yMin]} {
                set edge south
                set position [expr {([$box xMin] + [$box xMax]) / 2}]
            } elseif {[$box xMin] == [$die xMin]} {
                set edge west
                set position [expr {([$box yMin] + [$box yMax]) / 2}]
            } else {
                set edge east
                set position [expr {([$box yMin] + [$box yMax]) / 2}]
            }
            dict lappend counts "$edge $layer" $position
        }
    }
}

# Per edge and layer: pins, the span that they cover, pins per micron of
# edge that holds pins, and the share of the layer's tracks that they take
# there
puts [format "%-6s %-6s %6s %10s %10s %8s %8s" edge layer pins from_um to_um per_um tracks]
foreach key [lsort [dict keys $counts]] {
    lassign $key edge layer
    set positions [lsort -integer [dict get $counts $key]]
    set from  [ord::dbu_to_microns [lindex $positions 0]]
    set to    [ord::dbu_to_microns [lindex $positions end]]
    set pitch [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $layer] getPitch]]
    set count [llength $positions]
    # Gaps wider than 2 um, such as the keep-out, do not count
    set span  $pitch
    foreach near [lrange $positions 0 end-1] far [lrange $positions 1 end] {
        set gap [ord::dbu_to_microns [expr {$far - $near}]]
        if {$gap < 2.0} {
            set span [expr {$span + $gap}]
        }
    }
    puts [format "%-6s %-6s %6d %10.3f %10.3f %8.2f %7.1f%%" $edge $layer $count $from $to \
        [expr {$count / $span}] [expr {100.0 * $count * $pitch / $span}]]
}
