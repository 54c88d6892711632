# Clock H-tree of the low-power grade

source [file join [file dirname [info script]] htree.tcl]

# Stand each clock gate at the middle of its registers, so that its group's tree starts
# there. The placer leaves a gate by its enable logic, and the router's word gates then drove
# their registers in the west port fence over 0.7 mm of wire from the spine.
foreach iterm $gate_sinks {
    set gate [$iterm getInst]
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
        if {![$load isInputSignal]} continue
        set load_box [[$load getInst] getBBox]
        set sum_x [expr {$sum_x + ([$load_box xMin] + [$load_box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$load_box yMin] + [$load_box yMax]) / 2.0}]
        incr count
    }
    if {$count == 0} continue
    $gate setLocation [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
    puts [format "htree: %s stands at the middle of its %d registers, (%.1f, %.1f)" [$gate getName] $count \
        [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]]
}

# Keep other cells 6 sites off each gate. The gate, the first buffers of its tree and its
# delay buffers otherwise stood packed together, and over a supply via stack that column ran
# one Metal2 track over.
set_placement_padding -masters [lsort -unique [lmap iterm $gate_sinks {[[$iterm getInst] getMaster] getName}]] -left 6 -right 6
detailed_placement

# Give the clock gates a tree of their own. The grade's gates stand from the west port fence
# to the collector at the east port, too far apart for one unbuffered net from their root.
# The tree builder evens out their clock pins only, so each gate's group is delayed to the
# aim after the tree.
set tree_args $::env(CTS_ARGS)
set index [expr {[lsearch -exact $tree_args -clk_nets] + 1}]
lset tree_args $index [concat [lindex $tree_args $index] clk_gates]
set ::env(CTS_ARGS) $tree_args
puts "htree: tree builder also takes clk_gates, [llength $gate_sinks] clock gates"
