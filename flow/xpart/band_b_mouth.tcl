# Read data select gates and band B's mouth

# Fence the gates that select between two banks' read words in their port band, each beside
# its read registers, where their output leaves the band. In the column's corner below band
# B's mouth, these gates of the accumulator and the readout drew the read nets from both
# edges of the band south beside the SRAM, and global routing overflowed there. Left to the
# placer inside the band, they gathered at its mouth, and both read nets of each gate then
# ran the band's length. Beside its registers, only the gate's output leaves.
set group_of {}
foreach group [$block getGroups] {
    foreach inst [$group getInsts] {
        dict set group_of [$inst getName] $group
    }
}
set select_gates {}
foreach sram [$block getInsts] {
    if {[[$sram getMaster] getType] ne "BLOCK"} continue
    foreach iterm [$sram getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        foreach register_input [[$iterm getNet] getITerms] {
            set register [$register_input getInst]
            if {![$register_input isInputSignal] || ![[$register getMaster] isSequential]
                    || ![dict exists $group_of [$register getName]]} continue
            set group [dict get $group_of [$register getName]]
            set register_x [lindex [$register getLocation] 0]
            foreach output [$register getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                foreach load [[$output getNet] getITerms] {
                    set gate [$load getInst]
                    if {![$load isInputSignal] || [[$gate getMaster] isSequential]
                            || [[$gate getMaster] getType] eq "BLOCK" || [dict exists $group_of [$gate getName]]} continue
                    dict lappend select_gates [$gate getName] $group $register_x
                }
            }
        }
    }
}

# Keep gates whose output stays in the band to the placer
set placed_gates {}
dict for {name entries} $select_gates {
    set gate [$block findInst $name]
    set group [lindex $entries 0]
    set leaves 0
    foreach output [$gate getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        foreach load [[$output getNet] getITerms] {
            if {[$load isInputSignal] && (![dict exists $group_of [[$load getInst] getName]]
                    || [dict get $group_of [[$load getInst] getName]] ne $group)} { set leaves 1 }
        }
    }
    if {!$leaves} continue
    set x_sum 0
    set x_count 0
    foreach {entry_group x} $entries { incr x_sum $x; incr x_count }
    lappend placed_gates [list [expr {$x_sum / $x_count}] $gate $group]
}

# Each gate goes to the middle row of its band nearest its registers, held firm through
# global placement like the port registers
set row_height [expr {round(3.78 * $dbu)}]
set site_width [expr {round(0.48 * $dbu)}]
set pinned_rows 8
set row_orient {}
foreach row [$block getRows] {
    lassign [$row getOrigin] row_x row_y
    dict set row_orient $row_y [$row getOrient]
}
set joined {}
foreach band [lsort -unique [lmap entry $placed_gates { [lindex $entry 2] getName }]] {
    lassign [set outline_$band] band_bottom band_top
    set low [expr {round($band_bottom * $dbu) + $pinned_rows * $row_height}]
    set high [expr {round($band_top * $dbu) - ($pinned_rows + 1) * $row_height}]
    set centre [expr {($low + $high) / 2}]
    set rows {}
    foreach y [dict keys $row_orient] {
        if {$y >= $low && $y <= $high} { lappend rows [list [expr {abs($y - $centre)}] $y] }
    }
    set rows [lmap entry [lsort -integer -index 0 $rows] { lindex $entry 1 }]
    set cursor [lrepeat [llength $rows] [expr {round($core_left * $dbu)}]]
    foreach entry [lsort -integer -index 0 $placed_gates] {
        lassign $entry wanted gate group
        if {[$group getName] ne $band} continue
        set width [[$gate getMaster] getWidth]
        set best -1
        set best_x 0
        for {set index 0} {$index < [llength $rows]} {incr index} {
            set x [expr {max($wanted - $width / 2, [lindex $cursor $index])}]
            if {$best < 0 || abs($x - $wanted) < abs($best_x - $wanted)} {
                set best $index
                set best_x $x
            }
        }
        set x [expr {round($core_left * $dbu) + (($best_x - round($core_left * $dbu) + $site_width - 1) / $site_width) * $site_width}]
        set y [lindex $rows $best]
        $gate setOrient [dict get $row_orient $y]
        $gate setLocation $x $y
        $gate setPlacementStatus FIRM
        $group addInst $gate
        lset cursor $best [expr {$x + $width}]
        dict incr joined $band
    }
}
puts "Read data select gates placed beside their registers: $joined"

# Keep cells out of the column beside acc_bank0, eight routing cells wide. The first gates of
# the accumulator and the readout lay along the SRAM's edge below band B's mouth, so that
# about 110 nets between the band and the logic below ran down the 50 um beside the SRAM,
# against 17 tracks for every 7.2 um, and overflowed there by a track. With their sinks
# beyond the strip, those nets can turn down anywhere across it.
lassign $outline_band_b band_bottom band_top
set box [list $outline_column_x $outline_acc_bank0 [expr {$outline_column_x + 57.6}] $band_bottom]
odb::dbBlockage_create $block {*}[lmap value $box {expr {round($value * $dbu)}}]
puts "Kept cells out of the column beside acc_bank0: $box"
