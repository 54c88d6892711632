# H-tree geometry of the routed top

set out_file $::env(HTREE_VIEW)
set db_file $::env(ODB_FILE)
read_db $db_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { format %.3f [expr {double($value) / $::dbu}] }

set out [open $out_file w]
puts $out "# H-tree view of [$block getName], written by scripts/htree_view.tcl from [file tail $db_file]"
puts $out "# Units um. A corridor is a wire on TopMetal1 or TopMetal2 grown by the layer's spacing, which no other shape may enter."
puts $out "kind,name,layer,cell,orient,width,x0,y0,x1,y1"
proc row {kind name layer cell orient width x0 y0 x1 y1} {
    puts $::out [join [list $kind $name $layer $cell $orient $width $x0 $y0 $x1 $y1] ,]
}

# Collect the tree nets, routed as ordinary wires after the detailed route
set tree_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    if {[$net getName] ni {clk clk_trunk clk_junction clk_tap_west clk_tap_east}} continue
    lappend tree_nets $net
}
if {[llength $tree_nets] != 5} {
    puts "Error: expected 5 H-tree nets, found [llength $tree_nets]"
    exit 1
}

# Gather the wide shapes by net, layer, direction, centre line and width
set wide_layers {TopMetal1 TopMetal2}
set segments [dict create]
set via_counts [dict create]
foreach net $tree_nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        puts "Error: [$net getName] has no routed wire"
        exit 1
    }
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    set shape [odb::dbShape]
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via_name [[$shape getTechVia] getName]
            dict incr via_counts "[$net getName] $via_name"
            continue
        }
        set layer_name [[$shape getTechLayer] getName]
        if {$layer_name ni $wide_layers} continue
        set x0 [$shape xMin]
        set y0 [$shape yMin]
        set x1 [$shape xMax]
        set y1 [$shape yMax]
        if {$x1 - $x0 >= $y1 - $y0} {
            set key [list [$net getName] $layer_name H $y0 $y1]
            dict lappend segments $key [list $x0 $x1]
        } else {
            set key [list [$net getName] $layer_name V $x0 $x1]
            dict lappend segments $key [list $y0 $y1]
        }
    }
}

# Write each run of touching pieces as one segment, and its corridor
set corridor_count 0
dict for {key pieces} $segments {
    lassign $key net_name layer_name direction low high
    set layer [$tech findLayer $layer_name]
    set spacing [$layer getSpacing]
    set runs {}
    foreach piece [lsort -integer -index 0 $pieces] {
        lassign $piece start end
        if {[llength $runs] && $start <= [lindex $runs end 1]} {
            lset runs end 1 [expr {max([lindex $runs end 1], $end)}]
        } else {
            lappend runs [list $start $end]
        }
    }
    foreach run $runs {
        lassign $run start end
        if {$direction eq "H"} {
            set box [list $start $low $end $high]
        } else {
            set box [list $low $start $high $end]
        }
        lassign $box x0 y0 x1 y1
        set width [um [expr {$high - $low}]]
        row wire $net_name $layer_name "" "" $width [um $x0] [um $y0] [um $x1] [um $y1]
        row corridor $net_name $layer_name "" "" $width [um [expr {$x0 - $spacing}]] [um [expr {$y0 - $spacing}]] \
            [um [expr {$x1 + $spacing}]] [um [expr {$y1 + $spacing}]]
        incr corridor_count
    }
}

# Write the via counts of each net
dict for {key count} $via_counts {
    lassign $key net_name via_name
    row vias $net_name $via_name "" "" $count "" "" "" ""
}

# Write the buffers and the diode on the tree nets, each with its site and orientation
set tree_cells {}
foreach net $tree_nets {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getType] eq "BLOCK"} continue
        if {$inst ni $tree_cells} { lappend tree_cells $inst }
    }
}
set buffer_count 0
foreach inst $tree_cells {
    set box [$inst getBBox]
    row buffer [$inst getName] "" [[$inst getMaster] getName] [$inst getOrient] "" \
        [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
    incr buffer_count
}

# Write the taps, each partition's clock pin
set tap_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "xpart"} continue
    set iterm [$inst findITerm clk]
    set box [$iterm getBBox]
    row tap [$inst getName]/clk Metal5 xpart [$inst getOrient] "" \
        [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
    incr tap_count
}

# Write the clock port
foreach bpin [[$block findBTerm clk] getBPins] {
    foreach box [$bpin getBoxes] {
        row port clk [[$box getTechLayer] getName] "" "" "" [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
    }
}
close $out

puts "htree view: $corridor_count wide segments, $buffer_count cells, $tap_count taps in $out_file"
if {$corridor_count == 0 || $buffer_count == 0 || $tap_count != 4} {
    puts "Error: the H-tree view is incomplete"
    exit 1
}
