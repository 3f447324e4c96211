# ============================================================================
# dpr_pipe.budget.tcl   Port budgets of the pipe partition
# ============================================================================
# Times in ps outside the partition, counted from the mean clock arrival at
# its registers, as the partition's constraints count them.

# ----------------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------------

# group              direction  ports
set budget_groups {
    phv_control      input      {phv_valid phv_last}
    phv_data         input      {phv_data[*] phv_hv[*] phv_tenant[*] phv_tag[*]}
    phv_ready        output     {phv_ready}
    burst_credit     input      {bo_credit}
    burst_valid      output     {bo_valid bo_last}
    burst_data       output     {bo_bytes[*] bo_tag[*] bo_data[*] bo_up}
    cfg_valid        input      {cfg_req_valid}
    cfg_request      input      {cfg_req_write cfg_req_addr[*] cfg_req_wdata[*]}
    cfg_response     output     {cfg_rsp_valid cfg_rsp_rdata[*] cfg_rsp_err}
    reset            input      {rst_n}
    test_mode        input      {test_mode}
    scan_enable      input      {scan_en}
    scan_in          input      {scan_in[*]}
    scan_out         output     {scan_out[*]}
}

# ----------------------------------------------------------------------------
# Budgets by mode
# ----------------------------------------------------------------------------

# Each budget is the most that the top takes over the four placements on run
# t25 (commit 2e9e3dd, `make LEVEL=chixoy_dpr budgets`: routed top after its
# ECO, extracted wires, slow corner), plus a margin of 20 ps, rounded up. An
# input takes its arrival at the pin; an output takes the period less the
# uncertainty and less its required time at the pin.
#
# The reset is the exception. The top took 198.1 ps there through an INVx1
# that its repairs had no reason to size; aimed at its budget, it took 162.3
# ps (run t26), the least that its reset register, clocked 9 ps after the
# partition's mean, can give. The reset also reaches phv_ready, bo_valid and
# bo_last through the partition's gates (no port accepts a transfer in
# reset), so its budget and theirs share one period: 709 - 21 - 170 - 395
# (phv_ready) leaves 123 ps inside the partition for that gate, and 189 ps
# beside bo_valid and bo_last, which share a budget for that reason. The top's ECO aims every partition pin at its budget less 3 ps.
#
# Groups that the top does not time in a mode (its functional constraints
# cut setup through the scan pins and hold the test controls constant) keep
# 30% of the period. In shift mode the functional groups take what they take
# in func, and keep 30% of the scan period, which covers it many times over.
# The chains pass the top's lockup latches, which open half a scan period
# late, so the scan groups take over half the period and moved by 200 ps
# from one top run to the next (5.4 to 5.6 ns, runs t25 and t27); they keep
# 60% of it, which leaves the partition 4 ns for a path of one wire.
#
# group                          budget  worst on t25, ps
set budget(func,phv_control)      332  ;# u_pipe2/phv_last          311.9
set budget(func,phv_data)         487  ;# u_pipe2/phv_tag[3]        466.9
set budget(func,phv_ready)        395  ;# u_pipe3/phv_ready         374.8
set budget(func,burst_credit)     383  ;# u_pipe0/bo_credit         362.7
set budget(func,burst_valid)      329  ;# u_pipe2/bo_valid          308.5
set budget(func,burst_data)       409  ;# u_pipe1/bo_tag[14]        388.8
set budget(func,cfg_valid)        281  ;# u_pipe3/cfg_req_valid     260.8
set budget(func,cfg_request)      387  ;# u_pipe3/cfg_req_wdata[17] 366.8
set budget(func,cfg_response)     415  ;# u_pipe3/cfg_rsp_rdata[18] 394.5
set budget(func,reset)            170  ;# u_pipe1/rst_n             198.1, aimed
set budget(func,test_mode)        213  ;# not timed at the top
set budget(func,scan_enable)      213  ;# not timed at the top
set budget(func,scan_in)          213  ;# not timed at the top
set budget(func,scan_out)         213  ;# not timed at the top

foreach group {phv_control phv_data phv_ready burst_credit burst_valid burst_data
               cfg_valid cfg_request cfg_response reset test_mode scan_enable} {
    set budget(shift,$group)     3000  ;# at most 487 taken in func
}
set budget(shift,scan_in)        6000  ;# u_pipe3/scan_in[0]       5611.0 (t27)
set budget(shift,scan_out)       6000  ;# u_pipe3/scan_out[2]      5131.8 (t27)
