# Clock structure picture of the top

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
read_lef $::env(XPART_LEF)
read_def $::env(DEF_FILE)
set block [ord::get_db_block]

# Collect the H-tree's nets and cells
set htree_nets {clk clk_trunk clk_junction clk_tap_west clk_tap_east}
set htree_cells {}
foreach name $htree_nets {
    foreach iterm [[$block findNet $name] getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getType] ne "BLOCK" && [$inst getName] ni $htree_cells} {
            lappend htree_cells [$inst getName]
        }
    }
}

# Follow the top's own clk trees down from their two roots at the centre, through the cells
# that drive clock nets, and leave hclk out
set top_nets {}
set top_cells {}
set nets [list [[[$block findInst clk_htree_top] findITerm X] getNet] [[[$block findInst clk_htree_gates] findITerm X] getNet]]
while {[llength $nets]} {
    set next {}
    foreach net $nets {
        if {[$net getName] in $top_nets} continue
        lappend top_nets [$net getName]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            foreach output [$inst getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                if {[[$output getNet] getSigType] ne "CLOCK"} continue
                if {[$inst getName] ni $top_cells} { lappend top_cells [$inst getName] }
                lappend next [$output getNet]
            }
        }
    }
    set nets $next
}
puts "clock picture: [llength $htree_nets] H-tree nets, [llength $htree_cells] H-tree cells,\
    [llength $top_nets] top clk nets, [llength $top_cells] top clk cells"

# Show the partitions' outlines and the clock cells alone. These controls and the highlights
# below take effect only in the viewer's window (-gui), not in a session without it.
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/Clock" visible false
gui::set_display_controls "Shape Types/Routing/*" visible true
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Instances/StdCells/Clock tree/*" visible true
gui::set_display_controls "Misc/Instances/Names" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::fit

# Highlight the top's trees, then the H-tree in red over them
foreach name $top_nets { gui::highlight_net $name 2 }
foreach name $top_cells { gui::highlight_inst $name 2 }
foreach name $htree_nets { gui::highlight_net $name 4 }
foreach name $htree_cells { gui::highlight_inst $name 4 }

set width 800
if {[info exists ::env(IMAGE_WIDTH)]} {
    set width $::env(IMAGE_WIDTH)
}
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set margin 20
set area [list [expr {[$die xMin] / $dbu - $margin}] [expr {[$die yMin] / $dbu - $margin}] \
    [expr {[$die xMax] / $dbu + $margin}] [expr {[$die yMax] / $dbu + $margin}]]
save_image -area $area -width $width $::env(IMAGE_FILE)
puts "clock picture: wrote $::env(IMAGE_FILE)"
exit
