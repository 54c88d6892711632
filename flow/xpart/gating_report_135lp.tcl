# Clock gates of the low-power 135 MHz grade

# Each integrated clock gate of the partition, with the setup and hold checks of its enable
# against its own clock pin, its clock arrival against its registers', and the tree below
# it. A gate fails where a check is missing or negative, where its clock pin is not ahead
# of every register it gates, or where its tree reaches anything other than registers and
# further gates through buffers and inverters of more loads a net than the kit's fanout
# limit of 8 allows.
set fanout_limit 8
set gate_failures 0
set gate_count 0
set block [ord::get_db_block]

proc gate_arrival {pin} {
    with_output_to_variable text { report_arrival -digits 4 $pin }
    if {[regexp {\(clk \^\) r ([0-9.]+):([0-9.]+)} $text -> early late]} { return [list $early $late] }
    return ""
}

# Registers, tree cells and further gates below a gate's output, and the widest net there
proc gate_tree {net} {
    set registers {}
    set cells 0
    set gates 0
    set widest 0
    set strangers 0
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets current]
        set loads 0
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            incr loads
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^sg13g2_(buf|inv)_} $master]} {
                incr cells
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
                }
            } elseif {[string match *lgcp* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                incr gates
            } elseif {[[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend registers [$inst getName]
            } else {
                incr strangers
            }
        }
        set widest [expr {max($widest, $loads)}]
    }
    return [list $registers $cells $gates $widest $strangers]
}

foreach inst [$block getInsts] {
    if {![string match sg13g2_*lgcp* [[$inst getMaster] getName]]} continue
    incr gate_count
    set name [$inst getName]
    set gate_pin [get_pins $name/GATE]
    set clock_pin [get_pins $name/CLK]

    # Enable checks at the gate's clock pin
    set setup_paths [find_timing_paths -path_delay max -to $gate_pin]
    set hold_paths [find_timing_paths -path_delay min -to $gate_pin]
    set setup [expr {[llength $setup_paths] ? [get_property [lindex $setup_paths 0] slack] : ""}]
    set hold [expr {[llength $hold_paths] ? [get_property [lindex $hold_paths 0] slack] : ""}]

    # Tree below the gate, and the gate's clock against its registers'
    lassign [gate_tree [[$inst findITerm GCLK] getNet]] registers cells gates widest strangers
    set gate_clock [gate_arrival $clock_pin]
    set register_early [lmap register $registers {
        set arrival [gate_arrival [get_pins $register/CLK]]
        expr {$arrival eq "" ? [continue] : [lindex $arrival 0]}
    }]
    set ahead ""
    if {$gate_clock ne "" && [llength $register_early]} {
        set ahead [expr {[tcl::mathfunc::min {*}$register_early] - [lindex $gate_clock 1]}]
    }

    set verdict PASS
    if {$setup eq "" || $hold eq "" || $setup < 0 || $hold < 0 || $ahead eq "" || $ahead <= 0
            || ![llength $registers] || $strangers || $widest > $fanout_limit} {
        set verdict FAIL
        incr gate_failures
    }
    puts [format "%-4s  clock gate %-50s setup %s ns, hold %s ns, clock %s ns ahead of %d registers, %d tree cells, %d gates below, widest net %d loads%s" \
        $verdict $name [expr {$setup eq "" ? "none" : [format %.3f $setup]}] \
        [expr {$hold eq "" ? "none" : [format %.3f $hold]}] [expr {$ahead eq "" ? "none" : [format %.3f $ahead]}] \
        [llength $registers] $cells $gates $widest [expr {$strangers ? ", $strangers other loads" : ""}]]
}
if {$gate_count == 0} {
    puts "FAIL  no clock gates found"
    incr gate_failures
}
puts "Clock gates: $gate_count, $gate_failures failed"
if {$gate_failures} { exit 1 }
