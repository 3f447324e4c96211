# ============================================================================
# slvt_share.tcl   Share of SLVT cells among a level's own cells
# ============================================================================

source [file join [file dirname [info script]] kit.tcl]

run_check slvt_share {
    set level [setting CHECK_LEVEL]
    set def   [need_file [setting CHECK_DEF]]
    set limit [setting SLVT_MAX_PCT]

    # Count the COMPONENTS section by master name
    # Fill, decap and tap cells are physical only and not counted; macros and
    # hardened partitions are not standard cells of this level.
    set channel [open $def r]
    set inside 0
    set declared -1
    set listed 0
    set counts [dict create R 0 L 0 SL 0 other 0]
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
        if {[regexp {^(FILLER|DECAP|TAPCELL)} $master]} {
            continue
        }
        if {[regexp {_ASAP7_75t_(R|L|SL|SRAM)$} $master -> vt]} {
            if {$vt eq "SRAM"} {
                set vt other
            }
            dict incr counts $vt
        }
    }
    close $channel
    if {$declared < 0} {
        fail "$def has no COMPONENTS section"
    }
    if {$listed != $declared} {
        fail "$def declares $declared components and lists $listed"
    }

    set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL] + [dict get $counts other]}]
    if {$total == 0} {
        fail "$def has no standard cell"
    }
    set percent [expr {100.0 * [dict get $counts SL] / $total}]

    figure cells_$level                  $total
    figure cells_rvt_$level              [dict get $counts R]
    figure cells_lvt_$level              [dict get $counts L]
    figure cells_slvt_$level             [dict get $counts SL]
    figure slvt_share_pct_$level         [format %.2f $percent]

    if {$percent > $limit} {
        fail [format "%s: SLVT cells %.2f%% of %d, over %s%%" $level $percent $total $limit]
    }
}
