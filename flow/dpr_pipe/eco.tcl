# ============================================================================
# eco.tcl   Changes to the routed pipe partition
# ============================================================================

# Every switching port gets its buffer back (release build of 377a2f3: the
# repairs had taken the one of bo_valid, and sign-off's electrical check
# failed). The repairs below remove no buffer.
source $flow_root/flow/lib/port_buffers.tcl
eco_port_buffers BUFx4_ASAP7_75t_R {clk}

# Setup and hold on the extracted wires of the routed partition
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
flow_repair_hold $hold_margin $eco_setup_margin

# The last setup pass aims every port group at its budget
# (constraints/dpr_pipe.budget.tcl) less the port margin. Hold buffers on
# paths short of setup by that margin go back where they have hold slack to
# spare (run p10: four of them, 120 ps, on phv_data[44] to its input
# register). The constraints as written are read again for the stages that
# follow.
source $flow_root/constraints/dpr_pipe.budget.tcl
set outside [corner_mean_arrival core_clk slow]
foreach {group direction patterns} $budget_groups {
    set aimed [expr {$budget(func,$group) + $eco_port_margin}]
    if {$direction eq "input"} {
        set_input_delay  {*}$outside -max $aimed [get_ports $patterns]
    } else {
        set_output_delay {*}$outside -max $aimed [get_ports $patterns]
    }
}
source $flow_root/flow/lib/give_back.tcl
eco_give_back_hold $eco_setup_margin $eco_hold_give_back $hold_margin
flow_read_constraints
