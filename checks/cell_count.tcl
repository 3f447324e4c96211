# ============================================================================
# cell_count.tcl   Placed cells of the top and of the subsystem
# ============================================================================

source [file join [file dirname [info script]] kit.tcl]

# Standard cells of a final DEF, as the flow's cell mix counts them: taps,
# fill, decap, memories and hardened blocks apart
proc placed_cells {def} {
    set channel [open [need_file $def] r]
    set inside 0
    set declared -1
    set listed 0
    set cells 0
    while {[gets $channel line] >= 0} {
        if {!$inside} {
            if {[regexp {^\s*COMPONENTS\s+(\d+)\s*;} $line -> declared]} {
                set inside 1
            }
            continue
        }
        if {[regexp {^\s*END\s+COMPONENTS} $line]} {
            break
        }
        if {![regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master]} {
            continue
        }
        incr listed
        if {[regexp {^(FILLER|DECAP|TAPCELL)} $master] || ![string match "*_ASAP7_75t_*" $master]} {
            continue
        }
        incr cells
    }
    close $channel
    if {$declared < 0} {
        fail "$def has no COMPONENTS section"
    }
    if {$listed != $declared} {
        fail "$def declares $declared components and lists $listed"
    }
    return $cells
}

run_check cell_count {
    set top_cells       [placed_cells [setting CHECK_DEF]]
    set partition_cells [placed_cells [setting CHECK_PARTITION_DEF]]
    set copies          [setting CHECK_PARTITION_COPIES]
    set top_max         [setting CELL_MAX_TOP]
    set total_max       [setting CELL_MAX_TOTAL]
    set total [expr {$top_cells + $copies * $partition_cells}]

    figure cells_top       $top_cells
    figure cells_partition $partition_cells
    figure cells_total     $total

    if {$top_cells > $top_max} {
        fail "the top places $top_cells cells, over $top_max"
    }
    if {$total > $total_max} {
        fail "the subsystem places $total cells, over $total_max"
    }
}
