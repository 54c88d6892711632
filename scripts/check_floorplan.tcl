# Floorplan and scan check

set failures 0

proc report {passed text} {
    global failures
    if {$passed} {
        puts "PASS  $text"
    } else {
        puts "FAIL  $text"
        incr failures
    }
}

proc um {value} {
    global dbu
    expr {double($value) / $dbu}
}

proc box_um {box} {
    format "(%.3f %.3f) (%.3f %.3f)" [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

# Cells that pass a signal straight through: buffers, inverters and delay cells
proc is_repeater {inst} {
    regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]
}

proc signal_pins {inst direction} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} { continue }
        if {$direction eq "in" && [$iterm isInputSignal]} { lappend pins $iterm }
        if {$direction eq "out" && [$iterm isOutputSignal]} { lappend pins $iterm }
    }
    return $pins
}

# Scan data pins and scan output ports that a net reaches through repeaters
proc scan_loads {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets] > 0} {
        set nets [lassign $nets current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} { continue }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend found $inst
            } elseif {[is_repeater $inst]} {
                foreach output [signal_pins $inst out] {
                    if {[$output getNet] ne "NULL"} { lappend nets [$output getNet] }
                }
            }
        }
        foreach bterm [$current getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend found [$bterm getName]
            }
        }
    }
    return $found
}

# Port that drives a net, back through repeaters and clock gates
proc source_port {net} {
    for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "" }
        if {[string match sg13g2_*lgcp* [[$driver getMaster] getName]]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[is_repeater $driver]} {
            set net [[lindex [signal_pins $driver in] 0] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Targets that a level may leave out
set check_macros {}
set check_macro_edge ""
set check_pin_keepout 0
set check_regions {}
set check_region_units {}
set check_centre_region ""
set check_pin_edges {}
set check_pin_corner_span ""
set check_clock_pin ""
set check_corridor_layer ""
set check_partitions {}
set check_channel_limit ""
set check_spine_width {}
set check_aspect_limit ""
set check_macro_masters {}
set check_pin_places {}
set check_supply_layer ""
set check_high_pins {}
set check_forbidden_layers {}

if {[catch {
    source $::env(CHECK_TARGETS)
    set platform $::env(PLATFORM_DIR)
    foreach lef $check_lefs {
        if {[file pathtype $lef] ne "absolute"} { set lef $platform/lef/$lef }
        read_lef $lef
    }
    read_def $::env(PLACED_DEF)
} message]} {
    puts "FAIL  inputs: $message"
    exit 1
}

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set tech [$db getTech]
set grid [$tech getManufacturingGrid]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
puts "Checking [$block getName] from $::env(PLACED_DEF)"
puts "Die [box_um $die], core [box_um $core]"

# Near-square outline
if {$check_aspect_limit ne ""} {
    set die_width [um [$die dx]]
    set die_height [um [$die dy]]
    set aspect [expr {max($die_width, $die_height) / min($die_width, $die_height)}]
    report [expr {$aspect <= $check_aspect_limit}] \
        [format "outline %.2f x %.2f um, aspect %.3f, at most %.3f" $die_width $die_height $aspect $check_aspect_limit]
}

# Utilization at the floorplan, from its DEF
set macro_area 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        set macro_area [expr {$macro_area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
    }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
if {[catch {
    set cell_area 0.0
    set in_components 0
    set def_file [open $::env(FLOORPLAN_DEF)]
    while {[gets $def_file line] >= 0} {
        if {[regexp {^COMPONENTS} $line]} { set in_components 1; continue }
        if {[regexp {^END COMPONENTS} $line]} { break }
        if {$in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]} {
            set master [$db findMaster $master_name]
            if {[$master getType] ne "BLOCK"} {
                set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
            }
        }
    }
    close $def_file
    set utilization [expr {100 * $cell_area / ($core_area - $macro_area)}]
    lassign $check_utilization low high
    report [expr {$utilization >= $low && $utilization <= $high}] \
        [format "utilization at the floorplan %.1f%% (cells %.0f um2, free core %.0f um2), target %s to %s%%" \
            $utilization $cell_area [expr {$core_area - $macro_area}] $low $high]
} message]} {
    report 0 "utilization at the floorplan: $message"
}

# Every instance placed
set unplaced 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} { incr unplaced }
}
report [expr {$unplaced == 0}] "every instance placed ($unplaced unplaced)"

# Macros: orientation, column order, edge, grid and keep-outs
set macro_boxes {}
set place_boxes {}
set previous_top ""
foreach {pattern orientation} $check_macros {
    set matches {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "BLOCK" && [string match $pattern [$inst getName]]} {
            lappend matches $inst
        }
    }
    if {[llength $matches] != 1} {
        report 0 "macro $pattern: [llength $matches] found, 1 expected"
        continue
    }
    set inst [lindex $matches 0]
    set box [$inst getBBox]
    set name [$inst getName]
    report [expr {[$inst getOrient] eq $orientation}] "macro $name orientation [$inst getOrient], expected $orientation"
    if {$check_macro_edge ne ""} {
        set edge_distance [dict get [list west [expr {[$box xMin] - [$core xMin]}] east [expr {[$core xMax] - [$box xMax]}] \
            south [expr {[$box yMin] - [$core yMin]}] north [expr {[$core yMax] - [$box yMax]}]] $check_macro_edge]
        report [expr {$edge_distance == 0}] "macro $name against the $check_macro_edge edge of the core ([um $edge_distance] um off)"
    }
    report [expr {$previous_top eq "" || [$box yMax] <= $previous_top}] "macro $name below the one before it in the column"
    set previous_top [$box yMin]
    set on_grid [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0 && ([$box yMin] - [$core yMin]) % $row_height == 0}]
    report $on_grid "macro $name on the manufacturing grid and a row boundary at [box_um $box]"
    report [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}] \
        "macro $name inside the core"
    report [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] \
        "macro $name fixed ([$inst getPlacementStatus])"

    # The pin edge faces down in R0 and up in MX
    set keepout [list 0 0 0 0]
    if {$check_pin_keepout > 0} {
        if {$orientation eq "R0"} {
            set keepout [list [$box xMin] [expr {[$box yMin] - round($check_pin_keepout * $dbu)}] [$box xMax] [$box yMin]]
        } else {
            set keepout [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + round($check_pin_keepout * $dbu)}]]
        }
        set covered 0
        foreach blockage [$block getBlockages] {
            set blockage_box [$blockage getBBox]
            if {[$blockage_box xMin] <= [lindex $keepout 0] && [$blockage_box yMin] <= [lindex $keepout 1]
                    && [$blockage_box xMax] >= [lindex $keepout 2] && [$blockage_box yMax] >= [lindex $keepout 3]} {
                set covered 1
            }
        }
        report $covered "keep-out of $check_pin_keepout um along the pin edge of $name"
    }
    lappend macro_boxes $name $box $keepout
}

# Partitions: quadrant, corner and orientation
set die_x [expr {([$die xMin] + [$die xMax]) / 2.0}]
set die_y [expr {([$die yMin] + [$die yMax]) / 2.0}]
set partition_boxes {}
foreach {name quadrant orientation} $check_partitions {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        report 0 "partition $name missing"
        continue
    }
    set box [$inst getBBox]
    set rows [expr {[$box yMin] >= $die_y ? "north" : ([$box yMax] <= $die_y ? "south" : "middle")}]
    set columns [expr {[$box xMax] <= $die_x ? "west" : ([$box xMin] >= $die_x ? "east" : "middle")}]
    report [expr {"$rows$columns" eq $quadrant}] "partition $name in the $rows$columns quadrant, expected $quadrant"
    report [expr {[$inst getOrient] eq $orientation}] "partition $name orientation [$inst getOrient], expected $orientation"

    # The die height is rounded up to whole rows, which can leave up to a row between the
    # northern partitions and the edge
    set gap_y [expr {[string match north* $quadrant] ? [$die yMax] - [$box yMax] : [$box yMin] - [$die yMin]}]
    set gap_x [expr {[string match *west $quadrant] ? [$box xMin] - [$die xMin] : [$die xMax] - [$box xMax]}]
    report [expr {$gap_x == 0 && $gap_y >= 0 && $gap_y < $row_height}] \
        [format "partition %s in the %s corner of the die at %s (%.2f um off in x, %.2f um in y)" \
            $name $quadrant [box_um $box] [um $gap_x] [um $gap_y]]
    report [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "partition $name fixed ([$inst getPlacementStatus])"
    dict set partition_boxes $quadrant $box
    lappend macro_boxes $name $box {0 0 0 0}
}

# Channel between the rows and spine between the columns
if {[dict size $partition_boxes] == 4} {
    foreach side {west east} {
        set channel [um [expr {[[dict get $partition_boxes north$side] yMin] - [[dict get $partition_boxes south$side] yMax]}]]
        report [expr {$channel > 0 && $channel <= $check_channel_limit}] \
            [format "channel on the %s side %.2f um, at most %.1f um" $side $channel $check_channel_limit]
    }
    set channel_box [list [$die xMin] [expr {max([[dict get $partition_boxes southwest] yMax], [[dict get $partition_boxes southeast] yMax])}] \
        [$die xMax] [expr {min([[dict get $partition_boxes northwest] yMin], [[dict get $partition_boxes northeast] yMin])}]]
    set spine_box [list [expr {max([[dict get $partition_boxes northwest] xMax], [[dict get $partition_boxes southwest] xMax])}] [$die yMin] \
        [expr {min([[dict get $partition_boxes northeast] xMin], [[dict get $partition_boxes southeast] xMin])}] [$die yMax]]
    set spine [um [expr {[lindex $spine_box 2] - [lindex $spine_box 0]}]]
    lassign $check_spine_width low high
    report [expr {$spine >= $low && $spine <= $high}] [format "spine %.2f um wide, target %s to %s um" $spine $low $high]
    dict set place_boxes channel $channel_box
    dict set place_boxes spine $spine_box
} elseif {[llength $check_partitions] > 0} {
    report 0 "channel and spine: [dict size $partition_boxes] of 4 partitions found"
}

# Macros found by master: orientation, place and halo
foreach {master_name orientation place halo} $check_macro_masters {
    set matches {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} { lappend matches $inst }
    }
    if {[llength $matches] != 1} {
        report 0 "macro $master_name: [llength $matches] found, 1 expected"
        continue
    }
    set inst [lindex $matches 0]
    set name [$inst getName]
    set box [$inst getBBox]
    report [expr {[$inst getOrient] eq $orientation}] "macro $name ($master_name) orientation [$inst getOrient], expected $orientation"
    if {![dict exists $place_boxes $place]} {
        report 0 "macro $name: no $place to hold it"
        continue
    }
    lassign [dict get $place_boxes $place] px1 py1 px2 py2
    set margin [expr {round($halo * $dbu)}]
    report [expr {[$box xMin] - $margin >= $px1 && [$box yMin] - $margin >= $py1 && [$box xMax] + $margin <= $px2 && [$box yMax] + $margin <= $py2}] \
        "macro $name with its $halo um halo inside the $place at [box_um $box]"
    report [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "macro $name fixed ([$inst getPlacementStatus])"
    set keepout [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    lappend macro_boxes $name $box $keepout
}

# No cell on a macro or in its keep-out
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} { continue }
    set cell [$inst getBBox]
    foreach {name box keepout} $macro_boxes {
        lassign $keepout x1 y1 x2 y2
        foreach {bx1 by1 bx2 by2} [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $x1 $y1 $x2 $y2] {
            if {[$cell xMax] > $bx1 && [$cell xMin] < $bx2 && [$cell yMax] > $by1 && [$cell yMin] < $by2} {
                incr intruders
            }
        }
    }
}
report [expr {$intruders == 0}] "no cell on a macro or its keep-out ($intruders found)"

# Regions: utilization and the units that must stay in them
set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2.0}]
foreach {region bounds} $check_regions {
    lassign $bounds x1 y1 x2 y2
    lassign [list [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]] rx1 ry1 rx2 ry2
    set cells 0.0
    set blocked 0.0
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        set overlap_x [expr {min([$box xMax], $rx2) - max([$box xMin], $rx1)}]
        set overlap_y [expr {min([$box yMax], $ry2) - max([$box yMin], $ry1)}]
        if {$overlap_x <= 0 || $overlap_y <= 0} { continue }
        set area [expr {[um $overlap_x] * [um $overlap_y]}]
        if {[[$inst getMaster] getType] eq "BLOCK"} {
            set blocked [expr {$blocked + $area}]
        } else {
            set cells [expr {$cells + $area}]
        }
    }
    set free [expr {($x2 - $x1) * ($y2 - $y1) - $blocked}]
    puts [format "INFO  region %-7s (%.2f %.2f) (%.2f %.2f): cells %.0f um2 of %.0f um2, %.1f%%" \
        $region $x1 $y1 $x2 $y2 $cells $free [expr {100 * $cells / $free}]]
    dict set region_boxes $region [list $rx1 $ry1 $rx2 $ry2]
}
foreach {region patterns} $check_region_units {
    lassign [dict get $region_boxes $region] rx1 ry1 rx2 ry2
    set total 0
    set inside 0
    foreach inst [$block getInsts] {
        # Tie cells stand at the pins that they tie, wherever these are
        set master [$inst getMaster]
        if {[$master getType] eq "BLOCK" || [string match sg13g2_tie* [$master getName]]} { continue }
        foreach pattern $patterns {
            if {![string match $pattern [$inst getName]]} { continue }
            incr total
            lassign [$inst getLocation] x y
            set x [expr {$x + [[$inst getMaster] getWidth] / 2}]
            set y [expr {$y + [[$inst getMaster] getHeight] / 2}]
            if {$x >= $rx1 && $x <= $rx2 && $y >= $ry1 && $y <= $ry2} { incr inside }
            break
        }
    }
    report [expr {$total > 0 && $inside == $total}] "$inside of $total cells of $patterns inside $region"
}
if {$check_centre_region ne ""} {
    lassign [dict get $region_boxes $check_centre_region] rx1 ry1 rx2 ry2
    report [expr {$centre_x > $rx1 && $centre_x < $rx2 && $centre_y > $ry1 && $centre_y < $ry2}] \
        [format "centre (%.3f %.3f) inside %s" [um $centre_x] [um $centre_y] $check_centre_region]
}

# Signal pins on their edges, near the south-east corner
proc pin_box {bterm} {
    set bpin [lindex [$bterm getBPins] 0]
    return [lindex [$bpin getBoxes] 0]
}
set grouped {}
foreach {edge patterns} $check_pin_edges {
    set wrong {}
    set far {}
    set count 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set matched 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} { set matched 1 }
        }
        if {!$matched} { continue }
        lappend grouped $name
        incr count
        set box [pin_box $bterm]
        set on_edge [dict get [list east [expr {[$box xMax] == [$die xMax]}] west [expr {[$box xMin] == [$die xMin]}] \
            south [expr {[$box yMin] == [$die yMin]}] north [expr {[$box yMax] == [$die yMax]}]] $edge]
        if {!$on_edge} { lappend wrong $name }

        # Distance along the edge from the south-east corner
        if {$check_pin_corner_span ne ""} {
            set along [dict get [list east [expr {[$box yMax] - [$die yMin]}] south [expr {[$die xMax] - [$box xMin]}] \
                west 0 north 0] $edge]
            if {$along > $check_pin_corner_span * $dbu} { lappend far $name }
        }
    }
    report [expr {$count > 0 && [llength $wrong] == 0}] "$count pins of $patterns on the $edge edge ([llength $wrong] elsewhere[expr {[llength $wrong] ? ": [lrange $wrong 0 4]" : ""}])"
    if {$check_pin_corner_span ne ""} {
        report [expr {[llength $far] == 0}] "pins on the $edge edge within $check_pin_corner_span um of the south-east corner ([llength $far] beyond)"
    }
}

# Signal pins on their edges, within a stretch of each
foreach {edge patterns span} $check_pin_places {
    if {[dict exists $place_boxes $span]} {
        lassign [dict get $place_boxes $span] x1 y1 x2 y2
        set range [expr {$edge in {west east} ? [list $y1 $y2] : [list $x1 $x2]}]
        set span_text "the $span"
    } else {
        lassign $span low high
        set origin [expr {$edge in {west east} ? [$die yMin] : [$die xMin]}]
        set range [list [expr {$origin + round($low * $dbu)}] [expr {$origin + round($high * $dbu)}]]
        set span_text "$low to $high um from the [expr {$edge in {west east} ? "south" : "west"}] end"
    }
    lassign $range low_end high_end
    set wrong {}
    set outside {}
    set count 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set matched 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} { set matched 1 }
        }
        if {!$matched || [$bterm getSigType] in {POWER GROUND}} { continue }
        lappend grouped $name
        incr count
        set box [pin_box $bterm]
        set on_edge [dict get [list east [expr {[$box xMax] == [$die xMax]}] west [expr {[$box xMin] == [$die xMin]}] \
            south [expr {[$box yMin] == [$die yMin]}] north [expr {[$box yMax] == [$die yMax]}]] $edge]
        if {!$on_edge} { lappend wrong $name }
        set along [expr {$edge in {west east} ? [list [$box yMin] [$box yMax]] : [list [$box xMin] [$box xMax]]}]
        if {[lindex $along 0] < $low_end || [lindex $along 1] > $high_end} { lappend outside $name }
    }
    report [expr {$count > 0 && [llength $wrong] == 0}] "$count pins of $patterns on the $edge edge ([llength $wrong] elsewhere[expr {[llength $wrong] ? ": [lrange $wrong 0 4]" : ""}])"
    report [expr {$count > 0 && [llength $outside] == 0}] \
        [format "pins of %s within %s, %.2f to %.2f um (%d outside%s)" $patterns $span_text [um $low_end] [um $high_end] \
            [llength $outside] [expr {[llength $outside] ? ": [lrange $outside 0 4]" : ""}]]
}

set stray {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND} || $name eq $check_clock_pin || $name in $grouped} { continue }
    lappend stray $name
}
report [expr {[llength $stray] == 0}] "every signal pin in a group ([llength $stray] not: [lrange $stray 0 4])"

# Clock pin at the centre on its layer
if {$check_clock_pin ne ""} {
    set clock [$block findBTerm $check_clock_pin]
    set box [pin_box $clock]
    set clock_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set clock_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    report [expr {[[$box getTechLayer] getName] eq $check_clock_layer}] \
        "clock pin $check_clock_pin on [[$box getTechLayer] getName], expected $check_clock_layer"
    report [expr {abs($clock_x - $centre_x) <= $grid && abs($clock_y - $centre_y) <= $grid}] \
        [format "clock pin at (%.3f %.3f), centre (%.3f %.3f)" [um $clock_x] [um $clock_y] [um $centre_x] [um $centre_y]]
}

# Corridor over the centre and layers that the partition must leave alone
set corridor_shapes 0
set forbidden_shapes 0
set half_corridor [expr {$check_corridor_layer eq "" ? 0 : $check_corridor_width * $dbu / 2.0}]
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            set layer [$wire getTechLayer]
            if {$layer eq "NULL"} { continue }
            if {[$layer getName] in $check_forbidden_layers} { incr forbidden_shapes }
            if {$check_corridor_layer ne "" && [$layer getName] eq $check_corridor_layer && [$wire xMax] > $centre_x - $half_corridor
                    && [$wire xMin] < $centre_x + $half_corridor} {
                incr corridor_shapes
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] in $check_forbidden_layers} { incr forbidden_shapes }
        }
    }
}
if {$check_corridor_layer ne ""} {
    report [expr {$corridor_shapes == 0}] "no $check_corridor_layer within [expr {$check_corridor_width / 2}] um of the centre line ($corridor_shapes shapes)"
}
if {[llength $check_forbidden_layers] > 0} {
    report [expr {$forbidden_shapes == 0}] "nothing on $check_forbidden_layers ($forbidden_shapes shapes)"
}

# Supply pins on their layer alone, with vias down into each partition
if {$check_supply_layer ne ""} {
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} { continue }
        set layers {}
        set shapes 0
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                dict incr layers [[$box getTechLayer] getName]
                incr shapes
            }
        }
        report [expr {$shapes > 0 && [dict keys $layers] eq $check_supply_layer}] \
            "supply pin [$bterm getName]: $shapes shapes on [dict keys $layers], expected $check_supply_layer alone"
        set net [$bterm getNet]
        foreach {name quadrant orientation} $check_partitions {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} { continue }
            set box [$inst getBBox]
            set vias 0
            foreach swire [$net getSWires] {
                foreach wire [$swire getWires] {
                    if {![$wire isVia]} { continue }
                    set via [$wire getTechVia]
                    if {$via eq "NULL"} { set via [$wire getBlockVia] }
                    set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
                    if {[lindex $layers 1] ne $check_supply_layer} { continue }
                    if {[$wire xMin] >= [$box xMin] && [$wire xMax] <= [$box xMax] && [$wire yMin] >= [$box yMin] && [$wire yMax] <= [$box yMax]} {
                        incr vias
                    }
                }
            }
            set pin_net [[$inst findITerm [$bterm getName]] getNet]
            report [expr {$vias > 0 && $pin_net ne "NULL" && [$pin_net getName] eq [$net getName]}] \
                "[$net getName] reaches $name through $vias vias from $check_supply_layer"
        }
    }
}

# Routing layers in the flow settings and at the signal pins
set config [open $check_config]
set setting ""
foreach line [split [read $config] \n] {
    regexp {^\s*export\s+MAX_ROUTING_LAYER\s*\??=\s*(\S+)} $line -> setting
}
close $config
report [expr {$setting eq $check_max_routing_layer}] "MAX_ROUTING_LAYER is '$setting', expected $check_max_routing_layer"
set top_level [[$tech findLayer $check_max_routing_layer] getRoutingLevel]
set high_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $check_high_pins} { continue }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} { incr high_pins }
        }
    }
}
report [expr {$high_pins == 0}] "signal pins at or below $check_max_routing_layer ($high_pins above[expr {[llength $check_high_pins] ? ", $check_high_pins excepted" : ""}])"

# Scan: every flop a scan flop, chains from scan_in[i] to scan_out[i]
set plain_flops 0
set scan_flops {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^sg13g2_df} $master_name]} { incr plain_flops }
    if {[regexp {^sg13g2_sdf} $master_name]} { dict set scan_flops [$inst getName] 0 }
}
report [expr {$plain_flops == 0}] "every flop is a scan flop ($plain_flops are not)"

set lengths {}
foreach {chain expected} $check_chain_list {
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    if {$in_port eq "NULL" || [$in_port getNet] eq "NULL"} {
        report 0 "scan chain $chain: scan_in\[$chain\] missing or open"
        continue
    }
    set net [$in_port getNet]
    set length 0
    set end ""
    set clocks {}
    set last ""
    while {1} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            set end "a fork or an open after [expr {$last eq "" ? "scan_in\[$chain\]" : [$last getName]}] ([llength $loads] loads)"
            break
        }
        set load [lindex $loads 0]
        if {![string match odb* $load] && ![string match _* $load]} {
            set end $load
            break
        }
        if {[dict get $scan_flops [$load getName]]} {
            set end "a loop at [$load getName]"
            break
        }
        dict set scan_flops [$load getName] 1
        dict set clocks [source_port [[$load findITerm CLK] getNet]] 1
        incr length
        set last $load
        set net [[$load findITerm Q] getNet]
        if {$net eq "NULL"} {
            set end "an open Q at [$load getName]"
            break
        }
    }
    dict lappend lengths $expected $length
    report [expr {$end eq "scan_out\[$chain\]"}] "scan chain $chain on $expected: $length flops from scan_in\[$chain\] to $end"
    report [expr {[dict keys $clocks] eq $expected}] "scan chain $chain clocked by [dict keys $clocks] alone, expected $expected"
    report [expr {$last ne "" && ![string match $check_first_stage_pattern [$last getName]]}] \
        "scan chain $chain does not end on a synchronizer's first stage"
}
set unchained 0
dict for {name chained} $scan_flops {
    if {!$chained} { incr unchained }
}
report [expr {$unchained == 0}] "every scan flop on a chain ($unchained not)"
dict for {clock clock_lengths} $lengths {
    set longest [tcl::mathfunc::max {*}$clock_lengths]
    set shortest [tcl::mathfunc::min {*}$clock_lengths]
    report [expr {$longest - $shortest <= 1}] "chain lengths on $clock balanced: $shortest to $longest"
}

# Scan enable through a buffer tree
set enable_net [[$block findBTerm scan_en] getNet]
set enable_loads [llength [$enable_net getITerms]]
set unreached 0
foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_sdf} [[$inst getMaster] getName]]} { continue }
    if {[source_port [[$inst findITerm SCE] getNet]] ne "scan_en"} { incr unreached }
}
report [expr {$enable_loads <= 8 && $unreached == 0}] "scan_en drives $enable_loads pins at the port, and every scan enable traces to it ($unreached do not)"

if {$failures > 0} {
    puts "Floorplan check: $failures failed"
    exit 1
}
puts "Floorplan check: all passed"
exit 0
