{
  "top": "xeng",
  "files": [
    "rtl/xpart_skid.sv",
    "rtl/xpart_clock_gate.sv",
    "rtl/xpart_sram.sv",
    "rtl/xpart_in_fifo.sv",
    "rtl/xpart_phase_sets.sv",
    "rtl/xpart_ramp.sv",
    "rtl/xpart_sine.sv",
    "rtl/xpart_rotator.sv",
    "rtl/xpart_writer.sv",
    "rtl/xpart_reader.sv",
    "rtl/xpart_mac_cell.sv",
    "rtl/xpart_array.sv",
    "rtl/xpart_accumulator.sv",
    "rtl/xpart_readout.sv",
    "rtl/xpart.sv",
    "rtl/xeng_sync.sv",
    "rtl/xeng_reset_sync.sv",
    "rtl/xeng_coef_sram.sv",
    "rtl/xeng_ahb.sv",
    "rtl/xeng_coef_bridge.sv",
    "rtl/xeng_coef_port.sv",
    "rtl/xeng_multiplier.sv",
    "rtl/xeng_evaluator.sv",
    "rtl/xeng_control.sv",
    "rtl/xeng_router.sv",
    "rtl/xeng_collector.sv",
    "rtl/xeng.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "hclk",
      "period_ns": 16.0,
      "target_ns": 16.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "xeng_tb",
    "files": [
      "tb/xeng_tb_pkg.sv",
      "tb/xeng_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=phase_step",
      "+test=first_frame",
      "+test=pause_sweep",
      "+test=stall",
      "+test=backpressure",
      "+test=ahb",
      "+test=reset_first",
      "+test=reset_traffic",
      "+test=coef_reset",
      "+test=model_case",
      "+test=armed_wait"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/xeng_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "xpart"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/xeng/config.mk",
    "sdc": [
      "constraints/xeng.sdc"
    ]
  },
  "goal": {
    "figure": "sample_period_ratio",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Design and implementation of a systolic array to solve the Algebraic Path Problem (thesis, Rochester Institute of Technology, 1990)"
    ]
  }
}
