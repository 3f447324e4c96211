# ============================================================================
# chixoy_dpr.shift.sdc   Scan-shift constraints of the subsystem top
# ============================================================================
# Times in ps, capacitances in fF.

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

# The tester drives the shift clock on both clock ports. The clock at
# axi_clk is defined as a copy of the one at clk, so that the two trees form
# one domain and the transfers between them can carry the pin skew.
create_clock -name scan_clk -period 10000 [get_ports clk]
create_generated_clock -name scan_axi_clk -source [get_ports clk] -master_clock scan_clk \
    -divide_by 1 [get_ports axi_clk]

set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# The two clock pins are driven over separate routes, so their rising edges
# may differ by up to the integration limit of 20 ps, either way
# (integration notes, section 2), in this mode as in the functional one.
# Transfers between the two trees carry it in both directions on top of the
# uncertainty above.
set pin_skew 20
foreach {launch capture} {scan_clk scan_axi_clk scan_axi_clk scan_clk} {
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

# Shift mode: every chain shifts, and every clock gate is held open.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets, counted from the registers' mean clock arrival
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

# West edge: scan chains
set_input_delay  {*}$outside -max 700 [get_ports {scan_in[*]}]
set_input_delay  {*}$outside -min 0   [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 700 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0   [get_ports {scan_out[*]}]

# Functional ports keep their functional budgets. Their inputs reach no
# register in shift, and their outputs toggle with the chains.
set north_inputs  [get_ports -filter "direction == input"  phv*]
set north_outputs [get_ports -filter "direction == output" phv*]
set_input_delay  {*}$outside -max 320 $north_inputs
set_input_delay  {*}$outside -min 0   $north_inputs
set_output_delay {*}$outside -max 320 $north_outputs
set_output_delay {*}$outside -min 0   $north_outputs

set south_inputs  [get_ports -filter "direction == input"  bo*]
set south_outputs [get_ports -filter "direction == output" bo*]
set_input_delay  {*}$outside -max 250 $south_inputs
set_input_delay  {*}$outside -min 0   $south_inputs
set_output_delay {*}$outside -max 250 $south_outputs
set_output_delay {*}$outside -min 0   $south_outputs

set axi_inputs  [get_ports -filter "direction == input"  s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay  {*}$outside -max 700 $axi_inputs
set_input_delay  {*}$outside -min 0   $axi_inputs
set_output_delay {*}$outside -max 700 $axi_outputs
set_output_delay {*}$outside -min 0   $axi_outputs

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

set_input_delay 0 -clock scan_clk [get_ports {rst_n axi_aresetn}]

# Each reset input reaches only the first stage of its own synchronizer, with
# no phase to the clock. The functional bound of one core cycle keeps the wire
# short, and hold has no meaning for an asynchronous input.
set_max_delay 709 -ignore_clock_latency -from [get_ports {rst_n axi_aresetn}]
set_false_path -hold -from [get_ports {rst_n axi_aresetn}]
