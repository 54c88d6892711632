# Clock H-tree of the top

# The flow sources this inside a procedure, so share these with the procedures below
global block tech dbu master cell_width cell_height patch jog stub wide

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
proc dbu {value} { expr {round($value * $::dbu)} }
proc um {value} { expr {double($value) / $::dbu} }

# Find the partitions and their clock pins
set taps {}
set partition_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "xpart"} continue
    set box [[$inst findITerm clk] getBBox]
    dict set taps [$inst getName] [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
    dict set partition_boxes [$inst getName] [$inst getBBox]
}
if {[dict size $taps] != 4} {
    puts "Error: expected four partitions, found [dict size $taps]"
    exit 1
}

# Take the spine and the channel from the gaps between the partitions
set spine_low 0
set spine_high 1e12
set channel_low 0
set channel_high 1e12
set die [$block getDieArea]
set die_x [um [expr {([$die xMin] + [$die xMax]) / 2}]]
set die_y [um [expr {([$die yMin] + [$die yMax]) / 2}]]
dict for {name box} $partition_boxes {
    if {[um [$box xMax]] <= $die_x} {
        set spine_low [expr {max($spine_low, [um [$box xMax]])}]
    } else {
        set spine_high [expr {min($spine_high, [um [$box xMin]])}]
    }
    if {[um [$box yMax]] <= $die_y} {
        set channel_low [expr {max($channel_low, [um [$box yMax]])}]
    } else {
        set channel_high [expr {min($channel_high, [um [$box yMin]])}]
    }
}
set centre_x [expr {($spine_low + $spine_high) / 2}]
set centre_y [expr {($channel_low + $channel_high) / 2}]
puts [format "htree: spine %.2f to %.2f um, channel %.2f to %.2f um, centre (%.2f, %.2f)" \
    $spine_low $spine_high $channel_low $channel_high $centre_x $centre_y]

# Pair the taps into the two centre columns
set west_taps {}
set east_taps {}
dict for {name point} $taps {
    if {[lindex $point 0] < $centre_x} { lappend west_taps $name } else { lappend east_taps $name }
}
set west_x [lindex [dict get $taps [lindex $west_taps 0]] 0]
set east_x [lindex [dict get $taps [lindex $east_taps 0]] 0]
foreach name [dict keys $taps] {
    set x [lindex [dict get $taps $name] 0]
    if {abs($x - $west_x) > 0.01 && abs($x - $east_x) > 0.01} {
        puts "Error: the clock pin of $name is off both centre columns"
        exit 1
    }
    puts [format "htree: tap %s at (%.2f, %.2f)" $name {*}[dict get $taps $name]]
}
if {abs(($west_x + $east_x) / 2 - $centre_x) > 0.01} {
    puts "Error: the centre columns stand unevenly about the spine"
    exit 1
}

# Wire widths and offsets. The trunk runs 8 um east of the spine's centre line, so that the
# junction's output can meet the cross bar exactly at the centre, and each branch buffer's
# input meets the bar 8 um inside its tap line.
set trunk_offset 8.0
set trunk_x [expr {$centre_x + $trunk_offset}]
set wide 4.0
set stub 2.0
set jog 0.62
set patch 0.48
set buffer_cell sg13g2_buf_16
set master [[ord::get_db] findMaster $buffer_cell]
set cell_width [um [$master getWidth]]
set cell_height [um [$master getHeight]]

# Find the row that holds a point
proc row_at {x y} {
    foreach row [$::block getRows] {
        set box [$row getBBox]
        if {[um [$box xMin]] <= $x && $x + $::cell_width <= [um [$box xMax]] &&
            [um [$box yMin]] <= $y && $y < [um [$box yMax]]} {
            return $row
        }
    }
    puts [format "Error: no row at (%.2f, %.2f)" $x $y]
    exit 1
}

# Place one H-tree buffer with an output bar, 3.96 um in from the cell's edge, on the site
# nearest the target column. A flipped buffer has its input on the west side.
proc place_buffer {name x_target y flipped} {
    set row [row_at $x_target $y]
    set box [$row getBBox]
    set site [um [[$row getSite] getWidth]]
    set bar [expr {$flipped ? $::cell_width - 3.96 : 3.96}]
    set x [expr {[um [$box xMin]] + round(($x_target - $bar - [um [$box xMin]]) / $site) * $site}]
    set orient [$row getOrient]
    if {$flipped} { set orient [expr {$orient eq "R0" ? "MY" : "R180"}] }
    set inst [odb::dbInst_create $::block $::master $name]
    $inst setOrient $orient
    $inst setLocation [dbu $x] [$box yMin]
    $inst setPlacementStatus FIRM
    $inst setSourceType TIMING
    puts [format "htree: %s at (%.2f, %.2f) %s" $name $x [um [$box yMin]] $orient]
    return $inst
}

# Find the point on a pin where a via stack fits, nearest the target column
proc pin_point {inst pin_name x_target} {
    set transform [$inst getTransform]
    set mterm [[$inst getMaster] findMTerm $pin_name]
    set best {}
    foreach mpin [$mterm getMPins] {
        foreach geometry [$mpin getGeometry] {
            set rect [odb::Rect [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]]
            $transform apply $rect
            if {[$rect dx] < [dbu 0.26] || [$rect dy] < [dbu 0.33]} continue
            set x [um [expr {([$rect xMin] + [$rect xMax]) / 2}]]
            set distance [expr {abs($x - $x_target)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $x [um [$rect yMin]] [um [$rect yMax]]]
            }
        }
    }
    lassign $best distance x y_low y_high
    # Take the input pin's height, so that both jogs of a buffer run on one line
    set inst_box [$inst getBBox]
    set in_y [expr {[$inst getOrient] in {R0 MY} ? 1.685 : $::cell_height - 1.685}]
    set y [expr {max($y_low + 0.15, min($y_high - 0.15, [um [$inst_box yMin]] + $in_y))}]
    return [list [expr {round($x * 200) / 200.0}] [expr {round($y * 200) / 200.0}]]
}

# Draw rectangles and vias of a tree net
proc draw_box {net layer x0 y0 x1 y1} {
    set swire [lindex [$net getSWires] 0]
    odb::dbSBox_create $swire [$::tech findLayer $layer] [dbu [expr {min($x0, $x1)}]] [dbu [expr {min($y0, $y1)}]] \
        [dbu [expr {max($x0, $x1)}]] [dbu [expr {max($y0, $y1)}]] STRIPE
}
proc draw_via {net via x y} {
    set swire [lindex [$net getSWires] 0]
    odb::dbSBox_create $swire [$::tech findVia $via] [dbu $x] [dbu $y] STRIPE
}
proc draw_wire {net layer x0 y0 x1 y1 width} {
    set half [expr {$width / 2}]
    if {$x0 == $x1} {
        draw_box $net $layer [expr {$x0 - $half}] [expr {min($y0, $y1) - $half}] [expr {$x0 + $half}] [expr {max($y0, $y1) + $half}]
    } else {
        draw_box $net $layer [expr {min($x0, $x1) - $half}] [expr {$y0 - $half}] [expr {max($x0, $x1) + $half}] [expr {$y0 + $half}]
    }
}

# Join a buffer pin to a point on TopMetal1 or TopMetal2: vias up to Metal5 on the pin,
# a Metal5 jog to the column, TopVia1, and a TopMetal1 stub up or down to the point
proc join_pin {net inst pin_name x y layer} {
    lassign [pin_point $inst $pin_name $x] pin_x pin_y
    draw_via $net Via1_YY $pin_x $pin_y
    draw_via $net Via2_YY $pin_x $pin_y
    draw_via $net Via3_YY $pin_x $pin_y
    draw_via $net Via4_YY $pin_x $pin_y
    set half [expr {$::patch / 2}]
    foreach patch_layer {Metal2 Metal3 Metal4} {
        draw_box $net $patch_layer [expr {$pin_x - $half}] [expr {$pin_y - $half}] [expr {$pin_x + $half}] [expr {$pin_y + $half}]
    }
    draw_wire $net Metal5 $pin_x $pin_y $x $pin_y $::jog
    draw_via $net TopVia1EWNS $x $pin_y
    if {abs($y - $pin_y) > 0.001} {
        draw_wire $net TopMetal1 $x $pin_y $x $y $::stub
    }
    if {$layer eq "TopMetal2"} {
        draw_via $net TopVia2EWNS $x $y
    }
    [$inst findITerm $pin_name] connect $net
}

# Make a tree net special, so that the router leaves its wide wires alone. A net takes no
# buffer's name, since a netlist reader may not hold a net and a cell of one name.
proc tree_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { set net [odb::dbNet_create $::block $name] }
    $net setSigType CLOCK
    $net setSpecial
    odb::dbSWire_create $net ROUTED
    return $net
}

# Gather the sinks of clk before the tree takes it over, the clock gates apart, since the
# tree builder does not balance the branches behind them against the rest
set clk_net [$block findNet clk]
set top_sinks {}
set gate_sinks {}
foreach iterm [$clk_net getITerms] {
    set master_name [[[$iterm getInst] getMaster] getName]
    if {$master_name eq "xpart"} continue
    if {[string match *lgcp* $master_name]} { lappend gate_sinks $iterm } else { lappend top_sinks $iterm }
}
puts "htree: [llength $top_sinks] top-level sinks and [llength $gate_sinks] clock gates on clk"
foreach iterm [$clk_net getITerms] { $iterm disconnect }

# Place the trunk buffer in the spine's third row, clear of the south pins, the junction and
# the two top roots at the centre, and a branch buffer in each centre column
set trunk_buffer [place_buffer clk_htree_trunk $trunk_x [expr {2.5 * $cell_height}] 0]
set junction_buffer [place_buffer clk_htree_junction $centre_x $centre_y 0]
set root_x [expr {$centre_x + $cell_width + 2 * $trunk_offset}]
set root_buffer [place_buffer clk_htree_top $root_x $centre_y 0]
set gate_x [expr {$root_x + $cell_width + 2 * $trunk_offset}]
set gate_buffer [place_buffer clk_htree_gates $gate_x $centre_y 0]
set west_buffer [place_buffer clk_htree_west $west_x $centre_y 0]
set east_buffer [place_buffer clk_htree_east $east_x $centre_y 1]

# Pin to trunk buffer on TopMetal2 along the south edge
set clk_pin [lindex [[$block findBTerm clk] getBPins] 0]
set pin_box [$clk_pin getBBox]
set pin_x [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set pin_y [um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
tree_net clk
set in_x [lindex [pin_point $trunk_buffer A $trunk_x] 0]
draw_wire $clk_net TopMetal2 $pin_x $pin_y $in_x $pin_y $wide
join_pin $clk_net $trunk_buffer A $in_x $pin_y TopMetal2

# The 1.3 mm of TopMetal2 from the pin breaks the antenna rule at the trunk buffer's input,
# and the router repairs no special net: put a diode in the row below, under the stub
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_row [row_at $in_x [expr {1.5 * $cell_height}]]
set row_box [$diode_row getBBox]
set site [um [[$diode_row getSite] getWidth]]
set diode_x [expr {[um [$row_box xMin]] + round(($in_x - 0.7 - [um [$row_box xMin]]) / $site) * $site}]
set diode [odb::dbInst_create $block $diode_master clk_htree_diode]
$diode setOrient [$diode_row getOrient]
$diode setLocation [dbu $diode_x] [$row_box yMin]
$diode setPlacementStatus FIRM
join_pin $clk_net $diode A $in_x $pin_y TopMetal1
puts [format "htree: clk_htree_diode at (%.2f, %.2f)" $diode_x [um [$row_box yMin]]]

# Trunk north on TopMetal1 to the junction
set trunk_net [tree_net clk_trunk]
set trunk_low [lindex [pin_point $trunk_buffer X $trunk_x] 1]
set trunk_high [lindex [pin_point $junction_buffer A $trunk_x] 1]
join_pin $trunk_net $trunk_buffer X $trunk_x $trunk_low TopMetal1
join_pin $trunk_net $junction_buffer A $trunk_x $trunk_high TopMetal1
draw_wire $trunk_net TopMetal1 $trunk_x $trunk_low $trunk_x $trunk_high $wide

# Cross bar on TopMetal2 from the junction to both branch buffers and the top's root
set junction_net [tree_net clk_junction]
set bar_y [lindex [pin_point $junction_buffer X $centre_x] 1]
join_pin $junction_net $junction_buffer X $centre_x $bar_y TopMetal2
set bar_west [expr {$west_x + $trunk_offset}]
set bar_east [expr {$east_x - $trunk_offset}]
join_pin $junction_net $west_buffer A $bar_west $bar_y TopMetal2
join_pin $junction_net $east_buffer A $bar_east $bar_y TopMetal2
set root_in [lindex [pin_point $root_buffer A $root_x] 0]
join_pin $junction_net $root_buffer A $root_in $bar_y TopMetal2
set gate_in [lindex [pin_point $gate_buffer A $gate_x] 0]
join_pin $junction_net $gate_buffer A $gate_in $bar_y TopMetal2
draw_wire $junction_net TopMetal2 $bar_west $bar_y $bar_east $bar_y $wide
puts [format "htree: cross bar at y %.2f from %.2f to %.2f, junction at %.2f" $bar_y $bar_west $bar_east $centre_x]

# Tap lines on TopMetal1 down the centre columns, through the corridor in each partition's grid
foreach {side buffer column names} [list west $west_buffer $west_x $west_taps east $east_buffer $east_x $east_taps] {
    set tap_net [tree_net clk_tap_$side]
    set out_y [lindex [pin_point $buffer X $column] 1]
    join_pin $tap_net $buffer X $column $out_y TopMetal1
    set low $out_y
    set high $out_y
    foreach name $names {
        lassign [dict get $taps $name] x y
        draw_via $tap_net TopVia1EWNS $x $y
        [[$block findInst $name] findITerm clk] connect $tap_net
        set low [expr {min($low, $y)}]
        set high [expr {max($high, $y)}]
    }
    draw_wire $tap_net TopMetal1 $column $low $column $high $wide
    puts [format "htree: %s tap line at x %.2f from %.2f to %.2f" $side $column $low $high]
}

# Hang the top's own sinks on one root buffer and the clock gates on another, for the tree
# builder to build the trees below them
set top_net [odb::dbNet_create $block clk_top]
$top_net setSigType CLOCK
[$root_buffer findITerm X] connect $top_net
foreach iterm $top_sinks { $iterm connect $top_net }
set gate_net [odb::dbNet_create $block clk_gates]
$gate_net setSigType CLOCK
[$gate_buffer findITerm X] connect $gate_net
foreach iterm $gate_sinks { $iterm connect $gate_net }

# Supplies of the new buffers, and room for them in the rows
global_connect
detailed_placement

# List the nets that the tree builder takes: the top's root, the nets behind its clock
# gates, and hclk. The stock clock-tree step reads CTS_ARGS after this hook.
set tree_nets [list clk_top]
foreach iterm $gate_sinks {
    set gated [[[$iterm getInst] findITerm GCLK] getNet]
    if {$gated ne "NULL"} { lappend tree_nets [$gated getName] }
}
set hclk_net [[$block findBTerm hclk] getNet]
lappend tree_nets [$hclk_net getName]
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets $tree_nets]]
puts "htree: tree builder takes $tree_nets"
