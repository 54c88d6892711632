# Top-level outline

set platform $::env(PLATFORM_DIR)
set out_file $::env(OUTLINE_FILE)
set sram_name RM_IHPSG13_1P_64x64_c2_bm_bist

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/$sram_name.lef
read_lef $::env(XPART_LEF)
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/${sram_name}_slow_1p08V_125C.lib
read_liberty $::env(XPART_LIB)
read_verilog $::env(NETLIST)
link_design xeng

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} { expr {double($value) / $::dbu} }
proc snap_up {value step} { expr {ceil($value / $step - 1e-9) * $step} }

# Count the top's own cells, each flop at its scan twin's area
set scan_twins {sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2
                sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}
set cell_count 0
set flop_count 0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK"} continue
    if {[dict exists $scan_twins [$master getName]]} {
        set master [$db findMaster [dict get $scan_twins [$master getName]]]
        incr flop_count
    }
    incr cell_count
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
puts [format "top cells %d, flops %d, area after scan swap %.0f um2" $cell_count $flop_count $cell_area]

# Macro and grid sizes
set partition [$db findMaster xpart]
set partition_width [um [$partition getWidth]]
set partition_height [um [$partition getHeight]]
set sram [$db findMaster $sram_name]
set sram_width [um [$sram getHeight]]
set sram_height [um [$sram getWidth]]
foreach lib [$db getLibs] {
    if {[$lib findSite CoreSite] ne "NULL"} { set site [$lib findSite CoreSite] }
}
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]
puts [format "partition %.2f x %.2f um, SRAM turned %.2f x %.2f um" \
    $partition_width $partition_height $sram_width $sram_height]

# Fit whole rows into the channel, at most 50 um between the rows of partitions. Keep each
# outer rail 4.5 um clear of the partitions' edges, where the top's TopMetal1 straps end at
# their spacing to the partitions' TopMetal1, so that the rail still gets its vias.
set channel_limit 50.0
set rail_clearance 4.5
set channel_low [snap_up [expr {$partition_height + $rail_clearance}] $row_height]
set channel_rows [expr {int(floor(($partition_height + $channel_limit - $rail_clearance - $channel_low) / $row_height + 1e-9))}]
set channel_high [expr {$channel_low + $channel_rows * $row_height + $rail_clearance}]
set channel [expr {$channel_high - $partition_height}]

# Round the height up to whole rows, so that the core meets the die and holds the partitions
set die_height [snap_up [expr {$channel_high + $partition_height}] $row_height]

# Spine from the top's cell area at the target, no narrower than the SRAM column beside
# a logic column of 120 um
set utilization 0.50
set sram_halo 10.0
set logic_floor 120.0
set spine_floor [expr {$sram_width + 2 * $sram_halo + $logic_floor}]
set channel_area [expr {2 * $partition_width * $channel_rows * $row_height}]
set sram_area [expr {($sram_width + 2 * $sram_halo) * ($sram_height + 2 * $sram_halo)}]
set spine_needed [expr {($cell_area / $utilization + $sram_area - $channel_area) / $die_height}]
set spine [snap_up [expr {max($spine_needed, $spine_floor)}] [expr {2 * $site_width}]]
set die_width [expr {2 * $partition_width + $spine}]
set spine_low $partition_width
set spine_high [expr {$partition_width + $spine}]
set top_area [expr {$spine * $die_height + $channel_area - $sram_area}]
puts [format "spine needed %.1f um, floor %.1f um, chosen %.2f um" $spine_needed $spine_floor $spine]
puts [format "channel %.2f um (%d rows), die %.2f x %.2f um, %.3f mm2" \
    $channel $channel_rows $die_width $die_height [expr {$die_width * $die_height / 1e6}]]
puts [format "top area %.0f um2, utilization %.1f%%" $top_area [expr {100 * $cell_area / $top_area}]]

# Place the SRAM against the spine's west edge, 60 um above u_part0's pins, with its pins facing east
set pin_clearance 60.0
set pin_top 0.0
foreach mterm [$partition getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    set box [$mterm getBBox]
    if {[um [$box xMax]] >= $partition_width - 1.0} {
        set pin_top [expr {max($pin_top, [um [$box yMax]])}]
    }
}
set sram_x [snap_up [expr {$spine_low + $sram_halo}] $site_width]
set sram_y [snap_up [expr {$channel_high + $pin_top + $pin_clearance}] $row_height]
if {$sram_y + $sram_height > $die_height - $sram_halo} {
    puts "Error: the SRAM does not fit above the partition pins in the spine"
    exit 1
}

# Write the outline for the flow, in um on the manufacturing grid
proc grid {value} { format %.3f [expr {round($value * 200) / 200.0}] }
set partition_east [grid [expr {$die_width - $partition_width}]]
file mkdir [file dirname $out_file]
set out [open $out_file w]
puts $out "# Derived by outline.tcl from the synthesized netlist and the partition abstract"
puts $out "set outline_die {0 0 [grid $die_width] [grid $die_height]}"
puts $out "set outline_spine {[grid $spine_low] [grid $spine_high]}"
puts $out "set outline_channel {[grid $partition_height] [grid $channel_high]}"
puts $out "set outline_channel_rows {[grid $channel_low] [grid [expr {$channel_low + $channel_rows * $row_height}]]}"
puts $out "set outline_centre {[grid [expr {$die_width / 2}]] [grid [expr {($partition_height + $channel_high) / 2}]]}"
puts $out "set outline_partitions {"
puts $out "    u_part0 {0 [grid $channel_high] R0}"
puts $out "    u_part1 {0 0 MX}"
puts $out "    u_part2 {$partition_east 0 R180}"
puts $out "    u_part3 {$partition_east [grid $channel_high] MY}"
puts $out "}"
puts $out "set outline_sram {[grid $sram_x] [grid $sram_y] R90}"
puts $out "set outline_sram_halo [grid $sram_halo]"
puts $out "set outline_cell_area [format %.0f $cell_area]"
puts $out "set outline_utilization [format %.3f [expr {$cell_area / $top_area}]]"
close $out

set out [open [file rootname $out_file].mk w]
puts $out "export DIE_AREA = 0 0 [grid $die_width] [grid $die_height]"
puts $out "export CORE_AREA = 0 0 [grid $die_width] [grid $die_height]"
close $out
puts "Wrote $out_file"
