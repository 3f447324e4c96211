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
# within the slew limit, so the root goes toward the pin. Right beside it
# (release build r1), the root's net to the four second-level buffers
# reached 60.6 ps at SS on the farthest; 20 um in from the pin, the
# placement estimate at SS gives 33 ps at the root's input and 49 ps at the
# second level, against 20 and 69 ps beside the pin, for 1.2 ps more
# insertion (runs/dpr_pipe/p14_clock_root.rst).
set root_offset [flow_um 20.0]
set block [ord::get_db_block]
set clock_port [$block findBTerm clk]
set pin_box [$clock_port getBBox]
set core_box [$block getCoreArea]
foreach iterm [[$clock_port getNet] getITerms] {
    set root [$iterm getInst]
    set x [$pin_box xMin]
    set step [expr {$x > ([$core_box xMin] + [$core_box xMax]) / 2 ? -1 : 1}]
    $root setLocation [expr {$x + $step * $root_offset}] [$pin_box yMin]
    $root setPlacementStatus PLACED
}

repair_clock_nets
