# ============================================================================
# eco.tcl   Changes to the routed subsystem top
# ============================================================================

# Setup and hold on the extracted wires of the routed top. The clock roots
# and partition branches are held by dont_touch, so only data paths change.
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold  -hold_margin  $hold_margin
