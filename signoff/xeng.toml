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

# Hardened partition, by its abstract and one timing view a corner
[[macro]]
name = "xpart"
lef = "build/xpart/abstract/xpart.lef"
gds = "build/xpart/final/xpart.gds"
lib = { slow = "build/xpart/abstract/xpart_slow.lib", typical = "build/xpart/abstract/xpart_typ.lib", fast = "build/xpart/abstract/xpart_fast.lib" }

# The kit's extra rules run on one core and add most of an hour at this size; over
# 10,000 cells the release deck leaves them out too
[decks]
extra_rules = false
