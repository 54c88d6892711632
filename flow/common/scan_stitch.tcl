# Scan chain stitching by location

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
    incr chain_count
}

# Collect the scan flops with their places
set flops {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lappend flops [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
}

# Order them along horizontal stripes, alternating in direction
set stripe_height 30.0
set ordered {}
foreach flop $flops {
    lassign $flop inst x y
    set stripe [expr {int($y / $stripe_height)}]
    set key [expr {$stripe % 2 ? -$x : $x}]
    lappend ordered [list $inst $stripe $key]
}
set ordered [lsort -real -index 2 $ordered]
set ordered [lsort -integer -index 1 $ordered]

proc net_of {iterm name} {
    global block
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $iterm connect $net
    }
    return $net
}

# A synchronizer's first stage must not drive a scan output
proc ends_on_first_stage {inst} {
    string match *first_stage* [$inst getName]
}

# Cut the order into chains of equal length and stitch each
set total [llength $ordered]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $total / $chain_count}]
    set last [expr {($chain + 1) * $total / $chain_count - 1}]
    set members {}
    foreach entry [lrange $ordered $first $last] {
        lappend members [lindex $entry 0]
    }
    if {[ends_on_first_stage [lindex $members end]]} {
        set members [linsert [lrange $members 0 end-2] end [lindex $members end] [lindex $members end-1]]
    }

    # Scan input to the first flop
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set in_net [$in_port getNet]
    if {$in_net eq "NULL"} {
        set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $in_port connect $in_net
    }
    set previous $in_net

    # Each flop's Q to the next flop's scan data
    set index 0
    foreach inst $members {
        [$inst findITerm SCD] connect $previous
        set previous [net_of [$inst findITerm Q] "scan_chain${chain}_$index"]
        incr index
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
    puts "Scan chain $chain: [llength $members] flops, from [[lindex $members 0] getName] to [[lindex $members end] getName]"
}
