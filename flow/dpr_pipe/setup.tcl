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

# The timing-driven placement keeps the buffers and sizes of its repairs:
# without them the partition ended 7.5 ps short of setup (run p17b).
set place_keep_resize 1.0
set route_adjustment  0.25

# Times in ps
set clock_buffers     {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_wire_layer  M5
# Hold is repaired on the global routes and then on extracted wires, with
# no padding. The margin is kept for the top, where flat timing read hold
# inside the partition 4 to 6 ps worse than alone. On the global routes
# hold aims 1.1 ps further, the spread of that estimate over extraction at
# FF that covers nine in ten of the ends under 30 ps (make hold_spread on
# release 1.0, runs/dpr_pipe/p16_p20_recovery.rst).
set hold_margin       10
set hold_route_margin 11.1
set setup_margin      0
# The ECO's last setup pass aims the port budgets this much tighter. The
# flow reads the wires as sign-off does, and then reads the input port
# paths within 0.6 ps of sign-off at SS (runs p20 and p22,
# runs/dpr_pipe/p21_p23_agreement.rst); the ECO's routing took at most
# 0.3 ps from a setup end under 30 ps (run p22).
set eco_port_margin   1
# Hold repair in the ECO slows cells that setup paths share, and the ECO's
# routing then moves their wires: on run p16 that took an inner path from
# +28.3 to -1.5 ps. Hold repair and the last setup pass keep this much.
set eco_setup_margin  10
set eco_hold_give_back 30
# The ECO's power recovery moves a cell from SLVT to LVT where its setup
# slack at SS is at least the first figure, and takes a change back where
# it leaves a path under the second (flow/lib/recover_power.tcl). The
# ECO's routing moved a path through such a change by at most 6.5 ps (run
# p28), so the second figure is the ECO's setup margin and those 6.5 ps,
# rounded up. One change slowed its path by at most 18 ps (run p28), so
# the first figure is the second and those 18 ps.
set eco_power_slack    35.0
set eco_power_keep     17.0
