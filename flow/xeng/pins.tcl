# Top-level pins

source $::env(XENG_OUTLINE)
set block [ord::get_db_block]
lassign $outline_die die_x0 die_y0 die_x1 die_y1
lassign $outline_spine spine_low spine_high
lassign $outline_channel channel_low channel_high

# Sort the ports into their edges
set west {}
set east {}
set south {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    switch -glob -- $name {
        clk { }
        in_* { lappend west $name }
        vis_* { lappend east $name }
        rst_n - test_mode - scan_* - blk_strobe - h* { lappend south $name }
        default {
            puts "Error: port $name has no edge"
            exit 1
        }
    }
}
set ordered {}
foreach pattern {rst_n test_mode scan_en scan_in* scan_out* blk_strobe hclk hresetn h*} {
    foreach name [lsort -dictionary $south] {
        if {[string match $pattern $name] && $name ni $ordered} { lappend ordered $name }
    }
}
set south $ordered

# Set pins across a range, every second track, alternating over the layers given
proc pins_along {names edge layers low high die_width} {
    set pitch [expr {$edge eq "south" ? 0.96 : 0.84}]
    set per_layer [expr {int(ceil(double([llength $names]) / [llength $layers]))}]
    set start [expr {round((($low + $high) / 2 - ($per_layer - 1) * $pitch / 2) / $pitch) * $pitch}]
    if {$start < $low || $start + ($per_layer - 1) * $pitch > $high} {
        puts "Error: [llength $names] pins do not fit on the $edge edge between $low and $high"
        exit 1
    }
    set index 0
    foreach name $names {
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        set offset [expr {$start + ($index / [llength $layers]) * $pitch}]
        switch $edge {
            west { place_pin -pin_name $name -layer $layer -location [list 0.5 $offset] -pin_size {1.0 0.2} }
            east { place_pin -pin_name $name -layer $layer -location [list [expr {$die_width - 0.5}] $offset] -pin_size {1.0 0.2} }
            south { place_pin -pin_name $name -layer $layer -location [list $offset 0.5] -pin_size {0.2 1.0} }
        }
        incr index
    }
    puts "pins: [llength $names] on the $edge edge from [format %.2f $start], layers $layers"
}

# Samples in at the west end of the channel, visibilities out at the east end
pins_along [lsort -dictionary $west] west {Metal3 Metal5} $channel_low $channel_high $die_x1
pins_along [lsort -dictionary $east] east {Metal3 Metal5} $channel_low $channel_high $die_x1

# Reset, test, strobe and AHB-Lite out of the south end of the spine
pins_along $south south {Metal2} [expr {$spine_low + 5}] [expr {$spine_high - 5}] $die_x1

# Bring the clock in on TopMetal2 near the southwest corner, where the H-tree starts
place_pin -pin_name clk -layer TopMetal2 -location {26.0 2.0} -pin_size {4.0 4.0}
puts "pins: clk on TopMetal2 at (26.0, 0)"
