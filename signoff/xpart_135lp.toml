# Partition sign-off configuration, low-power 135 MHz grade
include = ["signoff/xpart_135lp.limits.toml", "signoff/xpart_135_ports.toml"]
design = "designs/xpart_135lp.json"

[files]
synth = "build/xpart_135lp/synth/xpart_synth.v"
def = "build/xpart_135lp/final/xpart.def"
gds = "build/xpart_135lp/final/xpart.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# The top's coefficient SRAM, for the top-level bench that tests the partition where it stands
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# Scan flops are swapped in after the floorplan and stitched after the first global
# placement, and the RTL ties the scan outputs low
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan and are stitched by place after the first global placement; the RTL declares the scan ports and ties the outputs low"

# The bench with its probes, which bind below the top's ports: ph_apply at each partition and
# the accumulator banks' enables at the SRAM pins, the rule that catches a bank enabled while
# idle. Two runs keep the mutant runs short.
[[extra_bench]]
top = "xeng_tb"
files = ["build/lp/src/rtl/xeng_sync.sv", "build/lp/src/rtl/xeng_reset_sync.sv", "build/lp/src/rtl/xeng_coef_sram.sv", "build/lp/src/rtl/xeng_ahb.sv", "build/lp/src/rtl/xeng_coef_bridge.sv", "build/lp/src/rtl/xeng_coef_port.sv", "build/lp/src/rtl/xeng_multiplier.sv", "build/lp/src/rtl/xeng_evaluator.sv", "build/lp/src/rtl/xeng_control.sv", "build/lp/src/rtl/xeng_router.sv", "build/lp/src/rtl/xeng_collector.sv", "build/lp/src/rtl/xeng.sv", "build/lp/src/tb/xeng_tb_pkg.sv", "build/lp/src/tb/xeng_tb.sv", "build/lp/src/tb/xeng_tb_probes.sv"]
plusargs = ["+test=workload +period_ns=7.407", "+test=first_frame +period_ns=7.407"]
