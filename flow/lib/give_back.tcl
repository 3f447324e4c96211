# ============================================================================
# give_back.tcl   Hold buffers given back on paths short of setup
# ============================================================================

proc eco_hold_slack {pin} {
    set ends [find_timing_paths -path_delay min -through [get_pins $pin] -scene fast \
        -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
        return ""
    }
    return [get_property [lindex $ends 0] slack]
}

# Each path under the setup margin at the slow corner gives back the hold
# buffer with the most hold slack through it at the fast corner, where that
# is above the give-back limit. Times in ps.
proc eco_give_back_hold {setup_margin give_back_limit hold_margin} {
    set given_back {}
    set late_ends [find_timing_paths -path_delay max -scene slow -slack_max $setup_margin \
        -group_path_count 100000 -endpoint_path_count 1]
    foreach end $late_ends {
        set best       ""
        set best_slack $give_back_limit
        foreach point [get_property $end points] {
            set name [get_full_name [get_property $point pin]]
            if {![regexp {^(hold[0-9]+)/Y$} $name -> inst] || $inst in $given_back} continue
            set slack [eco_hold_slack $name]
            if {$slack ne "" && $slack > $best_slack} {
                set best       $inst
                set best_slack $slack
            }
        }
        if {$best ne ""} {
            lappend given_back $best
        }
    }
    puts "eco: [llength $late_ends] paths under the setup margin, [llength $given_back] hold buffers given back"
    if {[llength $given_back]} {
        # Hold repair mends any end that this left short, and a last setup
        # pass sizes the rest
        remove_buffers {*}[get_cells $given_back]
        flow_repair_hold $hold_margin $setup_margin
    }
    repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
}
