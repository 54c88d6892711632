# Band fences for the gates that feed one band alone

set block [ord::get_db_block]
set group_of {}
foreach group [$block getGroups] {
    foreach inst [$group getInsts] {
        dict set group_of [$inst getName] [$group getName]
    }
}
for {set level 1} {$level <= $feeder_levels} {incr level} {
    set joined {}
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {[dict exists $group_of [$inst getName]] || [[$inst getMaster] getType] eq "BLOCK"
                || [regexp {^sg13g2_(s?df|dl|.*lgcp)} $master_name]} {
            continue
        }
        set bands {}
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} { continue }
            if {[llength [[$output getNet] getBTerms]] > 0} { dict set bands "" 1 }
            foreach load [[$output getNet] getITerms] {
                if {![$load isInputSignal]} { continue }
                set load_name [[$load getInst] getName]
                dict set bands [expr {[dict exists $group_of $load_name] ? [dict get $group_of $load_name] : ""}] 1
            }
        }
        if {[dict size $bands] == 1 && [lindex [dict keys $bands] 0] ne ""} {
            lappend joined $inst [lindex [dict keys $bands] 0]
        }
    }
    set counts {}
    foreach {inst band} $joined {
        [$block findGroup $band] addInst $inst
        dict set group_of [$inst getName] $band
        dict incr counts $band
    }
    puts "Gates that feed one band alone, level $level: $counts"
    if {[llength $joined] == 0} { break }
}
