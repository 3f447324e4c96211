# ============================================================================
# clock.tcl   Clock tree of the pipe partition
# ============================================================================

# The platform estimates clock wires at 51 ohm/um. The tree is routed on M5
# and above, which has 19.
set_wire_rc -clock -layer $clock_wire_layer

memory_clock_buffers [lindex $clock_buffers 0]

# The sign-off's clock-pin limit is 60 ps at the typical corner, and the SDC
# holds it at every corner. The tree aims at 40 ps at the slow corner, since
# routed wires added up to 15 ps to the estimate. The skew bound keeps the
# port registers within the sign-off's port skew.
clock_tree_synthesis \
    -buf_list $clock_buffers \
    -root_buf $clock_root_buffer \
    -max_slew 40 \
    -max_skew 20

# The tree puts its root at the middle of the sinks, 75 um from the clock
# pin. The spine's station buffer that drives the pin can't carry that wire
# within the slew limit, so the root goes beside the pin and drives it.
set block [ord::get_db_block]
set clock_port [$block findBTerm clk]
set pin_box [$clock_port getBBox]
foreach iterm [[$clock_port getNet] getITerms] {
    set root [$iterm getInst]
    $root setLocation [expr {[$pin_box xMin] - [flow_um 3.0]}] [$pin_box yMin]
    $root setPlacementStatus PLACED
}

repair_clock_nets
