# H-tree view against the hand-off DEF

set platform $::env(PLATFORM_DIR)
set views $::env(VIEWS_DIR)
set csv_file [expr {[info exists ::env(HTREE_VIEW)] ? $::env(HTREE_VIEW) : "$views/xeng/htree/xeng_htree.csv"}]
set failures 0
proc fail {text} {
    incr ::failures
    puts "FAIL  $text"
}
foreach file [list $csv_file $views/xeng/xeng.def $views/xpart/xpart.lef] {
    if {![file isfile $file] || [file size $file] == 0} {
        puts "FAIL  no view $file"
        exit 1
    }
}

# Read the DEF against the kit and the partition abstract
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach sram {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
    read_lef $platform/lef/$sram.lef
}
read_lef $views/xpart/xpart.lef
read_def $views/xeng/xeng.def
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
proc dbu {value} { expr {round($value * $::dbu)} }
proc um {value} { format %.3f [expr {double($value) / $::dbu}] }
proc box_text {x0 y0 x1 y1} { return "([um $x0], [um $y0]) to ([um $x1], [um $y1])" }

# Read the view strictly
set in [open $csv_file]
set lines [split [string trimright [read $in] \n] \n]
close $in
set header "kind,name,layer,cell,orient,width,x0,y0,x1,y1"
set rows {}
set number 0
set headed 0
foreach line $lines {
    incr number
    if {[string match "#*" $line]} continue
    if {$line eq $header} {
        set headed 1
        continue
    }
    set fields [split $line ,]
    lassign $fields kind name layer cell orient width x0 y0 x1 y1
    set numbers [expr {$kind eq "vias" ? [list $width] : [concat [expr {$kind in {wire corridor} ? [list $width] : {}}] $x0 $y0 $x1 $y1]}]
    if {[llength $fields] != 10 || $kind ni {wire corridor vias buffer tap port} || $name eq ""
        || [llength [lmap value $numbers { if {[string is double -strict $value]} continue; set value }]]} {
        fail "[file tail $csv_file]:$number: cannot read $line"
        continue
    }
    lappend rows [list $number {*}$fields]
}
if {!$headed || ![llength $rows]} {
    fail "[file tail $csv_file] has no header or no rows"
    exit 1
}
puts "htree check: [llength $rows] rows of [file tail $csv_file] against [file tail $views/xeng/xeng.def]"
set tree_nets [lsort -unique [lmap row $rows { if {[lindex $row 1] ni {wire vias}} continue; lindex $row 2 }]]

# Collect each tree net's wide shapes and vias from the DEF
set wide_layers {TopMetal1 TopMetal2}
set shapes {}
set vias {}
proc collect {net_name} {
    set net [$::block findNet $net_name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} { return 0 }
    if {[dict exists $::shapes $net_name]} { return 1 }
    dict set ::shapes $net_name {}
    set iterator [odb::dbWirePathItr]
    $iterator begin [$net getWire]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                set via_name [expr {$via ne "NULL" ? [$via getName] : [[$shape getVia] getName]}]
                dict incr ::vias "$net_name $via_name"
                continue
            }
            set layer_name [[$shape getTechLayer] getName]
            if {$layer_name ni $::wide_layers} continue
            dict lappend ::shapes $net_name [list $layer_name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    return 1
}

# Gather every other shape on the wide layers: supply straps and the wires of nets outside the tree
proc foreign_shapes {} {
    if {[info exists ::foreign]} { return $::foreign }
    set ::foreign {}
    foreach net [$::block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ni $::wide_layers} continue
                lappend ::foreign [list [$net getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        if {[$net getName] in $::tree_nets || [$net getWire] eq "NULL"} continue
        set iterator [odb::dbWirePathItr]
        $iterator begin [$net getWire]
        set path [odb::dbWirePath]
        set path_shape [odb::dbWirePathShape]
        while {[$iterator getNextPath $path]} {
            while {[$iterator getNextShape $path_shape]} {
                set shape [odb::dbWirePathShape_shape_get $path_shape]
                if {[$shape isVia] || [[$shape getTechLayer] getName] ni $::wide_layers} continue
                lappend ::foreign [list [$net getName] [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    return $::foreign
}

# Merge a net's pieces on one layer and centre line into runs along the wire
proc runs {net_name layer_name direction low high} {
    set pieces {}
    foreach shape [dict get $::shapes $net_name] {
        lassign $shape layer x0 y0 x1 y1
        if {$layer ne $layer_name} continue
        if {$direction eq "H" && $y0 == $low && $y1 == $high} { lappend pieces [list $x0 $x1] }
        if {$direction eq "V" && $x0 == $low && $x1 == $high} { lappend pieces [list $y0 $y1] }
    }
    set merged {}
    foreach piece [lsort -integer -index 0 $pieces] {
        lassign $piece start end
        if {[llength $merged] && $start <= [lindex $merged end 1]} {
            lset merged end 1 [expr {max([lindex $merged end 1], $end)}]
        } else {
            lappend merged [list $start $end]
        }
    }
    return $merged
}

# Check each row against the layout
set wire_boxes {}
set counted {}
set cells {}
set taps {}
set ports {}
set last_wire {}
set checked 0
foreach row $rows {
    lassign $row number kind name layer cell orient width x0 y0 x1 y1
    set where "[file tail $csv_file]:$number $kind $name"
    switch $kind {
        wire {
            if {![collect $name]} {
                fail "$where: no routed net $name in the DEF"
                continue
            }
            lassign [list [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]] bx0 by0 bx1 by1
            if {$bx1 - $bx0 >= $by1 - $by0} {
                lassign [list H $by0 $by1 $bx0 $bx1] direction low high start end
            } else {
                lassign [list V $bx0 $bx1 $by0 $by1] direction low high start end
            }
            if {[dbu $width] != $high - $low} {
                fail "$where: width $width um, but the box is [um [expr {$high - $low}]] um across"
            }
            if {[list $start $end] ni [runs $name $layer $direction $low $high]} {
                fail "$where: no $layer run of $name covers exactly [box_text $bx0 $by0 $bx1 $by1] at $width um wide"
            }
            dict lappend wire_boxes "$name $layer" [list $bx0 $by0 $bx1 $by1]
            set last_wire [list $name $layer $bx0 $by0 $bx1 $by1]
        }
        corridor {
            set spacing [[$tech findLayer $layer] getSpacing]
            lassign $last_wire wire_net wire_layer wx0 wy0 wx1 wy1
            set grown [list [expr {$wx0 - $spacing}] [expr {$wy0 - $spacing}] [expr {$wx1 + $spacing}] [expr {$wy1 + $spacing}]]
            if {$wire_net ne $name || $wire_layer ne $layer || $grown ne [list [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]} {
                fail "$where: not the wire above grown by the $layer spacing of [um $spacing] um"
            }
            set entering {}
            foreach shape [foreign_shapes] {
                lassign $shape other other_layer fx0 fy0 fx1 fy1
                if {$other_layer eq $layer && $fx0 < [dbu $x1] && $fx1 > [dbu $x0] && $fy0 < [dbu $y1] && $fy1 > [dbu $y0]} {
                    lappend entering "$other [box_text $fx0 $fy0 $fx1 $fy1]"
                }
            }
            if {[llength $entering]} { fail "$where: [llength $entering] shapes of other nets enter it: [lrange $entering 0 2]" }
        }
        vias {
            if {![collect $name]} {
                fail "$where: no routed net $name in the DEF"
                continue
            }
            set found [expr {[dict exists $vias "$name $layer"] ? [dict get $vias "$name $layer"] : 0}]
            if {$found != $width} { fail "$where: $width $layer vias in the view, $found in the DEF" }
            dict set counted "$name $layer" 1
        }
        buffer {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                fail "$where: no instance $name in the DEF"
                continue
            }
            set box [$inst getBBox]
            set found [list [[$inst getMaster] getName] [$inst getOrient] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            if {$found ne [list $cell $orient [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]} {
                fail "$where: DEF has [lindex $found 0] [lindex $found 1] at [box_text {*}[lrange $found 2 end]]"
            }
            dict set cells $name 1
        }
        tap {
            lassign [split $name /] inst_name pin_name
            set inst [$block findInst $inst_name]
            set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $pin_name]}]
            if {$iterm eq "NULL"} {
                fail "$where: no pin $name in the DEF"
                continue
            }
            set box [$iterm getBBox]
            set found [list [[$inst getMaster] getName] [$inst getOrient] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            if {$found ne [list $cell $orient [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]} {
                fail "$where: DEF has [lindex $found 0] [lindex $found 1] with the pin at [box_text {*}[lrange $found 2 end]]"
            }
            set layers [lsort -unique [lmap mpin [[$iterm getMTerm] getMPins] { lmap geometry [$mpin getGeometry] {
                [$geometry getTechLayer] getName } }]]
            if {$layer ni [join $layers]} { fail "$where: the pin has no $layer shape, only [join $layers]" }
            dict set taps $inst_name 1
        }
        port {
            set bterm [$block findBTerm $name]
            set boxes {}
            if {$bterm ne "NULL"} {
                foreach bpin [$bterm getBPins] {
                    foreach box [$bpin getBoxes] {
                        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    }
                }
            }
            if {[list $layer [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]] ni $boxes} {
                fail "$where: the DEF's $name pin has no $layer shape at [box_text [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]"
            }
            dict set ports $name [llength $boxes]
        }
    }
    incr checked
}

# Check that the view leaves nothing of the tree out
dict for {net_name net_shapes} $shapes {
    foreach shape $net_shapes {
        lassign $shape layer sx0 sy0 sx1 sy1
        set inside 0
        if {[dict exists $wire_boxes "$net_name $layer"]} {
            foreach box [dict get $wire_boxes "$net_name $layer"] {
                lassign $box bx0 by0 bx1 by1
                if {$sx0 >= $bx0 && $sy0 >= $by0 && $sx1 <= $bx1 && $sy1 <= $by1} { set inside 1 }
            }
        }
        if {!$inside} { fail "$net_name has a $layer shape at [box_text $sx0 $sy0 $sx1 $sy1] outside every wire row" }
    }
    foreach net_via [dict keys $vias] {
        if {[lindex $net_via 0] eq $net_name && ![dict exists $counted $net_via]} { fail "no vias row for $net_via" }
    }
    foreach iterm [[$block findNet $net_name] getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getType] ne "BLOCK" && ![dict exists $cells [$inst getName]]} {
            fail "no buffer row for [$inst getName] on $net_name"
        }
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "xpart" && ![dict exists $taps [$inst getName]]} {
        fail "no tap row for [$inst getName]"
    }
}
dict for {name count} $ports {
    set rows_of_port [llength [lsearch -all -exact [lmap row $rows {lrange $row 1 2}] [list port $name]]]
    if {$count != $rows_of_port} { fail "port $name has $count pin shapes in the DEF, $rows_of_port rows in the view" }
}
if {[dict size $ports] == 0} { fail "no port row" }

puts [format "htree check: %d rows checked, %d nets, %d wide shapes, %d via kinds, %d cells, %d taps, %d other wide shapes, %d failed" \
    $checked [dict size $shapes] [llength [join [dict values $shapes]]] [dict size $vias] [dict size $cells] \
    [dict size $taps] [llength [foreign_shapes]] $failures]
exit [expr {$failures > 0}]
