{
  "top": "mlt_tracker",
  "files": [
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/point_sram.sv",
    "rtl/gate_sram.sv",
    "rtl/reciprocal.sv",
    "rtl/geometry_pipe.sv",
    "rtl/cost_array.sv",
    "rtl/greedy_matcher.sv",
    "rtl/peak_regfile.sv",
    "rtl/peak_parser.sv",
    "rtl/config_regs.sv",
    "rtl/pose_port.sv",
    "rtl/pose_sync.sv",
    "rtl/gate_interp.sv",
    "rtl/track_sequencer.sv",
    "rtl/label_output.sv",
    "rtl/mlt_tracker.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.35,
      "target_ns": 7.35
    },
    {
      "port": "clk_pose",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_pose_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mlt_tracker_tb",
    "files": [
      "tb/mlt_tracker_tb.sv"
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
      "+test=rows",
      "+test=frame",
      "+test=config",
      "+test=random",
      "+test=backpressure",
      "+test=core_reset",
      "+test=pose_reset",
      "+test=both_resets",
      "+test=pose_timing",
      "+test=latency_tail"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mlt_model/tracker.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/mlt_tracker/setup.tcl",
    "sdc": [
      "constraints/mlt_tracker_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_row_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
