# Top-level power grid

source $::env(XENG_OUTLINE)
lassign $outline_spine spine_low spine_high
lassign $outline_channel channel_low channel_high

# Connect the supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Keep the spine's centre line free of TopMetal1 straps, for the clock trunk
set strap1_pitch 75.6
set strap1_offset [expr {fmod($spine_low + ($spine_high - $spine_low) / 2 - 45.0 + 10 * $strap1_pitch, $strap1_pitch)}]

# Put one TopMetal2 pair inside the channel, 6 um in from its edges where the TopMetal1 straps
# still reach, so that its middle stays free for the clock
set strap2_width 4.0
set strap2_pitch 80.0
set strap2_spacing [expr {$channel_high - $channel_low - 2 * 6.0 - 2 * $strap2_width}]
set strap2_offset [expr {fmod($channel_low + 6.0, $strap2_pitch)}]
if {$strap2_offset < 8.0} {
    puts "Error: a TopMetal2 strap falls on the clock corridor along the south edge"
    exit 1
}
puts [format "pdn: TopMetal1 offset %.2f um, TopMetal2 offset %.2f um" $strap1_offset $strap2_offset]

# Build the standard-cell grid, with the TopMetal2 straps as the block's supply pins
define_pdn_grid -name top -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width 2.2 -spacing 10.0 -pitch $strap1_pitch -offset $strap1_offset
add_pdn_stripe -grid top -layer TopMetal2 -width $strap2_width -spacing $strap2_spacing \
    -pitch $strap2_pitch -offset $strap2_offset
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# Join the partitions' TopMetal1 supply pins from the TopMetal2 straps
define_pdn_grid -macro -name partition -cells xpart
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

# Cross the SRAM's Metal4 supply pins with TopMetal1
define_pdn_grid -macro -name sram -cells RM_IHPSG13_1P_64x64_c2_bm_bist \
    -halo [list $outline_sram_halo 0.5 $outline_sram_halo 0.5]
add_pdn_stripe -grid sram -layer TopMetal1 -width 2.2 -spacing 2.0 -pitch 8.4 -offset 1.0
add_pdn_connect -grid sram -layers {Metal4 TopMetal1}
add_pdn_connect -grid sram -layers {TopMetal1 TopMetal2}
