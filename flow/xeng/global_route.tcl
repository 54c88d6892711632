# Global route: layer capacity and boundary antennas

# Reserve more of Metal2 than of the layers above, since crowding it slows detailed routing most.
# Metal3 keeps 0.3, since the channel's west end carries the sample bus on Metal3 and Metal5 alone.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.05
set_global_routing_layer_adjustment Metal5 0.15

# The partition's abstract gives the top no antenna areas inside it, so a long top wire into
# a partition input, or from a partition output into a top gate, can break the rule while the
# check here passes. Put a diode beside each partition input and beside each such gate.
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
