# ============================================================================
# dpr_pipe.func.sdc   Functional-mode constraints of the pipe partition
# ============================================================================
# Times in ps, capacitances in fF.

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

set period 709
create_clock -name core_clk -period $period [get_ports clk]

set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# Clock-pin slew: the sign-off's limit at the typical corner, held here at
# every corner, since the tree is built to meet it at the slow one.
set_max_transition -clock_path 60 [all_clocks]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The memories have a typical view only, so they get twice the derate.
foreach memory {fakeregfile_64x64 fakeram7_256x34} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$memory]
    set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$memory]
}

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------

# Sign-off holds scan_en and test_mode at their functional value. The flow
# leaves them free, so that shift paths get hold repair and scan_en gets a
# buffer tree.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

# The spine's station registers drive and load every port.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets, counted from the registers' mean clock arrival
# ----------------------------------------------------------------------------

# Every port meets a spine station register. The budget of each port group
# is the share of the period outside the partition that the top takes, from
# dpr_pipe.budget.tcl (plan, section 5.4).
source /opt/signoff/sdc.tcl
source [file join [file dirname [info script]] dpr_pipe.budget.tcl]

# With one corner loaded, as sign-off times, a budget counts from the
# register nearest that corner's mean clock arrival (at_mean_arrival). Where
# the layout tools load the slow and the fast corner together, that procedure
# takes one register for both, which read hold at FF 3.7 ps better than
# sign-off at the top's inputs (run t33): there setup counts from the slow
# corner's register and hold from the fast corner's.
proc corner_mean_arrival {clock corner} {
    if {[info commands ::clock_arrival::sinks] eq ""} {
        return [at_mean_arrival $clock]
    }
    set sinks [::clock_arrival::sinks $clock]
    if {[dict size $sinks] < 2 || ![dict exists $sinks $corner]} {
        return [at_mean_arrival $clock]
    }
    set pins [dict get $sinks $corner]
    set mean [::clock_arrival::mean $pins]
    set ranked {}
    dict for {pin time} $pins {
        lappend ranked [list [expr {abs($time - $mean)}] [get_full_name $pin] $pin]
    }
    list -clock $clock -reference_pin [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2]
}

set late  [corner_mean_arrival core_clk slow]
set early [corner_mean_arrival core_clk fast]

foreach {group direction patterns} $budget_groups {
    set ports [get_ports $patterns]
    if {$direction eq "input"} {
        set_input_delay  {*}$late  -max $budget(func,$group) $ports
        set_input_delay  {*}$early -min 0 $ports
    } else {
        set_output_delay {*}$late  -max $budget(func,$group) $ports
        set_output_delay {*}$early -min 0 $ports
    }
}
