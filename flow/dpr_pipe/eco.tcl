# ============================================================================
# eco.tcl   Changes to the routed pipe partition
# ============================================================================

# Setup and hold on the extracted wires of the routed partition
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold  -hold_margin  $hold_margin
