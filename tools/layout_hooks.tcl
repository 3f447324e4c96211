# ============================================================================
# layout_hooks.tcl   Router settings and repairs of laypnr's own
# ============================================================================

# The router's own repairs, which OpenROAD's commands do not name. Every
# layout stage sources this file through LAYOUT_HOOKS (tools.mk).

# ----------------------------------------------------------------------------
# Repair rules
# ----------------------------------------------------------------------------

# Without this, repair_design buffers nets into and over hardened blocks,
# and cuts long nets, against a slew that switching neighbours could add
# (RSZ-9972, RSZ-0037, RSZ-9976). No limit of the specification, the
# constraints or the libraries asks for it, and sign-off times no
# crosstalk: on the top of release 1.0 it took 13,221 buffers at the route
# stage for one slew violation (runs/chixoy_dpr/t30_t33_recovery.rst).
proc flow_tool_settings {} {
    set_signoff_parts -noise_cures 0
}

# On extracted wires, inputs of one gate that carry one signal are timed one
# by one, as sign-off times them. Timed as switching together, they slowed
# an OA33x2 of the partition of release 1.1 by 6.6 ps on its way to
# beat_lane_base[31], whose setup the flow read 7.1 ps worse than sign-off
# (run p20). The estimates of placement and global routes keep the default.
proc flow_wire_timing {} {
    set_joint_inputs 0
}

# Hold repair to a margin, with no padding of the ends that meet it
# (RSZ-9495 pads ends that meet hold narrowly, whatever the margin). The
# repair also slows cells that setup paths share, and it leaves them the
# setup margin.
proc flow_repair_hold {margin {setup_margin 0}} {
    repair_timing -hold -hold_margin $margin -setup_margin $setup_margin -hold_missed_only
}
