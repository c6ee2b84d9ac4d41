{
  "top": "book_engine",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/clock_gate.sv",
    "rtl/iso_clamp.sv",
    "rtl/sram_256x128.sv",
    "rtl/crc_engine.sv",
    "rtl/insert_engine.sv",
    "rtl/level_store.sv",
    "rtl/lane_ingress.sv",
    "rtl/resync_control.sv",
    "rtl/event_builder.sv",
    "rtl/update_control.sv",
    "rtl/book_lane.sv",
    "rtl/egress_arbiter.sv",
    "rtl/apb_bridge.sv",
    "rtl/register_file.sv",
    "rtl/power_control.sv",
    "rtl/book_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "book_engine_tb",
    "files": [
      "tb/book_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=review",
      "+test=resync",
      "+test=reset_traffic",
      "+test=reset_sweep",
      "+test=power",
      "+test=power_limit",
      "+test=drain_snapshot",
      "+test=backpressure",
      "+test=registers",
      "+test=reset_replay"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/book_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_update_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
