# Timing repair after the clock tree

source $::env(XENG_CLOCK_TCL)

# Read the budgets again against the built tree
set ::clock_tree_built 1
read_sdc $::env(XENG_SDC)
estimate_parasitics -placement
annotate_htree "" 1

# Aim the top's own flops at the partitions' mean insertion behind the taps, at the slow corner
set taps [tap_pins]
set tap_slew [get_property [lindex $taps 0] slew_max]
lassign [partition_insertion $::env(XPART_SLOW_LIB) $tap_slew] inside_early inside_late
set target [expr {[mean_arrival $taps slow] + ($inside_early + $inside_late) / 2}]
puts [format "htree: partition tree %.3f to %.3f ns at a tap slew of %.3f ns, top aim %.3f ns" \
    $inside_early $inside_late $tap_slew $target]

# With TOP_TREE_AIM = range, aim at the middle of the partition's pins as flat timing sees them.
# The partition's view gives its tree without derates, so its early and late insertion take the
# derates that the taps' own arrivals show.
if {[info exists ::env(TOP_TREE_AIM)] && $::env(TOP_TREE_AIM) eq "range"} {
    lassign [clock_arrival [lindex $taps 0] slow] tap_early tap_late
    set tap_middle [expr {($tap_early + $tap_late) / 2}]
    set range_early [expr {$tap_early + $inside_early * $tap_early / $tap_middle}]
    set range_late [expr {$tap_late + $inside_late * $tap_late / $tap_middle}]
    set target [expr {($range_early + $range_late) / 2}]
    puts [format "htree: partition pins %.3f to %.3f ns with derates, top aim %.3f ns" $range_early $range_late $target]
}

# Sinks' figure against the aim: their mean arrival, or with TOP_TREE_AIM = middle or range the
# middle of their range, early to late, which is what the skew over both levels sees
proc aim_figure {sinks} {
    if {![info exists ::env(TOP_TREE_AIM)] || $::env(TOP_TREE_AIM) ni {middle range}} {
        return [mean_arrival $sinks slow]
    }
    set early {}
    set late {}
    foreach pin $sinks {
        set arrival [clock_arrival $pin slow]
        if {$arrival eq ""} continue
        lappend early [lindex $arrival 0]
        lappend late [lindex $arrival 1]
    }
    return [expr {([tcl::mathfunc::min {*}$early] + [tcl::mathfunc::max {*}$late]) / 2}]
}

# Delay each root of the top's trees one buffer at a time, until its sinks' figure is within
# half a buffer of the aim
proc delay_root {root target} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set box [[$block findInst $root] getBBox]
    set sinks [get_pins [tree_sinks $root X]]
    set previous ""
    set step 0.0
    for {set count 0} {$count < 30} {incr count} {
        set mean [aim_figure $sinks]
        if {$previous ne ""} { set step [expr {$mean - $previous}] }
        set short [expr {$target - $mean}]
        puts [format "htree: %s, %d sinks at a %s of %.3f ns, %.3f ns short of the aim, %d delay buffers" \
            $root [llength $sinks] [expr {[info exists ::env(TOP_TREE_AIM)] ? $::env(TOP_TREE_AIM) : "mean"}] \
            $mean $short $count]
        if {$short <= $step / 2 || $short < 0.02} break
        set net [[[$block findInst $root] findITerm X] getNet]
        insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_8 \
            -location [list [expr {double([$box xMax]) / $dbu + 4.0 * ($count + 1)}] [expr {double([$box yMin]) / $dbu + 1.0}]] \
            -buffer_name ${root}_delay -net_name ${root}_delayed
        estimate_parasitics -placement
        annotate_htree
        set previous $mean
    }

    # With TOP_TREE_AIM = range, size the delay buffer next to the root for the figure nearest
    # the aim, since a whole buffer's step takes up to 0.05 ns of the margin on either side
    if {![info exists ::env(TOP_TREE_AIM)] || $::env(TOP_TREE_AIM) ne "range" || $count == 0} return
    set delay ""
    foreach iterm [[[[$block findInst $root] findITerm X] getNet] getITerms] {
        if {[string match ${root}_delay* [[$iterm getInst] getName]]} { set delay [$iterm getInst] }
    }
    if {$delay eq ""} return
    set best ""
    foreach size {1 2 4 8 16} {
        $delay swapMaster [[ord::get_db] findMaster sg13g2_buf_$size]
        estimate_parasitics -placement
        annotate_htree
        set miss [expr {abs($target - [aim_figure $sinks])}]
        if {$best eq "" || $miss < [lindex $best 1]} { set best [list $size $miss] }
    }
    $delay swapMaster [[ord::get_db] findMaster sg13g2_buf_[lindex $best 0]]
    estimate_parasitics -placement
    annotate_htree
    puts [format "htree: %s, %s sized sg13g2_buf_%d, %.3f ns off the aim" $root [$delay getName] {*}$best]
}

# With TOP_TREE_AIM = range, delay each clock gate's group by buffers at the gate's clock pin
# rather than all gates by their root, since the groups' own trees differ by up to 0.4 ns
proc delay_gates {target} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    foreach gate [$block getInsts] {
        if {![string match *lgcp* [[$gate getMaster] getName]]} continue
        set name [$gate getName]
        set box [$gate getBBox]
        set sinks [get_pins [tree_sinks $name GCLK]]
        set previous ""
        set step 0.0
        for {set count 0} {$count < 12} {incr count} {
            set figure [aim_figure $sinks]
            if {$previous ne ""} { set step [expr {$figure - $previous}] }
            set short [expr {$target - $figure}]
            puts [format "htree: %s, %d sinks at a range of %.3f ns, %.3f ns short of the aim, %d delay buffers" \
                $name [llength $sinks] $figure $short $count]
            if {$short <= $step / 2 || $short < 0.02} break
            insert_buffer -load_pins [get_pins $name/CLK] -buffer_cell sg13g2_buf_2 \
                -location [list [expr {double([$box xMin]) / $dbu - 4.0 * ($count + 1)}] [expr {double([$box yMin]) / $dbu}]] \
                -buffer_name gate_delay -net_name gate_delayed
            estimate_parasitics -placement
            annotate_htree
            set previous $figure
        }
        if {$count == 0} continue

        # Size the buffer at the gate for the figure nearest the aim
        set delay ""
        foreach iterm [[[$gate findITerm CLK] getNet] getITerms] {
            if {[$iterm isOutputSignal]} { set delay [$iterm getInst] }
        }
        set best ""
        foreach size {1 2 4 8} {
            $delay swapMaster [[ord::get_db] findMaster sg13g2_buf_$size]
            estimate_parasitics -placement
            annotate_htree
            set miss [expr {abs($target - [aim_figure $sinks])}]
            if {$best eq "" || $miss < [lindex $best 1]} { set best [list $size $miss] }
        }
        $delay swapMaster [[ord::get_db] findMaster sg13g2_buf_[lindex $best 0]]
        estimate_parasitics -placement
        annotate_htree
        puts [format "htree: %s, %s sized sg13g2_buf_%d, %.3f ns off the aim" $name [$delay getName] {*}$best]
    }
}
delay_root clk_htree_top $target
if {[info exists ::env(TOP_TREE_AIM)] && $::env(TOP_TREE_AIM) eq "range"} {
    delay_gates $target
} else {
    delay_root clk_htree_gates $target
}

# Bring a clock net within the fanout limit of 8, which the tree builder left at the root of
# the low-power top's tree (eight branches and one leaf): each load beyond eight, leaves
# first, moves one level down, onto the output of the branch buffer beside it on the same net
# that has room. A copy of the net's buffer for the leaf, sized for the leaf's arrival, missed
# it by 0.15 to 0.4 ns once routed, while the level down costs one buffer. Antenna diodes count
# for no fanout.
proc relieve_clock_fanout {} {
    set block [ord::get_db_block]
    set relieved 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set loads {}
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
                lappend loads $iterm
            }
        }
        if {$driver eq "" || [llength $loads] <= 8} continue
        set ordered [lsort -command {apply {{a b} {
            expr {[string match *leaf* [[$b getInst] getName]] - [string match *leaf* [[$a getInst] getName]]}
        }}} $loads]
        foreach iterm [lrange $ordered 0 [expr {[llength $loads] - 9}]] {
            lassign [[$iterm getInst] getLocation] x y
            set best ""
            foreach branch $loads {
                if {$branch eq $iterm || ![string match sg13g2_buf_* [[[$branch getInst] getMaster] getName]]} continue
                set below ""
                foreach pin [[$branch getInst] getITerms] {
                    if {[$pin isOutputSignal]} { set below [$pin getNet] }
                }
                if {$below eq "NULL" || $below eq "" || [llength [$below getITerms]] > 8} continue
                lassign [[$branch getInst] getLocation] bx by
                set distance [expr {abs($bx - $x) + abs($by - $y)}]
                if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $below [$branch getInst]] }
            }
            if {$best eq ""} {
                puts "htree: [$net getName] has [llength $loads] loads and no branch with room"
                continue
            }
            $iterm disconnect
            $iterm connect [lindex $best 1]
            puts "htree: [[$iterm getInst] getName] moved from [$net getName] to the output of [[lindex $best 2] getName]"
            incr relieved
        }
    }
    if {$relieved} {
        estimate_parasitics -placement
        annotate_htree
    }
}
relieve_clock_fanout

# Pull buffers, inverters and tie cells whose loads all stand in a port-register fence into
# that fence. The tree builder and repair leave them outside, and their nets then crowd the
# channel at the fence's edge, which global routing could not pass.
proc pull_into_fences {} {
    set block [ord::get_db_block]
    set moved 0
    foreach group [$block getGroups] {
        if {[$group getRegion] eq "NULL"} continue
        set members [dict create]
        foreach inst [$group getInsts] { dict set members [$inst getName] 1 }
        set pulled {}
        set changed 1
        while {$changed} {
            set changed 0
            foreach inst [$block getInsts] {
                if {[dict exists $members [$inst getName]] || [$inst getGroup] ne "NULL"} continue
                if {![regexp {^sg13g2_(buf|inv|tie)} [[$inst getMaster] getName]] || [$inst isFixed]} continue
                set loads 0
                set inside 1
                foreach iterm [$inst getITerms] {
                    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
                    foreach load [[$iterm getNet] getITerms] {
                        if {[$load isOutputSignal]} continue
                        incr loads
                        if {![dict exists $members [[$load getInst] getName]]} { set inside 0 }
                    }
                    if {[llength [[$iterm getNet] getBTerms]]} { set inside 0 }
                }
                if {$loads > 0 && $inside} {
                    $group addInst $inst
                    dict set members [$inst getName] 1
                    lappend pulled $inst
                    incr moved
                    set changed 1
                }
            }
        }
        puts "htree: [$group getName] holds [dict size $members] cells"

        # Stand each pulled cell at the centre of its loads, inside the fence. Legalizing
        # from where it stood would leave it at the fence's edge, and its net would then
        # cross the fence to reach loads at the far end.
        set box [lindex [[$group getRegion] getBoundaries] 0]
        for {set pass 0} {$pass < 3} {incr pass} {
            foreach inst $pulled {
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
                set master [$inst getMaster]
                set x [expr {round($sum_x / $count - [$master getWidth] / 2.0)}]
                set y [expr {round($sum_y / $count - [$master getHeight] / 2.0)}]
                set x [expr {min(max($x, [$box xMin]), [$box xMax] - [$master getWidth])}]
                set y [expr {min(max($y, [$box yMin]), [$box yMax] - [$master getHeight])}]
                $inst setLocation $x $y
            }
        }
    }
    puts "htree: $moved buffers and tie cells pulled into the fences"
}
pull_into_fences
detailed_placement
estimate_parasitics -placement
annotate_htree
puts [format "htree: top mean %.3f ns against the aim of %.3f ns at the slow corner, fast corner %.3f ns against taps %.3f ns" \
    [mean_arrival [sink_pins] slow] $target [mean_arrival [sink_pins] fast] [mean_arrival $taps fast]]

# Repair setup, then hold with margin
repair_timing_helper -setup
repair_timing_helper -hold
pull_into_fences
detailed_placement
estimate_parasitics -placement
annotate_htree
puts [format "htree: after repair setup %.3f ns, hold %.3f ns" [worst_slack -max] [worst_slack -min]]
