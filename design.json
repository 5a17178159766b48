{
  "top": "bdm",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/bdm_writer_pack.sv",
    "rtl/bdm_writer_count.sv",
    "rtl/bdm_writer.sv",
    "rtl/bdm_sched_pick_class.sv",
    "rtl/bdm_sched_pick.sv",
    "rtl/bdm_sched_queue.sv",
    "rtl/bdm_sched.sv",
    "rtl/bdm_regfile.sv",
    "rtl/bdm_lane.sv",
    "rtl/bdm_lane_sum.sv",
    "rtl/bdm_tap_bank.sv",
    "rtl/bdm_lms.sv",
    "rtl/bdm_loop.sv",
    "rtl/bdm_lag_bank.sv",
    "rtl/bdm_engine_slot.sv",
    "rtl/bdm_engine_start.sv",
    "rtl/bdm_engine_end.sv",
    "rtl/bdm_engine.sv",
    "rtl/bdm_ram_arb.sv",
    "rtl/bdm_reader.sv",
    "rtl/bdm_dec_out.sv",
    "rtl/bdm_cfg.sv",
    "rtl/bdm_window.sv",
    "rtl/bdm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ctl_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ctl_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bdm_tb",
    "files": [
      "tests/bdm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=core_reset",
      "+test=ctl_reset",
      "+test=backpressure",
      "+test=short_spans",
      "+test=preamble_storm",
      "+test=ingress",
      "+test=window",
      "+test=predictor",
      "+test=aborts",
      "+test=same_channel",
      "+test=cut_tail"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/bdm.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/bdm_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_payload_msps",
    "claimed": 125.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
