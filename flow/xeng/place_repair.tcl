# Setup repair at placement

# Repair before legalization, so that the port and reset buffering that the resizer left
# slow gets sized up while cells can still move
estimate_parasitics -placement
repair_timing_helper -setup

# Pull buffers, inverters and tie cells whose loads all stand in a port-register fence into
# that fence. The tree builder and repair leave them outside, and their nets then crowd the
# channel at the fence's edge, which global routing could not pass.
proc pull_into_fences {} {
    set block [ord::get_db_block]
    set moved 0
    foreach group [$block getGroups] {
        if {[$group getRegion] eq "NULL"} continue
        set members [dict create]
        foreach inst [$group getInsts] { dict set members [$inst getName] 1 }
        set pulled {}
        set changed 1
        while {$changed} {
            set changed 0
            foreach inst [$block getInsts] {
                if {[dict exists $members [$inst getName]] || [$inst getGroup] ne "NULL"} continue
                if {![regexp {^sg13g2_(buf|inv|tie)} [[$inst getMaster] getName]] || [$inst isFixed]} continue
                set loads 0
                set inside 1
                foreach iterm [$inst getITerms] {
                    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
                    foreach load [[$iterm getNet] getITerms] {
                        if {[$load isOutputSignal]} continue
                        incr loads
                        if {![dict exists $members [[$load getInst] getName]]} { set inside 0 }
                    }
                    if {[llength [[$iterm getNet] getBTerms]]} { set inside 0 }
                }
                if {$loads > 0 && $inside} {
                    $group addInst $inst
                    dict set members [$inst getName] 1
                    lappend pulled $inst
                    incr moved
                    set changed 1
                }
            }
        }
        puts "htree: [$group getName] holds [dict size $members] cells"

        # Stand each pulled cell at the centre of its loads, inside the fence. Legalizing
        # from where it stood would leave it at the fence's edge, and its net would then
        # cross the fence to reach loads at the far end.
        set box [lindex [[$group getRegion] getBoundaries] 0]
        for {set pass 0} {$pass < 3} {incr pass} {
            foreach inst $pulled {
                set sum_x 0.0
                set sum_y 0.0
                set count 0
                foreach iterm [$inst getITerms] {
                    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
                    foreach load [[$iterm getNet] getITerms] {
                        if {[$load isOutputSignal]} continue
                        set load_box [$load getBBox]
                        set sum_x [expr {$sum_x + ([$load_box xMin] + [$load_box xMax]) / 2.0}]
                        set sum_y [expr {$sum_y + ([$load_box yMin] + [$load_box yMax]) / 2.0}]
                        incr count
                    }
                }
                set master [$inst getMaster]
                set x [expr {round($sum_x / $count - [$master getWidth] / 2.0)}]
                set y [expr {round($sum_y / $count - [$master getHeight] / 2.0)}]
                set x [expr {min(max($x, [$box xMin]), [$box xMax] - [$master getWidth])}]
                set y [expr {min(max($y, [$box yMin]), [$box yMax] - [$master getHeight])}]
                $inst setLocation $x $y
            }
        }
    }
    puts "htree: $moved buffers and tie cells pulled into the fences"
}
pull_into_fences
