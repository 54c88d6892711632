{
  "top": "xpart",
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
    "rtl/xpart.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.407,
      "target_ns": 7.407
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "xeng_tb",
    "files": [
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
      "rtl/xeng.sv",
      "tb/xeng_tb_pkg.sv",
      "tb/xeng_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_part0",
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
      "+test=model_case +period_ns=7.407"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/xeng_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/xpart/config.mk",
    "sdc": [
      "constraints/xpart_135.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Design and implementation of a systolic array to solve the Algebraic Path Problem (thesis, Rochester Institute of Technology, 1990)"
    ]
  }
}
