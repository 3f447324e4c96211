{
  "top": "dpr_pipe",
  "files": [
    "rtl/dpr_store_ram.v",
    "rtl/dpr_graph_ram.v",
    "rtl/dpr_node_encode.v",
    "rtl/dpr_node_decode.v",
    "rtl/dpr_config.v",
    "rtl/dpr_fetch.v",
    "rtl/dpr_walk.v",
    "rtl/dpr_stream_plan.v",
    "rtl/dpr_beat_plan.v",
    "rtl/dpr_credit.v",
    "rtl/dpr_walker.v",
    "rtl/dpr_phv_input.v",
    "rtl/dpr_row_read.v",
    "rtl/dpr_beat_control.v",
    "rtl/dpr_crossbar_lane.v",
    "rtl/dpr_crossbar.v",
    "rtl/dpr_align.v",
    "rtl/dpr_staging.v",
    "rtl/dpr_burst_out.v",
    "rtl/dpr_datapath.v",
    "rtl/dpr_pipe.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.709,
      "target_ns": 0.709
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "dpr_pipe_tb",
    "files": [
      "tb/dpr_model.sv",
      "tb/dpr_pipe_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=large +seed=2",
      "+test=latency +seed=3",
      "+test=streams +seed=4",
      "+test=ecc +seed=5",
      "+test=registers +seed=6",
      "+test=credits +seed=7",
      "+test=reset +seed=8",
      "+test=random +seed=9",
      "+test=random +seed=10",
      "+test=random +seed=11",
      "+test=graphs +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/dpr_model.sv",
  "macros": [
    "fakeregfile_64x64",
    "fakeram7_256x34"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dpr_pipe/setup.tcl",
    "sdc": [
      "constraints/dpr_pipe.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_phv_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
