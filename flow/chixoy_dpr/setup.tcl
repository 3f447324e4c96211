# ============================================================================
# setup.tcl   Settings of the subsystem top, by stage
# ============================================================================

set design           chixoy_dpr
set partition        dpr_pipe
set platform_dir     $::env(FLOW_HOME)/platforms/asap7

# Views of the hardened partition, from its own build
set partition_views  build/dpr_pipe/views
if {[info exists ::env(PARTITION_VIEWS)]} {
    set partition_views $::env(PARTITION_VIEWS)
}
set partition_lef    $partition_views/dpr_pipe.lef
set partition_libs   [dict create \
    slow     $partition_views/dpr_pipe_SS.lib \
    typical  $partition_views/dpr_pipe_TT.lib \
    fast     $partition_views/dpr_pipe_FF.lib]

set sdc_func         constraints/chixoy_dpr.func.sdc
set sdc_shift        constraints/chixoy_dpr.shift.sdc

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set site             asap7sc7p5t
set edge_channel     0.0
set centre_channel   10.8
set aspect_range     {0.9 1.1}

# Partition placements: column, row, orientation. The partition is drawn
# with its pins on the east edge, so every copy's pins face the spine.
set placements [dict create \
    u_pipe0  {west north R0}   \
    u_pipe1  {east north MY}   \
    u_pipe2  {west south MX}   \
    u_pipe3  {east south R180}]

# Process and voltage monitor keep-out, from the spine axis
set keepout_offset   12.0
set keepout_size     20.0
set keepout_layers   {M1 M2 M3 M4 M5 M6 M7}

# Pins: layers, and the share of the alternate tracks that a group may fill
set north_layers     {M3 M5 M7}
set south_layers     {M3 M5 M7}
set west_layers      {M4 M6}
set clock_layer      M6
set pin_fill         0.9
set pin_guard        0.5
set pin_length       0.3

# North edge from west to east; the last group sits east of the keep-out
set north_groups     {phv0 phv2 phv3}
set north_east_group phv1
set south_groups     {bo2 bo0 bo1 bo3}

# Rows are kept this far from every partition
set partition_halo   {1.08 1.08}

set tap_cell         TAPCELL_ASAP7_75t_R
set tap_distance     25

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# Straps: width, pitch and offset of the power net; the ground net sits half
# a pitch further on. M5 and M6 serve the spine's cells, M7 reaches the
# partitions' M6 supply pins, and M8 and M9 form the mesh under the bumps.
set straps [dict create \
    M5  {0.120 10.8  1.200} \
    M6  {0.288 10.8  1.200} \
    M7  {0.544 10.8  2.700} \
    M8  {1.600 21.6  4.000} \
    M9  {1.600 21.6  4.000}]
set bump_pitch       50.0
set bump_size        16.0

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

set clock_root_cell  BUFx16f_ASAP7_75t_L
set clock_buffers    {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_wire_layer M5

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set min_routing_layer M2
set max_routing_layer M7
