# ============================================================================
# handoff_case.sdc   Committed form of the hand-off cases, ps
# ============================================================================

create_clock -name core_clk -period 709 [get_ports clk]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

set_input_delay  {*}$outside -max 100 [get_ports d]
set_input_delay  {*}$outside -min 0   [get_ports d]
set_output_delay {*}$outside -max 100 [get_ports q]
set_output_delay {*}$outside -min 0   [get_ports q]
