# ============================================================================
# budgets.tcl   Partition port budgets from the top's timing
# ============================================================================

# Run on a top database with its tree built and parasitics estimated or
# extracted. A budget is the share of the period spent outside the
# partition, counted as the partition's constraints count it: from the mean
# clock arrival at the partition's own registers, which is the arrival at
# its clock pin plus its own mean insertion delay.
#
#   input   budget = data arrival at the pin - partition mean arrival
#   output  budget = period - uncertainty - (required time at the pin
#                    - partition mean arrival)
#
# The worst over the four placements, plus a margin, holds for every group
# of ports, since one set of constraints serves all four copies.

set period      709.0
set uncertainty 21.0

set latency_file $partition_views/dpr_pipe.latency
if {![file exists $latency_file]} {
    error "budgets: $latency_file with the partition's mean insertion delay in ps is missing"
}
set partition_latency [string trim [read [open $latency_file]]]

proc budget_group {name} {
    foreach {pattern group} {phv_* phv bo_* burst cfg_* cfg rst_n reset scan_* test test_mode test} {
        if {[string match $pattern $name]} {
            return $group
        }
    }
    return other
}

set worst [dict create]
foreach inst [flow_insts_of $partition] {
    set copy [$inst getName]
    set clock_pin [get_pins $copy/clk]
    set mean [expr {[get_property $clock_pin arrival_max_rise] + $partition_latency}]
    foreach pin [get_pins $copy/*] {
        set port [get_property $pin lib_pin_name]
        if {$port eq "clk"} continue

        # The top's functional constraints leave scan inputs and the scan
        # enable of the partitions out of setup, so they give no budget.
        if {[string match scan_in* $port] || $port eq "scan_en"} continue
        set group [budget_group $port]
        if {[get_property $pin direction] eq "input"} {
            set arrival [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
            set budget  [expr {$arrival - $mean}]
            set key     "$group input"
        } else {
            set arrival [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
            set slack   [get_property $pin slack_max]
            set budget  [expr {$period - $uncertainty - ($arrival + $slack - $mean)}]
            set key     "$group output"
        }
        if {![dict exists $worst $key] || $budget > [lindex [dict get $worst $key] 0]} {
            dict set worst $key [list $budget $copy/$port]
        }
    }
}

set table [open $build_dir/reports/dpr_pipe.budget.tcl w]
puts $table "# Partition port budgets in ps, worst of the four placements plus $budget_margin ps"
dict for {key entry} [lsort -stride 2 -index 0 $worst] {
    lassign $key group direction
    lassign $entry budget worst_pin
    set rounded [expr {int(ceil($budget + $budget_margin))}]
    puts $table [format "set %-24s %4d    ;# %s" "budget($group,$direction)" $rounded $worst_pin]
    puts [format "budgets: %-6s %-6s %7.1f ps at %s" $group $direction $budget $worst_pin]
}
close $table
