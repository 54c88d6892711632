# Functional ECO on the routed top

set block_start [clock seconds]
read_db $::env(BASE_ODB)
set db [ord::get_db]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
source $::env(PATCH_TCL)
set report [open $::env(ECO_REPORT) w]
source $::env(ECO_COMMON_TCL)

# Start cells, nets and chain lengths
set start_insts [dict create]
foreach inst [$block getInsts] {
    dict set start_insts [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
note "start_cells [dict size $start_insts]"
set start_nets [lmap net [$block getNets] { $net getName }]
set base_wire_um 0.0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { set base_wire_um [expr {$base_wire_um + double([$wire getLength]) / $dbu}] }
}

# Scan chains from scan_in to scan_out, through buffers and inverter pairs
proc next_in_chain {net chain} {
    set found {}
    set queue [list $net]
    set seen [dict create]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq "scan_out\[$chain\]"} { lappend found port }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend found $inst
            } elseif {[regexp {^sg13g2_(buf_|dlygate|inv_)} [[$inst getMaster] getName]]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
                }
            }
        }
    }
    if {[llength $found] != 1} { error "eco: chain $chain forks or ends at [$net getName]: $found" }
    return [lindex $found 0]
}
proc chain_members {chain} {
    set members {}
    set net [[$::block findBTerm "scan_in\[$chain\]"] getNet]
    while {1} {
        set next [next_in_chain $net $chain]
        if {$next eq "port"} break
        lappend members $next
        set net [[$next findITerm Q] getNet]
    }
    return $members
}
set chain_clocks {16 clk 17 clk 18 clk 19 hclk}
foreach {chain clock} $chain_clocks {
    dict set chain_before $chain [llength [chain_members $chain]]
    note "chain $chain $clock before [dict get $chain_before $chain]"
}

remove_fill
hold_htree
start_routing

# New nets and cells of the patch
proc net_named {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { error "eco: no net $name" }
    return $net
}
foreach name $eco_new_nets {
    odb::dbNet_create $block $name
}
set scan_twins {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2 sg13g2_dfrbp_1 sg13g2_sdfrbp_1}
set new_insts {}
# Register names keep their bus brackets escaped in the database, as the base's do, so that
# DEF readers take them as plain names
proc instance_named {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { set inst [$::block findInst [string map {[ \\[ ] \\]} $name]] }
    if {$inst eq "NULL"} { error "eco: no instance $name" }
    return $inst
}
foreach entry $eco_new_registers {
    lassign $entry name master
    set inst [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master]] [string map {[ \\[ ] \\]} $name]]
    lappend new_insts $inst
}
foreach entry $eco_new_cells {
    lassign $entry name master
    lappend new_insts [odb::dbInst_create $block [$db findMaster $master] $name]
}
foreach entry $eco_connections {
    lassign $entry name pin net_name
    set net [net_named $net_name]
    [[instance_named $name] findITerm $pin] connect $net
    touch $net
}
note "new_cells [llength $new_insts]"

# Reconnect each changed target, keeping the buffers in front of it
set swept_candidates {}
foreach entry $eco_reconnects {
    lassign $entry name pin net_name
    if {$name eq "port"} {
        set bterm [$block findBTerm $pin]
        set iterm [driver_of [$bterm getNet]]
    } else {
        set iterm [[instance_named $name] findITerm $pin]
    }
    if {$name eq "port" && ($iterm eq "" || ![is_buffer [$iterm getInst]])} {
        error "eco: output $pin has no buffer to take the new logic"
    }
    if {$name eq "port"} { set iterm [[$iterm getInst] findITerm A] }
    while {1} {
        set driver [driver_of [$iterm getNet]]
        if {$driver eq "" || ![is_buffer [$driver getInst]] || [llength [loads_of [$iterm getNet]]] != 1} break
        set iterm [[$driver getInst] findITerm A]
    }
    set old [$iterm getNet]
    touch $old
    lappend swept_candidates $old
    $iterm disconnect
    set net [net_named $net_name]
    $iterm connect $net
    touch $net
}
note "targets_reconnected [llength $eco_reconnects]"

# Sweep the gates that now drive nothing
set removed {}
set sweeping 1
while {$sweeping} {
    set sweeping 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE" || [is_physical $inst] || [string match sg13g2_sdf* [$master getName]]} continue
        set outputs 0
        set used 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            incr outputs
            set net [$iterm getNet]
            if {$net ne "NULL" && ([llength [loads_of $net]] || [llength [$net getBTerms]])} { set used 1 }
        }
        if {$outputs == 0 || $used} continue
        foreach iterm [$inst getITerms] { touch [$iterm getNet] }
        lappend removed [$inst getName]
        odb::dbInst_destroy $inst
        set sweeping 1
    }
}
set diodes_removed 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[driver_of $net] ne "" || [llength [$net getBTerms]]} continue
    foreach iterm [$net getITerms] {
        if {[string match sg13g2_antennanp [[[$iterm getInst] getMaster] getName]]} {
            lappend removed [[$iterm getInst] getName]
            odb::dbInst_destroy [$iterm getInst]
            incr diodes_removed
        }
    }
    if {[llength [$net getITerms]] == 0} {
        dict unset touched [$net getName]
        odb::dbNet_destroy $net
    }
}
note "cells_swept [llength $removed] (antenna diodes $diodes_removed)"
foreach name $removed { puts $report "removed $name" }

# Lock every start cell, and place the new ones beside their logic
foreach inst [$block getInsts] {
    if {[dict exists $start_insts [$inst getName]] && [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        $inst setPlacementStatus LOCKED
    }
}
# Each new cell at the weighted centre of the pins that it shares nets with, solved by
# repeated averaging, so that chains of new cells settle between their fixed ends
proc place_near_logic {insts} {
    set index [dict create]
    foreach inst $insts { dict set index $inst 1 }
    set terms [dict create]
    foreach inst $insts {
        set list {}
        set flop [string match sg13g2_sdf* [[$inst getMaster] getName]]
        foreach iterm [$inst getITerms] {
            # A new flop goes beside its loads: FLAG's copy is taken across clocks, with no path to time
            if {$flop && ![$iterm isOutputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$net isSpecial]} continue
            set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
            if {$pins < 2 || $pins > 24} continue
            set weight [expr {1.0 / ($pins - 1)}]
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst || [is_physical $other_inst]} continue
                if {[dict exists $index $other_inst]} {
                    lappend list [list $weight $other_inst]
                } elseif {[[$other_inst getMaster] getType] eq "BLOCK"} {
                    set box [$other getBBox]
                    lappend list [list $weight [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
                } else {
                    lassign [$other_inst getLocation] x y
                    lappend list [list $weight $x $y]
                }
            }
            foreach bterm [$net getBTerms] {
                set box [[lindex [$bterm getBPins] 0] getBBox]
                lappend list [list $weight [$box xMin] [$box yMin]]
            }
        }
        dict set terms $inst $list
    }
    set position [dict create]
    for {set round 0} {$round < 80} {incr round} {
        foreach inst $insts {
            set sum_x 0.0
            set sum_y 0.0
            set total 0.0
            foreach term [dict get $terms $inst] {
                if {[llength $term] == 2} {
                    lassign $term weight other
                    if {![dict exists $position $other]} continue
                    lassign [dict get $position $other] x y
                } else {
                    lassign $term weight x y
                }
                set sum_x [expr {$sum_x + $weight * $x}]
                set sum_y [expr {$sum_y + $weight * $y}]
                set total [expr {$total + $weight}]
            }
            if {$total > 0} { dict set position $inst [list [expr {$sum_x / $total}] [expr {$sum_y / $total}]] }
        }
    }
    foreach inst $insts {
        if {![dict exists $position $inst]} continue
        lassign [dict get $position $inst] x y
        $inst setLocation [expr {int($x)}] [expr {int($y)}]
        $inst setPlacementStatus PLACED
    }
}
place_near_logic $new_insts
foreach inst $new_insts {
    if {![$inst isPlaced]} { error "eco: no place for [$inst getName]" }
}
detailed_placement
step "new cells placed"

# New flops on leaf buffers of their own, at most 8 a leaf, off the parent nets
proc clock_source {net} {
    for {set depth 0} {$depth < 60 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver [driver_of $net]
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        if {[$inst findITerm A] eq "NULL"} { return "" }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}
proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    error "eco: [$inst getName] has no output"
}
set leaves {clk {} hclk {}}
foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} continue
    set out [output_of $inst]
    if {[$out getNet] eq "NULL"} continue
    set flops 0
    foreach load [[$out getNet] getITerms] {
        if {[[$load getMTerm] getName] eq "CLK" && [string match sg13g2_sdf* [[[$load getInst] getMaster] getName]]} { incr flops }
    }
    if {$flops == 0} continue
    set source [clock_source [[$inst findITerm A] getNet]]
    if {[dict exists $leaves $source]} { dict lappend leaves $source $inst }
}
set new_leaves {}
foreach domain {clk hclk} {
    set flops {}
    foreach entry $eco_clock_pins {
        lassign $entry name pin port
        if {$port eq $domain} { lappend flops [instance_named $name] }
    }
    if {![llength $flops]} continue
    set ordered [lsort -integer -index 1 [lmap flop $flops { list $flop {*}[$flop getLocation] }]]
    set groups [expr {([llength $ordered] + 7) / 8}]
    for {set group 0} {$group < $groups} {incr group} {
        set members [lrange $ordered [expr {$group * [llength $ordered] / $groups}] [expr {($group + 1) * [llength $ordered] / $groups - 1}]]
        set sum_x 0
        set sum_y 0
        foreach member $members {
            incr sum_x [lindex $member 1]
            incr sum_y [lindex $member 2]
        }
        set x [expr {$sum_x / [llength $members]}]
        set y [expr {$sum_y / [llength $members]}]

        # Nearest leaf whose parent net has room for one more load
        set best ""
        set best_distance 0
        foreach leaf [dict get $leaves $domain] {
            set parent [[$leaf findITerm A] getNet]
            if {[llength [loads_of $parent]] >= 8} continue
            lassign [$leaf getLocation] leaf_x leaf_y
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $leaf
                set best_distance $distance
            }
        }
        if {$best eq ""} { error "eco: no $domain parent net has room for a leaf" }
        set parent [[$best findITerm A] getNet]
        set name "eco_leaf_${domain}_$group"
        set buffer [odb::dbInst_create $block [$best getMaster] $name]
        [$buffer findITerm A] connect $parent
        set leaf_net [odb::dbNet_create $block "${name}_net"]
        $leaf_net setSigType CLOCK
        [output_of $buffer] connect $leaf_net
        foreach member $members {
            [[lindex $member 0] findITerm CLK] connect $leaf_net
        }
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        touch $parent
        touch $leaf_net
        lappend new_insts $buffer
        lappend new_leaves $buffer
        note "leaf $name [llength $members] flops on [$parent getName] ([llength [loads_of $parent]] loads), beside [$best getName] [expr {$best_distance / $dbu}] um away"
    }
}

# New flops into the scan chains: hclk flops on the hclk chain, clk flops spread so that the
# chains stay within one flop of each other
set scan_enable [[$block findBTerm scan_en] getNet]
proc enable_for {flop} {
    lassign [$flop getLocation] x y
    set candidates {}
    foreach inst [$::block getInsts] {
        if {$inst eq $flop || ![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm SCE] getNet]
        if {$net eq "NULL" || [llength [loads_of $net]] >= 8} continue
        lassign [$inst getLocation] inst_x inst_y
        lappend candidates [list $net [expr {abs($inst_x - $x) + abs($inst_y - $y)}]]
    }
    if {![llength $candidates]} { error "eco: no scan enable net has room for [$flop getName]" }
    return [lindex [lsort -integer -index 1 $candidates] 0 0]
}
proc insert_group {chain members} {
    set chain_flops [chain_members $chain]
    lassign [[lindex $members 0] getLocation] x y
    set best ""
    set best_distance 0
    foreach flop [lrange $chain_flops 0 end-1] {
        lassign [$flop getLocation] flop_x flop_y
        set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $flop
            set best_distance $distance
        }
    }
    set next [[next_in_chain [[$best findITerm Q] getNet] $chain] findITerm SCD]
    set link [$next getNet]
    set previous $link
    foreach flop $members {
        [$flop findITerm SCD] connect $previous
        set enable [enable_for $flop]
        [$flop findITerm SCE] connect $enable
        touch $enable
        touch $previous
        set previous [[$flop findITerm Q] getNet]
    }
    $next disconnect
    $next connect $previous
    touch $previous
    touch $link
    note "chain $chain takes [llength $members] flops after [$best getName]"
}
foreach domain {clk hclk} {
    set flops {}
    foreach entry $eco_clock_pins {
        lassign $entry name pin port
        if {$port eq $domain} { lappend flops [instance_named $name] }
    }
    if {![llength $flops]} continue
    set chains {}
    foreach {chain clock} $chain_clocks {
        if {$clock eq $domain} { lappend chains $chain }
    }
    # Shares that level the chains
    set total [llength $flops]
    foreach chain $chains { dict set share $chain 0 }
    for {set placed 0} {$placed < $total} {incr placed} {
        set shortest [lindex $chains 0]
        foreach chain $chains {
            if {[dict get $chain_before $chain] + [dict get $share $chain] <
                [dict get $chain_before $shortest] + [dict get $share $shortest]} { set shortest $chain }
        }
        dict incr share $shortest
    }
    set ordered [lmap entry [lsort -integer -index 1 [lmap flop $flops { list $flop {*}[$flop getLocation] }]] { lindex $entry 0 }]
    set first 0
    foreach chain $chains {
        set count [dict get $share $chain]
        if {$count == 0} continue
        insert_group $chain [lrange $ordered $first [expr {$first + $count - 1}]]
        incr first $count
    }
}
foreach {chain clock} $chain_clocks {
    note "chain $chain $clock after [llength [chain_members $chain]]"
}

# Boundary diodes beside new gates that a partition drives
set diode_master [$db findMaster sg13g2_antennanp]
set diodes 0
foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set driver [driver_of [$iterm getNet]]
        if {$driver eq "" || [[[$driver getInst] getMaster] getName] ne "xpart"} continue
        set diode [odb::dbInst_create $block $diode_master "eco_boundary_diode_$diodes"]
        [$diode findITerm A] connect [$iterm getNet]
        $diode setLocation {*}[$inst getLocation]
        $diode setPlacementStatus PLACED
        lappend new_insts $diode
        incr diodes
    }
}
note "boundary_diodes $diodes"
global_connect
detailed_placement
check_placement -verbose
foreach inst [$block getInsts] {
    if {[dict exists $start_insts [$inst getName]]} {
        lassign [dict get $start_insts [$inst getName]] location master
        if {[$inst getLocation] ne $location} { error "eco: start cell [$inst getName] moved" }
    }
}
step "leaves, chains and diodes placed"

# Electrical repair of the new nets alone: every start cell and net is held
foreach lib $::env(ECO_LIBS) { read_liberty $lib }
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
# Repairs time the new logic at sign-off's slow RC corner: wire resistance from the
# technology LEF at the default width, the LEF's cut resistances, where the platform's file
# has a tenth of them, and wire capacitance a micron from the base's slow-corner extraction
set lef_file [open $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef]
set lef_text [read $lef_file]
close $lef_file
proc lef_value {layer key} {
    if {![regexp "\nLAYER $layer\\s*\n(.*?)\nEND $layer" $::lef_text -> body]} { error "eco: no layer $layer in the technology LEF" }
    if {![regexp "\\s$key\\s+(?:RPERSQ\\s+)?(\[0-9.eE+-\]+)\\s*;" $body -> value]} { error "eco: no $key for $layer" }
    return $value
}
set signal_r 0.0
foreach name {Metal2 Metal3 Metal4 Metal5} {
    set signal_r [expr {$signal_r + [lef_value $name RESISTANCE] / [lef_value $name WIDTH] / 1000.0 / 4}]
}
foreach name {Via1 Via2 Via3 Via4} {
    set_layer_rc -via $name -resistance [expr {[lef_value $name RESISTANCE] / 1000.0}]
}
set signal_c [expr {$::env(BASE_WIRE_CAP_PF) / $base_wire_um}]
set_wire_rc -signal -resistance $signal_r -capacitance $signal_c
note [format "repair_rc %.3e kohm/um %.3e pF/um, from %.1f pF over %.0f um" $signal_r $signal_c $::env(BASE_WIRE_CAP_PF) $base_wire_um]
foreach inst [$block getInsts] {
    if {[dict exists $start_insts [$inst getName]]} { $inst setDoNotTouch 1 }
}
set held_nets {}
foreach net [$block getNets] {
    if {[string match eco_* [$net getName]] || [$net isSpecial]} continue
    $net setDoNotTouch 1
    lappend held_nets $net
}
estimate_parasitics -placement
set before [llength [$block getInsts]]
repair_design
note "repair_buffers [expr {[llength [$block getInsts]] - $before}]"
foreach inst [$block getInsts] {
    if {![dict exists $start_insts [$inst getName]] && [lsearch -exact $new_insts $inst] < 0} {
        lappend new_insts $inst
        foreach iterm [$inst getITerms] { touch [$iterm getNet] }
    }
}
detailed_placement
check_placement -verbose
foreach inst [$block getInsts] { $inst setDoNotTouch 0 }
foreach net $held_nets { $net setDoNotTouch 0 }
check_start_cells $start_insts

foreach inst [$block getInsts] {
    if {![dict exists $start_insts [$inst getName]]} {
        foreach iterm [$inst getITerms] { touch [$iterm getNet] }
    }
}
route_touched
finish_layout $start_insts
close $report
write_db $::env(ECO_DIR)/6_1_fill.odb
write_def $::env(ECO_DIR)/eco.def
set names [open $::env(ECO_DIR)/start_cells.txt w]
dict for {name value} $start_insts { puts $names [list $name {*}$value] }
close $names
set names [open $::env(ECO_DIR)/start_nets.txt w]
foreach name $start_nets { puts $names $name }
close $names
step "saved"
