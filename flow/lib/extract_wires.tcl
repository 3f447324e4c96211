# ============================================================================
# extract_wires.tcl   Parasitics of a routed layout, as sign-off extracts
# ============================================================================

source $::env(FLOW_ROOT)/flow/lib/platform.tcl

foreach file $::env(WIRES_LEFS) { read_lef $file }
read_def $::env(WIRES_DEF)

# The technology LEF gives no via resistance. The kit's values stand in the
# platform's RC script, in kilohms, for the layout tool's estimates; the
# extractor takes them in ohms from the technology's cut layers.
set tech [ord::get_db_tech]
set cuts 0
set source [open $rc_script]
foreach line [split [read $source] \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilohms]} {
        [$tech findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
        incr cuts
    }
}
close $source
if {$cuts == 0} {
    error "extract_wires: no via resistance in $rc_script"
}

define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $rcx_rules
write_spef $::env(WIRES_SPEF)
