# Top-level sign-off configuration
include = ["signoff/xeng.limits.toml", "signoff/xeng_modes.toml"]
design = "designs/xeng.json"

[files]
synth = "build/xeng/synth/xeng_synth.v"
def = "build/xeng/final/xeng.def"
gds = "build/xeng/final/xeng.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
