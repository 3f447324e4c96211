# ============================================================================
# port_buffers.tcl   A buffer next to every switching port
# ============================================================================

# The timing repairs remove some of the buffers that the placement put at
# the ports, so that logic meets the port; sign-off wants a buffer at each
# port that switches. Every such port gets one back here, next to its pin.
# Ports in skip (the clocks) and constant or unused ports are left alone.

proc port_buffer_master {inst} {
    regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

proc eco_port_buffers {cell skip} {
    set block [ord::get_db_block]
    set kept     0
    set inserted 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set net  [$bterm getNet]
        if {$name in $skip || [$bterm getSigType] in {POWER GROUND} || $net eq "NULL"} continue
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
                set buffer [insert_buffer -buffer_cell $cell -net [$net getName] \
                    -location $location -buffer_name $label -net_name $label]
                puts "eco: port buffer [get_full_name $buffer] for $name"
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
                set buffer [insert_buffer -buffer_cell $cell -load_pins $pins \
                    -location $location -buffer_name $label -net_name $label]
                puts "eco: port buffer [get_full_name $buffer] for $name"
                incr inserted
            }
        }
        incr kept
    }
    puts "eco: $inserted port buffers inserted, $kept in place"
}
