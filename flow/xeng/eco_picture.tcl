# Picture of the ECO's cells in the top

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
read_lef $::env(XPART_LEF)
read_def $::env(DEF_FILE)
set block [ord::get_db_block]

# Cells that the start database lacks, fill aside
set start [dict create]
set file [open $::env(START_CELLS)]
while {[gets $file line] >= 0} { dict set start [lindex $line 0] 1 }
close $file
set cells {}
set x0 ""
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start $name] || [string match sg13g2_fill_* [[$inst getMaster] getName]]} continue
    lappend cells $name
    set box [$inst getBBox]
    if {$x0 eq ""} {
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    } else {
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
    }
}
puts "eco picture: [llength $cells] ECO cells"

gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
foreach name $cells { gui::highlight_inst $name 0 }

set dbu [$block getDbUnitsPerMicron]
set margin [expr {50 * $dbu}]
set area [list [expr {double($x0 - $margin) / $dbu}] [expr {double($y0 - $margin) / $dbu}] \
    [expr {double($x1 + $margin) / $dbu}] [expr {double($y1 + $margin) / $dbu}]]
save_image -area $area -width $::env(IMAGE_WIDTH) $::env(IMAGE_FILE)
puts "eco picture: wrote $::env(IMAGE_FILE), area $area um"
exit
