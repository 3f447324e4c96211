# ============================================================================
# port_buffers.tcl   A buffer next to every switching port
# ============================================================================

proc port_buffer_master {inst} {
    regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

# The pin's centre, moved inset um inward from the nearest die edge, so
# that a dense row of port pins does not put a row of buffers on the
# outermost rails
proc port_buffer_location {die pin_box inset} {
    set x [flow_dbu_to_um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
    set y [flow_dbu_to_um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
    if {$inset > 0} {
        set edges [list \
            [expr {$x - [flow_dbu_to_um [$die xMin]]}] x  1 \
            [expr {[flow_dbu_to_um [$die xMax]] - $x}] x -1 \
            [expr {$y - [flow_dbu_to_um [$die yMin]]}] y  1 \
            [expr {[flow_dbu_to_um [$die yMax]] - $y}] y -1]
        lassign [lrange [lsort -real -stride 3 -index 0 $edges] 0 2] gap axis sign
        if {$axis eq "x"} { set x [expr {$x + $sign * $inset}] } else { set y [expr {$y + $sign * $inset}] }
    }
    list $x $y
}

# The timing repairs remove some of the buffers that the placement put at
# the ports, so that logic meets the port, and sign-off wants a buffer at
# each port that switches. Ports in skip (the clocks) and constant or
# unused ports are left alone.
proc eco_port_buffers {cell skip {inset 0}} {
    set block [ord::get_db_block]
    set die   [$block getDieArea]
    set kept     0
    set inserted 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set net  [$bterm getNet]
        if {$name in $skip || [$bterm getSigType] in {POWER GROUND} || $net eq "NULL"} continue
        set pin_box  [$bterm getBBox]
        set location [port_buffer_location $die $pin_box $inset]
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
