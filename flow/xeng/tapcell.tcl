# Row cuts

# Cut the rows 10 um clear of each macro's sides, for pin access, and keep the rails
# above and below off its edges
source $::env(XENG_OUTLINE)
cut_rows -halo_width_x $outline_sram_halo -halo_width_y 0.5

# Keep the cells' rails and wells inside the die: drop the rows on its south and north edges,
# whose rails would straddle the edge, and take one site off each row end on its west and east
# edges, where the N-well reaches 0.24 um beyond the cell
set block [ord::get_db_block]
set die [$block getDieArea]
set dropped 0
set trimmed 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == [$die yMin] || [$box yMax] == [$die yMax]} {
        odb::dbRow_destroy $row
        incr dropped
        continue
    }
    set trim_west [expr {[$box xMin] == [$die xMin]}]
    set trim_east [expr {[$box xMax] == [$die xMax]}]
    if {!$trim_west && !$trim_east} continue
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set spacing [$row getSpacing]
    lassign [$row getOrigin] x y
    set count [expr {[$row getSiteCount] - $trim_west - $trim_east}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site [expr {$x + $trim_west * $spacing}] $y $orient HORIZONTAL $count $spacing
    incr trimmed
}
puts "tapcell: dropped $dropped rows on the south and north edges, trimmed $trimmed rows on the west and east edges"
