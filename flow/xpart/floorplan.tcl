# Floorplan hook: scan swap and utilization

source $::env(SCAN_SWAP_TCL)

# Report utilization on the scan netlist, before placement buffering
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master getType] eq "BLOCK"} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts [format "Utilization after scan swap: %.1f%% (cells %.0f um2, core %.0f um2, macros %.0f um2)" \
    [expr {100 * $cell_area / ($core_area - $macro_area)}] $cell_area $core_area $macro_area]
