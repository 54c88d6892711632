# Partition sign-off configuration
include = ["signoff/xpart.limits.toml", "signoff/xpart_ports.toml"]
design = "designs/xpart.json"

[files]
synth = "build/xpart/synth/xpart_synth.v"
def = "build/xpart/final/xpart.def"
gds = "build/xpart/final/xpart.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# The top's coefficient SRAM, for the top-level bench that tests the partition where it stands
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
