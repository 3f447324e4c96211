# Bad input for budget_check: the committed partition budgets with the PHV
# data's cut to 300 ps, below what the top takes on every layout so far.
source [file join $::env(FLOW_ROOT) constraints dpr_pipe.budget.tcl]
set budget(func,phv_data) 300
