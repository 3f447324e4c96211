# ============================================================================
# clock_case_slew.sdc   Clock-path slew limit no tree can meet, ps
# ============================================================================

create_clock -name core_clk -period 709 [get_ports clk]
set_input_delay  100 -clock core_clk [get_ports d]
set_output_delay 100 -clock core_clk [get_ports q]

# Far below any buffer's output slew, so that every tree pin is over
set_max_transition -clock_path 2 [all_clocks]
