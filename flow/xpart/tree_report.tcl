# Timing, clock tree and hold buffers of one corner

set platform $::env(PLATFORM_DIR)
foreach lib $::env(CORNER_LIBS) {
    read_liberty $lib
}
read_db $::env(ODB_FILE)
set ::clock_tree_built 1
foreach sdc_file $::env(SDC_FILES) {
    read_sdc $sdc_file
}
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
if {[info exists ::env(SPEF_FILE)]} {
    read_spef $::env(SPEF_FILE)
} else {
    estimate_parasitics -placement
}
puts "Corner $::env(CORNER), [expr {[info exists ::env(SPEF_FILE)] ? "extracted" : "placement"}] parasitics"

# Slack
puts [format "Setup: WNS %.3f ns, TNS %.3f ns" [worst_slack -max] [total_negative_slack -max]]
puts [format "Hold: WNS %.3f ns, TNS %.3f ns" [worst_slack -min] [total_negative_slack -min]]
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

# Clock arrival at each register and SRAM clock pin, early and late, from the clock pin
set arrivals {}
foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[string match sg13g2_*lgcp* $master]} { continue }
    set kind [expr {[string match RM_IHPSG13_* $master] ? "sram" : "flop"}]
    with_output_to_variable text { report_arrival -digits 4 $pin }
    if {[regexp {\(clk \^\) r ([0-9.]+):([0-9.]+)} $text -> early late]} {
        dict lappend arrivals $kind [list $early $late]
    }
}
set all_early {}
set all_late {}
foreach kind {flop sram} {
    set early [lmap pair [dict get $arrivals $kind] { lindex $pair 0 }]
    set late [lmap pair [dict get $arrivals $kind] { lindex $pair 1 }]
    lappend all_early {*}$early
    lappend all_late {*}$late
    set middle [lmap pair [dict get $arrivals $kind] { expr {([lindex $pair 0] + [lindex $pair 1]) / 2} }]
    puts [format "Insertion to %d %s clock pins: %.3f to %.3f ns, mean %.3f ns" [llength $early] $kind \
        [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] \
        [expr {[tcl::mathop::+ {*}$middle] / [llength $middle]}]]
}
puts [format "Skew over flops and SRAMs: %.3f ns, derates included" \
    [expr {[tcl::mathfunc::max {*}$all_late] - [tcl::mathfunc::min {*}$all_early]}]]
report_clock_skew

# Hold buffers against the cell area, macros and fill left out
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK" || [string match sg13g2_fill_* [$master getName]]} { continue }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^hold[0-9]+$} [lindex [split [$inst getName] /] end]]} {
        set hold_area [expr {$hold_area + $area}]
        incr hold_count
    }
}
set hold_share [expr {100 * $hold_area / $cell_area}]
puts [format "Hold buffers: %d, %.0f um2, %.2f%% of %.0f um2 cell area" $hold_count $hold_area $hold_share $cell_area]

# Judge the share against the specification's 10%
set hold_limit [expr {[info exists ::env(HOLD_SHARE_MAX)] ? $::env(HOLD_SHARE_MAX) : 10.0}]
set hold_verdict [expr {$hold_share < $hold_limit ? "PASS" : "FAIL"}]
puts [format "%-4s  Hold buffer share %.2f%% of cell area, limit %.2f%%" $hold_verdict $hold_share $hold_limit]

# SRAM leads, where a grade sets the least: each 512x64 clock pin's late arrival against the
# early arrival at its earliest read register, its clock slew, the read nets without a cell
# between macro and register, and the worst slack of the read paths. The least holds at the
# slow corner on extracted parasitics; leads on estimates or at the fast corner are listed only.
if {[info exists ::env(SRAM_LEAD_MIN)]} {
    set lead_failures 0
    set block [ord::get_db_block]
    set srams {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_512x64_c2_bm_bist"} continue
        set name [$inst getName]
        lappend srams $name
        set registers {}
        set bare 0
        set nets 0
        foreach iterm [$inst getITerms] {
            if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
            incr nets
            set loads [lmap other [[$iterm getNet] getITerms] {
                expr {[$other isInputSignal] ? [$other getInst] : [continue]}
            }]
            if {[llength $loads] == 1 && [[[lindex $loads 0] getMaster] isSequential]} {
                incr bare
                lappend registers [get_pins [[lindex $loads 0] getName]/CLK]
            }
        }
        set early [lmap pin $registers {
            with_output_to_variable text { report_arrival -digits 4 $pin }
            expr {[regexp {\(clk \^\) r ([0-9.]+):} $text -> value] ? $value : [continue]}
        }]
        with_output_to_variable text { report_arrival -digits 4 [get_pins $name/A_CLK] }
        if {![llength $early] || ![regexp {\(clk \^\) r [0-9.]+:([0-9.]+)} $text -> late]} {
            puts "FAIL  SRAM lead of $name: no arrival"
            incr lead_failures
            continue
        }
        set lead [expr {[tcl::mathfunc::min {*}$early] - $late}]
        set slew [get_property [get_pins $name/A_CLK] slew_max]
        set verdict [expr {$lead >= $::env(SRAM_LEAD_MIN) && $slew < 0.1 && $bare == $nets ? "PASS" : "FAIL"}]
        if {$::env(CORNER) ne "slow" || ![info exists ::env(SPEF_FILE)]} { set verdict "NOTE" }
        if {$verdict eq "FAIL"} { incr lead_failures }
        puts [format "%-4s  SRAM lead %-22s %.3f ns (macro late %.3f, registers early from %.3f), slew %.3f ns, %d of %d read nets bare" \
            $verdict $name $lead $late [tcl::mathfunc::min {*}$early] $slew $bare $nets]
    }
    set ends [find_timing_paths -path_delay max -from [get_cells $srams] -group_path_count 1 -sort_by_slack]
    puts [format "SRAM read paths: worst setup slack %.3f ns" [get_property [lindex $ends 0] slack]]
    if {$lead_failures} {
        puts "SRAM leads: $lead_failures failed"
        exit 1
    }
}

# Further reports of a grade, where it names them
if {[info exists ::env(TREE_REPORT_EXTRA_TCL)]} {
    source $::env(TREE_REPORT_EXTRA_TCL)
}

if {$hold_verdict eq "FAIL"} {
    puts "Hold buffers: share over the limit"
    exit 1
}
