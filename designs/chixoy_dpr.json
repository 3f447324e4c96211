{
  "top": "chixoy_dpr",
  "files": ["rtl/chixoy_dpr.v", "rtl/dpr_pipe.v"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.709, "target_ns": 0.709},
             {"port": "axi_clk", "period_ns": 1.418, "target_ns": 1.418}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "axi_aresetn", "active": "low", "sync": false}],
  "bench": {"top": "chixoy_dpr_tb", "files": ["tb/dpr_model.sv", "tb/chixoy_dpr_tb.sv"], "inc": [], "data": [], "seconds": 40,
            "timescale": "1ns/1ps", "plusargs": ["+test=workload"]},
  "spec": "doc/interface.rst",
  "model": "tb/dpr_model.sv",
  "macros": ["fakeregfile_64x64", "fakeram7_256x34"],
  "platform": "asap7",
  "flow": {"config": "flow/chixoy_dpr/setup.tcl", "sdc": ["constraints/chixoy_dpr.func.sdc"]},
  "goal": {"figure": "bench_phv_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
