# ============================================================================
# clock.tcl   Memory clock buffers ahead of the tree build
# ============================================================================

# The tree builder puts every macro on one macro tree, whose arrivals miss the
# registers' by up to 150 ps and cost hold buffers. Each memory clock pin
# therefore gets a buffer of its own beside it before the build. The builder
# balances these buffers with the registers, counting the time behind them,
# and the 25 fF pins of a memory load no register leaf.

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

# The buffer stands 1 um off the memory's edge, level with the pin.
proc memory_clock_buffers {cell} {
    set index 0
    foreach pin [memory_clock_pins] {
        set inst [$pin getInst]
        set box  [$inst getBBox]
        lassign [$pin getAvgXY] found x y
        set side [expr {$x < ([$box xMin] + [$box xMax]) / 2 ? -1 : 1}]
        set x [expr {[flow_dbu_to_um $x] + $side * 1.0}]
        set y [flow_dbu_to_um $y]
        insert_buffer -buffer_cell $cell \
            -load_pins   [list [$inst getName]/[[$pin getMTerm] getName]] \
            -location    [list $x $y] \
            -buffer_name clkbuf_memory_$index \
            -net_name    clknet_memory_$index
        incr index
    }
    puts "clock: $index memory clock pins on buffers of their own"
}
