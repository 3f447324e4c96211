# ============================================================================
# unshared_case.sdc   Clock of the unshared-clock case, ps
# ============================================================================

create_clock -name core_clk -period 709 [get_ports clk]
set_input_delay  100 -clock core_clk [get_ports d]
set_output_delay 100 -clock core_clk [get_ports q*]
