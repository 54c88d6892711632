# Port registers beside their SRAM pins

# Place each register that meets an SRAM pin in the rows next to that pin, ordered as the
# pins, and hold them firm through global placement. Left to the placer, they stood a median
# of 28 to 74 um from their pins, and hold repair then took 1,115 buffers against 956.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width [expr {round(0.48 * $dbu)}]
set row_height [expr {round(3.78 * $dbu)}]
set keepout [expr {round(3.78 * $dbu)}]

# Row orientation by row origin
set row_orient {}
foreach row [$block getRows] {
    lassign [$row getOrigin] row_x row_y
    dict set row_orient $row_y [$row getOrient]
}

set pinned 0
set seen {}
foreach sram [$block getInsts] {
    if {[[$sram getMaster] getType] ne "BLOCK"} { continue }
    set sram_box [$sram getBBox]

    # Registers on the SRAM's signal pins, by pin position
    set cells {}
    foreach iterm [$sram getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 4} { continue }
        lassign [$iterm getAvgXY] found pin_x pin_y
        if {!$found} { continue }
        foreach other [$net getITerms] {
            set inst [$other getInst]
            if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} { continue }
            if {[dict exists $seen [$inst getName]]} { continue }
            dict set seen [$inst getName] 1
            lappend cells [list $pin_x $inst]
        }
    }
    set cells [lsort -integer -index 0 $cells]

    # Pins on the top edge fill rows upward from the keepout, on the bottom edge downward
    set pins_on_top [expr {[$sram getOrient] eq "MX"}]
    set rows {}
    foreach y [lsort -integer [dict keys $row_orient]] {
        if {$pins_on_top && $y >= [$sram_box yMax] + $keepout} {
            lappend rows $y
        } elseif {!$pins_on_top && $y + $row_height <= [$sram_box yMin] - $keepout} {
            set rows [linsert $rows 0 $y]
        }
    }
    set rows [lrange $rows 0 7]
    set cursor [lrepeat [llength $rows] [$sram_box xMin]]

    # Each register goes to the row where it lands nearest its pin, with the gate that
    # drives its data input alone, such as its enable multiplexer, beside it
    foreach entry $cells {
        lassign $entry pin_x inst
        set group [list $inst]
        set data_net [[$inst findITerm D] getNet]
        if {$data_net ne "NULL" && [llength [$data_net getITerms]] == 2} {
            foreach iterm [$data_net getITerms] {
                set driver [$iterm getInst]
                if {[$iterm isOutputSignal] && [[$driver getMaster] getType] ne "BLOCK"
                        && ![regexp {^sg13g2_(s?df|tie)} [[$driver getMaster] getName]]
                        && ![dict exists $seen [$driver getName]]} {
                    dict set seen [$driver getName] 1
                    lappend group $driver
                }
            }
        }
        set width 0
        foreach member $group { incr width [[$member getMaster] getWidth] }
        set wanted [expr {$pin_x - $width / 2}]
        set best -1
        set best_x 0
        for {set index 0} {$index < [llength $rows]} {incr index} {
            set x [expr {max($wanted, [lindex $cursor $index])}]
            if {$best < 0 || abs($x - $wanted) < abs($best_x - $wanted)} {
                set best $index
                set best_x $x
            }
        }
        set x [expr {[$sram_box xMin] + (($best_x - [$sram_box xMin] + $site_width - 1) / $site_width) * $site_width}]
        set y [lindex $rows $best]
        foreach member $group {
            $member setOrient [dict get $row_orient $y]
            $member setLocation $x $y
            $member setPlacementStatus FIRM
            incr x [[$member getMaster] getWidth]
            incr pinned
        }
        lset cursor $best $x
    }
}
puts "Pinned $pinned registers and their data gates beside their SRAM pins"
