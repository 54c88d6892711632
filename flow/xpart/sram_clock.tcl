# SRAM clock lead

# The macro's late arrival at the slow corner is to stand SRAM_CLOCK_LEAD ahead of the early
# arrival at its earliest read register. Each 512x64's leaf buffer hangs a level up the tree,
# with delay buffers beside the macro where that overshoots, and delay cells go in front of
# the read registers' leaf buffers, one stage at a time, until the lead is reached. Both ends
# count into the skew over flops and SRAMs: the macro moved three levels up put that at
# 0.65 ns in the partition alone (run r20), and read registers delayed by 0.45 ns put it at
# 0.71 ns (run r21).
#
# The estimates here use the platform's wire values, which came within 0.04 ns of sign-off's
# extraction on the tree, where the grade's own estimates were 0.2 ns early at the macros
# (runs r22 to r24). The grade's own come back at the end.
set ::clock_tree_built 1
read_sdc $::env(XPART_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set sram_lead_target $::env(SRAM_CLOCK_LEAD)
set sram_slew_target $::env(SRAM_CLOCK_SLEW)
set block [ord::get_db_block]

proc slow_arrival {pin} {
    with_output_to_variable text { report_arrival -scene slow -digits 4 $pin }
    if {[regexp {\(clk \^\) r ([0-9.]+):([0-9.]+)} $text -> early late]} { return [list $early $late] }
    error "sram_clock: no clk arrival at $pin"
}
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}
proc input_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { return $iterm }
    }
    return ""
}
proc input_iterm_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { return $iterm }
    }
    return ""
}
proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# Late arrival at the macro against the earliest read register
proc sram_lead {registers clock_pin} {
    set register_early [tcl::mathfunc::min {*}[lmap pin $registers { lindex [slow_arrival $pin] 0 }]]
    return [expr {$register_early - [lindex [slow_arrival $clock_pin] 1]}]
}

# Read registers of each 512x64, on its data outputs with no cell between
set srams {}
set sram_registers {}
foreach sram [$block getInsts] {
    if {[[$sram getMaster] getName] ne "RM_IHPSG13_1P_512x64_c2_bm_bist"} continue
    set registers {}
    foreach iterm [$sram getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isInputSignal] && [[[$other getInst] getMaster] isSequential]} {
                lappend registers [get_pins [[$other getInst] getName]/CLK]
            }
        }
    }
    if {![llength $registers]} { error "sram_clock: [$sram getName] has no read registers" }
    lappend srams $sram
    lappend sram_registers [get_pins [$sram getName]/A_CLK] $registers
}

# Clock input pins on a net, driver left out, and their latest arrival
proc sibling_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] }
    }
    return $pins
}
proc latest_arrival {pins} {
    return [tcl::mathfunc::max {*}[lmap pin $pins { lindex [slow_arrival $pin] 1 }]]
}

# Latest flop before the changes. The skew over flops and SRAMs is least with the read
# registers' late arrivals near that flop's and each macro's clock the lead ahead of them.
set late_max 0
set late_ratio 1
foreach pin [all_registers -clock_pins] {
    if {![string match sg13g2_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    lassign [slow_arrival $pin] early late
    if {$late > $late_max} { set late_max $late; set late_ratio [expr {$late / $early}] }
}
set sram_late_aim [expr {$late_max / $late_ratio - $sram_lead_target}]
puts [format "sram_clock: latest flop at %.3f ns, macro clocks aimed at %.3f ns" $late_max $sram_late_aim]

# Each macro's own leaf buffer hangs SRAM_CLOCK_LEVELS up the tree, and is sized for the
# clock slew at the macro. Where that net already drives as many loads as the tree's fanout
# limit allows (run r28 passed it) and another macro's leaf hangs there, the two leaves share
# a buffer on it. The leaf loads the net that it now hangs on, and a weak driver there
# delayed every register below it by 0.4 ns (run r17), so that driver is sized up until its
# other loads see the clock no later than before.
set sram_leaves {}
foreach sram $srams {
    set name [$sram getName]
    set clock_pin [get_pins $name/A_CLK]
    set leaf_net [[$sram findITerm A_CLK] getNet]
    set leaf [[net_driver $leaf_net] getInst]
    set levels $::env(SRAM_CLOCK_LEVELS)
    if {[llength [$leaf_net getITerms]] != 2} {
        # A leaf of its own under the shared one, which keeps its count of loads; it then
        # climbs a level more
        set own [odb::dbInst_create $block [$leaf getMaster] [regsub -all {[/.]} $name _]_clock_leaf]
        set own_net [odb::dbNet_create $block [regsub -all {[/.]} $name _]_clock_leaf_clk]
        $own_net setSigType CLOCK
        set pin_box [[$sram findITerm A_CLK] getBBox]
        $own setLocation [$pin_box xMin] [$pin_box yMin]
        $own setPlacementStatus PLACED
        set clock_iterm [$sram findITerm A_CLK]
        $clock_iterm disconnect
        [input_iterm_of $own] connect $leaf_net
        [output_iterm $own] connect $own_net
        $clock_iterm connect $own_net
        estimate_parasitics -placement
        puts "sram_clock: $name shared [$leaf getName], now has [$own getName] under it"
        set leaf $own
        set leaf_net $own_net
        incr levels
    }
    set up_net ""
    set paired 0
    for {set level 0} {$level < $levels} {incr level} {
        set leaf_input [input_iterm $leaf]
        set parent_driver [net_driver [$leaf_input getNet]]
        if {$parent_driver eq "" || [input_iterm [$parent_driver getInst]] eq ""} break
        set next_net [[input_iterm [$parent_driver getInst]] getNet]
        set next_siblings [sibling_pins $next_net]
        if {[llength $next_siblings] >= $::env(CTS_CLUSTER_SIZE)} {
            if {![dict exists $sram_leaves [$next_net getName]]} {
                puts "sram_clock: $name stays, since [$next_net getName] drives $::env(CTS_CLUSTER_SIZE) loads already"
                break
            }
            # Another macro's leaf hangs on the full net: both go under a shared buffer, which
            # keeps the net's count of loads
            set other [dict get $sram_leaves [$next_net getName]]
            set pair [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] [regsub -all {[/.]} $name _]_clock_pair]
            set pair_net [odb::dbNet_create $block [regsub -all {[/.]} $name _]_clock_pair_clk]
            $pair_net setSigType CLOCK
            lassign [$other getLocation] x y
            $pair setLocation $x $y
            $pair setPlacementStatus PLACED
            set other_input [input_iterm $other]
            $other_input disconnect
            [input_iterm_of $pair] connect $next_net
            [output_iterm $pair] connect $pair_net
            $other_input connect $pair_net
            $leaf_input disconnect
            $leaf_input connect $pair_net
            dict unset sram_leaves [$next_net getName]
            estimate_parasitics -placement
            puts "sram_clock: $name and the macro under [$other getName] share [$pair getName] on [$next_net getName]"
            set paired 1
            break
        }
        set up_net $next_net
        set siblings $next_siblings
        set sibling_late [latest_arrival $siblings]
        $leaf_input disconnect
        $leaf_input connect $up_net
        estimate_parasitics -placement
    }
    if {$up_net ne "" && !$paired} { dict set sram_leaves [$up_net getName] $leaf }
    foreach size {4 8 16} {
        if {[get_property $clock_pin slew_max] <= $sram_slew_target} break
        if {![regexp {^sg13g2_buf_([0-9]+)$} [[$leaf getMaster] getName] -> current] || $current >= $size} continue
        $leaf swapMaster [[ord::get_db] findMaster sg13g2_buf_$size]
        estimate_parasitics -placement
    }
    if {$up_net ne ""} {
        set driver [[net_driver $up_net] getInst]
        foreach size {2 4 8 16} {
            if {[latest_arrival $siblings] <= $sibling_late + 0.005} break
            if {![regexp {^sg13g2_buf_([0-9]+)$} [[$driver getMaster] getName] -> current] || $current >= $size} continue
            $driver swapMaster [[ord::get_db] findMaster sg13g2_buf_$size]
            estimate_parasitics -placement
        }
        puts [format "sram_clock: %s, leaf %s (%s) on %s (%s), its other loads at %.3f ns, %.3f ns before" $name \
            [$leaf getName] [[$leaf getMaster] getName] [$driver getName] [[$driver getMaster] getName] \
            [latest_arrival $siblings] $sibling_late]
    }
}

# Then, with every leaf where it hangs, delay buffers of about 0.09 ns beside each macro
# while its clock is ahead of the aim by over half of that, and the leaf size nearest the aim
foreach sram $srams {
    set name [$sram getName]
    set clock_pin [get_pins $name/A_CLK]
    set leaf [[net_driver [[$sram findITerm A_CLK] getNet]] getInst]
    # Delay buffers of about 0.09 ns beside the macro while its clock is ahead of the aim by
    # over half of that
    set pin_box [[$sram findITerm A_CLK] getBBox]
    set dbu [$block getDbUnitsPerMicron]
    for {set count 0} {$count < 4} {incr count} {
        set sram_late [lindex [slow_arrival $clock_pin] 1]
        if {$sram_late + 0.045 >= $sram_late_aim} break
        set cell_name [regsub -all {[/.]} $name _]_clock_delay$count
        insert_buffer -net [[$sram findITerm A_CLK] getNet] -buffer_cell sg13g2_buf_2 \
            -location [list [expr {double([$pin_box xMin]) / $dbu}] [expr {double([$pin_box yMin]) / $dbu}]] \
            -buffer_name $cell_name -net_name ${cell_name}_net
        estimate_parasitics -placement
    }
    # Leaf size nearest the aim, with the slew at the macro held
    set best ""
    foreach size {4 8 16} {
        $leaf swapMaster [[ord::get_db] findMaster sg13g2_buf_$size]
        estimate_parasitics -placement
        set miss [expr {abs([lindex [slow_arrival $clock_pin] 1] - $sram_late_aim)}]
        if {[get_property $clock_pin slew_max] <= $sram_slew_target && ($best eq "" || $miss < [lindex $best 1])} {
            set best [list $size $miss]
        }
    }
    $leaf swapMaster [[ord::get_db] findMaster sg13g2_buf_[lindex $best 0]]
    estimate_parasitics -placement
    puts [format "sram_clock: %s, macro clock at %.3f ns after %d delay buffers, leaf %s, slew %.3f ns" $name \
        [lindex [slow_arrival $clock_pin] 1] $count [[$leaf getMaster] getName] [get_property $clock_pin slew_max]]
}

# Delay stages in front of the read registers' leaf buffers: in each stage, one cell of
# SRAM_READ_DELAY_CELLS in front of every leaf buffer whose read registers are still short of
# the lead, so that the read registers end within a stage of each other
set count 0
set stage 0
foreach delay_cell $::env(SRAM_READ_DELAY_CELLS) {
    incr stage
    set delay_master [[ord::get_db] findMaster $delay_cell]
    set leaves {}
    foreach sram $srams {clock_pin registers} $sram_registers {
        set sram_late [lindex [slow_arrival $clock_pin] 1]
        puts [format "sram_clock: %s, %d read registers, lead %.3f ns after %d delay stages" [$sram getName] \
            [llength $registers] [sram_lead $registers $clock_pin] [expr {$stage - 1}]]
        foreach pin $registers {
            if {[lindex [slow_arrival $pin] 0] >= $sram_late + $sram_lead_target} continue
            set leaf [[net_driver [[$block findITerm [get_full_name $pin]] getNet]] getInst]
            if {$leaf ni $leaves} { lappend leaves $leaf }
        }
    }
    if {![llength $leaves]} break
    foreach leaf $leaves {
        set input [input_iterm $leaf]
        set upper [$input getNet]
        set name sram_read_delay_$count
        set delay [odb::dbInst_create $block $delay_master $name]
        set net [odb::dbNet_create $block ${name}_clk]
        $net setSigType CLOCK
        lassign [$leaf getLocation] x y
        $delay setLocation $x $y
        $delay setPlacementStatus PLACED
        $input disconnect
        [input_iterm_of $delay] connect $upper
        [output_iterm $delay] connect $net
        $input connect $net
        incr count
    }
    estimate_parasitics -placement
    puts "sram_clock: stage $stage, $delay_cell in front of [llength $leaves] leaf buffers, $count delay cells in all"
}

set worst_lead 1e9
foreach sram $srams {clock_pin registers} $sram_registers {
    set lead [sram_lead $registers $clock_pin]
    set worst_lead [expr {min($worst_lead, $lead)}]
    puts [format "sram_clock: %s, lead %.3f ns, slew %.3f ns" [$sram getName] $lead [get_property $clock_pin slew_max]]
}
puts [format "sram_clock: worst lead %.3f ns" $worst_lead]

# The grade's estimates again, for the repair that follows
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
