{
  "top": "cadc_top",
  "files": [
    "rtl/l4/cadc_size_pkg.sv",
    "rtl/cadc_sync.sv",
    "rtl/cadc_reset_sync.sv",
    "rtl/cadc_clock_gate.sv",
    "rtl/cadc_clock_mux.sv",
    "rtl/cadc_crc8.sv",
    "rtl/cadc_ring_ctrl.sv",
    "rtl/cadc_ring_core.sv",
    "rtl/cadc_coef_queue.sv",
    "rtl/cadc_lane_input.sv",
    "rtl/cadc_lane.sv",
    "rtl/cadc_tile.sv",
    "rtl/cadc_bank.sv",
    "rtl/cadc_feeder.sv",
    "rtl/cadc_row_ctrl.sv",
    "rtl/cadc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.142,
      "target_ns": 7.142
    },
    {
      "port": "ring_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cadc_tb",
    "files": [
      "tb/cadc_tb_pkg.sv",
      "tb/cadc_tb_ring_monitor.sv",
      "tb/cadc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=model +seed=2",
      "+test=config +seed=3",
      "+test=access +seed=4",
      "+test=long_blank +seed=5",
      "+test=core_reset +seed=6",
      "+test=ring_reset +seed=7",
      "+test=both_resets +seed=8",
      "+test=rows +seed=9",
      "+test=ring_errors +seed=10",
      "+test=saturation +seed=11",
      "+test=carry +seed=12"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/cadc_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "cadc_tile"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/cadc_top/config.mk",
    "sdc": [
      "constraints/cadc_top.func.sdc"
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