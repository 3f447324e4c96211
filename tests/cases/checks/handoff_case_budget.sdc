# ============================================================================
# handoff_case_budget.sdc   Hand-off form with one budget changed, ps
# ============================================================================

create_clock -name core_clk -period 709 [get_ports clk]
set_propagated_clock [get_clocks core_clk]

# The output budget is 150 ps here against 100 ps in the committed form.
set_input_delay  100 -clock core_clk -max -reference_pin [get_pins u_far/CLK] [get_ports d]
set_input_delay  0   -clock core_clk -min -reference_pin [get_pins u_far/CLK] [get_ports d]
set_output_delay 150 -clock core_clk -max -reference_pin [get_pins u_far/CLK] [get_ports q]
set_output_delay 0   -clock core_clk -min -reference_pin [get_pins u_far/CLK] [get_ports q]
