# Release the band fences before the clock tree

# The fences hold the bands' cells through global placement. Kept, they push the clock
# buffers and the hold buffers that come later out of the bands, and the hold repair put
# the buffers into the SRAM data inputs at the column's edge, 650 um from their pins.
set block [ord::get_db_block]
set released 0
foreach group [$block getGroups] {
    foreach inst [$group getInsts] {
        $group removeInst $inst
    }
    set region [$group getRegion]
    odb::dbGroup_destroy $group
    if {$region ne "NULL"} {
        odb::dbRegion_destroy $region
    }
    incr released
}
puts "Released $released band fences"
