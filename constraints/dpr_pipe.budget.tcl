# ============================================================================
# dpr_pipe.budget.tcl   Partition port budgets from the top's routed timing
# ============================================================================
# Times in ps outside the partition, counted from its registers' mean clock
# arrival. From run t05 (commit 27fec5d): the top after its ECO stage,
# extracted wires, slow corner, worst of the four placements plus 20 ps,
# by make budgets LEVEL=chixoy_dpr BUDGET_STAGE=eco.

set budget(burst,input)       291    ;# u_pipe1/bo_credit
set budget(burst,output)      310    ;# u_pipe1/bo_data[321]
set budget(cfg,input)         353    ;# u_pipe3/cfg_req_wdata[11]
set budget(cfg,output)        387    ;# u_pipe3/cfg_rsp_rdata[3]
set budget(phv,input)         443    ;# u_pipe2/phv_data[432]
set budget(phv,output)        344    ;# u_pipe0/phv_ready
set budget(reset,input)       192    ;# u_pipe0/rst_n
set budget(test,input)        377    ;# u_pipe3/test_mode
set budget(test,output)       500    ;# u_pipe2/scan_out[3]
