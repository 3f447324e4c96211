# ============================================================================
# stage_extract.tcl   Netlist and parasitics of a stage's database
# ============================================================================

source $::env(FLOW_ROOT)/flow/lib/util.tcl

set stage   $::env(EXTRACT_STAGE)
set out_dir $build_dir/extract/$stage
file mkdir $out_dir

flow_open $stage
set physical_only [lsort -unique [concat $tap_master $filler_masters]]
write_verilog -remove_cells $physical_only $out_dir/$design_name.v

if {$stage in {route eco}} {
    flow_read_wires $out_dir/${design_name}_SS.spef
} else {
    estimate_parasitics -placement -spef_file $out_dir/$design_name.spef
    file rename -force $out_dir/${design_name}_slow.spef $out_dir/${design_name}_SS.spef
}
# The kit has one set of extraction rules, so one SPEF serves every
# corner, as in the final stage
file copy -force $out_dir/${design_name}_SS.spef $out_dir/${design_name}_FF.spef
puts "extract: $stage netlist and parasitics in $out_dir"
