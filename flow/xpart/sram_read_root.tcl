# SRAM clock lead of the 135 MHz grades

# Each 512x64's read registers get leaves of their own, all fed from one read root on the
# macro's own clock net, so that the lead is the same few cells for all 64 registers. Delay
# stages in front of shared leaves had spread one macro's read registers over 0.14 ns and made
# their leaf mates the partition's latest flops. The macro's leaf then hangs up the tree, with
# a delay buffer where that helps, so that the macro and its read registers fit among the
# other flops' arrivals, since the skew runs from the macros to the read registers.
#
# The estimates here use the grade's own wire values at sign-off's RC corners. On the
# platform's, the flops came out up to 0.1 ns later against the macros once extracted, so
# groups placed among them on those estimates ended as the partition's earliest pins.
set ::clock_tree_built 1
read_sdc $::env(XPART_SDC)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

set lead_target $::env(SRAM_CLOCK_LEAD)
set slew_target $::env(SRAM_CLOCK_SLEW)
set read_root_sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set read_leaf_cell $::env(SRAM_READ_LEAF_CELL)
set read_delay_cell $::env(SRAM_READ_DELAY_CELL)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc lead_arrival {pin} {
    with_output_to_variable text { report_arrival -scene slow -digits 4 $pin }
    if {[regexp {\(clk \^\) r ([0-9.]+):([0-9.]+)} $text -> early late]} { return [list $early $late] }
    error "sram_clock: no clk arrival at [get_full_name $pin]"
}
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}
proc pin_of {inst kind} {
    foreach iterm [$inst getITerms] {
        if {$kind eq "input" && [$iterm isInputSignal]} { return $iterm }
        if {$kind eq "output" && [$iterm isOutputSignal]} { return $iterm }
    }
    error "sram_clock: [$inst getName] has no $kind pin"
}

# Add a buffer at a location in microns, its input on a net, and return it with its output net
proc add_buffer {master_name name x y input_net} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
    set net [odb::dbNet_create $block ${name}_clk]
    $net setSigType CLOCK
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    [pin_of $inst input] connect $input_net
    [pin_of $inst output] connect $net
    return [list $inst $net]
}

# Nearest clock net above a net, over buffers or pairs of inverters, that has its polarity
proc clock_net_above {net} {
    set inverted 0
    for {set step 0} {$step < 4} {incr step} {
        set driver [driver_of $net]
        if {$driver eq ""} { return "" }
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_inv_* $master]} {
            set inverted [expr {!$inverted}]
        } elseif {![string match sg13g2_buf_* $master]} {
            return ""
        }
        set net [[pin_of $driver input] getNet]
        if {[driver_of $net] eq ""} { return "" }
        if {!$inverted} { return $net }
    }
    return ""
}

# Remove buffers left driving nothing, up the tree from a net
proc prune_dangling {net} {
    while {[llength [$net getITerms]] == 1} {
        set driver [driver_of $net]
        if {$driver eq ""} break
        set above [[pin_of $driver input] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $above
    }
}

proc lead_of {registers clock_pin} {
    set early [tcl::mathfunc::min {*}[lmap pin $registers { lindex [lead_arrival $pin] 0 }]]
    return [expr {$early - [lindex [lead_arrival $clock_pin] 1]}]
}

# Range of the flops other than the read registers, among which the macros are placed
set read_names {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_512x64_c2_bm_bist"} continue
    foreach iterm [$inst getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isInputSignal]} { dict set read_names [[$other getInst] getName] 1 }
        }
    }
}
set late_max 0
set early_min 1e9
foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string match sg13g2_* [get_property $cell ref_name]] && ![dict exists $read_names [get_full_name $cell]]} {
        lassign [lead_arrival $pin] early late
        set late_max [expr {max($late_max, $late)}]
        set early_min [expr {min($early_min, $early)}]
    }
}
puts [format "sram_clock: flops other than the read registers from %.3f to %.3f ns" $early_min $late_max]

set srams [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_512x64_c2_bm_bist" ? $inst : [continue]}
}]
set register_pins_of {}
set groups {}
foreach sram $srams {
    set name [$sram getName]
    set prefix [regsub -all {[/.]} $name _]
    set clock_iterm [$sram findITerm A_CLK]
    set clock_pin [get_pins $name/A_CLK]

    # Read registers on the macro's data outputs
    set registers {}
    foreach iterm [$sram getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isInputSignal] && [[[$other getInst] getMaster] isSequential]} {
                lappend registers [$other getInst]
            }
        }
    }
    if {[llength $registers] == 0} { error "sram_clock: $name has no read registers" }

    # Give the macro a leaf of its own where it shares one with flops
    set macro_net [$clock_iterm getNet]
    if {[llength [$macro_net getITerms]] != 2} {
        lassign [$clock_iterm getAvgXY] found x y
        lassign [add_buffer sg13g2_buf_8 ${prefix}_clock_leaf [expr {double($x) / $dbu}] \
            [expr {double($y) / $dbu}] $macro_net] leaf leaf_net
        $clock_iterm disconnect
        $clock_iterm connect $leaf_net
        set macro_net $leaf_net
        puts "sram_clock: $name has a leaf of its own"
    }

    # Take the read registers off their leaves, and remove leaves left with no load
    set old_nets {}
    foreach register $registers {
        set clock [$register findITerm CLK]
        lappend old_nets [$clock getNet]
        $clock disconnect
    }
    set removed 0
    foreach net [lsort -unique $old_nets] {
        if {[llength [$net getITerms]] != 1} continue
        set leaf [driver_of $net]
        odb::dbInst_destroy $leaf
        odb::dbNet_destroy $net
        incr removed
    }

    # Read root on the macro's clock net beside its pin, and a leaf for every eight registers
    # in order along the macro
    set macro_leaf [driver_of $macro_net]
    lassign [$clock_iterm getAvgXY] found pin_x pin_y
    set ys [lmap register $registers { lindex [$register getLocation] 1 }]
    set row_y [expr {double([tcl::mathfunc::min {*}$ys]) / $dbu}]
    lassign [add_buffer [lindex $read_root_sizes end] ${prefix}_read_root [expr {double($pin_x) / $dbu}] \
        $row_y $macro_net] root root_net
    set ordered [lsort -integer -index 0 [lmap register $registers { list [lindex [$register getLocation] 0] $register }]]
    set leaf_count 0
    for {set first 0} {$first < [llength $ordered]} {incr first $::env(CTS_CLUSTER_SIZE)} {
        set group [lmap entry [lrange $ordered $first [expr {$first + $::env(CTS_CLUSTER_SIZE) - 1}]] { lindex $entry 1 }]
        set x [expr {double([tcl::mathop::+ {*}[lmap register $group { lindex [$register getLocation] 0 }]]) / [llength $group] / $dbu}]
        set y [expr {double([tcl::mathop::+ {*}[lmap register $group { lindex [$register getLocation] 1 }]]) / [llength $group] / $dbu}]
        lassign [add_buffer $read_leaf_cell ${prefix}_read_leaf$leaf_count $x $y $root_net] leaf leaf_net
        foreach register $group { [$register findITerm CLK] connect $leaf_net }
        incr leaf_count
    }
    estimate_parasitics -placement
    set register_pins [lmap register $registers { get_pins [$register getName]/CLK }]

    # Delay cells in front of the read root until some pair of root and macro leaf sizes gives
    # the lead with the slew at the macro held, then the pair with the least such lead
    set delays 0
    while 1 {
        set choice ""
        foreach root_size $read_root_sizes {
            $root swapMaster [$db findMaster $root_size]
            foreach leaf_size {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} {
                $macro_leaf swapMaster [$db findMaster $leaf_size]
                estimate_parasitics -placement
                set lead [lead_of $register_pins $clock_pin]
                if {$lead >= $lead_target && [get_property $clock_pin slew_max] <= $slew_target
                        && ($choice eq "" || $lead < [lindex $choice 2])} {
                    set choice [list $root_size $leaf_size $lead]
                }
            }
        }
        if {$choice ne "" || $delays >= 4} break
        set root_input [pin_of $root input]
        set upper [$root_input getNet]
        lassign [$root getLocation] x y
        lassign [add_buffer $read_delay_cell ${prefix}_read_delay$delays [expr {double($x) / $dbu}] \
            [expr {double($y) / $dbu}] $upper] delay delay_net
        $root_input disconnect
        $root_input connect $delay_net
        incr delays
    }
    if {$choice eq ""} { error "sram_clock: $name reaches no lead of $lead_target ns" }
    lassign $choice root_size leaf_size lead
    $root swapMaster [$db findMaster $root_size]
    $macro_leaf swapMaster [$db findMaster $leaf_size]
    estimate_parasitics -placement

    # A delay cell beside the macro where the lead has room for one, sized for the least lead
    # that still reaches the aim
    lassign [$clock_iterm getAvgXY] found x y
    lassign [add_buffer $read_delay_cell ${prefix}_clock_delay [expr {double($x) / $dbu}] \
        [expr {double($y) / $dbu}] $macro_net] delay delay_net
    $clock_iterm disconnect
    $clock_iterm connect $delay_net
    set delay_size ""
    foreach size {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} {
        $delay swapMaster [$db findMaster $size]
        estimate_parasitics -placement
        set trial [lead_of $register_pins $clock_pin]
        if {$trial >= $lead_target && [get_property $clock_pin slew_max] <= $slew_target
                && ($delay_size eq "" || $trial < $lead)} {
            set delay_size $size
            set lead $trial
        }
    }
    if {$delay_size eq ""} {
        $clock_iterm disconnect
        odb::dbInst_destroy $delay
        odb::dbNet_destroy $delay_net
        $clock_iterm connect $macro_net
    } else {
        $delay swapMaster [$db findMaster $delay_size]
    }
    estimate_parasitics -placement

    # Places for the macro's leaf, with the read registers behind it: its own net bare, or any
    # net up the tree that has room for one more load behind a buffer beside that net's driver.
    # The tree's levels here are about 0.3 ns apart, and a buffer adds 0.05 to 0.15 ns. Joined
    # bare to a net higher up, the macro's leaf drew that net's wire across the partition and
    # delayed every other flop below it by up to 0.4 ns.
    set leaf_input [pin_of $macro_leaf input]
    set home [$leaf_input getNet]
    set places [list $home]
    set here $home
    while {[llength $places] < 4} {
        set up [clock_net_above $here]
        if {$up eq "" || [llength [$up getITerms]] > $::env(CTS_CLUSTER_SIZE)} break
        lappend places $up
        set here $up
    }
    set choices {}
    for {set level 0} {$level < [llength $places]} {incr level} {
        set net [lindex $places $level]
        set sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
        if {$level == 0} { set sizes [linsert $sizes 0 none] }
        foreach size $sizes {
            $leaf_input disconnect
            if {$size eq "none"} {
                $leaf_input connect $net
            } else {
                lassign [[driver_of $net] getLocation] x y
                lassign [add_buffer $size ${prefix}_leaf_delay [expr {double($x) / $dbu}] \
                    [expr {double($y) / $dbu}] $net] delay delay_net
                $leaf_input connect $delay_net
            }
            estimate_parasitics -placement
            set read_late [tcl::mathfunc::max {*}[lmap pin $register_pins { lindex [lead_arrival $pin] 1 }]]
            lappend choices [list $level $size [lindex [lead_arrival $clock_pin] 1] $read_late [$net getName] \
                [llength [$net getITerms]]]
            if {$size ne "none"} {
                $leaf_input disconnect
                odb::dbInst_destroy $delay
                odb::dbNet_destroy $delay_net
            }
        }
    }
    $leaf_input disconnect
    $leaf_input connect $home
    estimate_parasitics -placement
    dict set groups $name [list $macro_leaf $prefix $places $choices]
    dict set register_pins_of $name $register_pins
    puts [format "sram_clock: %s, %d read leaves (%d old leaves removed), root %s after %d delay cells, macro leaf %s, delay beside the macro %s, lead %.3f ns, %d places up to %d levels" \
        $name $leaf_count $removed $root_size $delays $leaf_size [expr {$delay_size eq "" ? "none" : $delay_size}] \
        [lead_of $register_pins $clock_pin] [llength $choices] [expr {[llength $places] - 1}]]
}

# Choose every macro's place together, for the narrowest span from the earliest macro or flop
# to the latest read register or flop, with no net over the tree's fanout. Placed one at a
# time, the first macro took a place that left the next no good one.
proc best_places {names groups late_max early_min added limit} {
    if {![llength $names]} { return [list [expr {$late_max - $early_min}] {}] }
    set name [lindex $names 0]
    set best ""
    foreach choice [lindex [dict get $groups $name] 3] {
        lassign $choice level size macro_late read_late net_name loads
        set late [expr {max($late_max, $read_late)}]
        set early [expr {min($early_min, $macro_late)}]
        if {$best ne "" && $late - $early >= [lindex $best 0]} continue
        set more $added
        if {$level > 0} {
            dict incr more $net_name
            if {$loads + [dict get $more $net_name] > $limit} continue
        }
        set found [best_places [lrange $names 1 end] $groups $late $early $more $limit]
        if {$found eq ""} continue
        lassign $found span rest
        if {$best eq "" || $span < [lindex $best 0] - 0.001} {
            set best [list $span [concat [list $name $level $size] $rest]]
        }
    }
    return $best
}
lassign [best_places [dict keys $groups] $groups $late_max $early_min {} [expr {$::env(CTS_CLUSTER_SIZE) + 1}]] span picks
puts [format "sram_clock: span on the estimates %.3f ns, flops alone %.3f ns" $span [expr {$late_max - $early_min}]]

# Hang each macro's leaf at its place, then remove the leaves left without a load
set left {}
foreach {name levels leaf_delay} $picks {
    lassign [dict get $groups $name] macro_leaf prefix places
    set leaf_input [pin_of $macro_leaf input]
    set home [$leaf_input getNet]
    set net [lindex $places $levels]
    $leaf_input disconnect
    if {$leaf_delay eq "none"} {
        $leaf_input connect $net
    } else {
        lassign [[driver_of $net] getLocation] x y
        lassign [add_buffer $leaf_delay ${prefix}_leaf_delay [expr {double($x) / $dbu}] \
            [expr {double($y) / $dbu}] $net] delay delay_net
        $leaf_input connect $delay_net
    }
    if {$levels > 0} { lappend left [$home getName] }
}
foreach net_name $left {
    set net [$block findNet $net_name]
    if {$net ne "NULL"} { prune_dangling $net }
}
estimate_parasitics -placement
foreach {name levels leaf_delay} $picks {
    set clock_pin [get_pins $name/A_CLK]
    set register_pins [dict get $register_pins_of $name]
    set read_late [tcl::mathfunc::max {*}[lmap pin $register_pins { lindex [lead_arrival $pin] 1 }]]
    puts [format "sram_clock: %s, macro leaf up %d levels after delay %s, lead %.3f ns, macro late %.3f ns, read registers late up to %.3f ns, slew %.3f ns" \
        $name $levels $leaf_delay [lead_of $register_pins $clock_pin] [lindex [lead_arrival $clock_pin] 1] $read_late \
        [get_property $clock_pin slew_max]]
}

# The grade's estimates again, for the repair that follows
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
