# ============================================================================
# eco.tcl   Changes to the routed subsystem top
# ============================================================================

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# The timing repairs of the earlier stages remove some of the buffers that
# the placement put at the ports, so that logic meets the port. Every
# switching port gets its buffer back here, next to its pin. The repair
# below removes no buffer, so it can still size the port buffers, which a
# dont_touch would freeze (run t07: phv1_valid at 48 ps through a held
# BUFx4, 364 endpoints late). Clock ports enter the clock structure, and
# constant or unused ports do not switch.
set port_buffer_cell BUFx4_ASAP7_75t_R
set port_buffer_skip {clk axi_clk}
set block [ord::get_db_block]

proc port_buffer_master {inst} {
    regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

set kept     0
set inserted 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net  [$bterm getNet]
    if {$name in $port_buffer_skip || [$bterm getSigType] in {POWER GROUND} || $net eq "NULL"} continue
    set pin_box  [$bterm getBBox]
    set location [list [flow_dbu_to_um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]] \
                       [flow_dbu_to_um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]]
    set label    port_[string map {[ _ ] _} $name]

    if {[$bterm getIoType] eq "OUTPUT"} {
        set drivers [lmap iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set iterm
        }]
        if {[llength $drivers] != 1} continue
        set port_cell [[lindex $drivers 0] getInst]
        if {[string match TIE* [[$port_cell getMaster] getName]]} continue
        if {![port_buffer_master $port_cell]} {
            set buffer [insert_buffer -buffer_cell $port_buffer_cell -net [$net getName] \
                -location $location -buffer_name $label -net_name $label]
            set port_cell [$block findInst [get_full_name $buffer]]
            puts "eco: port buffer [$port_cell getName] for $name"
            incr inserted
        }
    } else {
        set loads [lmap iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set iterm
        }]
        if {![llength $loads]} continue
        set port_cell [[lindex $loads 0] getInst]
        if {[llength $loads] != 1 || ![port_buffer_master $port_cell]} {
            set pins [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"]
            set buffer [insert_buffer -buffer_cell $port_buffer_cell -load_pins $pins \
                -location $location -buffer_name $label -net_name $label]
            set port_cell [$block findInst [get_full_name $buffer]]
            puts "eco: port buffer [$port_cell getName] for $name"
            incr inserted
        }
    }
    incr kept
}
puts "eco: $inserted port buffers inserted, $kept in place"

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# Setup and hold on the extracted wires of the routed top. The clock roots
# and partition branches are held by dont_touch, so only data paths change.
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
repair_timing -hold  -hold_margin  $hold_margin

# ----------------------------------------------------------------------------
# Last repair, aimed at sign-off's reading of the port paths
# ----------------------------------------------------------------------------

# This session picks one reference register of the port budgets for both
# corners, and sign-off one for each; sign-off read the north inputs up to
# 10 ps later than this session did (run t17: +3.8 ps here, -6.0 ps in
# sign-off at phv3_data[8]). The north and south budgets are aimed tighter
# by the port margin until the constraints are read again below.
set outside [at_mean_arrival core_clk]
foreach {ports budget} {phv* 320 bo* 250} {
    set aimed [expr {$budget + $eco_port_margin}]
    set_input_delay  {*}$outside -max $aimed [get_ports -filter "direction == input"  $ports]
    set_output_delay {*}$outside -max $aimed [get_ports -filter "direction == output" $ports]
}

# Hold buffers that earlier stages put on those paths stay, since no repair
# takes them out (run t19: 92 ps of them at SS on phv2_data[229], whose hold
# slack at FF was 66.6 ps). Each path under the setup margin at the slow
# corner gives back the hold buffer with the most hold slack through it at
# the fast corner, where that is above the limit. Hold repair then mends any
# endpoint that this left short, and a last setup pass sizes the rest.
proc eco_hold_slack {pin} {
    set ends [find_timing_paths -path_delay min -through [get_pins $pin] -scene fast \
        -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
        return ""
    }
    return [get_property [lindex $ends 0] slack]
}

set given_back {}
set late_ends [find_timing_paths -path_delay max -scene slow -slack_max $eco_setup_margin \
    -group_path_count 100000 -endpoint_path_count 1]
foreach end $late_ends {
    set best       ""
    set best_slack $eco_hold_give_back
    foreach point [get_property $end points] {
        set name [get_full_name [get_property $point pin]]
        if {![regexp {^(hold[0-9]+)/Y$} $name -> inst] || $inst in $given_back} continue
        set slack [eco_hold_slack $name]
        if {$slack ne "" && $slack > $best_slack} {
            set best       $inst
            set best_slack $slack
        }
    }
    if {$best ne ""} {
        lappend given_back $best
    }
}
puts "eco: [llength $late_ends] paths under the setup margin, [llength $given_back] hold buffers given back"
if {[llength $given_back]} {
    remove_buffers {*}[get_cells $given_back]
    repair_timing -hold -hold_margin $hold_margin
}
repair_timing -setup -setup_margin $eco_setup_margin -skip_buffer_removal

# The constraints as written, for the routing and reports that follow
flow_read_constraints
