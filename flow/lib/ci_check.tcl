# ============================================================================
# ci_check.tcl   Landing rules on the routed database after its ECO
# ============================================================================

source $::env(FLOW_ROOT)/flow/lib/util.tcl

set stage eco
if {[info exists ::env(CI_STAGE)]} { set stage $::env(CI_STAGE) }

flow_read_lefs
flow_read_libraries
read_db $build_dir/$stage.odb
set block [ord::get_db_block]
set faults {}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Each mode is judged in a session of its own, since a later read_sdc adds to
# what an earlier one set (run t27's CI: the shift mode's source latency on
# axi_clk stayed in the functional timing). The main mode's session also
# holds the checks of the layout. In every mode a name or an exception that
# matches nothing is a fault.
set main_mode [file rootname [string range [file tail $sdc_file] [string length $design_name.] end]]
set mode $main_mode
if {[info exists ::env(CI_MODE)]} { set mode $::env(CI_MODE) }
if {$mode ni $sdc_modes} {
    puts "CI FAIL $design_name $stage: mode $mode is not one of $sdc_modes"
    exit 1
}
set mode_sdc $flow_root/constraints/$design_name.$mode.sdc
set layout_checks [expr {$mode eq $main_mode}]

# The landing runs one session per constraint file, so a mode of the flow
# without a file, or a file of no mode, would go unjudged.
if {$layout_checks} {
    set files [lsort [glob -nocomplain $flow_root/constraints/$design_name.*.sdc]]
    set named [lsort [lmap name $sdc_modes { string cat $flow_root/constraints/$design_name.$name.sdc }]]
    if {$files ne $named} {
        lappend faults "constraint: the modes $sdc_modes do not match the files [lmap file $files { file tail $file }]"
    }
}

proc ci_read_constraints {file} {
    sta::with_output_to_variable text { read_sdc $file }
    foreach line [split $text \n] {
        if {[regexp {not found|does nothing|matches nothing} $line]} {
            lappend ::faults "constraint: [file tail $file]: $line"
        }
    }
}

# The wires are extracted before the constraints are read: the port budgets
# count from the register nearest the mean clock arrival, chosen when the
# constraints are read, and without wires that was a register 6.4 ps later
# than the routed mean (CI of 100bd64: -1.5 ps at phv_hv[10], where the
# flow's report read +4.9 ps and sign-off +1.2 ps on the same layout).
# Sign-off's case analysis follows SIGNOFF_MODE.
flow_read_wires
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
ci_read_constraints $mode_sdc
set_propagated_clock [all_clocks]
source $rc_script

if {$layout_checks} {
    set setup_report $build_dir/reports/ci_check_setup.rpt
    check_setup -verbose -unconstrained_endpoints > $setup_report
    set report [open $setup_report]
    set text [read $report]
    close $report
    # An input port that drives nothing is listed as an endpoint of its own; the
    # sign-off configuration names such inputs, with their reason, as unread.
    set unconstrained 0
    set listing [lindex [regexp -inline {unconstrained endpoints?\.(.*)} $text] 1]
    foreach name $listing {
        set port [get_ports -quiet $name]
        if {[llength $port] && [get_property $port direction] eq "input"} continue
        incr unconstrained
    }
    if {$unconstrained > 0} {
        lappend faults "constraint: $unconstrained unconstrained endpoints"
    }

    # ----------------------------------------------------------------------------
    # Memories
    # ----------------------------------------------------------------------------

    set die [$block getDieArea]
    set macros [flow_macros]
    foreach inst $macros {
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "macro: [$inst getName] is not fixed"
        }
        if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
            [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
            lappend faults "macro: [$inst getName] lies outside the die"
        }
        lassign [$inst getLocation] x y
        if {$x % 1 || $y % 1} {
            lappend faults "macro: [$inst getName] is off the manufacturing grid"
        }
    }
    for {set i 0} {$i < [llength $macros]} {incr i} {
        for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
            set a [[lindex $macros $i] getBBox]
            set b [[lindex $macros $j] getBBox]
            if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
                [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
                lappend faults "macro: [[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
            }
        }
    }

    # ----------------------------------------------------------------------------
    # Supplies
    # ----------------------------------------------------------------------------

    set unconnected 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL" || ![[$iterm getNet] isSpecial]} { incr unconnected }
        }
    }
    if {$unconnected > 0} {
        lappend faults "supply: $unconnected supply pins on no supply net"
    }
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net} message]} {
            lappend faults "supply: $net: $message"
        }
    }

    # ----------------------------------------------------------------------------
    # Routing
    # ----------------------------------------------------------------------------

    set unrouted 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[$net getWire] eq "NULL"} { incr unrouted }
    }
    if {$unrouted > 0} {
        lappend faults "routing: $unrouted nets without wires"
    }

    # The router's own report of the stage; an absent report is a fault too.
    set drc_report $build_dir/reports/$stage.drc
    if {![file exists $drc_report]} {
        lappend faults "routing: no router report $drc_report"
    } else {
        set report [open $drc_report]
        set markers [regexp -all -line {^\s*violation type} [read $report]]
        close $report
        if {$markers > 0} { lappend faults "routing: $markers router violations" }
    }
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

# A miss stands only where signoff/pending lists it under the flow's own key.
set pending {}
if {[file exists $flow_root/signoff/pending]} {
    set source [open $flow_root/signoff/pending]
    foreach line [split [read $source] \n] {
        lappend pending [lindex [split [string trim $line]] 0]
    }
    close $source
}

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "ci: mode %s: setup slack %.1f ps, hold slack %.1f ps" $mode $setup $hold]
foreach {kind slack} [list setup $setup hold $hold] {
    set key ${design_name}_flow_${mode}_$kind
    if {$slack < 0 && $key ni $pending} {
        lappend faults [format "slack: mode %s %s slack %.1f ps, not in signoff/pending as %s" $mode $kind $slack $key]
    }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

foreach fault $faults { puts "ci: $fault" }
if {[llength $faults]} {
    puts "CI FAIL $design_name $stage $mode: [llength $faults] faults"
    exit 1
}
puts "CI PASS $design_name $stage $mode"
