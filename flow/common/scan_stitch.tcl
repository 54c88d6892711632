# Scan chain stitching by location

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Chains and their clocks, as pairs of chain number and clock port
set chain_clocks {}
foreach {chain clock} $::env(SCAN_CHAINS) {
    if {[$block findBTerm "scan_in\[$chain\]"] eq "NULL" || [$block findBTerm "scan_out\[$chain\]"] eq "NULL"} {
        error "scan chain $chain has no scan_in\[$chain\] or scan_out\[$chain\] port"
    }
    dict lappend chain_clocks $clock $chain
}

# Clock port behind a net, back through buffers, inverters and clock gates
proc clock_port {net} {
    for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set master_name [[$inst getMaster] getName]
        if {[string match sg13g2_*lgcp* $master_name]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master_name]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Collect the scan flops with their places, by clock
set flops {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} { continue }
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    if {![dict exists $chain_clocks $clock]} {
        error "scan flop [$inst getName] is clocked by '$clock', which has no chain"
    }
    lassign [$inst getLocation] x y
    dict lappend flops $clock [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

proc net_of {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

# A synchronizer's first stage must not drive a scan output
proc is_first_stage {inst} {
    string match *first_stage* [$inst getName]
}

foreach {clock chains} $chain_clocks {
    if {![dict exists $flops $clock]} {
        error "no scan flop is clocked by $clock"
    }

    # Order the flops along horizontal stripes, alternating in direction
    set stripe_height 30.0
    set ordered {}
    foreach flop [dict get $flops $clock] {
        lassign $flop inst x y
        set stripe [expr {int($y / $stripe_height)}]
        set key [expr {$stripe % 2 ? -$x : $x}]
        lappend ordered [list $inst $stripe $key]
    }
    set ordered [lsort -real -index 2 $ordered]
    set ordered [lsort -integer -index 1 $ordered]

    # Cut the order into chains of equal length, or of the lengths that SCAN_CHAIN_LENGTHS
    # gives as pairs of chain and length, and stitch each
    set total [llength $ordered]
    set count [llength $chains]
    set bounds {}
    if {[info exists ::env(SCAN_CHAIN_LENGTHS)] && $::env(SCAN_CHAIN_LENGTHS) ne ""} {
        set first 0
        foreach chain $chains {
            if {![dict exists $::env(SCAN_CHAIN_LENGTHS) $chain]} { error "SCAN_CHAIN_LENGTHS has no length for chain $chain" }
            set length [dict get $::env(SCAN_CHAIN_LENGTHS) $chain]
            lappend bounds $first [expr {$first + $length - 1}]
            incr first $length
        }
        if {$first != $total} { error "SCAN_CHAIN_LENGTHS gives $first flops on $clock, which has $total" }
    } else {
        for {set index 0} {$index < $count} {incr index} {
            lappend bounds [expr {$index * $total / $count}] [expr {($index + 1) * $total / $count - 1}]
        }
    }
    for {set index 0} {$index < $count} {incr index} {
        set chain [lindex $chains $index]
        lassign [lrange $bounds [expr {2 * $index}] [expr {2 * $index + 1}]] first last
        set members {}
        foreach entry [lrange $ordered $first $last] {
            lappend members [lindex $entry 0]
        }

        # Move the last flop that is no first stage to the end
        for {set tail [expr {[llength $members] - 1}]} {$tail >= 0} {incr tail -1} {
            if {![is_first_stage [lindex $members $tail]]} { break }
        }
        if {$tail < 0} {
            error "scan chain $chain holds only synchronizer first stages"
        }
        set members [concat [lreplace $members $tail $tail] [list [lindex $members $tail]]]

        # Scan input to the first flop
        set in_port [$block findBTerm "scan_in\[$chain\]"]
        set in_net [$in_port getNet]
        if {$in_net eq "NULL"} {
            set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
            $in_port connect $in_net
        }
        set previous $in_net

        # Each flop's Q to the next flop's scan data
        set position 0
        foreach inst $members {
            [$inst findITerm SCD] connect $previous
            set previous [net_of [$inst findITerm Q] "scan_chain${chain}_$position"]
            incr position
        }

        # Last flop to the scan output, dropping the tie that held it low
        set out_port [$block findBTerm "scan_out\[$chain\]"]
        set old_net [$out_port getNet]
        if {$old_net ne "NULL"} {
            $out_port disconnect
            set loads 0
            foreach iterm [$old_net getITerms] {
                if {[$iterm isInputSignal]} { incr loads }
            }
            if {$loads == 0 && [llength [$old_net getBTerms]] == 0} {
                foreach iterm [$old_net getITerms] {
                    odb::dbInst_destroy [$iterm getInst]
                }
                odb::dbNet_destroy $old_net
            }
        }
        $out_port connect $previous
        puts "Scan chain $chain on $clock: [llength $members] flops, from [[lindex $members 0] getName] to [[lindex $members end] getName]"
    }
}
