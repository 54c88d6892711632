# After global route: boundary antennas, then a fresh global route

# The partition's abstract gives the top no antenna areas inside it, so a long top wire into
# a partition input, or from a partition output into a top gate, can break the rule while the
# check here passes. Put a diode beside each partition input and beside each such gate.
# They go in after the repairs at global route, which would otherwise buffer the nets that
# they take over the fanout limit of 8; sign-off counts no antenna diode into fanout.
# The flow sources this inside a procedure, so share these with the procedure below
global block diode_master diode_count
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_count 0
proc add_diode {net x y} {
    set name [regsub -all {[][/.]} "boundary_diode_$::diode_count" _]
    set diode [odb::dbInst_create $::block $::diode_master $name]
    [$diode findITerm A] connect $net
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    incr ::diode_count

    # Join the fence that holds the spot, if any
    foreach group [$::block getGroups] {
        set region [$group getRegion]
        if {$region eq "NULL"} continue
        foreach box [$region getBoundaries] {
            if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                $group addInst $diode
            }
        }
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "xpart"} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        if {[$iterm isInputSignal]} {
            set box [$iterm getBBox]
            add_diode $net [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {![$load isInputSignal] || [[[$load getInst] getMaster] getType] eq "BLOCK"} continue
                lassign [[$load getInst] getLocation] x y
                add_diode $net $x $y
            }
        }
    }
}
puts "global route: $diode_count boundary diodes"
global_connect
detailed_placement
check_placement -verbose

# A fresh route of every net, with the repaired netlist and the diodes, and 100 congestion
# rounds: the incremental routes after the repairs left overflow at the channel's corners
# (run r08).
global_route -congestion_iterations 100 -verbose \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_final.rpt
