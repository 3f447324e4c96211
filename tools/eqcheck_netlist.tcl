# ============================================================================
# eqcheck_netlist.tcl   Netlist of a routed database for equivalence
# ============================================================================

set flow_root $::env(FLOW_ROOT)
set level     $::env(LEVEL)

source $flow_root/flow/lib/platform.tcl
source $flow_root/flow/$level/setup.tcl

read_db $::env(EQCHECK_DB)

# Taps and fill carry no logic, as in the final netlist
set physical_only [lsort -unique [concat $tap_master $filler_masters]]
write_verilog -remove_cells $physical_only $::env(EQCHECK_NETLIST)
