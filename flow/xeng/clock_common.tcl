# Clock tree helpers of the top

# Insertion of a partition's own tree at a given input slew, early and late, from the
# clock_tree_path tables of its timing view
proc partition_insertion {lib_file slew} {
    set text [read [set channel [open $lib_file]]]
    close $channel
    set result {}
    foreach kind {min max} {
        if {![regexp "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\((\\w+)\\) \{\\s*values\\(\"(\[^\"\]+)\"\\)" \
                $text -> template values]} {
            error "no ${kind}_clock_tree_path in $lib_file"
        }
        regexp "lu_table_template\\($template\\) \{\[^\}\]*index_1\\(\"(\[^\"\]+)\"\\)" $text -> index
        set index [split [string map {" " ""} $index] ,]
        set values [split [string map {" " ""} $values] ,]
        set value [lindex $values end]
        for {set i 1} {$i < [llength $index]} {incr i} {
            set x0 [lindex $index [expr {$i - 1}]]
            set x1 [lindex $index $i]
            if {$slew <= $x1 || $i == [llength $index] - 1} {
                set y0 [lindex $values [expr {$i - 1}]]
                set y1 [lindex $values $i]
                set value [expr {$y0 + ($y1 - $y0) * (min(max($slew, $x0), $x1) - $x0) / ($x1 - $x0)}]
                break
            }
        }
        lappend result $value
    }
    return $result
}

# Give the H-tree's special nets the resistance and capacitance of their wide wires. The
# placement estimate would take them as ordinary signal wires, thirty times too resistive.
# With a file name, also write the same annotation for a session without the database.
proc annotate_htree {{out_file ""} {verbose 0}} {
    set out [expr {$out_file eq "" ? "" : [open $out_file w]}]
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    foreach net [$block getNets] {
        if {![$net isSpecial] || ![string match clk* [$net getName]] || [$net getSigType] ne "CLOCK"} continue
        set resistance 0.0
        set capacitance 0.0
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} continue
                set layer [$box getTechLayer]
                set length [expr {double(max([$box getDX], [$box getDY])) / $dbu}]
                set width [expr {double(min([$box getDX], [$box getDY])) / $dbu}]
                set resistance [expr {$resistance + [$layer getResistance] * $length / $width}]
                set capacitance [expr {$capacitance + $length * ($width * [$layer getCapacitance] + 2 * [$layer getEdgeCapacitance])}]
            }
        }
        # Count the via stacks at the driver and at one load, 20 ohm a cut up to Metal5
        set resistance [expr {$resistance + 2 * (4 * 20.0 + 4.0)}]
        set driver ""
        set loads {}
        foreach iterm [$net getITerms] {
            set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            if {[$iterm isOutputSignal]} { set driver $name } else { lappend loads $name }
        }
        if {$driver eq ""} {
            set bterm [lindex [$net getBTerms] 0]
            set driver [$bterm getName]
            set driver_query get_ports
        } else {
            set driver_query get_pins
        }
        set driver_pin [$driver_query $driver]
        # Resistance in kohm and capacitance in pF, the libraries' units
        set kohm [expr {$resistance / 1000.0}]
        set pf $capacitance
        foreach min_max {-min -max} {
            sta::set_pi_model $min_max $driver_pin [expr {$pf / 2}] $kohm [expr {$pf / 2}]
            if {$out ne ""} {
                puts $out "sta::set_pi_model $min_max \[$driver_query \{$driver\}\] [expr {$pf / 2}] $kohm [expr {$pf / 2}]"
            }
            foreach load $loads {
                sta::set_elmore $min_max $driver_pin [get_pins $load] [expr {$kohm * $pf / 2}]
                # Leave out the partitions' clock pins, which a flat netlist no longer has
                if {$out ne "" && ![string match */clk $load]} {
                    puts $out "sta::set_elmore $min_max \[$driver_query \{$driver\}\] \[get_pins \{$load\}\] [expr {$kohm * $pf / 2}]"
                }
            }
        }
        if {$verbose} {
            puts [format "htree: %s %.1f ohm, %.1f fF, %d loads" [$net getName] $resistance [expr {$capacitance * 1000}] [llength $loads]]
        }
    }
    if {$out ne ""} { close $out }
}

# Clock pins of the partitions and of the top's own flops and SRAM, clock gates left out
proc tap_pins {} {
    get_pins -of_objects [get_cells -filter "ref_name == xpart" *] -filter "name == clk"
}
proc sink_pins {} {
    set pins {}
    foreach pin [all_registers -clock_pins] {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {$master eq "xpart" || [string match sg13g2_*lgcp* $master]} continue
        lappend pins $pin
    }
    return $pins
}

# Early and late rising arrival of clk at a pin, or nothing where clk does not reach it
proc clock_arrival {pin {scene ""}} {
    set options [expr {$scene eq "" ? {} : [list -scene $scene]}]
    with_output_to_variable text { report_arrival -digits 4 {*}$options $pin }
    if {[regexp {\(clk \^\) r ([0-9.]+):([0-9.]+)} $text -> early late]} {
        return [list $early $late]
    }
    return {}
}

# Mean of the early and late arrivals over pins
proc mean_arrival {pins {scene ""}} {
    set sum 0.0
    set count 0
    foreach pin $pins {
        set arrival [clock_arrival $pin $scene]
        if {$arrival eq ""} continue
        set sum [expr {$sum + [tcl::mathop::+ {*}$arrival] / 2}]
        incr count
    }
    return [expr {$sum / max($count, 1)}]
}

# Register and SRAM clock pins behind a driver pin, through the tree's buffers and gates
proc tree_sinks {inst_name pin_name} {
    set block [ord::get_db_block]
    set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
    set sinks {}
    set nets [list $net]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[$master isSequential] || [$master getType] eq "BLOCK"} {
                    if {![string match *lgcp* [$master getName]]} {
                        lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
                        continue
                    }
                }
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
                }
            }
        }
        set nets $next
    }
    return $sinks
}
