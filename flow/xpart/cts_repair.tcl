# Timing repair after the clock tree

# Read the budgets again against the built tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(XPART_SDC)
estimate_parasitics -placement
puts "Clock tree built: setup [format %.3f [worst_slack -max]] ns, hold [format %.3f [worst_slack -min]] ns"

# Repair setup in function mode, as at placement, then hold with the scan enable free
read_sdc $::env(XPART_FUNC_SDC)
repair_timing_helper -setup -skip_size_down
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing_helper -hold -skip_size_down

detailed_placement
estimate_parasitics -placement
puts "After repair: setup [format %.3f [worst_slack -max]] ns, hold [format %.3f [worst_slack -min]] ns"
