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
# end at M4.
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
#
# A bank draws 13 mA at the sign-off's 9.3 mW, which the drop analysis feeds
# in at the middle of each M4 strap. With the core's M5 straps at 2.7 um the
# bank met two or three of each net wherever it stood, and dropped 0.96 to
# 1.04% against the partition's 1% share. The banks therefore carry straps of
# their own at 1.35 um, laid from each bank's edge, so every bank meets six of
# each net at the same places. The banks stand at the core's north and south
# edges, so few signals cross them on M5.
define_pdn_grid -name banks -voltage_domains CORE -macro \
    -cells {fakeregfile_64x64} -halo [list $macro_halo $macro_halo]
add_pdn_stripe -grid banks -layer M5 -width 0.120 -spacing 0.555 -pitch 1.350 -offset 0.300
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}

define_pdn_grid -name graphs -voltage_domains CORE -macro \
    -cells {fakeram7_256x34} -halo [list $macro_halo $macro_halo]
add_pdn_connect -grid graphs -layers {M4 M5}

pdngen
