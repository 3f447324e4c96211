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

# Power recovery: cells with at least eco_power_slack of setup slack at SS
# move from SLVT to LVT, which has the same layout, and a change that
# leaves a path under eco_power_keep or a pin over a slew or capacitance
# limit is taken back (flow/lib/recover_power.tcl). No prefix is given, so
# no buffer steps down a drive and the slew bound is not read: three
# quarters of what the smaller drives saved sat on the crossbar's paths,
# whose rerouted nets then moved by up to 35 ps (runs p26 and p27). The
# port paths keep their cells, so that the timing views that the top reads
# keep them too: every cell that an input reaches before a register, every
# cell that leads to an output, and every load on its nets.
set port_cells [get_fanout -from [all_inputs -no_clocks] -only_cells]
set output_cells [get_fanin -to [all_outputs] -only_cells]
lappend port_cells {*}$output_cells
foreach net [get_nets -quiet -of_objects [get_pins -quiet -of_objects $output_cells -filter "direction == output"]] {
    lappend port_cells {*}[get_cells -quiet -of_objects [get_pins -quiet -of_objects $net -filter "direction == input"]]
}
set held {}
foreach cell [lsort -unique $port_cells] {
    if {[get_name $cell] eq "" || [[sta::sta_to_db_inst $cell] isDoNotTouch]} continue
    lappend held $cell
}
set_dont_touch $held
source $flow_root/flow/lib/recover_power.tcl
eco_recover_power $eco_power_slack $eco_power_keep 0 {}
unset_dont_touch $held
flow_repair_hold $hold_margin $eco_setup_margin
flow_read_constraints
