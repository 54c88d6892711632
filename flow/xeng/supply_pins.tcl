# Supply pins

# Rebuild the supply pins from their TopMetal2 shapes alone, dropping those that the grid
# builder makes where the channel's rails meet the die edge
set block [ord::get_db_block]
foreach net_name {VDD VSS} {
    set bterm [$block findBTerm $net_name]
    set kept {}
    set dropped 0
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {[$layer getName] eq "TopMetal2"} {
                lappend kept [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            } else {
                incr dropped
            }
        }
        odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    foreach shape $kept {
        odb::dbBox_create $bpin {*}$shape
    }
    $bpin setPlacementStatus FIRM
    puts "supply pins: $net_name keeps [llength $kept] TopMetal2 shapes, $dropped others dropped"
}
