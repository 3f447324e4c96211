# ============================================================================
# budget_run.tcl   Session that derives the partition port budgets
# ============================================================================

source $::env(FLOW_ROOT)/flow/lib/util.tcl

set stage [expr {[info exists ::env(BUDGET_STAGE)] ? $::env(BUDGET_STAGE) : "route"}]
flow_open $stage
flow_clock_tree_built
if {$stage in {route eco final}} {
    extract_parasitics -for_timing -ext_model_file $rcx_rules
} else {
    estimate_parasitics -placement
}
source $flow_root/flow/chixoy_dpr/budgets.tcl
