{
  "top": "xeng",
  "files": [
    "build/eco/src/rtl/xpart_skid.sv",
    "build/eco/src/rtl/xpart_clock_gate.sv",
    "build/eco/src/rtl/xpart_sram.sv",
    "build/eco/src/rtl/xpart_in_fifo.sv",
    "build/eco/src/rtl/xpart_phase_sets.sv",
    "build/eco/src/rtl/xpart_ramp.sv",
    "build/eco/src/rtl/xpart_sine.sv",
    "build/eco/src/rtl/xpart_rotator.sv",
    "build/eco/src/rtl/xpart_writer.sv",
    "build/eco/src/rtl/xpart_reader.sv",
    "build/eco/src/rtl/xpart_mac_cell.sv",
    "build/eco/src/rtl/xpart_array.sv",
    "build/eco/src/rtl/xpart_accumulator.sv",
    "build/eco/src/rtl/xpart_readout.sv",
    "build/eco/src/rtl/xpart.sv",
    "build/eco/src/rtl/xeng_sync.sv",
    "build/eco/src/rtl/xeng_reset_sync.sv",
    "build/eco/src/rtl/xeng_coef_sram.sv",
    "build/eco/src/rtl/xeng_ahb.sv",
    "build/eco/src/rtl/xeng_coef_bridge.sv",
    "build/eco/src/rtl/xeng_coef_port.sv",
    "build/eco/src/rtl/xeng_multiplier.sv",
    "build/eco/src/rtl/xeng_evaluator.sv",
    "build/eco/src/rtl/xeng_control.sv",
    "build/eco/src/rtl/xeng_router.sv",
    "build/eco/src/rtl/xeng_collector.sv",
    "build/eco/src/rtl/xeng.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.407,
      "target_ns": 7.407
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
      "build/eco/src/tb/xeng_tb_pkg.sv",
      "build/eco/src/tb/xeng_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +period_ns=7.407",
      "+test=phase_step +period_ns=7.407",
      "+test=first_frame +period_ns=7.407",
      "+test=pause_sweep +period_ns=7.407",
      "+test=stall +period_ns=7.407",
      "+test=backpressure +period_ns=7.407",
      "+test=ahb +period_ns=7.407",
      "+test=reset_first +period_ns=7.407",
      "+test=reset_traffic +period_ns=7.407",
      "+test=coef_reset +period_ns=7.407",
      "+test=model_case +cases=build/eco/src/tests/cases +period_ns=7.407",
      "+test=flag_register,flag_patterns,flag_restart,flag_race,armed_wait +period_ns=7.407"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/src/model/xeng_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "xpart"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/xeng/config.mk",
    "sdc": [
      "constraints/xeng_135.sdc"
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
