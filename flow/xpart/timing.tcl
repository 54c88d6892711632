# Slow-corner timing of the placed partition

set platform $::env(PLATFORM_DIR)
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_db $::env(ODB_FILE)
foreach sdc_file $::env(SDC_FILES) {
    read_sdc $sdc_file
}
source $platform/setRC.tcl
estimate_parasitics -placement

# Setup, with ideal clocks before the tree
puts "Worst setup slack: [format %.3f [worst_slack -max]] ns"
puts "Total negative setup slack: [format %.3f [total_negative_slack -max]] ns"
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -group_path_count 3 -fields {fanout capacitance slew} -digits 3

# Constraint coverage
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
puts "Constraint checks done"
report_check_types -max_slew -max_capacitance -max_fanout -violators
