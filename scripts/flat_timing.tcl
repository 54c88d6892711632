# Flat timing across both levels

set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set mode $::env(MODE)
set in_dir $::env(IN_DIR)
set sram_top RM_IHPSG13_1P_64x64_c2_bm_bist
set sram_partition RM_IHPSG13_1P_512x64_c2_bm_bist
set corner_files {slow {slow_1p08V_125C slow_1p08V_125C} fast {fast_1p32V_m40C fast_1p32V_m55C}}
lassign [dict get $corner_files $corner] cell_corner sram_corner
set failures 0

proc fail {text} {
    incr ::failures
    puts "FAIL  $text"
}

# Inputs: the top's routed netlist, its extraction and the H-tree's annotation, which the
# clock report writes, and the partition's final netlist and extraction, each level's at the
# corner's RC corner (maximum at slow, minimum at fast)
set top_netlist $in_dir/xeng.v
set top_spef $in_dir/xeng_$corner.spef
set htree $in_dir/htree_parasitics.tcl
set partition_spef $::env(XPART_RC_DIR)/xpart_$corner.spef
foreach file [list $top_netlist $top_spef $htree $::env(XPART_NETLIST) $partition_spef {*}$::env(SDC_FILES)] {
    if {![file exists $file]} {
        fail "no input $file"
        exit 1
    }
}

# Refuse an extraction that is not at the corner's RC corner, by its capacitance unit
set capacitance_unit [dict get {slow 1.12 fast 0.88} $corner]
foreach spef [list $top_spef $partition_spef] {
    set in [open $spef]
    set header [read $in 2000]
    close $in
    if {![regexp -line {^\*C_UNIT (\S+) PF$} $header -> unit] || $unit != $capacitance_unit} {
        fail "[file tail $spef] is not at the $corner corner's RC corner (capacitance unit $capacitance_unit pF)"
        exit 1
    }
}

# Link both levels flat
puts "flat timing: $corner corner, $mode mode, [file tail $top_spef] and [file tail $partition_spef]"
read_liberty $platform/lib/sg13g2_stdcell_${cell_corner}.lib
read_liberty $platform/lib/${sram_top}_${sram_corner}.lib
read_liberty $platform/lib/${sram_partition}_${sram_corner}.lib
read_verilog $top_netlist
read_verilog $::env(XPART_NETLIST)
link_design xeng
set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]

# Parasitics: the top's, each partition's by its path, and the H-tree's wide wires
read_spef $top_spef
set partitions [lsort [lmap cell [get_cells -filter "ref_name == xpart" *] {get_full_name $cell}]]
if {[llength $partitions] != 4} {
    fail "expected four partitions, found [llength $partitions]"
    exit 1
}
foreach partition $partitions {
    read_spef -path $partition $partition_spef
}
source $htree

# Nets without parasitics
report_parasitic_annotation -report_unannotated

# Whole design
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
puts [format "  whole design: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, TNS %.3f ns" \
    $setup_wns $setup_tns $hold_wns $hold_tns]
if {$setup_wns < 0} { fail [format "setup misses by %.3f ns" $setup_wns] }
if {$hold_wns < 0} { fail [format "hold misses by %.3f ns" $hold_wns] }

# Worst setup or hold path through a set of pins, as slack, start and end
proc worst_path {delay pins} {
    set ends [find_timing_paths -path_delay $delay -through $pins -group_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} { return {} }
    set end [lindex $ends 0]
    return [list [get_property $end slack] [get_full_name [get_property $end startpoint]] \
        [get_full_name [get_property $end endpoint]]]
}
proc print_hold {label pins} {
    if {[llength $pins] == 0} {
        fail "$label: no pins"
        return
    }
    set worst [worst_path min $pins]
    if {$worst eq ""} {
        puts [format "  %-34s no timed hold path" $label]
        return
    }
    lassign $worst slack start end
    puts [format "  %-34s hold %7.3f ns  %s -> %s" $label $slack $start $end]
    if {$slack < 0} { fail "$label: hold misses by [format %.3f $slack] ns" }
}

proc any_clock_arrival {pin} {
    with_output_to_variable text { report_arrival -digits 4 $pin }
    if {[regexp {\((h?clk) \^\) r ([0-9.]+):([0-9.]+)} $text -> clock early late]} { return [list $early $late] }
    return {}
}

# Partition to partition: the readout chain
puts "  partition to partition (readout chain)"
foreach partition $partitions {
    print_hold "$partition rdi_* in" [get_pins $partition/rdi_*]
    print_hold "$partition rdo_ready in" [get_pins $partition/rdo_ready]
}

# Top to partition: phase words and apply, sample words, configuration and reset
puts "  top to partition"
foreach partition $partitions {
    foreach {label pattern} {ph_apply ph_apply "ph_* words" {ph_valid ph_addr* ph_data*} \
            "smp_* words" {smp_valid smp_data* smp_chan* smp_half smp_first} \
            "cfg_*" {cfg_enable cfg_intlen*} rst_n rst_n} {
        set pins {}
        foreach name $pattern {
            foreach pin [get_pins -quiet $partition/$name] { lappend pins $pin }
        }
        print_hold "$partition $label" $pins
    }
}

# Partition to top
puts "  partition to top"
foreach partition $partitions {
    print_hold "$partition outputs" [get_pins -quiet $partition/* -filter "direction == output"]
}

# Print the worst setup and hold path through a set of pins
proc print_both {label pins} {
    if {[llength $pins] == 0} {
        fail "$label: no pins"
        return
    }
    foreach {check delay} {setup max hold min} {
        set worst [worst_path $delay $pins]
        if {$worst eq ""} {
            fail "$label: no timed $check path"
            continue
        }
        lassign $worst slack start end
        puts [format "  %-26s %-5s %7.3f ns  %s -> %s" $label $check $slack $start $end]
        if {$slack < 0} { fail "$label: $check misses by [format %.3f $slack] ns" }
    }
}
proc bus_pins {instance patterns} {
    set pins {}
    foreach pattern $patterns {
        foreach pin [get_pins -quiet $instance/$pattern] { lappend pins $pin }
    }
    return $pins
}

# Phase broadcast and readout hops, setup and hold. The readout chain starts at u_part0,
# whose rdi_* pins are tied off, and ends at the top's collector.
puts "  broadcast and readout, setup and hold ($corner $mode)"
set chain_head [lindex $partitions 0]
set chain_tail [lindex $partitions end]
foreach partition $partitions {
    print_both "$partition ph_apply" [bus_pins $partition ph_apply]
    print_both "$partition ph_bus" [bus_pins $partition {ph_valid ph_addr* ph_data*}]
    if {$partition ne $chain_head} {
        print_both "$partition rdi_in" [bus_pins $partition {rdi_valid rdi_data* rdi_last}]
    }
    print_both "$partition rdo_ready_in" [bus_pins $partition rdo_ready]
}
print_both "$chain_tail rdo_out_top" [bus_pins $chain_tail {rdo_valid rdo_data* rdo_last}]
puts "  broadcast and readout done"

# Paths into and out of the flops that an ECO added, and the clock arrivals at their own
# leaves against the other leaves of the same parent nets
if {[info exists ::env(NEW_FLOPS)] && $::env(NEW_FLOPS) ne ""} {
    set flops [get_cells -quiet $::env(NEW_FLOPS)]
    if {[llength $flops] == 0} { fail "no flop matches $::env(NEW_FLOPS)" }
    puts "  new flops, setup and hold ($corner $mode)"
    foreach flop $flops {
        set name [get_full_name $flop]
        foreach {side pins} [list in [bus_pins $name {D SCD SCE RESET_B}] out [bus_pins $name Q]] {
            foreach {check delay} {setup max hold min} {
                set worst [worst_path $delay $pins]
                if {$worst eq ""} {
                    puts [format "  %-40s %-5s no timed path" "$name $side" $check]
                    continue
                }
                lassign $worst slack start end
                puts [format "  %-40s %-5s %7.3f ns  %s -> %s" "$name $side" $check $slack $start $end]
                if {$slack < 0} { fail "$name $side: $check misses by [format %.3f $slack] ns" }
            }
        }
    }
    puts "  new flops done"
}
if {[info exists ::env(NEW_LEAVES)] && $::env(NEW_LEAVES) ne ""} {
    set leaves [get_cells -quiet $::env(NEW_LEAVES)]
    if {[llength $leaves] == 0} { fail "no leaf matches $::env(NEW_LEAVES)" }
    puts "  new leaves against their neighbours ($corner $mode), late arrival at the flops"
    foreach leaf $leaves {
        set parent [get_nets -of_objects [get_pins -of_objects $leaf -filter "direction == input"]]
        foreach sibling_pin [get_pins -of_objects $parent -filter "direction == input"] {
            set sibling [get_cells -of_objects $sibling_pin]
            set late {}
            foreach sink [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $sibling -filter "direction == output"]] -filter "direction == input"] {
                set arrival [any_clock_arrival $sink]
                if {$arrival ne ""} { lappend late [lindex $arrival 1] }
            }
            if {![llength $late]} continue
            puts [format "  %-16s parent %-24s %-28s %2d sinks  %.3f to %.3f ns" [get_full_name $leaf] \
                [get_full_name $parent] [get_full_name $sibling] [llength $late] \
                [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late]]
        }
    }
    puts "  new leaves done"
}

# Failing endpoints and worst slack by class: SRAM reads and other paths inside the
# partitions, top paths, and each class of paths across the partition edge
proc class_worst {delay args} {
    set ends [find_timing_paths -path_delay $delay {*}$args -group_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} { return "" }
    return [get_property [lindex $ends 0] slack]
}
proc class_failing {delay args} {
    set ends [find_timing_paths -path_delay $delay {*}$args -slack_max 0 -group_path_count 100000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint]
    return [llength $ends]
}
# Arrival where the worst setup path crosses the partition edge, less its arrival at the
# start, the launch register's late clock arrival, which is near what a port budget at the
# mean clock arrival counts
proc edge_arrival {direction args} {
    set ends [find_timing_paths -path_delay max {*}$args -group_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} { return "" }
    set points [get_property [lindex $ends 0] points]
    # Each point's partition, so that a path from one partition into the next crosses an edge too
    set inside [lmap point $points {
        expr {[regexp {^(u_part[0-9]+)/} [get_full_name [get_property $point pin]] -> name] ? $name : ""}
    }]
    set start [get_property [lindex $ends 0] startpoint]
    set clock_pin [get_pins -quiet [get_full_name [get_cells -of_objects $start]]/*CLK]
    if {[llength $clock_pin] != 1} { return "" }
    set launch [any_clock_arrival $clock_pin]
    if {$launch eq ""} { return "" }
    set launch [lindex $launch 1]
    set found ""
    for {set index 1} {$index < [llength $points]} {incr index} {
        set before [lindex $inside $index-1]
        set here [lindex $inside $index]
        if {$before eq $here} continue
        if {($direction eq "into" && $here ne "") || ($direction eq "out" && $before ne "")} {
            set found [format %.3f [expr {[get_property [lindex $points $index] arrival] - $launch}]]
        }
    }
    return $found
}
proc print_class {label args} {
    set line [format "  class %-22s" $label]
    foreach {check delay} {setup max hold min} {
        set worst [class_worst $delay {*}$args]
        if {$worst eq ""} {
            append line [format "  %-5s %8s %5s" $check "-" "-"]
        } else {
            append line [format "  %-5s %8.3f %5d" $check $worst [class_failing $delay {*}$args]]
        }
    }
    if {[lindex $args 0] eq "-through"} {
        set at [edge_arrival [expr {$label eq "partition_to_top" ? "out" : "into"}] {*}$args]
        append line [format "  edge %7s" [expr {$at eq "" ? "-" : $at}]]
    }
    puts $line
    lappend ::class_paths $label $args
}
set class_paths {}
set partition_srams [get_cells -quiet -hierarchical -filter "ref_name == $sram_partition"]
set top_regs [get_cells -quiet -filter "is_sequential == true || ref_name == $sram_top"]
set top_starts [concat [all_inputs] $top_regs]
set top_ends [concat [all_outputs] $top_regs]
set inside_regs {}
foreach partition $partitions {
    foreach cell [get_cells -quiet $partition/* -filter "is_sequential == true"] { lappend inside_regs $cell }
}
set edge_classes {
    rst_n_recovery {rst_n}
    smp_words {smp_valid smp_data* smp_chan* smp_half smp_first}
    ph_apply {ph_apply}
    ph_bus {ph_valid ph_addr* ph_data*}
    cfg {cfg_enable cfg_intlen*}
    readout_hops {rdi_valid rdi_data* rdi_last rdo_ready}
    partition_to_top {sts_set sts_idle smp_ready}
    test {test_mode scan_en scan_in* scan_out*}
}
puts "  classes ($corner $mode): worst slack in ns and failing endpoints, setup and hold"
puts [format "  class %-22s  %-5s %8s %5s  %-5s %8s %5s  %s" name setup worst fail hold worst fail "edge (ns after the launch clock)"]
if {[llength $partition_srams] == 0} {
    fail "no $sram_partition in the partitions"
} else {
    print_class sram_reads -from $partition_srams
}
print_class partition_other -from $inside_regs -to [concat $inside_regs $partition_srams]
print_class top -from $top_starts -to $top_ends
foreach {label pattern} $edge_classes {
    set pins {}
    foreach partition $partitions {
        foreach pin [bus_pins $partition $pattern] { lappend pins $pin }
    }
    # The readout tail's outputs go to the top's collector
    if {$label eq "partition_to_top"} {
        foreach pin [bus_pins $chain_tail {rdo_valid rdo_data* rdo_last}] { lappend pins $pin }
        foreach pin [bus_pins $chain_head rdi_ready] { lappend pins $pin }
    }
    if {[llength $pins] == 0} {
        fail "class $label: no pins"
        continue
    }
    print_class $label -through $pins
}

# Enables of the top's own clock gates, each timed to its gate's clock pin, where a grade
# names the gate cells (CLOCK_GATE_CELLS)
if {[info exists ::env(CLOCK_GATE_CELLS)] && $::env(CLOCK_GATE_CELLS) ne ""} {
    set enables {}
    foreach cell_name $::env(CLOCK_GATE_CELLS) {
        foreach gate [get_cells -quiet -filter "ref_name == $cell_name" *] {
            foreach pin [get_pins -quiet [get_full_name $gate]/GATE] { lappend enables $pin }
        }
    }
    if {[llength $enables] == 0} {
        fail "class clock_gate_enables: no gate of $::env(CLOCK_GATE_CELLS)"
    } else {
        print_class clock_gate_enables -to $enables
    }
}
puts "  classes done"

# The worst path of each class that misses
foreach {label args} $class_paths {
    foreach delay {max min} {
        set ends [find_timing_paths -path_delay $delay {*}$args -group_path_count 1 -sort_by_slack]
        if {[llength $ends] && [get_property [lindex $ends 0] slack] < 0} {
            puts "worst $delay path of class $label"
            sta::report_path_end [lindex $ends 0]
        }
    }
}

report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay min -fields {slew cap input_pins} -digits 3
puts "flat timing: $corner $mode done, $failures failed"
exit [expr {$failures > 0}]
