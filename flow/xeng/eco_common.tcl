# ECO steps shared by the patch and its repair round

proc step {text} {
    puts "eco: [expr {[clock seconds] - $::block_start}] s: $text"
}
proc note {text} {
    puts "eco: $text"
    puts $::report $text
}
proc is_buffer {inst} {
    regexp {^sg13g2_(buf_|dlygate)} [[$inst getMaster] getName]
}
proc is_physical {inst} {
    regexp {^sg13g2_(fill_|decap_|antennanp)} [[$inst getMaster] getName]
}
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}
proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![is_physical [$iterm getInst]]} { lappend loads $iterm }
    }
    return $loads
}
set touched [dict create]
proc touch {net} {
    if {$net ne "NULL"} { dict set ::touched [$net getName] 1 }
}

# Remove the fillers, which hold every free site
proc remove_fill {} {
    set fillers 0
    foreach inst [$::block getInsts] {
        if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
            incr fillers
        }
    }
    note "fillers_removed $fillers"
}

# Hold the H-tree as special wires while the router runs
proc hold_htree {} {
    foreach name {clk clk_junction clk_tap_east clk_tap_west clk_trunk} {
        set net [$::block findNet $name]
        set wire [$net getWire]
        if {$wire eq "NULL"} { error "eco: H-tree net $name has no wire" }
        set swire [odb::dbSWire_create $net ROUTED]
        set iterator [odb::dbWireShapeItr]
        $iterator begin $wire
        set shape [odb::dbShape]
        set shapes 0
        while {[$iterator next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { error "eco: H-tree net $name holds a via that is not a technology via" }
                set box [$via getBBox]
                odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] STRIPE
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] STRIPE
            }
            incr shapes
        }
        odb::dbWire_destroy $wire
        $net setSpecial
        note "htree_held $name $shapes"
    }
}

# Incremental global route from before the first edit, so that it follows every change
proc start_routing {} {
    source $::env(ECO_ROUTE_SETTINGS)
    global_route -start_incremental
}

# The wires of every touched net destroyed, the incremental global route ended, then
# detailed route and antennas
proc route_touched {} {
    set destroyed 0
    foreach name [dict keys $::touched] {
        set net [$::block findNet $name]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr destroyed
        }
    }
    global_route -end_incremental -congestion_report_file $::env(ECO_DIR)/congestion.rpt
    note "nets_with_wires_destroyed $destroyed"
    step "global route"

    set layers [list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)]
    detailed_route {*}$layers -output_drc $::env(ECO_DIR)/route_drc.rpt -verbose 1
    for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
        repair_antennas
        detailed_route {*}$layers -output_drc $::env(ECO_DIR)/route_drc.rpt -verbose 1
    }
    check_antennas -report_file $::env(ECO_DIR)/antennas.rpt
    step "detailed route"
}

# Fill, supplies, and the H-tree back as ordinary wires by the flow's own step
proc finish_layout {start_insts} {
    filler_placement $::env(FILL_CELLS)
    global_connect
    source $::env(HTREE_WIRES_TCL)
    foreach inst [$::block getInsts] {
        if {[dict exists $start_insts [$inst getName]] && [$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
}

# Every start cell where it was, with its master
proc check_start_cells {start_insts} {
    foreach inst [$::block getInsts] {
        if {[dict exists $start_insts [$inst getName]]} {
            lassign [dict get $start_insts [$inst getName]] location master
            if {[$inst getLocation] ne $location || [[$inst getMaster] getName] ne $master} {
                error "eco: start cell [$inst getName] moved or changed"
            }
        }
    }
}
