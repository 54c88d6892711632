# Picture of a placed layout

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef [glob $platform/lef/RM_IHPSG13_*.lef] {
    read_lef $lef
}
read_def $::env(DEF_FILE)

# Show cells and supply straps, no signal wires
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Clock" visible false
gui::set_display_controls "Instances/Physical/*" visible false
# Picture width in pixels
set width 1600
if {[info exists ::env(IMAGE_WIDTH)]} {
    set width $::env(IMAGE_WIDTH)
}
save_image -width $width $::env(IMAGE_FILE)
puts "Wrote $::env(IMAGE_FILE)"
