{
  "top": "chixoy_dpr",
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
    "rtl/dpr_pipe.v",
    "rtl/dpr_reset_sync.v",
    "rtl/dpr_clock_gate.v",
    "rtl/dpr_reset_tree.v",
    "rtl/dpr_phv_station.v",
    "rtl/dpr_burst_station.v",
    "rtl/dpr_credit_station.v",
    "rtl/dpr_cfg_station.v",
    "rtl/dpr_cfg_bridge.v",
    "rtl/dpr_axi_slave.v",
    "rtl/chixoy_dpr.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.709,
      "target_ns": 0.709
    },
    {
      "port": "axi_clk",
      "period_ns": 1.418,
      "target_ns": 1.418
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "chixoy_dpr_tb",
    "files": [
      "tb/dpr_model.sv",
      "tb/chixoy_dpr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=axi",
      "+test=mixed",
      "+test=mixed +seed=2",
      "+test=reset_link",
      "+test=reset_axi",
      "+test=reset_aside",
      "+test=reset_both",
      "+test=reset_held",
      "+test=random_start",
      "+test=random_start +seed=2",
      "+test=reset_slave +max_cycles=120000"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/dpr_model.sv",
  "macros": [
    "dpr_pipe",
    "fakeregfile_64x64",
    "fakeram7_256x34"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/chixoy_dpr/setup.tcl",
    "sdc": [
      "constraints/chixoy_dpr.func.sdc"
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
