# Partition pins

source $::env(XPART_OUTLINE)
lassign $outline_die die_left die_bottom die_right die_top
lassign $outline_centre centre_x centre_y

proc ports_matching {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports -quiet $pattern] {
            lappend names [get_name $port]
        }
    }
    return [lsort -dictionary -unique $names]
}

# Clock on Metal5 at the centre, under the open TopMetal1 corridor
place_pin -pin_name clk -layer Metal5 -location [list $centre_x $centre_y] -pin_size {0.5 0.5}

# Pin pitches allow a quarter more than the placer's minimum of four tracks
# Spine side: sample words, phase load, configuration, status, reset and test, starting 80 um
# from the corner. Facing partitions' nearest pins then stand 209 um apart across the top's
# 49 um channel, more than the spine's 204 um width, so each net that the top broadcasts to
# all four partitions crosses the junction on one wire that may lie anywhere across the
# spine. From 10 um, those wires ran along the partitions' corners and overflowed there.
set spine_ports [ports_matching {smp_* ph_* cfg_* sts_* part_id* rst_n test_mode scan_en scan_in* scan_out*}]
set spine_pitch [expr {1.25 * 4 * 0.42}]
set spine_bottom [expr {$die_bottom + 80}]
set spine_top [expr {$spine_bottom + [llength $spine_ports] * $spine_pitch}]
set_io_pin_constraint -pin_names $spine_ports -region right:$spine_bottom-$spine_top

# Channel side: readout chain, from the corner west
set channel_ports [ports_matching {rdi_* rdo_*}]
set channel_pitch [expr {1.25 * 4 * 0.48}]
set channel_left [expr {$die_right - 10 - [llength $channel_ports] * $channel_pitch}]
set_io_pin_constraint -pin_names $channel_ports -region bottom:$channel_left-[expr {$die_right - 10}]

puts [format "Pins: %d on the east edge up to y %.2f, %d on the south edge from x %.2f" \
    [llength $spine_ports] $spine_top [llength $channel_ports] $channel_left]
