# ============================================================================
# clock.tcl   Clock tree of the pipe partition
# ============================================================================

# The platform estimates clock wires at 51 ohm/um. The tree is routed on M5
# and above, which has 19.
set_wire_rc -clock -layer $clock_wire_layer

set memory_clocks [memory_clock_detach]

# The slew limit is the sign-off's clock-pin limit at the typical corner,
# met here at the slow one. The skew bound keeps the port registers within
# the sign-off's port skew.
clock_tree_synthesis \
    -buf_list $clock_buffers \
    -root_buf $clock_root_buffer \
    -sink_clustering_enable \
    -max_slew 50 \
    -max_skew 20

memory_clock_attach $memory_clocks
repair_clock_nets
