# Partition outline and band heights

set platform $::env(PLATFORM_DIR)
set out_file $::env(OUTLINE_FILE)

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_verilog $::env(NETLIST)
link_design xpart

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc master_area {master} {
    global dbu
    expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

proc value_or {values key default} {
    if {[dict exists $values $key]} { return [dict get $values $key] }
    return $default
}

# Cells by band, by instance name: the SRAM ports and read staging in bands A and B, the array in C
set band_units {
    band_a {ct_* ct0_* ct1_* u_ct_bank*/* u_reader/stage_q*}
    band_b {acc_* acc0_* acc1_* u_acc_bank*/*}
    band_c {u_array/*}
}

proc band_of {name} {
    global band_units
    foreach {band patterns} $band_units {
        foreach pattern $patterns {
            if {[string match $pattern $name]} { return $band }
        }
    }
    return column
}

# A cell's unit is its first level, or its band at the top
proc unit_of {name} {
    set unit [lindex [split $name /] 0]
    if {$unit ne $name} { return $unit }
    return "(top [band_of $name])"
}

# Count cells and area by unit, with each flop at its scan twin's area
set scan_twins {sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2
                sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}
set macro_master ""
set macro_count 0
set unit_area {}
set unit_cells {}
set unit_flops {}
set unit_band {}
set band_area {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK"} {
        set macro_master $master
        incr macro_count
        continue
    }
    set area [master_area $master]
    if {[dict exists $scan_twins [$master getName]]} {
        set area [master_area [$db findMaster [dict get $scan_twins [$master getName]]]]
    }

    # The floorplan gives every load of a tie cell its own
    set owners [list [$inst getName]]
    if {[string match sg13g2_tie* [$master getName]]} {
        set owners {}
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} { continue }
            foreach iterm [[$output getNet] getITerms] {
                if {[$iterm isInputSignal]} { lappend owners [[$iterm getInst] getName] }
            }
        }
    }
    foreach name $owners {
        set unit [unit_of $name]
        set band [band_of $name]
        dict set band_area $band [expr {[value_or $band_area $band 0.0] + $area}]
        if {[dict exists $scan_twins [$master getName]]} { dict incr unit_flops $unit }
        dict incr unit_cells $unit
        dict set unit_area $unit [expr {[value_or $unit_area $unit 0.0] + $area}]
        if {[dict exists $unit_band $unit] && [dict get $unit_band $unit] ne $band} {
            set band split
        }
        dict set unit_band $unit $band
    }
}

# Report the units
puts [format "%-24s %-8s %8s %8s %12s" unit band cells flops area_um2]
set total_cells 0
set total_area 0.0
foreach unit [lsort [dict keys $unit_area]] {
    set band [dict get $unit_band $unit]
    puts [format "%-24s %-8s %8d %8d %12.0f" $unit $band [dict get $unit_cells $unit] \
        [value_or $unit_flops $unit 0] [dict get $unit_area $unit]]
    incr total_cells [dict get $unit_cells $unit]
    set total_area [expr {$total_area + [dict get $unit_area $unit]}]
}
puts [format "%-24s %-8s %8d %8s %12.0f" total "" $total_cells "" $total_area]

# Macro and grid sizes
set macro_width [expr {double([$macro_master getWidth]) / $dbu}]
set macro_height [expr {double([$macro_master getHeight]) / $dbu}]
foreach lib [$db getLibs] {
    set site [$lib findSite CoreSite]
    if {$site ne "NULL"} { break }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

proc snap_up {value step} { expr {ceil($value / $step - 1e-9) * $step} }

# Size each band at the target, no thinner than the SRAM pin rows need
set utilization 0.52
set band_floor 30.0
set column_left [snap_up $macro_width $site_width]

# The SRAM port bands also take the gates that feed them alone, the leaves of the clock,
# reset and scan enable trees and the hold buffers into the SRAMs. These took band A
# from 33,600 to 55,900 um2, 86% of a band sized at the target. Size these bands at
# 28% of their own units' area. Each band's mouth carries about 250 signals on Metal3 and
# Metal5 alone, and at 32% global routing overflowed both mouths by a track.
set band_utilization [dict create band_a 0.28 band_b 0.28 band_c $utilization]
foreach band {band_a band_b band_c} {
    set height [expr {[value_or $band_area $band 0.0] / [dict get $band_utilization $band] / $column_left}]
    dict set band_height $band [snap_up [expr {max($height, $band_floor)}] $row_height]
}

# Grow band C until the top is square: the top is two partition widths plus
# the spine wide and two partition heights plus the channel tall, so the
# partition must stand (spine - channel) / 2 taller than wide. The spine
# and channel are the top's floors from its own outline.
set top_spine 204.48
set top_channel 49.68
set macro_total [expr {$macro_count * $macro_width * $macro_height}]
set needed [expr {$total_area / $utilization + $macro_total}]
set offset [expr {($top_spine - $top_channel) / 2.0}]
set square_height [expr {($offset + sqrt($offset * $offset + 4.0 * $needed)) / 2.0}]
set stacked [expr {4 * $macro_height}]
foreach band {band_a band_b band_c} {
    set stacked [expr {$stacked + [dict get $band_height $band]}]
}
if {$square_height > $stacked} {
    dict set band_height band_c [snap_up [expr {[dict get $band_height band_c] + $square_height - $stacked}] $row_height]
}
puts [format "square top: partition %.1f um tall, band C %.2f um" $square_height [dict get $band_height band_c]]

# Stack from the south: ct0, band A, ct1, band C, acc0, band B, acc1
set y 0.0
foreach {item height} [list ct_bank0 $macro_height band_a [dict get $band_height band_a] \
        ct_bank1 $macro_height band_c [dict get $band_height band_c] \
        acc_bank0 $macro_height band_b [dict get $band_height band_b] acc_bank1 $macro_height] {
    if {[string match band_* $item]} {
        dict set band_range $item [list $y [expr {$y + $height}]]
        set y [expr {$y + $height}]
    } else {
        set y [snap_up $y $row_height]
        dict set macro_y $item $y
        set y [expr {$y + $height}]
    }
}
set core_height [snap_up $y $row_height]

# Width from the total at the target
set core_width [snap_up [expr {($total_area / $utilization + $macro_total) / $core_height}] $site_width]
set core_utilization [expr {$total_area / ($core_width * $core_height - $macro_total)}]

# Die with a margin of whole sites and rows, its centre on a 0.48 um grid
set margin_x [expr {8 * $site_width}]
set margin_y $row_height
set die_width [snap_up [expr {$core_width + 2 * $margin_x}] 0.96]
set die_height [snap_up [expr {$core_height + 2 * $margin_y}] 0.96]
set centre_x [expr {$die_width / 2}]
set centre_y [expr {$die_height / 2}]

# Width of the TopMetal1 corridor that the top drops to the clock pin
set corridor_width 20.0

puts [format "core %.2f x %.2f um, die %.2f x %.2f um, utilization %.1f%%" \
    $core_width $core_height $die_width $die_height [expr {100 * $core_utilization}]]
puts [format "SRAM column %.2f um, logic column %.2f um" $column_left [expr {$core_width - $column_left}]]
foreach band {band_a band_c band_b} {
    lassign [dict get $band_range $band] low high
    set free [expr {($high - $low) * $column_left}]
    puts [format "%s: y %.2f to %.2f (%.2f um), cells %.0f um2, %.1f%%" $band \
        [expr {$low + $margin_y}] [expr {$high + $margin_y}] [expr {$high - $low}] \
        [value_or $band_area $band 0.0] [expr {100 * [value_or $band_area $band 0.0] / $free}]]
}
set column_free [expr {($core_width - $column_left) * $core_height}]
puts [format "column: cells %.0f um2, %.1f%%" [dict get $band_area column] \
    [expr {100 * [dict get $band_area column] / $column_free}]]
lassign [dict get $band_range band_c] low high
if {$centre_y - $margin_y <= $low || $centre_y - $margin_y >= $high} {
    puts "Error: the centre (y $centre_y) lies outside band C"
    exit 1
}

# Widen the core's west margin to one global-routing cell (15 sites, 7.2 um), so that the
# SRAMs, which stand against the core's west edge, end 0.32 um short of a routing cell's edge.
# With 3.84 um, the routing cell at each band's mouth straddled the SRAM's east end and kept
# 7 of its 17 vertical tracks, where the band's wires turn into the column, and global
# routing overflowed there.
set west_margin [expr {15 * $site_width}]

# Write the outline for the flow
proc um {value} { format %.3f $value }
set core_box [list [um $west_margin] [um $margin_y] [um [expr {$margin_x + $core_width}]] [um [expr {$margin_y + $core_height}]]]
file mkdir [file dirname $out_file]
set out [open $out_file w]
puts $out "# Derived by outline.tcl from the synthesized netlist"
puts $out "set outline_die {0 0 [um $die_width] [um $die_height]}"
puts $out "set outline_core {$core_box}"
puts $out "set outline_centre {[um $centre_x] [um $centre_y]}"
puts $out "set outline_corridor_width $corridor_width"
puts $out "set outline_column_x [um [expr {$west_margin + $column_left}]]"
foreach band {band_a band_c band_b} {
    lassign [dict get $band_range $band] low high
    puts $out "set outline_$band {[um [expr {$margin_y + $low}]] [um [expr {$margin_y + $high}]]}"
}
foreach item {ct_bank0 ct_bank1 acc_bank0 acc_bank1} {
    puts $out "set outline_$item [um [expr {$margin_y + [dict get $macro_y $item]}]]"
}
puts $out "set outline_band_units {$band_units}"
puts $out "set outline_cell_area [um $total_area]"
puts $out "set outline_utilization [format %.4f $core_utilization]"
close $out

set out [open [file rootname $out_file].mk w]
puts $out "export DIE_AREA = 0 0 [um $die_width] [um $die_height]"
puts $out "export CORE_AREA = $core_box"
close $out
puts "Wrote $out_file"
