# ============================================================================
# latency.tcl   Partition insertion delay from its netlist and SPEF
# ============================================================================

set flow_root $::env(FLOW_ROOT)
source $flow_root/flow/lib/platform.tcl

# The copy that the top is built against
set copy_dir  $flow_root/build/chixoy_dpr/partition
set partition dpr_pipe

foreach file [lef_files] {
    read_lef $file
}
foreach file [concat [liberty_files SS] [memory_liberty_files]] {
    read_liberty $file
}
suppress_message STA 1212

read_verilog $copy_dir/final/$partition.v
link_design $partition

set ::clock_tree_built 1
read_sdc $flow_root/constraints/$partition.func.sdc
set_propagated_clock [all_clocks]
read_spef $copy_dir/final/${partition}_SS.spef

# Mean clock arrival over the registers after the clock pin, memories left
# out, in the partition's own functional constraints at the slow corner
set latency [mean_clock_arrival core_clk]
set out [open $copy_dir/views/$partition.latency w]
puts $out [format %.1f $latency]
close $out
puts [format "latency: %s registers clocked %.1f ps after the clock pin at SS" $partition $latency]
