# Top-level sign-off of the low-power 135 MHz grade: release 1.1's function with the power
# patch, laid out afresh at 7.407 ns over the grade's partition
include = ["signoff/xeng_135lp.limits.toml", "signoff/xeng_135_modes.toml"]
design = "designs/xeng_135lp.json"

[vars]
grade = "build/xeng_135lp"
part = "build/xpart_135lp"

[files]
synth = "$grade/synth/xeng_synth.v"
def = "$grade/final/xeng.def"
gds = "$grade/final/xeng.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# Hardened partition, by its abstract and one timing view a corner
[[macro]]
name = "xpart"
lef = "$part/abstract/xpart.lef"
gds = "$part/final/xpart.gds"
lib = { slow = "$part/abstract/xpart_slow.lib", typical = "$part/abstract/xpart_typ.lib", fast = "$part/abstract/xpart_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan and are stitched by place after the first global placement; the RTL declares the scan ports and ties the outputs low"

# AHB-Lite inputs that the slave has no use for
[[allow]]
what = "unread_input"
names = ["hburst", "hprot", "hmastlock", "htrans[0]"]
reason = "the interface specification's section on the AHB-Lite slave ignores them, so bursts act as runs of single accesses, and NONSEQ and SEQ act alike, so only htrans[1] is read; the ports stay for the bus's port list"

# Crossings between hclk and clk, by the interface specification's section on clocks and resets
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.ctrl_enable", "u_ahb.ctrl_eval_en", "u_ahb.ctrl_pause", "u_coef_bridge.req", "u_coef_port.ack", "u_control.eval_on", "u_control.paused_idle", "u_control.running", "u_control.set_ready", "u_control.strobe_error"]
reason = "single-bit levels and request and acknowledge toggles, each through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.first_stage", "u_reset_sync.second_stage"]
reason = "rst_n asserts asynchronously and leaves reset through the two-stage reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.intlen", "u_ahb.skychan", "u_ahb.epoch"]
reason = "configuration words, taken by the clk domain only on the synchronized rise of ENABLE or EVAL_EN; the specification lets software write INTLEN only while RUNNING reads low, and EPOCH and SKYCHAN only while EVAL_EN is low"

[[crossing]]
scheme = "qualified"
from = ["u_coef_bridge.held_write", "u_coef_bridge.held_word", "u_coef_bridge.held_wdata", "u_coef_bridge.held_upper"]
reason = "the bridge holds the request from its start until the acknowledge, and the coefficient port takes it on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_coef_port.ack_rdata"]
reason = "the port holds the read word from before its acknowledge toggles until the next request, and the bridge takes it on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.flag"]
reason = "FLAG is taken with INTLEN by the clk domain only when a run starts on the synchronized rise of ENABLE, and the interface specification lets software write it only while ENABLE is low and RUNNING reads low"
