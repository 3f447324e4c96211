# ============================================================================
# budget_run.tcl   Session that measures the partition port budgets
# ============================================================================

source $::env(FLOW_ROOT)/flow/lib/util.tcl

# Stage, mode and the budgets to compare against
set stage [expr {[info exists ::env(BUDGET_STAGE)] ? $::env(BUDGET_STAGE) : "eco"}]
set mode  $::env(MODE)
set budget_file [expr {[info exists ::env(BUDGET_FILE)] ? $::env(BUDGET_FILE) \
                           : "$flow_root/constraints/dpr_pipe.budget.tcl"}]
source $budget_file
source $flow_root/flow/chixoy_dpr/budgets.tcl

set sdc_file $flow_root/constraints/chixoy_dpr.$mode.sdc
set clock_period [dict get {func 709.0 shift 10000.0} $mode]
set uncertainty  21.0

# Wires of the stage at the slow corner
flow_open $stage slow
flow_clock_tree_built
if {$stage in {route eco final}} {
    flow_read_wires
} else {
    estimate_parasitics -placement
}
set over [budgets_measure $mode $clock_period $uncertainty \
              $build_dir/reports/budgets_$mode.txt]
if {$over} {
    puts "BUDGETS FAIL: $over groups over their budget or without one in mode $mode"
} else {
    puts "BUDGETS PASS: every group within its budget in mode $mode"
}
