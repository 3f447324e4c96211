# ============================================================================
# eco.tcl   Changes to the routed subsystem top
# ============================================================================

# ----------------------------------------------------------------------------
# Clock branches on the extracted wires
# ----------------------------------------------------------------------------

# The delay buffers that the balance adds or takes out are routed and
# extracted before the sizes are trimmed, since a trim on estimated wires
# missed by up to 18 ps (run t65).
source $flow_root/flow/chixoy_dpr/clock_branches.tcl
clock_balance_routed $clock_balance_tolerance $clock_pin_limit
detailed_placement
global_route -end_incremental
detailed_route \
    -bottom_routing_layer [lindex $signal_layers 0] \
    -top_routing_layer    [lindex $signal_layers 1] \
    -output_drc $build_dir/reports/eco_clock.drc
flow_extract
clock_trim_routed
global_route -start_incremental

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# The timing repairs of the earlier stages remove some of the buffers that
# the placement put at the ports; flow/lib/port_buffers.tcl puts them back.
# The repair below removes no buffer, so it can still size the port buffers,
# which a dont_touch would freeze (run t07: phv1_valid at 48 ps through a
# held BUFx4, 364 endpoints late). Clock ports enter the clock structure.
source $flow_root/flow/lib/port_buffers.tcl
eco_port_buffers BUFx4_ASAP7_75t_R {clk axi_clk}

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# A session with both corners reads the divided AXI clock about 3 ps
# earlier at FF than sign-off does with one corner loaded (run t39: hold
# +6.7 ps here and +3.7 ps in sign-off on u_axi_slave.rdata_q[18]). The
# hold repairs of this stage take those 3 ps on the crossings, on top of
# the constraints' 8 ps and 20 ps of pin skew, until the constraints are
# read again at the end.
foreach {launch capture} {core_clk axi_clk axi_clk core_clk} {
    set_clock_uncertainty -from $launch -to $capture -hold [expr {8 + 20 + 3}]
}

# Setup and hold on the extracted wires of the routed top. The clock roots
# and partition branches are held by dont_touch, so only data paths change.
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
flow_repair_hold $hold_margin $eco_setup_margin

# ----------------------------------------------------------------------------
# Last repair, aimed at sign-off's reading of the port paths
# ----------------------------------------------------------------------------

# The port budgets count from the slow corner's register nearest the mean
# clock arrival, as sign-off's do at SS. When one register served both
# corners, sign-off read the north inputs up to 10 ps later than this
# session (run t17). The north and south budgets are still aimed tighter by
# the port margin, for the routing that follows, until the constraints are
# read again below.
set outside [corner_mean_arrival core_clk slow]
foreach {ports port_budget} {phv* 320 bo* 250} {
    set aimed [expr {$port_budget + $eco_port_margin}]
    set_input_delay  {*}$outside -max $aimed [get_ports -filter "direction == input"  $ports]
    set_output_delay {*}$outside -max $aimed [get_ports -filter "direction == output" $ports]
}

# The partitions are closed against the port budgets of
# constraints/dpr_pipe.budget.tcl, so each partition pin is aimed at its
# group's budget less the port margin (plan, section 5.4). A max delay on
# the paths to an input pin, or through an output pin, replaces the period
# in their required time, so one of D ps moves their slack by D less the
# period. An input pin's is set so that it meets when the data reach the pin
# by the partition's mean clock arrival plus the aimed budget; an output
# pin's so that it meets when the pin's required time is no earlier than
# the mean arrival plus the period, less the uncertainty and the aimed
# budget. No pin is aimed looser than its clock. Every figure is read before
# the first max delay is set, since each new exception makes the timer
# update again; the exceptions go once the repairs are done.
source $flow_root/constraints/dpr_pipe.budget.tcl
source $flow_root/flow/chixoy_dpr/budgets.tcl
set partition_latency [budget_partition_latency]
set clock_period [get_property [get_clocks core_clk] period]
set clock_uncertainty 21.0
set aims {}
foreach inst [flow_insts_of $partition] {
    set copy [$inst getName]
    set mean [expr {[get_property [get_pins $copy/clk] arrival_max_rise] + $partition_latency}]
    foreach pin [get_pins $copy/*] {
        set port [get_property $pin lib_pin_name]
        if {$port eq "clk"} continue
        set slack [get_property $pin slack_max]
        if {![string is double -strict $slack] || $slack > 1e20} continue
        set arrival [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
        set aimed   [expr {$budget(func,[budget_group_of $port]) - $eco_port_margin}]
        if {[get_property $pin direction] eq "input"} {
            set delay [expr {$clock_period + $mean + $aimed - ($arrival + $slack)}]
            set way   -to
        } else {
            set delay [expr {$clock_period + $arrival - ($mean + $clock_period - $clock_uncertainty - $aimed)}]
            set way   -through
        }
        if {$delay < $clock_period} {
            lappend aims [get_full_name $pin] $way $delay
        }
    }
}
foreach {pin way delay} $aims {
    set_max_delay $delay $way [get_pins $pin]
}
set aimed_pins [expr {[llength $aims] / 3}]
puts "eco: $aimed_pins partition pins aimed at their budgets"

# Hold buffers that earlier stages put on those paths stay, since no repair
# takes them out (run t19: 92 ps of them at SS on phv2_data[229], whose hold
# slack at FF was 66.6 ps); flow/lib/give_back.tcl gives back those with
# hold slack to spare, mends hold again and makes a last setup pass.
source $flow_root/flow/lib/give_back.tcl
eco_give_back_hold $eco_setup_margin $eco_hold_give_back $hold_margin

# The last setup pass sizes and swaps thousands of cells, and can leave a
# hold path short: run t28 ended at -1.8 ps of hold at FF on phv0_data[166]
# to u_phv0_pin.skid_data[220] after it. Hold is mended once more, with the
# partition pins still aimed, so that the repair keeps their setup.
flow_repair_hold $hold_margin $eco_setup_margin

# Power recovery: buffers and inverters of the repairs and the ports step
# down one drive, and cells move from SLVT to LVT, where the setup slack at
# the slow corner is at least eco_power_slack; whatever that leaves under
# eco_power_keep, a smaller drive that slews over eco_power_max_slew, and
# a change over a slew or capacitance limit, is taken back
# (flow/lib/recover_power.tcl). Hold is mended once more afterwards.
source $flow_root/flow/lib/recover_power.tcl
eco_recover_power $eco_power_slack $eco_power_keep $eco_power_max_slew \
    {rebuffer port_ input output}
flow_repair_hold $hold_margin $eco_setup_margin
foreach {pin way delay} $aims {
    unset_path_exceptions $way [get_pins $pin]
}

# The constraints as written, for the routing and reports that follow
flow_read_constraints
