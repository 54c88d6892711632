# Clock tap, insertion and skew report of the top

set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)
source $::env(XENG_CLOCK_TCL)
set sram_top RM_IHPSG13_1P_64x64_c2_bm_bist
set sram_partition RM_IHPSG13_1P_512x64_c2_bm_bist
set corner_files {slow {slow_1p08V_125C slow_1p08V_125C} fast {fast_1p32V_m40C fast_1p32V_m55C}}
lassign [dict get $corner_files $corner] cell_corner sram_corner
set failures 0

# Print a figure against its limit
proc judge {name value limit unit} {
    set verdict [expr {$value <= $limit ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} { incr ::failures }
    puts [format "%-4s  %-46s %8.3f %s, at most %.3f %s" $verdict $name $value $unit $limit $unit]
}
proc missing {name reason} {
    incr ::failures
    puts [format "FAIL  %-46s not measured: %s" $name $reason]
}

# Spread of early and late arrivals over pins
proc spread {pins} {
    set early {}
    set late {}
    foreach pin $pins {
        set arrival [clock_arrival $pin]
        if {$arrival eq ""} continue
        lappend early [lindex $arrival 0]
        lappend late [lindex $arrival 1]
    }
    return [list [llength $early] [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early] \
        [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late]]
}

read_liberty $platform/lib/sg13g2_stdcell_${cell_corner}.lib
read_liberty $platform/lib/${sram_top}_${sram_corner}.lib
if {$level eq "top"} {
    # Read the top's database with the partition's timing view
    read_liberty $::env(XPART_LIB)
    read_db $::env(RESULTS_DIR)/$::env(STAGE).odb
    set ::clock_tree_built 1
    read_sdc $::env(XENG_SDC)
    set_propagated_clock [all_clocks]
    source $platform/setRC.tcl
    if {$::env(PARASITICS) eq "extracted"} {
        # Take the extraction at this corner's RC corner, and keep a copy for the flat session
        file copy -force $::env(RC_DIR)/xeng_$corner.spef $out_dir/xeng_$corner.spef
        read_spef $out_dir/xeng_$corner.spef
    } else {
        estimate_parasitics -$::env(PARASITICS) -spef_file $out_dir/xeng_$corner.spef
    }
    annotate_htree $out_dir/htree_parasitics.tcl 1
    write_verilog $out_dir/xeng.v
    puts "clock report: $corner corner, top level with the partition's view, $::env(PARASITICS) parasitics"

    # Report the taps
    set taps [tap_pins]
    foreach pin $taps {
        lassign [clock_arrival $pin] early late
        puts [format "  tap %-14s %.3f to %.3f ns" [get_full_name $pin] $early $late]
    }
    lassign [spread $taps] count early_low early_high late_low late_high
    judge "tap spread, early arrivals" [expr {$early_high - $early_low}] 0.100 ns
    judge "tap spread, late arrivals" [expr {$late_high - $late_low}] 0.100 ns

    # Report the top's own sinks, and the partitions' by their view
    lassign [spread [sink_pins]] count early_low early_high late_low late_high
    puts [format "  %d top flop and SRAM clock pins: %.3f to %.3f ns" $count $early_low $late_high]
    set slew [get_property [lindex $taps 0] slew_max]
    lassign [partition_insertion $::env(XPART_LIB) $slew] inside_early inside_late
    lassign [spread $taps] - tap_early - - tap_late
    puts [format "  partition tree by its view %.3f to %.3f ns, so its pins at %.3f to %.3f ns (estimate)" \
        $inside_early $inside_late [expr {$tap_early + $inside_early}] [expr {$tap_late + $inside_late}]]
    judge "insertion at the top's own sinks" $late_high 5.100 ns

    # Report slack with the built tree
    puts [format "  setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, TNS %.3f ns" [worst_slack -max] \
        [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]

    # Count hold buffers against the cell area
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set cell_area 0.0
    set hold_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "BLOCK" || [string match sg13g2_fill* [$master getName]]} continue
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        set cell_area [expr {$cell_area + $area}]
        if {[string match hold* [$inst getName]]} { set hold_area [expr {$hold_area + $area}] }
    }
    judge "top hold buffers, share of cell area" [expr {100 * $hold_area / $cell_area}] 10.0 %
} else {
    # Link both levels flat, each with its own parasitics
    puts "clock report: $corner corner, flat"
    set partition_spef $::env(XPART_RC_DIR)/xpart_$corner.spef
    if {![file exists $::env(XPART_NETLIST)] || ![file exists $partition_spef]} {
        missing "insertion over both levels" "no routed partition netlist"
        missing "skew over both levels" "no routed partition netlist"
        exit 1
    }
    read_liberty $platform/lib/${sram_partition}_${sram_corner}.lib
    read_verilog $out_dir/xeng.v
    read_verilog $::env(XPART_NETLIST)
    link_design xeng
    set ::clock_tree_built 1
    read_sdc $::env(XENG_SDC)
    set_propagated_clock [all_clocks]
    read_spef $out_dir/xeng_$corner.spef

    foreach cell [get_cells -filter "ref_name == xpart" *] {
        read_spef -path [get_full_name $cell] $partition_spef
    }
    source $out_dir/htree_parasitics.tcl

    # Report insertion and skew over every flop and SRAM clock pin
    set pins {}
    foreach pin [all_registers -clock_pins] {
        if {[string match sg13g2_*lgcp* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        lappend pins $pin
    }
    set top_pins [lsearch -all -inline -not -glob [lmap pin $pins {get_full_name $pin}] u_part*]
    set partition_pins [lsearch -all -inline -glob [lmap pin $pins {get_full_name $pin}] u_part*]
    foreach {kind names} [list top $top_pins partition $partition_pins] {
        lassign [spread [get_pins $names]] count early_low - - late_high
        puts [format "  %d %s flop and SRAM clock pins: %.3f to %.3f ns, mean %.3f ns" $count $kind \
            $early_low $late_high [mean_arrival [get_pins $names]]]
    }
    lassign [spread $pins] count early_low - - late_high
    judge "insertion over both levels ($count pins)" $late_high 5.100 ns
    # A grade may hold the skew to a tighter limit than the specification's 0.6 ns (SKEW_MAX)
    set skew_max 0.600
    if {[info exists ::env(SKEW_MAX)] && $::env(SKEW_MAX) ne ""} { set skew_max $::env(SKEW_MAX) }
    judge "skew over both levels, derates included" [expr {$late_high - $early_low}] $skew_max ns

    # SRAM leads over both levels, where a grade sets the least: each 512x64 clock pin's late
    # arrival against the early arrival at its earliest read register. Both share the path to
    # the root buffer of the partition's tree, or to the partition's clock pin where its tree
    # starts with several buffers, read at the antenna diode beside that pin, and that point's
    # early-to-late spread is taken back, as reconvergence does. The least holds at the slow corner; the fast corner's leads are listed only.
    if {[info exists ::env(SRAM_LEAD_MIN)] && $::env(SRAM_LEAD_MIN) ne ""} {
        set banks {u_acc_bank0 acc0_rdata_q u_acc_bank1 acc1_rdata_q u_ct_bank0 ct0_rdata_q u_ct_bank1 ct1_rdata_q}
        foreach cell [get_cells -filter "ref_name == xpart" *] {
            set part [get_full_name $cell]
            set root [get_pins -quiet $part/clkbuf_0_clk/A]
            if {![llength $root]} { set root [get_pins -quiet $part/boundary_diode_clk/A] }
            if {![llength $root]} {
                missing "SRAM leads of $part" "no root buffer or clock pin diode in the partition"
                continue
            }
            lassign [clock_arrival $root] tap_early tap_late
            foreach {bank register} $banks {
                set registers [get_pins -quiet $part/${register}*/CLK]
                set macro [clock_arrival [get_pins -quiet $part/$bank/u_macro/A_CLK]]
                if {![llength $registers] || $macro eq ""} {
                    missing "SRAM lead $part/$bank" "no read registers or no clock at the macro"
                    continue
                }
                set early [tcl::mathfunc::min {*}[lmap pin $registers { lindex [clock_arrival $pin] 0 }]]
                set lead [expr {$early - [lindex $macro 1] + $tap_late - $tap_early}]
                set verdict [expr {$corner ne "slow" ? "NOTE" : ($lead >= $::env(SRAM_LEAD_MIN) ? "PASS" : "FAIL")}]
                if {$verdict eq "FAIL"} { incr ::failures }
                puts [format "%-4s  SRAM lead %-28s %.3f ns (%d read registers from %.3f ns, macro %.3f ns), at least %.3f ns" \
                    $verdict $part/$bank $lead [llength $registers] $early [lindex $macro 1] $::env(SRAM_LEAD_MIN)]
            }
        }
    }

    # Report flat slack in function mode, where scan_en and test_mode are held at 0
    read_sdc $::env(XENG_FUNC_SDC)
    puts [format "  flat slack in function mode: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, TNS %.3f ns" \
        [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
    report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end
    report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end
}
puts "clock report: $corner $level done, $failures failed"
exit [expr {$failures > 0}]
