# ============================================================================
# chixoy_dpr.func.sdc   Functional-mode constraints of the subsystem top
# ============================================================================
# Times in ps, capacitances in fF.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 709 [get_ports clk]

# The chip's clock controller divides the source of clk by two and drives the
# axi_clk port, which the AXI master shares. Defining the clock at that port
# times the AXI ports against the master's own clock and phase.
create_generated_clock -name axi_clk -source [get_ports clk] -master_clock core_clk \
    -divide_by 2 [get_ports axi_clk]

set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# The two clock pins are driven over separate routes, so their rising edges
# may differ by up to the integration limit of 20 ps, either way
# (integration notes, section 2). Transfers between the domains carry it in
# both directions on top of the uncertainty above.
set pin_skew 20
foreach {launch capture} {core_clk axi_clk axi_clk core_clk} {
    set_clock_uncertainty -from $launch -to $capture -setup [expr {21 + $pin_skew}]
    set_clock_uncertainty -from $launch -to $capture -hold  [expr {8 + $pin_skew}]
}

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

# The partition's memories have a typical view only. They are seen here only
# when the partitions are read as netlists, for flat timing.
foreach memory {fakeregfile_64x64 fakeram7_256x34} {
    set cells [get_lib_cells -quiet */$memory]
    if {[llength $cells]} {
        set_timing_derate -early 0.90 -cell_delay $cells
        set_timing_derate -late  1.10 -cell_delay $cells
    }
}

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------

# Sign-off holds scan_en and test_mode at their functional value. The flow
# leaves them free, so that shift paths, timed here at core_clk, get hold
# repair and scan_en gets a buffer tree.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}

# The partitions' timing models can't see their scan enable, so the case
# above stops at their pins. Their scan inputs reach only the chains' first
# flops, which take them while scan_en is high, and their scan outputs reach
# only the lockup latches, whose outputs go only to scan inputs and the
# scan_out ports; so these pins and the enable itself are not timed for
# setup in this mode. The top's equivalence check (scan_en and test_mode at
# 0, the scan outputs left out) shows that no register or functional output
# depends on them. Shift mode times the chains.
set_false_path -setup -through [get_pins {u_pipe*/scan_in[*] u_pipe*/scan_out[*] u_pipe*/scan_en}]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets, counted from the registers' mean clock arrival
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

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

set core_late  [corner_mean_arrival core_clk slow]
set core_early [corner_mean_arrival core_clk fast]
set axi_late   [corner_mean_arrival axi_clk slow]
set axi_early  [corner_mean_arrival axi_clk fast]

# North edge: PHV links
set north_inputs  [get_ports -filter "direction == input"  phv*]
set north_outputs [get_ports -filter "direction == output" phv*]
set_input_delay  {*}$core_late  -max 320 $north_inputs
set_input_delay  {*}$core_early -min 0   $north_inputs
set_output_delay {*}$core_late  -max 320 $north_outputs
set_output_delay {*}$core_early -min 0   $north_outputs

# South edge: burst links and credits
set south_inputs  [get_ports -filter "direction == input"  bo*]
set south_outputs [get_ports -filter "direction == output" bo*]
set_input_delay  {*}$core_late  -max 250 $south_inputs
set_input_delay  {*}$core_early -min 0   $south_inputs
set_output_delay {*}$core_late  -max 250 $south_outputs
set_output_delay {*}$core_early -min 0   $south_outputs

# West edge: AXI4-Lite slave
set axi_inputs  [get_ports -filter "direction == input"  s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay  {*}$axi_late  -max 700 $axi_inputs
set_input_delay  {*}$axi_early -min 0   $axi_inputs
set_output_delay {*}$axi_late  -max 700 $axi_outputs
set_output_delay {*}$axi_early -min 0   $axi_outputs

# West edge: scan and test controls. They are static in this mode, and the
# specification gives them no budget here. A budget of 100 ps keeps their
# paths timed, so that the flow's shift paths get hold repair and scan_en a
# buffer tree; the shift constraints hold the scan ports to 700 ps.
set scan_inputs [get_ports {scan_in[*] scan_en test_mode}]
set_input_delay  {*}$core_late  -max 100 $scan_inputs
set_input_delay  {*}$core_early -min 0   $scan_inputs
set_output_delay {*}$core_late  -max 100 [get_ports {scan_out[*]}]
set_output_delay {*}$core_early -min 0   [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

set_input_delay 0 -clock core_clk [get_ports rst_n]
set_input_delay 0 -clock axi_clk  [get_ports axi_aresetn]

# Each reset input reaches only the first stage of its own synchronizer, with
# no phase to its clock. A bound of one cycle of that clock from the pin keeps
# the wire short, and hold has no meaning for an asynchronous input.
set_max_delay 709  -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 1418 -ignore_clock_latency -from [get_ports axi_aresetn]
set_false_path -hold -from [get_ports {rst_n axi_aresetn}]
