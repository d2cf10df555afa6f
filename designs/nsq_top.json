{
  "top": "nsq_top",
  "files": [
    "rtl/nsq_pkg.sv",
    "rtl/nsq_clock_gate.sv",
    "rtl/nsq_sync.sv",
    "rtl/nsq_reset_sync.sv",
    "rtl/nsq_dither.sv",
    "rtl/nsq_engine_loop.sv",
    "rtl/nsq_engine_tap.sv",
    "rtl/nsq_engine.sv",
    "rtl/nsq_tile_feed.sv",
    "rtl/nsq_tile_code.sv",
    "rtl/nsq_tile.sv",
    "rtl/fakeregfile_128x64.sv",
    "rtl/nsq_sram_2p.sv",
    "rtl/nsq_regs.sv",
    "rtl/nsq_in_stage.sv",
    "rtl/nsq_sequencer.sv",
    "rtl/nsq_feed.sv",
    "rtl/nsq_collect.sv",
    "rtl/nsq_out_stage.sv",
    "rtl/nsq_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    },
    {
      "port": "clk_cfg",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "nsq_tb",
    "files": [
      "tb/nsq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=one_pol",
      "+test=swap",
      "+test=cadence",
      "+test=overrun",
      "+test=regs",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=reset_both"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/nsq_model.py",
  "macros": [
    "fakeregfile_128x64",
    "nsq_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/top.mk",
    "sdc": [
      "constraints/nsq_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_rail_gsps",
    "claimed": 15.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}