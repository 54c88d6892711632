# Global route: layer capacity

# Reserve more of Metal2 than of the layers above, since crowding it slows detailed routing most.
# The horizontal layers keep less: the channel carries the sample bus and every wire from the
# spine to the partitions' channel-side pins on Metal3 and Metal5 alone. With 0.3 on Metal3 and
# 0.15 on Metal5 the channel's mouth at the spine was one track short on four gcell edges, and
# with 0.05 on Metal5 alone on one (run r14). A grade may keep less of Metal2
# (GRT_METAL2_ADJUSTMENT).
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 [expr {[info exists ::env(GRT_METAL2_ADJUSTMENT)] ? $::env(GRT_METAL2_ADJUSTMENT) : 0.65}]
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4 0.05
set_global_routing_layer_adjustment Metal5 0.05

# A buffer at each port, which sign-off asks for. A buffer of a fenced port register joins
# that fence at its pin, where the far side is that fence alone; left out, legalizing put
# it beyond the fence's far edge.
buffer_ports
set block [ord::get_db_block]
set fenced 0
foreach bterm [$block getBTerms] {
    set port_net [$bterm getNet]
    if {$port_net eq "NULL"} continue
    foreach iterm [$port_net getITerms] {
        set buffer [$iterm getInst]
        if {![string match sg13g2_buf* [[$buffer getMaster] getName]] || [$buffer getGroup] ne "NULL"} continue
        # The registers on the buffer's far side
        set far_net ""
        foreach other [$buffer getITerms] {
            if {[$other getNet] ne "NULL" && [$other getNet] ne $port_net && [$other getSigType] eq "SIGNAL"} {
                set far_net [$other getNet]
            }
        }
        if {$far_net eq ""} continue
        set groups {}
        foreach far [$far_net getITerms] {
            if {[$far getInst] eq $buffer} continue
            lappend groups [[$far getInst] getGroup]
        }
        set groups [lsort -unique $groups]
        if {[llength $groups] != 1} continue
        set group [lindex $groups 0]
        if {$group eq "NULL" || [$group getRegion] eq "NULL"} continue
        $group addInst $buffer
        set box [lindex [[$group getRegion] getBoundaries] 0]
        set pin [[lindex [$bterm getBPins] 0] getBBox]
        set master [$buffer getMaster]
        set x [expr {min(max([$pin xMin], [$box xMin]), [$box xMax] - [$master getWidth])}]
        set y [expr {min(max([$pin yMin], [$box yMin]), [$box yMax] - [$master getHeight])}]
        $buffer setLocation $x $y
        incr fenced
    }
}
puts "global route: $fenced port buffers join the port-register fences"
detailed_placement
