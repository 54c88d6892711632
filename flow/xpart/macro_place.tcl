# SRAM column and bands

source $::env(XPART_OUTLINE)
lassign $outline_core core_left core_bottom core_right core_top
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc find_macro {pattern} {
    global block
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "BLOCK" && [string match $pattern [$inst getName]]} {
            return $inst
        }
    }
    error "no macro matches $pattern"
}

# Place the SRAMs against the west edge, pins facing their band
set pin_keepout 3.78
foreach {bank pattern orientation} {
    ct_bank0  *ct_bank0*  MX
    ct_bank1  *ct_bank1*  R0
    acc_bank0 *acc_bank0* MX
    acc_bank1 *acc_bank1* R0
} {
    set inst [find_macro $pattern]
    set y [set outline_$bank]
    place_macro -macro_name [$inst getName] -location [list $core_left $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM

    # Keep the row next to the pins free for pin access
    set width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
    set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
    if {$orientation eq "R0"} {
        set keepout [list $core_left [expr {$y - $pin_keepout}] [expr {$core_left + $width}] $y]
    } else {
        set keepout [list $core_left [expr {$y + $height}] [expr {$core_left + $width}] [expr {$y + $height + $pin_keepout}]]
    }
    set box {}
    foreach value $keepout { lappend box [expr {round($value * $dbu)}] }
    odb::dbBlockage_create $block {*}$box
    puts "Placed [$inst getName] at $core_left $y $orientation"
}

# Hold each band's cells in it: the placer pulls the SRAM port registers towards the logic
# column and spreads the array over it otherwise
foreach {band patterns} $outline_band_units {
    lassign [set outline_$band] band_bottom band_top
    set region [odb::dbRegion_create $block $band]
    odb::dbBox_create $region [expr {round($core_left * $dbu)}] [expr {round($band_bottom * $dbu)}] \
        [expr {round($outline_column_x * $dbu)}] [expr {round($band_top * $dbu)}]
    $region setRegionType INCLUSIVE
    set group [odb::dbGroup_create $region $band]
    set members 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "BLOCK"} { continue }
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                $group addInst $inst
                incr members
                break
            }
        }
    }
    puts "Region $band holds $members cells"
}

# Keep cells out of the column's corners beside the mouths of bands A and B, two routing
# cells wide and three tall. Each band's wires that serve logic above or below it turn there,
# beside the SRAMs, and the local nets of cells in those corners overflowed them by a track.
set corner_width 14.4
set corner_reach 21.6
foreach band {band_a band_b} {
    lassign [set outline_$band] band_bottom band_top
    foreach {low high} [list [expr {$band_bottom - $corner_reach}] $band_bottom $band_top [expr {$band_top + $corner_reach}]] {
        set box [list $outline_column_x $low [expr {$outline_column_x + $corner_width}] $high]
        odb::dbBlockage_create $block {*}[lmap value $box {expr {round($value * $dbu)}}]
    }
}

# Pull in the gates that feed one band alone, such as the enable multiplexers of the port
# registers. Left in the column, each such register's output and input both cross the band's
# mouth, which holds 2.4 tracks per um on each of Metal3 and Metal5, and band A then needed
# 812 crossings against 396 tracks.
set feeder_levels 2
source [file join [file dirname [info script]] fence_feeders.tcl]

# Hold the port registers beside their SRAM pins
source [file join [file dirname [info script]] pin_registers.tcl]

# Clear band B's mouth
source [file join [file dirname [info script]] band_b_mouth.tcl]
