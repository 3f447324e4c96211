# ============================================================================
# budgets.tcl   Partition port budgets taken by the top
# ============================================================================

# The group of a partition port in dpr_pipe.budget.tcl
proc budget_group_of {port} {
    foreach {group direction patterns} $::budget_groups {
        foreach pattern $patterns {
            # get_ports reads "name[*]" as a bus; string match needs the
            # brackets escaped
            if {[string match [string map {"[*]" "\\[*\\]"} $pattern] $port]} {
                return $group
            }
        }
    }
    error "budgets: the partition port $port is in no port group of dpr_pipe.budget.tcl"
}

# The partition's mean insertion delay in ps, from the copy the top is built on
proc budget_partition_latency {} {
    set latency_file $::partition_views/dpr_pipe.latency
    if {![file exists $latency_file]} {
        error "budgets: $latency_file with the partition's mean insertion delay in ps is missing"
    }
    return [string trim [read [open $latency_file]]]
}

# On a top database with its tree built and parasitics extracted, in the
# constraints of one mode
proc budgets_measure {mode period uncertainty report_file} {
    global partition budget_groups budget

    set partition_latency [budget_partition_latency]

    set taken [dict create]
    set copies {}
    foreach inst [flow_insts_of $partition] {
        set copy [$inst getName]
        lappend copies $copy
        # A budget is the share of the period spent outside the partition,
        # counted as the partition's constraints count it: from the mean
        # clock arrival at its own registers, the arrival at its clock pin
        # plus its mean insertion delay.
        set mean [expr {[get_property [get_pins $copy/clk] arrival_max_rise] + $partition_latency}]
        foreach pin [get_pins $copy/*] {
            set port [get_property $pin lib_pin_name]
            if {$port eq "clk"} continue
            set group [budget_group_of $port]
            set slack [get_property $pin slack_max]
            # A pin that no path of this mode reaches has no slack and gives
            # no budget (the top cuts setup through scan inputs in func).
            if {![string is double -strict $slack] || $slack > 1e20} continue
            set arrival [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
            # input: arrival - mean
            # output: period - uncertainty - (required time - mean)
            if {[get_property $pin direction] eq "input"} {
                set value [expr {$arrival - $mean}]
            } else {
                set value [expr {$period - $uncertainty - ($arrival + $slack - $mean)}]
            }
            set key [list $group $copy]
            if {![dict exists $taken $key] || $value > [lindex [dict get $taken $key] 0]} {
                dict set taken $key [list $value $port]
            }
        }
    }

    set out [open $report_file w]
    puts $out "# Partition port budgets taken by the top in mode $mode, in ps outside the"
    puts $out "# partition from its registers' mean clock arrival, slow corner; written by"
    puts $out "# flow/chixoy_dpr/budgets.tcl. Columns: group, placement, taken, pin, budget, left."
    set over 0
    foreach {group direction patterns} $budget_groups {
        set limit [expr {[info exists budget($mode,$group)] ? $budget($mode,$group) : ""}]
        set worst ""
        foreach copy $copies {
            if {![dict exists $taken [list $group $copy]]} continue
            lassign [dict get $taken [list $group $copy]] value port
            set left [expr {$limit eq "" ? "-" : [format %.1f [expr {$limit - $value}]]}]
            puts $out [format "%-14s %-8s %7.1f  %-22s %5s %7s" $group $copy $value $port $limit $left]
            if {$worst eq "" || $value > [lindex $worst 0]} {
                set worst [list $value $copy/$port]
            }
        }
        if {$worst eq ""} {
            puts [format "budgets: %-5s %-14s no path in this mode" $mode $group]
            continue
        }
        lassign $worst value where
        if {$limit eq ""} {
            puts [format "budgets: %-5s %-14s %7.1f ps at %s, no budget" $mode $group $value $where]
            incr over
        } elseif {$value > $limit} {
            puts [format "budgets: %-5s %-14s %7.1f ps at %s, over the budget of %s ps" $mode $group $value $where $limit]
            incr over
        } else {
            puts [format "budgets: %-5s %-14s %7.1f ps at %s, budget %s ps" $mode $group $value $where $limit]
        }
    }
    close $out
    return $over
}
