# H-tree as ordinary wires after detailed routing

# The H-tree is drawn as special wires, so that the router leaves it alone, but extraction
# reads only ordinary wires. Once routing is done, rewrite each tree net's special wires as
# an ordinary wire tree of the same shapes: wide segments under non-default rules, the via
# stacks' patches as rectangles. The shapes are compared before the special wires go.
# The flow sources this inside a procedure, so share these with the procedures below
global block tech htree_rules

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set htree_rules [dict create]

# Layer rule for a width, one non-default rule a width
proc width_rule {layer width} {
    if {$width == [$layer getWidth]} { return "" }
    set key "[$layer getName] $width"
    if {[dict exists $::htree_rules $key]} { return [dict get $::htree_rules $key] }
    set name "htree_$width"
    set rule [$::block findNonDefaultRule $name]
    if {$rule eq "NULL"} { set rule [odb::dbTechNonDefaultRule_create $::block $name] }
    # A rewritten database already holds the rule, as after an ECO
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule eq "NULL"} {
        set layer_rule [odb::dbTechLayerRule_create $rule $layer]
        $layer_rule setWidth $width
        $layer_rule setSpacing [$layer getSpacing]
    }
    dict set ::htree_rules $key $layer_rule
    return $layer_rule
}

proc box_key {layer_name x0 y0 x1 y1} { return "$layer_name $x0 $y0 $x1 $y1" }

proc rewrite_net {net} {
    set name [$net getName]

    # Read the special shapes: segments, vias and square patches
    set nodes [dict create]
    set segments {}
    set vias {}
    set patches [dict create]
    set before {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                lassign [$box getViaXY] x y
                lappend vias [list $via $x $y]
                dict set nodes "[[$via getBottomLayer] getName] $x $y" 1
                dict set nodes "[[$via getTopLayer] getName] $x $y" 1
                lappend before [box_key [$via getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                continue
            }
            set layer [$box getTechLayer]
            set layer_name [$layer getName]
            lappend before [box_key $layer_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            set dx [$box getDX]
            set dy [$box getDY]
            set cx [expr {([$box xMin] + [$box xMax]) / 2}]
            set cy [expr {([$box yMin] + [$box yMax]) / 2}]
            if {$dx == $dy} {
                dict set nodes "$layer_name $cx $cy" 1
                dict lappend patches "$layer_name $cx $cy" [expr {$dx / 2}]
            } elseif {$dx > $dy} {
                set half [expr {$dy / 2}]
                set x0 [expr {[$box xMin] + $half}]
                set x1 [expr {[$box xMax] - $half}]
                lappend segments [list $layer H $cy $x0 $x1 $dy]
                dict set nodes "$layer_name $x0 $cy" 1
                dict set nodes "$layer_name $x1 $cy" 1
            } else {
                set half [expr {$dx / 2}]
                set y0 [expr {[$box yMin] + $half}]
                set y1 [expr {[$box yMax] - $half}]
                lappend segments [list $layer V $cx $y0 $y1 $dx]
                dict set nodes "$layer_name $cx $y0" 1
                dict set nodes "$layer_name $cx $y1" 1
            }
        }
    }

    # Split each segment at every node on its centre line, and join nodes by edges
    set edges [dict create]
    set adjacent [dict create]
    proc add_edge {edges_var adjacent_var a b data} {
        upvar $edges_var edges $adjacent_var adjacent
        set key [lsort [list $a $b]]
        if {[dict exists $edges $key]} return
        dict set edges $key $data
        dict lappend adjacent $a $key
        dict lappend adjacent $b $key
    }
    foreach segment $segments {
        lassign $segment layer direction line low high width
        set layer_name [$layer getName]
        set stops {}
        foreach node [dict keys $nodes] {
            lassign $node node_layer x y
            if {$node_layer ne $layer_name} continue
            if {$direction eq "H" && $y == $line && $x >= $low && $x <= $high} { lappend stops $x }
            if {$direction eq "V" && $x == $line && $y >= $low && $y <= $high} { lappend stops $y }
        }
        set stops [lsort -integer -unique $stops]
        for {set i 1} {$i < [llength $stops]} {incr i} {
            set s0 [lindex $stops [expr {$i - 1}]]
            set s1 [lindex $stops $i]
            if {$direction eq "H"} {
                set a "$layer_name $s0 $line"
                set b "$layer_name $s1 $line"
            } else {
                set a "$layer_name $line $s0"
                set b "$layer_name $line $s1"
            }
            add_edge edges adjacent $a $b [list wire $layer $width]
        }
    }
    foreach entry $vias {
        lassign $entry via x y
        add_edge edges adjacent "[[$via getBottomLayer] getName] $x $y" "[[$via getTopLayer] getName] $x $y" [list via $via]
    }

    # Start at the driver: the node inside the output pin, or inside the port
    set root ""
    set driver_boxes {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            foreach mpin [[$iterm getMTerm] getMPins] {
                foreach geometry [$mpin getGeometry] {
                    set rect [odb::Rect [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]]
                    [[$iterm getInst] getTransform] apply $rect
                    lappend driver_boxes [list [[$geometry getTechLayer] getName] $rect]
                }
            }
        }
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend driver_boxes [list [[$box getTechLayer] getName] [$box getBox]]
            }
        }
    }
    foreach node [dict keys $nodes] {
        lassign $node layer_name x y
        foreach entry $driver_boxes {
            lassign $entry box_layer rect
            if {$box_layer eq $layer_name && [$rect xMin] <= $x && $x <= [$rect xMax] &&
                [$rect yMin] <= $y && $y <= [$rect yMax]} {
                set root $node
            }
        }
    }
    if {$root eq ""} {
        error "htree wires: no shape of $name starts at its driver"
    }

    # Write the tree from the driver: each edge a branch from the junction at its near end
    foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
    $net clearSpecial
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    lassign $root layer_name x y
    $encoder newPath [$::tech findLayer $layer_name] FIXED
    set junctions [dict create $root [$encoder addPoint $x $y]]
    foreach half [expr {[dict exists $patches $root] ? [dict get $patches $root] : {}}] {
        $encoder addRect -$half -$half $half $half
    }
    set used [dict create]
    set stack [list $root]
    set loops 0
    while {[llength $stack]} {
        set node [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        foreach key [expr {[dict exists $adjacent $node] ? [dict get $adjacent $node] : {}}] {
            if {[dict exists $used $key]} continue
            dict set used $key 1
            set other [expr {[lindex $key 0] eq $node ? [lindex $key 1] : [lindex $key 0]}]
            if {[dict exists $junctions $other]} {
                incr loops
                continue
            }
            lassign $other other_layer other_x other_y
            set data [dict get $edges $key]
            if {[lindex $data 0] eq "wire"} {
                set rule [width_rule [lindex $data 1] [lindex $data 2]]
                if {$rule eq ""} {
                    $encoder newPath [dict get $junctions $node] FIXED
                } else {
                    $encoder newPath [dict get $junctions $node] FIXED $rule
                }
                dict set junctions $other [$encoder addPoint $other_x $other_y]
            } else {
                $encoder newPath [dict get $junctions $node] FIXED
                dict set junctions $other [$encoder addTechVia [lindex $data 1]]
            }
            foreach half [expr {[dict exists $patches $other] ? [dict get $patches $other] : {}}] {
                $encoder addRect -$half -$half $half $half
            }
            lappend stack $other
        }
    }
    $encoder end
    if {[dict size $junctions] != [dict size $nodes]} {
        error "htree wires: $name reaches [dict size $junctions] of its [dict size $nodes] points"
    }

    # Compare the shapes: each new shape lies inside an old one of its layer, and the new
    # pieces of each old shape cover it end to end
    set after {}
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    set shape [odb::dbShape]
    while {[$iterator next $shape]} {
        set kind [expr {[$shape isVia] ? [[$shape getTechVia] getName] : [[$shape getTechLayer] getName]}]
        lappend after [box_key $kind [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
    set before [lsort -unique $before]
    set after [lsort -unique $after]
    set stray 0
    foreach new_shape $after {
        lassign $new_shape kind x0 y0 x1 y1
        set inside 0
        foreach old_shape $before {
            lassign $old_shape old_kind ox0 oy0 ox1 oy1
            if {$old_kind eq $kind && $x0 >= $ox0 && $y0 >= $oy0 && $x1 <= $ox1 && $y1 <= $oy1} {
                set inside 1
                break
            }
        }
        if {!$inside} {
            incr stray
            puts "htree wires: $name gained $new_shape"
        }
    }
    set uncovered 0
    foreach old_shape $before {
        lassign $old_shape kind ox0 oy0 ox1 oy1
        set horizontal [expr {$ox1 - $ox0 >= $oy1 - $oy0}]
        set pieces {}
        foreach new_shape $after {
            lassign $new_shape new_kind x0 y0 x1 y1
            if {$new_kind ne $kind || $x0 < $ox0 || $y0 < $oy0 || $x1 > $ox1 || $y1 > $oy1} continue
            if {$horizontal && $y0 == $oy0 && $y1 == $oy1} { lappend pieces [list $x0 $x1] }
            if {!$horizontal && $x0 == $ox0 && $x1 == $ox1} { lappend pieces [list $y0 $y1] }
        }
        set reach [expr {$horizontal ? $ox0 : $oy0}]
        foreach piece [lsort -integer -index 0 $pieces] {
            lassign $piece low high
            if {$low > $reach} break
            set reach [expr {max($reach, $high)}]
        }
        if {$reach < ($horizontal ? $ox1 : $oy1)} {
            incr uncovered
            puts "htree wires: $name lost part of $old_shape"
        }
    }
    if {$stray || $uncovered} {
        error "htree wires: $name gained $stray shapes and lost $uncovered"
    }
    puts [format "htree wires: %s, %d special shapes as %d wire shapes, %d points, %d loops" \
        $name [llength $before] [llength $after] [dict size $nodes] $loops]
}

set count 0
foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getSigType] ne "CLOCK" || ![string match clk* [$net getName]]} continue
    rewrite_net $net
    incr count
}
if {$count != 5} {
    error "htree wires: expected 5 tree nets, rewrote $count"
}
