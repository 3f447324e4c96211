# ============================================================================
# grid.tcl   Power grid of the pipe partition
# ============================================================================

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# M1 and M2 rails, M5 and M6 straps. The M6 straps are the supply pins that
# the top reaches from M7. M5 straps run over the memories, whose obstructions
# end at M4. At a 5.4 um pitch a bank got one strap of each net, and its 13
# mA (at the sign-off's 9.3 mW) dropped 2.2% there, over the partition's 1%
# share. At 2.7 um it gets two or three, and dropped 1.04%.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 2.700 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.400 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------

# The memories' supply pins are M4 straps across their full width, so every
# M5 strap over a memory lands a via on each of them.
define_pdn_grid -name memories -voltage_domains CORE -macro \
    -cells {fakeregfile_64x64 fakeram7_256x34} -halo [list $macro_halo $macro_halo]
add_pdn_connect -grid memories -layers {M4 M5}

pdngen
