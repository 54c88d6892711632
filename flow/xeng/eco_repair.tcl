# ECO repair round on the routed ECO

set block_start [clock seconds]
read_db $::env(ECO_ODB)
set db [ord::get_db]
set block [ord::get_db_block]
set report [open $::env(ECO_REPORT) w]
source $::env(ECO_COMMON_TCL)

# Cells and nets of the base, which the round holds
set start_insts [dict create]
set file [open $::env(START_CELLS)]
while {[gets $file line] >= 0} {
    dict set start_insts [lindex $line 0] [lrange $line 1 2]
}
close $file
set start_nets [dict create]
set file [open $::env(START_NETS)]
while {[gets $file line] >= 0} { dict set start_nets $line 1 }
close $file
note "held_cells [dict size $start_insts] held_nets [dict size $start_nets]"

# Timing at sign-off's slow corner, from the extraction of the routed ECO
foreach lib $::env(ECO_LIBS) { read_liberty $lib }
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(ECO_SPEF)
report_worst_slack -max

remove_fill
hold_htree
start_routing

# Setup repair by sizes and buffers of the ECO's own cells and nets
foreach inst [$block getInsts] {
    if {[dict exists $start_insts [$inst getName]]} {
        $inst setDoNotTouch 1
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { $inst setPlacementStatus LOCKED }
    }
}
foreach net [$block getNets] {
    if {[dict exists $start_nets [$net getName]] && ![$net isSpecial]} { $net setDoNotTouch 1 }
}
set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] [[$inst getMaster] getName] }
repair_timing -setup -setup_margin 0.1 -sequence {size buffer} -skip_gate_cloning -skip_placing_again
report_worst_slack -max
set added 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        incr added
    } elseif {[dict get $before $name] ne [[$inst getMaster] getName]} {
        incr resized
    } else {
        continue
    }
    foreach iterm [$inst getITerms] { touch [$iterm getNet] }
}
note "repair_added $added repair_resized $resized"
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" && [llength [$net getITerms]] > 1} {
        touch $net
    }
}
set places [dict create]
foreach inst [$block getInsts] { dict set places [$inst getName] [$inst getLocation] }
detailed_placement
check_placement -verbose

# Cells that the legaliser moved need their nets routed again
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] && [dict get $places $name] ne [$inst getLocation]} {
        foreach iterm [$inst getITerms] { touch [$iterm getNet] }
        incr moved
    }
}
note "repair_moved $moved"
foreach inst [$block getInsts] { $inst setDoNotTouch 0 }
foreach net [$block getNets] { $net setDoNotTouch 0 }
check_start_cells $start_insts
step "repaired"

route_touched
finish_layout $start_insts
close $report
write_db $::env(ECO_DIR)/6_1_fill.odb
step "saved"
