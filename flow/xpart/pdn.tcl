# Partition power grid

source $::env(XPART_OUTLINE)
lassign $outline_core core_left core_bottom core_right core_top
lassign $outline_centre centre_x

# Supply connections, SRAM array supply on VDD
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and TopMetal1 straps, which are the partition's supply pins
set strap_width 2.2
set strap_pitch 75.6
set strap_step [expr {$strap_pitch / 2}]

# Centre a gap between two straps on the partition's centre for the clock corridor
set strap_offset [expr {fmod($centre_x - $core_left - $strap_step / 2 - $strap_width / 2, $strap_step)}]
set strap_offset [expr {round($strap_offset * 200) / 200.0}]

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
    -spacing [expr {$strap_step - $strap_width}] -offset $strap_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grid: Metal5 straps across the Metal4 supply pins, no more than 20 um apart so that
# both the periphery supply (VDD!) and the array supply (VDDARRAY!) get straps in either orientation
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        lappend sram_masters [[$inst getMaster] getName]
    }
}
define_pdn_grid -name sram -voltage_domains CORE -macro -cells [lsort -unique $sram_masters] -halo {1 1 1 1}
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -spacing 8.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
