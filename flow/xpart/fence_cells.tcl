# Band fences for unfenced cells

source $::env(XPART_OUTLINE)
set block [ord::get_db_block]

# Find the band of each fenced cell and of each SRAM
set band_of {}
foreach group [$block getGroups] {
    foreach inst [$group getInsts] {
        dict set band_of [$inst getName] [$group getName]
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} { continue }
    foreach {band patterns} $outline_band_units {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} { dict set band_of [$inst getName] $band }
        }
    }
}

# Walk each connected set of unfenced cells, and fence it in a band when every fenced cell or
# SRAM that it touches lies in that band and it reaches no port
set seen {}
set seen_nets {}
set joined {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $band_of $name] || [dict exists $seen $name] || [[$inst getMaster] getType] eq "BLOCK"} { continue }
    dict set seen $name 1
    set members [list $inst]
    set queue [list $inst]
    set bands {}
    set open 0
    while {[llength $queue] > 0} {
        set queue [lassign $queue current]
        foreach iterm [$current getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} { continue }
            if {[dict exists $seen_nets [$net getId]]} { continue }
            dict set seen_nets [$net getId] 1
            if {[llength [$net getBTerms]] > 0} { set open 1 }
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                set other_name [$other_inst getName]
                if {[dict exists $band_of $other_name]} {
                    dict set bands [dict get $band_of $other_name] 1
                } elseif {[[$other_inst getMaster] getType] eq "BLOCK"} {
                    set open 1
                } elseif {![dict exists $seen $other_name]} {
                    dict set seen $other_name 1
                    lappend members $other_inst
                    lappend queue $other_inst
                }
            }
        }
    }
    if {$open || [dict size $bands] != 1} { continue }
    set band [lindex [dict keys $bands] 0]
    set group [$block findGroup $band]
    foreach member $members {
        $group addInst $member
        dict incr joined $band
    }
}
foreach {band patterns} $outline_band_units {
    puts "Region $band takes [expr {[dict exists $joined $band] ? [dict get $joined $band] : 0}] more cells"
}

# Then the buffers and gates that feed one band alone, such as the leaves of the reset and
# scan enable trees
set feeder_levels 4
source [file join [file dirname [info script]] fence_feeders.tcl]
