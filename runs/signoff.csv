name,figure,value
chixoy_dpr,bench_cycles,8005
chixoy_dpr,bench_phv_per_kcycle,500
chixoy_dpr,cell_area_um2,8618.91
chixoy_dpr,core_area_um2,151469
chixoy_dpr,die_area_um2,151669
chixoy_dpr,excepted_endpoints,40
chixoy_dpr,exceptions,10
chixoy_dpr,hold_slack_ns,0.005314
chixoy_dpr,max_delays_ns,2.127
chixoy_dpr,period_ns,0.709
chixoy_dpr,power_mw,961.03
chixoy_dpr,setup_slack_ns,0.017308
chixoy_dpr,synth_cells,37345
chixoy_dpr,timed_endpoints,65218
chixoy_dpr,wire_length_um,1.31206e+06
dpr_pipe,bench_cycles,4379
dpr_pipe,bench_phv_per_kcycle,500.3
dpr_pipe,bench_phv_per_kcycle_large,250
dpr_pipe,bench_read_latency_max,6
dpr_pipe,bench_read_latency_spread,0
dpr_pipe,cell_area_um2,10486.6
dpr_pipe,core_area_um2,25728.9
dpr_pipe,die_area_um2,26440.9
dpr_pipe,excepted_endpoints,0
dpr_pipe,exceptions,4
dpr_pipe,hold_slack_ns,0.008731
dpr_pipe,period_ns,0.709
dpr_pipe,power_mw,231.881
dpr_pipe,setup_slack_ns,0.021045
dpr_pipe,synth_cells,55825
dpr_pipe,timed_endpoints,55422
dpr_pipe,wire_length_um,629731
