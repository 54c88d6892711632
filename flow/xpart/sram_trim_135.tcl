# SRAM clock trim on the routed partition

# The 512x64 clock pins are the partition's earliest clock pins and their read registers often
# its latest, so the macros and their read registers set the skew over both levels. On this
# step's slow extraction, the cell that drives each macro's clock, which also drives its read
# root, takes the buffer size that gives the narrowest span from the earliest macro or flop to
# the latest read register or flop, all four macros chosen together, while each lead keeps
# SRAM_LEAD_MIN and SRAM_TRIM_MARGIN more with the slew under SRAM_CLOCK_SLEW. Sizes only: no
# cell is added or moved apart from the drivers, and the router then follows the edits.
set trim_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set trim_lead_min [expr {$::env(SRAM_LEAD_MIN) + $::env(SRAM_TRIM_MARGIN)}]
set trim_block [ord::get_db_block]

proc trim_arrival {pin} {
    with_output_to_variable text { report_arrival -scene slow -digits 4 $pin }
    if {[regexp {\(clk \^\) r ([0-9.]+):([0-9.]+)} $text -> early late]} { return [list $early $late] }
    error "sram_trim: no clk arrival at [get_full_name $pin]"
}

set trim_count 0
set trim_groups {}
set trim_read {}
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
                dict set trim_read [[$other getInst] getName] 1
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

    # Each size that keeps the lead and slew, with the macro's and the read registers' arrivals
    set options {}
    foreach size $trim_sizes {
        replace_cell $driver_cell $size
        lassign [trim_arrival $clock_pin] macro_early macro_late
        set register_arrivals [lmap pin $registers { trim_arrival $pin }]
        set register_early [tcl::mathfunc::min {*}[lmap pair $register_arrivals { lindex $pair 0 }]]
        set register_late [tcl::mathfunc::max {*}[lmap pair $register_arrivals { lindex $pair 1 }]]
        set lead [expr {$register_early - $macro_late}]
        set slew [get_property $clock_pin slew_max]
        puts [format "sram_trim: %s, %s %s: macro %.4f to %.4f ns, read registers up to %.4f ns, lead %.4f ns, slew %.3f ns" \
            $name [$driver getName] $size $macro_early $macro_late $register_late $lead $slew]
        if {$lead >= $trim_lead_min && $slew < $::env(SRAM_CLOCK_SLEW)} {
            lappend options [list $size $macro_early $register_late $lead]
        }
    }
    replace_cell $driver_cell $original
    if {![llength $options]} {
        puts "sram_trim: $name, no size keeps the lead and slew, left at $original"
        continue
    }
    dict set trim_groups $name [list $driver $original $options]
}

# Other flops' arrivals, which the macros and read registers are set against
set flop_early 1e9
set flop_late 0
foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {![string match sg13g2_* $master] || [string match sg13g2_*lgcp* $master]
            || [dict exists $trim_read [get_full_name $cell]]} continue
    lassign [trim_arrival $pin] early late
    set flop_early [expr {min($flop_early, $early)}]
    set flop_late [expr {max($flop_late, $late)}]
}
puts [format "sram_trim: other flops from %.3f to %.3f ns" $flop_early $flop_late]

# Narrowest span over every combination of sizes
proc trim_best {names groups early late} {
    if {![llength $names]} { return [list [expr {$late - $early}] {}] }
    set best ""
    foreach option [lindex [dict get $groups [lindex $names 0]] 2] {
        lassign $option size macro_early register_late
        set found [trim_best [lrange $names 1 end] $groups [expr {min($early, $macro_early)}] \
            [expr {max($late, $register_late)}]]
        if {$best eq "" || [lindex $found 0] < [lindex $best 0] - 0.001} {
            set best [list [lindex $found 0] [concat [list [lindex $names 0] $size] [lindex $found 1]]]
        }
    }
    return $best
}
lassign [trim_best [dict keys $trim_groups] $trim_groups $flop_early $flop_late] span picks
foreach {name size} $picks {
    lassign [dict get $trim_groups $name] driver original options
    replace_cell [get_cells [$driver getName]] $size
    if {$size ne $original} { incr trim_count }
    set lead [lindex [lsearch -inline -index 0 $options $size] 3]
    puts [format "sram_trim: %s, %s from %s to %s, lead %.3f ns" $name [$driver getName] $original $size $lead]
}
puts [format "sram_trim: %d clock drivers resized, span %.3f ns" $trim_count $span]
