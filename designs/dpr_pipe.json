{
  "top": "dpr_pipe",
  "files": ["rtl/dpr_pipe.v"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.709, "target_ns": 0.709}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {"top": "dpr_pipe_tb", "files": ["tb/dpr_model.sv", "tb/dpr_pipe_tb.sv"], "inc": [], "data": [], "seconds": 40,
            "timescale": "1ns/1ps", "plusargs": ["+test=workload"]},
  "spec": "doc/interface.rst",
  "model": "tb/dpr_model.sv",
  "macros": ["fakeregfile_64x64", "fakeram7_256x34"],
  "platform": "asap7",
  "flow": {"config": "flow/dpr_pipe/setup.tcl", "sdc": ["constraints/dpr_pipe.func.sdc"]},
  "goal": {"figure": "bench_phv_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
