{
  "top": "nsq_tile",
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
    "rtl/nsq_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "nsq_tb",
    "files": [
      "rtl/fakeregfile_128x64.sv",
      "rtl/nsq_sram_2p.sv",
      "rtl/nsq_regs.sv",
      "rtl/nsq_in_stage.sv",
      "rtl/nsq_sequencer.sv",
      "rtl/nsq_feed.sv",
      "rtl/nsq_collect.sv",
      "rtl/nsq_out_stage.sv",
      "rtl/nsq_top.sv",
      "tb/nsq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_tile[0]",
    "plusargs": [
      "+test=workload"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/nsq_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/nsq_tile_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}