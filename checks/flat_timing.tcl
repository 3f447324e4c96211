# ============================================================================
# flat_timing.tcl   Flat timing of both levels with per-bank read slack
# ============================================================================

source [file join [file dirname [info script]] kit.tcl]

# One number from a report line "LABEL VALUE", written to a file
proc report_value {command label} {
    set file [file join [setting CHECK_OUT] flat_report.txt]
    {*}$command > $file
    set channel [open $file r]
    set text [read $channel]
    close $channel
    if {![regexp -line "^${label}\\s+(\\S+)\\s*$" $text -> value] || ![string is double -strict $value]} {
        fail "no '$label' line in the output of '$command': [string trim $text]"
    }
    return $value
}

# Worst slack of the paths that start at one macro
proc macro_slack {cell delay} {
    set paths [find_timing_paths -from $cell -path_delay $delay -group_path_count 1]
    if {[llength $paths] == 0} {
        return ""
    }
    return [get_property [lindex $paths 0] slack]
}

run_check flat_timing {
    set corner     [setting CHECK_CORNER]
    set mode       [setting CHECK_MODE]
    set partitions [setting FLAT_PARTITIONS]
    set bank_cell  [setting FLAT_BANK_CELL]
    set tag        ${mode}_$corner

    load_timing $corner $mode

    # Setup and hold over the whole subsystem
    set faults {}
    foreach {delay kind} {max setup min hold} {
        set worst [report_value [list report_worst_slack -$delay -digits 2] "worst slack $delay"]
        set total [report_value [list report_tns -$delay -digits 2] "tns $delay"]
        figure flat_${kind}_wns_ps_$tag $worst
        figure flat_${kind}_tns_ps_$tag $total
        if {$worst < 0} {
            lappend faults "$kind WNS $worst ps at $corner in $mode"
        }
    }

    # Read slack of every bank in every placement
    # Bank N is the memory under a level named g_bank[N] (the container
    # banks) or u_bankN (bank 16, the sideband)
    if {$mode eq "func"} {
        set table [dict create]
        set banks {}
        set memories [dict create]
        foreach cell [get_cells -hierarchical -filter "ref_name == $bank_cell" *] {
            dict set memories [get_full_name $cell] $cell
        }
        foreach partition $partitions {
            set found 0
            dict for {name cell} $memories {
                if {[string first $partition/ $name] != 0} {
                    continue
                }
                if {![regexp {[ug]_bank\[?(\d+)\]?} $name -> number]} {
                    fail "memory $name is under no numbered bank level"
                }
                set setup [macro_slack $cell max]
                set hold  [macro_slack $cell min]
                if {$setup eq "" || $hold eq ""} {
                    fail "no timed path starts at $name"
                }
                dict set table $number $partition [list $setup $hold]
                if {$number ni $banks} {
                    lappend banks $number
                }
                if {$setup < 0 || $hold < 0} {
                    lappend faults "read path of $name: setup $setup ps, hold $hold ps"
                }
                incr found
            }
            figure flat_banks_${partition}_$tag $found
            if {$found != [setting FLAT_BANKS_PER_PARTITION]} {
                lappend faults "$partition has $found banks of $bank_cell"
            }
        }

        # Table: one row a bank, setup/hold slack in ps for each placement
        puts [format "%-10s %s" bank [join [lmap partition $partitions {format %-16s $partition}] " "]]
        foreach number [lsort -dictionary $banks] {
            set cells {}
            foreach partition $partitions {
                if {[dict exists $table $number $partition]} {
                    lassign [dict get $table $number $partition] setup hold
                    lappend cells [format %-16s [format "%.1f/%.1f" $setup $hold]]
                } else {
                    lappend cells [format %-16s missing]
                }
            }
            puts [format "%-10s %s" $number [join $cells " "]]
        }
        foreach partition $partitions {
            set worst ""
            dict for {number row} $table {
                if {[dict exists $row $partition]} {
                    set setup [lindex [dict get $row $partition] 0]
                    if {$worst eq "" || $setup < $worst} {
                        set worst $setup
                    }
                }
            }
            if {$worst ne ""} {
                figure flat_read_slack_ps_${partition}_$tag [format %.1f $worst]
            }
        }
    }

    if {[llength $faults] > 0} {
        fail [join $faults "; "]
    }
}
