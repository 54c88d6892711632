# Partition and SRAM placement of the low-power grade

source [file join [file dirname [info script]] floorplan.tcl]

# Fence the router's sample port registers at the junction, between the partitions' sample
# pins on both edges of the spine. Behind their clock gates these registers lost the hold muxes
# and enable nets that had held them in the spine, and the placer drew them into the channel
# after their inputs, so that their four-way nets turned the spine's corner and overflowed the
# channel's mouth.
set sample_members [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "xpart"} continue
    foreach iterm [$inst getITerms] {
        if {![string match smp_* [[$iterm getMTerm] getName]] || ![$iterm isInputSignal]} continue
        set nets [list [$iterm getNet]]
        for {set depth 0} {$depth <= 3 && [llength $nets]} {incr depth} {
            set next {}
            foreach net $nets {
                if {$net eq "NULL"} continue
                foreach driver [$net getITerms] {
                    if {![$driver isOutputSignal]} continue
                    set cell [$driver getInst]
                    set master [$cell getMaster]
                    if {[$master getType] eq "BLOCK" || [$cell getGroup] ne "NULL"} continue
                    dict set sample_members [$cell getName] $cell
                    if {[$master isSequential]} continue
                    foreach input [$cell getITerms] {
                        if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend next [$input getNet] }
                    }
                }
            }
            set nets $next
        }
    }
}
set driver_count [dict size $sample_members]

# Add every cell, registers included, whose loads all stand in the fence: the spare word
# registers, the clock gates of both word stages and the logic that feeds only them
set changed 1
while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
        if {[dict exists $sample_members [$inst getName]] || [$inst getGroup] ne "NULL"} continue
        if {[[$inst getMaster] getType] eq "BLOCK"} continue
        set loads 0
        set inside 1
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [llength [$net getBTerms]]} {
                set inside 0
                continue
            }
            foreach load [$net getITerms] {
                if {[$load isOutputSignal]} continue
                incr loads
                if {![dict exists $sample_members [[$load getInst] getName]]} { set inside 0 }
            }
        }
        if {$loads > 0 && $inside} {
            dict set sample_members [$inst getName] $inst
            set changed 1
        }
    }
}

# Size the fence by its cells, and stand it in the spine below the channel, past the spine's
# corners, which stay free. At the junction itself it pushed the evaluator out into the
# channel. Keep it east of the west corner's column, where the words come in from the channel
# and turn south while the registers' nets run north to the west partition, and fill it to
# 60%: at the port fences' 75% and over the whole spine, Metal2 overflowed by one track on
# ten gcell edges in its west half and at that column.
set sample_fill 0.6
set sample_left [expr {$spine_left + $corner}]
set sample_area 0.0
foreach inst [dict values $sample_members] {
    set master [$inst getMaster]
    set sample_area [expr {$sample_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set depth [expr {ceil($sample_area / $sample_fill / ($spine_right - $sample_left)) + $corner}]
set sample_box [list $sample_left [expr {$channel_low - $depth}] $spine_right $channel_low]
set region [odb::dbRegion_create $block sample_port_registers]
$region setRegionType INCLUSIVE
odb::dbBox_create $region {*}[lmap value $sample_box {dbu $value}]
set group [odb::dbGroup_create $region sample_port_registers]
foreach inst [dict values $sample_members] {
    $group addInst $inst
}
puts [format "floorplan: %d cells of the sample port registers (%d drive the partitions' smp_ pins, %.0f um2) fenced in x %.1f to %.1f, y %.1f to %.1f" \
    [dict size $sample_members] $driver_count $sample_area {*}[lmap index {0 2 1 3} {lindex $sample_box $index}]]


# Drive the north partitions' sample pins through a buffer of their own for each sample port
# register. The register's net to all four partitions took its vertical runs along both edges
# of the spine, the pins' columns, and through the channel there, where the column at the
# west corner ran one track over. The buffer's net starts between the north pins and leaves
# a single wire a bit to cross the channel.
set north_buffers 0
set north_pins [dict create]
foreach partition {u_part0 u_part3} {
    foreach iterm [[$block findInst $partition] getITerms] {
        if {![string match smp_* [[$iterm getMTerm] getName]] || ![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        dict lappend north_pins [[$iterm getNet] getName] "$partition/[[$iterm getMTerm] getName]"
    }
}
dict for {net_name pins} $north_pins {
    insert_buffer -load_pins [get_pins $pins] -buffer_cell sg13g2_buf_4 -buffer_name sample_north -net_name sample_north
    incr north_buffers
}
puts "floorplan: $north_buffers sample nets drive the north partitions through a buffer of their own"
