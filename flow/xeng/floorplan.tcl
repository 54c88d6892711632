# Partition and SRAM placement

source $::env(XENG_OUTLINE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc dbu {value} { expr {round($value * $::dbu)} }

# Place the four partitions around the spine and the channel
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "xpart"} continue
    set name [$inst getName]
    if {![dict exists $outline_partitions $name]} {
        puts "Error: partition $name has no place in the outline"
        exit 1
    }
    lassign [dict get $outline_partitions $name] x y orientation
    $inst setOrient $orientation
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus FIRM
    puts "floorplan: $name at ($x, $y) $orientation"
}

# Stand the coefficient SRAM in the spine, pins facing east
set sram_count 0
foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_1P_64x64_* [[$inst getMaster] getName]]} continue
    lassign $outline_sram x y orientation
    $inst setOrient $orientation
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus FIRM
    incr sram_count
    puts "floorplan: [$inst getName] at ($x, $y) $orientation"

    # Keep cells off the SRAM's edges
    set box [$inst getBBox]
    set halo [dbu $outline_sram_halo]
    odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}
if {$sram_count != 1} {
    puts "Error: expected one coefficient SRAM, found $sram_count"
    exit 1
}

# Find the registers that the ports name reach through at most three gates, forwards
# from inputs and backwards from outputs, with the gates on the way
proc port_logic {block patterns} {
    set found {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {![llength [lsearch -all -inline [lmap pattern $patterns {string match $pattern $name}] 1]]} continue
        set output [expr {[$bterm getIoType] eq "OUTPUT"}]
        set nets [list [$bterm getNet]]
        for {set depth 0} {$depth <= 3 && [llength $nets]} {incr depth} {
            set next {}
            foreach net $nets {
                if {$net eq "NULL"} continue
                foreach iterm [$net getITerms] {
                    if {[$iterm isOutputSignal] != $output} continue
                    set inst [$iterm getInst]
                    set master [$inst getMaster]
                    if {[$master isSequential]} {
                        dict set found [$inst getName] $inst
                    } elseif {[$master getType] ne "BLOCK"} {
                        dict set found [$inst getName] $inst
                        foreach other [$inst getITerms] {
                            if {[$other isOutputSignal] != $output && [$other getNet] ne "NULL"} {
                                lappend next [$other getNet]
                            }
                        }
                    }
                }
            }
            set nets $next
        }
    }
    return [dict values $found]
}

# Fence the sample and visibility port registers at the two ends of the channel, next to their pins
lassign $outline_die die_x0 die_y0 die_x1 die_y1
lassign $outline_channel channel_low channel_high
lassign $outline_channel_rows rows_low rows_high
# Fill the fences to 75%, above the placement density: a longer west fence carries more of the
# sample bus along the channel, whose routing it then crowds
set fence_fill 0.75
foreach {end patterns} {west {in_data* in_ready} east {vis_*}} {
    set members [port_logic $block $patterns]

    # Add every gate whose loads all stand in the fence. The registers' hold muxes and the
    # select and enable inverters lie off the ports' paths, and left outside they stand at
    # the fence's edge, where each bit's loop back to its register crosses the whole fence.
    set member_names [dict create]
    foreach inst $members { dict set member_names [$inst getName] 1 }
    set added 0
    set changed 1
    while {$changed} {
        set changed 0
        foreach inst [$block getInsts] {
            if {[dict exists $member_names [$inst getName]]} continue
            set master [$inst getMaster]
            if {[$master isSequential] || [$master getType] eq "BLOCK"} continue
            set loads 0
            set inside 1
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal]} continue
                set net [$iterm getNet]
                if {$net eq "NULL" || [llength [$net getBTerms]]} {
                    set inside 0
                    continue
                }
                foreach load [$net getITerms] {
                    if {[$load isOutputSignal]} continue
                    incr loads
                    if {![dict exists $member_names [[$load getInst] getName]]} { set inside 0 }
                }
            }
            if {$loads > 0 && $inside} {
                lappend members $inst
                dict set member_names [$inst getName] 1
                incr added
                set changed 1
            }
        }
    }
    puts "floorplan: $added gates that feed only the $end port registers join their fence"

    set area 0.0
    foreach inst $members {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    set width [expr {max(50.0, ceil($area / $fence_fill / ($rows_high - $rows_low)))}]
    if {$end eq "west"} {
        set box [list 0 $channel_low $width $channel_high]
    } else {
        set box [list [expr {$die_x1 - $width}] $channel_low $die_x1 $channel_high]
    }
    set region [odb::dbRegion_create $block ${end}_port_registers]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}[lmap value $box {dbu $value}]
    set group [odb::dbGroup_create $region ${end}_port_registers]
    foreach inst $members {
        $group addInst $inst
    }
    puts [format "floorplan: %d cells of the %s port registers (%.0f um2) fenced in x %.1f to %.1f" \
        [llength $members] $end $area [lindex $box 0] [lindex $box 2]]
}


# Keep cells out of the spine's four corners at the junction, 60 um square. Cells there drew
# the sample bus registers' inputs from the channel down beside u_part1's corner, and with
# the partitions' broadcast wires the column of routing cells along that corner overflowed.
lassign $outline_spine spine_left spine_right
set corner 60.0
foreach {x0 x1} [list $spine_left [expr {$spine_left + $corner}] [expr {$spine_right - $corner}] $spine_right] {
    foreach {y0 y1} [list [expr {$channel_low - $corner}] $channel_low $channel_high [expr {$channel_high + $corner}]] {
        odb::dbBlockage_create $block [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
    }
}
puts "floorplan: spine corners at the junction kept free, $corner um square"
