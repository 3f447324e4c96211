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
