# Layout picture of the top

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
read_lef $::env(XPART_LEF)
read_def $::env(DEF_FILE)

# Picture width in pixels
set width 1600
if {[info exists ::env(IMAGE_WIDTH)]} {
    set width $::env(IMAGE_WIDTH)
}
save_image -width $width $::env(IMAGE_FILE)
puts "picture: wrote $::env(IMAGE_FILE)"
