# Partition abstract and timing view of the routed layout, one corner a session

set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set out_dir $::env(ABSTRACT_DIR)
foreach lib $::env(CORNER_LIBS) {
    read_liberty $lib
}
read_db $::env(ODB_FILE)
read_sdc $::env(ABSTRACT_SDC)
source $platform/setRC.tcl

# Read this corner's extraction, at maximum RC for slow and minimum RC for fast
read_spef $::env(SPEF_FILE)

# The tree's own latency goes into the view, and the top adds its own to the clock pin
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name xpart_$corner $out_dir/xpart_$corner.lib

# Close every layer in use, then open the TopMetal1 corridor over the clock pin
if {$corner eq "slow"} {
    source $::env(XPART_OUTLINE)
    set corridor_left [format %.3f [expr {[lindex $outline_centre 0] - $outline_corridor_width / 2}]]
    set corridor_right [format %.3f [expr {[lindex $outline_centre 0] + $outline_corridor_width / 2}]]
    write_abstract_lef -bloat_occupied_layers $out_dir/xpart.lef

    set lef_file [open $out_dir/xpart.lef]
    set lef [read $lef_file]
    close $lef_file
    set closed {(LAYER TopMetal1 ;\n)(\s+)RECT\s+0 0 (\S+) (\S+) ;}
    set opened "\\1\\2RECT  0 0 $corridor_left \\4 ;\n\\2RECT  $corridor_right 0 \\3 \\4 ;"
    if {![regsub $closed $lef $opened lef]} {
        error "no TopMetal1 obstruction over the whole partition in the abstract"
    }
    # Open a window in the Metal5 obstruction round the clock pin, so that the top's TopVia1
    # can land on it: the via's Metal5 (0.62 um) is wider than the pin (0.5 um), and the
    # window leaves it the wide-metal spacing of 0.24 um and 0.05 um more. In the layout only
    # the clock's own Metal5 wire stands within 3 um of the pin (run r09).
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
    set half 0.6
    lassign [lmap value [list [expr {$pin_x - $half}] [expr {$pin_y - $half}] [expr {$pin_x + $half}] \
        [expr {$pin_y + $half}]] {format %.3f $value}] window_x0 window_y0 window_x1 window_y1
    set closed {(LAYER Metal5 ;\n)(\s+)RECT\s+0 0 (\S+) (\S+) ;}
    set opened "\\1\\2RECT  0 0 $window_x0 \\4 ;\n\\2RECT  $window_x1 0 \\3 \\4 ;\n"
    append opened "\\2RECT  $window_x0 0 $window_x1 $window_y0 ;\n\\2RECT  $window_x0 $window_y1 $window_x1 \\4 ;"
    if {![regsub $closed $lef $opened lef]} {
        error "no Metal5 obstruction over the whole partition in the abstract"
    }
    puts "Opened a Metal5 window from ($window_x0, $window_y0) to ($window_x1, $window_y1) round the clock pin"

    set lef_file [open $out_dir/xpart.lef w]
    puts -nonewline $lef_file $lef
    close $lef_file
    puts "Opened the TopMetal1 corridor from x $corridor_left to $corridor_right"
}
puts "Wrote the $corner view to $out_dir"
