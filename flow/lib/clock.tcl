# ============================================================================
# clock.tcl   Memory clock pins around the tree build
# ============================================================================

# The tree builder puts every macro on one macro tree, whose arrivals miss the
# registers' by up to 150 ps and cost hold buffers. The memories' clock pins
# are therefore taken off the clock nets before the build and joined to the
# register tree's nearest leaf after it.

proc memory_clock_pins {} {
    set block [ord::get_db_block]
    set found {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            set bterm [$block findBTerm [get_full_name $source]]
            if {$bterm eq "NULL"} continue
            foreach iterm [[$bterm getNet] getITerms] {
                if {[[[$iterm getInst] getMaster] isBlock]} { lappend found $iterm }
            }
        }
    }
    return $found
}

proc memory_clock_detach {} {
    set pins [memory_clock_pins]
    foreach iterm $pins { $iterm disconnect }
    puts "clock: [llength $pins] memory clock pins taken off the tree"
    return $pins
}

# Each pin joins the clock net of the register nearest to it.
proc memory_clock_attach {pins} {
    set block [ord::get_db_block]
    set registers {}
    foreach inst [$block getInsts] {
        if {[string match "SDFH*" [[$inst getMaster] getName]]} { lappend registers $inst }
    }
    foreach iterm $pins {
        lassign [$iterm getAvgXY] found x y
        set best ""
        set best_distance 0
        foreach inst $registers {
            lassign [$inst getLocation] rx ry
            set distance [expr {abs($rx - $x) + abs($ry - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $inst
                set best_distance $distance
            }
        }
        $iterm connect [[$best findITerm CLK] getNet]
    }
    puts "clock: [llength $pins] memory clock pins joined to register leaves"
}
