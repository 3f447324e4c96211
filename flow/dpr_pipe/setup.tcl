# ============================================================================
# setup.tcl   Settings of the pipe partition by flow stage
# ============================================================================

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set design_name  dpr_pipe
set rtl_files    {rtl/dpr_pipe.v}
set sdc_file     $flow_root/constraints/dpr_pipe.func.sdc
set sdc_modes    {func shift}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Standard-cell area over the core less the memories and their halos.
set core_utilization  0.56
set core_aspect       1.40
set core_margin       1.08
set macro_halo        2.0

# Signals route on M1 to M6. M6 also carries the supply pins.
set signal_layers     {M2 M6}
set clock_layers      {M4 M6}
# Signal pins on M4 alone: a copy mirrored about the centerline can keep
# pins of one layer on the top's tracks, never those of M4 and M6 together.
set pin_layers        {M4}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_chain_count  4
set scan_enable_port  scan_en
set scan_in_port      scan_in
set scan_out_port     scan_out
set scan_strip_um     12.0

# ----------------------------------------------------------------------------
# Placement and clock tree
# ----------------------------------------------------------------------------

set place_density     0.70
set route_adjustment  0.25

# Times in ps
set clock_buffers     {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_wire_layer  M5
set hold_margin       10
set setup_margin      0
# The ECO's last setup pass aims the port budgets this much tighter, since
# sign-off reads the registers' mean clock arrival by corner and read the
# PHV inputs 8 ps later than the flow did (run p08).
set eco_port_margin   12
set eco_hold_give_back 30
