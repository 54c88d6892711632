# Clock groups of a layout

# Walks each clock net from its root port through buffers, inverters and clock gates, and
# writes one row for each cell that it meets: its group (the nearest clock gate above it, or
# the root port where none is), its kind and, for a buffer, the sinks that it drives itself.
read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set out [open $::env(GROUPS_FILE) w]
puts $out "instance\tcell\tkind\tgroup\tsinks"

# Classify a master
proc cell_kind {master} {
    set name [$master getName]
    if {[string match *lgcp* $name]} { return gate }
    if {[$master isBlock]} { return macro }
    if {[string match sg13g2_buf* $name] || [string match sg13g2_inv* $name] || [string match sg13g2_dlygate* $name]} {
        return buffer
    }
    return sink
}

# Start at the root ports' nets
set queue {}
foreach root $::env(CLOCK_PORTS) {
    set bterm [$block findBTerm $root]
    if {$bterm eq "NULL"} {
        puts "clock_groups: no port $root"
        exit 1
    }
    lappend queue [list [$bterm getNet] $root]
}
set seen [dict create]
set counts [dict create]
while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net group
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set inst [$iterm getInst]
        set name [$inst getName]
        if {[dict exists $seen $name]} { continue }
        set master [$inst getMaster]
        set kind [cell_kind $master]
        # Only the clock pin of a gate carries the clock on
        if {$kind eq "gate" && [$iterm getMTerm] ne [$master findMTerm CLK]} { continue }
        dict set seen $name 1
        set row_group $group
        if {$kind in {buffer gate}} {
            set next_group [expr {$kind eq "gate" ? $name : $group}]
            set sinks 0
            foreach output [$inst getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} { continue }
                lappend queue [list [$output getNet] $next_group]
                foreach load [[$output getNet] getITerms] {
                    if {[$load isInputSignal] && [cell_kind [[$load getInst] getMaster]] in {sink macro}} { incr sinks }
                }
            }
            puts $out [join [list $name [$master getName] $kind $row_group $sinks] \t]
        } else {
            puts $out [join [list $name [$master getName] $kind $row_group 0] \t]
        }
        dict incr counts $kind
    }
}
close $out
dict for {kind count} $counts {
    puts "clock_groups: $count $kind"
}
