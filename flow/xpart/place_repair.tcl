# Setup repair at placement, in function mode

# Repair under the function-mode case analysis, so that the scan enable, which the flow
# constraints leave free for hold repair, is not timed at the function clock
read_sdc $::env(XPART_FUNC_SDC)
estimate_parasitics -placement

# Shrink no cells: a repair that could size down weakened the reset tree, and recovery
# at the array flops then missed by 3.6 ns
repair_timing_helper -setup -skip_size_down

# Fence the cells that serve one band alone, the repair buffers among them. Detailed
# placement keeps every cell outside a group out of the fences, and moved the buffers
# between the SRAM read ports and their capture registers past the SRAM column, 780 um
# from both ends.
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
