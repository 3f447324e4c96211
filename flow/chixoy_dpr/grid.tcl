# ============================================================================
# grid.tcl   Power grid of the top: rails, straps and mesh
# ============================================================================

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Spine and channels: rails up to the mesh
# ----------------------------------------------------------------------------

define_pdn_grid -name top -voltage_domains CORE -pins M9

add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

dict for {layer strap} $straps {
    lassign $strap width pitch offset gap
    set first [expr {$layer in $strap_first_power ? "POWER" : "GROUND"}]
    add_pdn_stripe -grid top -layer $layer -width $width -pitch $pitch -offset $offset \
        -spacing $gap -starts_with $first
}

# M6 to M7 and M8 to M9 need wider cut pitches than pdngen's own, or the
# via arrays break the spacing rules of V6 and V8.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Partitions: their M6 supply pins meet the M7 straps above them
# ----------------------------------------------------------------------------

define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $partition \
    -orient {R0 MX MY R180}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

pdngen

source [file dirname [info script]]/bumps.tcl
