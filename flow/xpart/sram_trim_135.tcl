# SRAM clock trim on the routed partition

# The 512x64 clock pins are the partition's earliest clock pins, and the earliest of them sets
# the skew over both levels: 0.601 ns against 0.6 ns in run r34, where one macro's lead stood
# 28 ps above the least. On this step's slow extraction, the cell that drives each macro's clock
# takes the buffer size that brings the clock latest while the lead keeps SRAM_LEAD_MIN and
# SRAM_TRIM_MARGIN more, with the slew under SRAM_CLOCK_SLEW. Sizes only: no cell is added or
# moved apart from the driver, and the router then follows the edits.
set trim_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set trim_lead_min [expr {$::env(SRAM_LEAD_MIN) + $::env(SRAM_TRIM_MARGIN)}]
set trim_block [ord::get_db_block]

proc trim_arrival {pin} {
    with_output_to_variable text { report_arrival -scene slow -digits 4 $pin }
    if {[regexp {\(clk \^\) r ([0-9.]+):([0-9.]+)} $text -> early late]} { return [list $early $late] }
    error "sram_trim: no clk arrival at [get_full_name $pin]"
}

set trim_count 0
foreach sram [$trim_block getInsts] {
    if {[[$sram getMaster] getName] ne "RM_IHPSG13_1P_512x64_c2_bm_bist"} continue
    set name [$sram getName]

    # Read registers on bare data outputs
    set registers {}
    foreach iterm [$sram getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isInputSignal] && [[[$other getInst] getMaster] isSequential]} {
                lappend registers [get_pins [[$other getInst] getName]/CLK]
            }
        }
    }
    if {![llength $registers]} { error "sram_trim: $name has no read registers" }
    set clock_pin [get_pins $name/A_CLK]

    # Driver of the macro's clock
    set driver ""
    foreach iterm [[[$sram findITerm A_CLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || [lsearch -exact $trim_sizes [[$driver getMaster] getName]] < 0} {
        puts "sram_trim: $name, clock driver is no buffer of the trim sizes, left as it is"
        continue
    }
    set driver_cell [get_cells [$driver getName]]
    set original [[$driver getMaster] getName]

    # Latest size that keeps the lead and slew
    set best $original
    set best_late [lindex [trim_arrival $clock_pin] 1]
    set register_early [tcl::mathfunc::min {*}[lmap pin $registers { lindex [trim_arrival $pin] 0 }]]
    set original_lead [expr {$register_early - $best_late}]
    foreach size $trim_sizes {
        replace_cell $driver_cell $size
        set late [lindex [trim_arrival $clock_pin] 1]
        set register_early [tcl::mathfunc::min {*}[lmap pin $registers { lindex [trim_arrival $pin] 0 }]]
        set lead [expr {$register_early - $late}]
        set slew [get_property $clock_pin slew_max]
        puts [format "sram_trim: %s, %s %s: macro late %.4f ns, lead %.4f ns, slew %.3f ns" \
            $name [$driver getName] $size $late $lead $slew]
        if {$lead >= $trim_lead_min && $slew < $::env(SRAM_CLOCK_SLEW) && $late > $best_late} {
            set best $size
            set best_late $late
        }
    }
    replace_cell $driver_cell $best
    set lead [expr {[tcl::mathfunc::min {*}[lmap pin $registers { lindex [trim_arrival $pin] 0 }]] - $best_late}]
    if {$best ne $original} { incr trim_count }
    puts [format "sram_trim: %s, %s from %s to %s, lead %.3f to %.3f ns" $name [$driver getName] \
        $original $best $original_lead $lead]
}
puts "sram_trim: $trim_count clock drivers resized"
