# ============================================================================
# flat_case.sdc   Period shorter than the bank's read, ps
# ============================================================================

create_clock -name core_clk -period 100 [get_ports clk]
set_input_delay  10 -clock core_clk [get_ports address*]
set_output_delay 10 -clock core_clk [get_ports q*]
