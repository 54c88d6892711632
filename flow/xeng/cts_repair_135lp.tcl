# Clock tree hook of the low-power grade

source [file join [file dirname [info script]] cts_repair_135.tcl]

# Release from its fence every buffer whose loads no longer all stand in that fence, and stand
# it at the centre of its loads. Repair reuses the buffers that were pulled into a fence for
# other nets, and the scan enable's tree then ran from the west port fence to the spine and
# back, crossing the channel's mouth some thirty times.
set block [ord::get_db_block]
set released {}
foreach group [$block getGroups] {
    if {[$group getRegion] eq "NULL"} continue
    set members [dict create]
    foreach inst [$group getInsts] { dict set members [$inst getName] 1 }
    foreach inst [$group getInsts] {
        if {![regexp {^sg13g2_(buf|inv)} [[$inst getMaster] getName]] || [$inst isFixed]} continue
        set inside 1
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            if {[llength [[$iterm getNet] getBTerms]]} { set inside 0 }
            foreach load [[$iterm getNet] getITerms] {
                if {![$load isOutputSignal] && ![dict exists $members [[$load getInst] getName]]} { set inside 0 }
            }
        }
        if {!$inside} {
            $group removeInst $inst
            lappend released $inst
        }
    }
}
foreach inst $released {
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
    if {$count} { $inst setLocation [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}] }
}
detailed_placement
estimate_parasitics -placement
puts [format "htree: %d buffers released from the fences, setup %.3f ns, hold %.3f ns" [llength $released] \
    [worst_slack -max] [worst_slack -min]]
