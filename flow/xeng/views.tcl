# Hand-off views of the routed top, one corner a session

set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set out_dir $::env(VIEWS_DIR)
foreach lib $::env(CORNER_LIBS) {
    read_liberty $lib
}
read_db $::env(ODB_FILE)
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
source $platform/setRC.tcl

# This corner's extraction, at maximum RC for slow and minimum RC for fast, and the H-tree's
# special wires, if any
read_spef $::env(SPEF_FILE)
source $::env(XENG_CLOCK_TCL)
annotate_htree

# The tree's own latency goes into the view
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name xeng_$corner $out_dir/xeng_$corner.lib

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out_dir/xeng.lef
}
puts "Wrote the $corner view to $out_dir"
