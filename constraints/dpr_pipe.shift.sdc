# ============================================================================
# dpr_pipe.shift.sdc   Scan-shift constraints of the pipe partition
# ============================================================================
# Times in ps, capacitances in fF.

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

# The tester drives the shift clock on the core clock port.
set period 10000
create_clock -name scan_clk -period $period [get_ports clk]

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

# Every chain shifts in this mode.
set_case_analysis 1 [get_ports scan_en]

# Clock gates are held open, so that gated registers shift.
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

# The spine's station registers drive and load every port.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets, counted from the registers' mean clock arrival
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

# Every port keeps the functional mode's share of the period. Functional
# inputs reach no register in shift, and the outputs toggle with the chains.
set input_budget  [expr {round(0.30 * $period)}]
set output_budget [expr {round(0.30 * $period)}]

# PHV link
set phv_inputs  [get_ports {phv_valid phv_last phv_data[*] phv_hv[*] phv_tenant[*] phv_tag[*]}]
set phv_outputs [get_ports phv_ready]
set_input_delay  {*}$outside -max $input_budget  $phv_inputs
set_input_delay  {*}$outside -min 0              $phv_inputs
set_output_delay {*}$outside -max $output_budget $phv_outputs
set_output_delay {*}$outside -min 0              $phv_outputs

# Burst link and credits
set burst_inputs  [get_ports bo_credit]
set burst_outputs [get_ports {bo_valid bo_last bo_bytes[*] bo_tag[*] bo_data[*] bo_up}]
set_input_delay  {*}$outside -max $input_budget  $burst_inputs
set_input_delay  {*}$outside -min 0              $burst_inputs
set_output_delay {*}$outside -max $output_budget $burst_outputs
set_output_delay {*}$outside -min 0              $burst_outputs

# Configuration port
set cfg_inputs  [get_ports {cfg_req_valid cfg_req_write cfg_req_addr[*] cfg_req_wdata[*]}]
set cfg_outputs [get_ports {cfg_rsp_valid cfg_rsp_rdata[*] cfg_rsp_err}]
set_input_delay  {*}$outside -max $input_budget  $cfg_inputs
set_input_delay  {*}$outside -min 0              $cfg_inputs
set_output_delay {*}$outside -max $output_budget $cfg_outputs
set_output_delay {*}$outside -min 0              $cfg_outputs

# Reset, already synchronous from the spine's reset distribution
set_input_delay  {*}$outside -max $input_budget  [get_ports rst_n]
set_input_delay  {*}$outside -min 0              [get_ports rst_n]

# Scan chains
set test_inputs [get_ports {scan_in[*]}]
set_input_delay  {*}$outside -max $input_budget  $test_inputs
set_input_delay  {*}$outside -min 0              $test_inputs
set_output_delay {*}$outside -max $output_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0              [get_ports {scan_out[*]}]
