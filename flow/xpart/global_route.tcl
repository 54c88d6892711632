# Global route: layer capacity and boundary antennas

# Crowding Metal2 slows detailed routing most, so reserve more of it than of the layers above.
# Metal3 keeps 0.3, not 0.5: the band mouths pass their signals on Metal3 and Metal5 alone,
# and at 0.5 global routing left 70 gcells overflowing there after repair, against 4. A grade
# may keep less (GRT_METAL3_ADJUSTMENT, GRT_METAL45_ADJUSTMENT).
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 [expr {[info exists ::env(GRT_METAL3_ADJUSTMENT)] ? $::env(GRT_METAL3_ADJUSTMENT) : 0.3}]
set_global_routing_layer_adjustment Metal4-Metal5 [expr {[info exists ::env(GRT_METAL45_ADJUSTMENT)] ? $::env(GRT_METAL45_ADJUSTMENT) : 0.15}]

# The partition's abstract states no antenna areas, so the top's wires into an input
# can break the rule at the first gate here while its own check passes. Put a diode
# beside each input pin, in the fence that holds that spot.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} { continue }
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set diode [odb::dbInst_create $block $diode_master [regsub -all {[][]} "boundary_diode_[$bterm getName]" _]]
    [$diode findITerm A] connect [$bterm getNet]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    foreach group [$block getGroups] {
        set region [$group getRegion]
        if {$region eq "NULL"} { continue }
        foreach region_box [$region getBoundaries] {
            if {$x >= [$region_box xMin] && $x <= [$region_box xMax] && $y >= [$region_box yMin] && $y <= [$region_box yMax]} {
                $group addInst $diode
            }
        }
    }
    incr diodes
}
puts "Boundary diodes: $diodes"
global_connect
detailed_placement
check_placement -verbose
