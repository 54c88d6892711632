# Slow-corner timing of a placed top

set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)

# Read the slow views, the partition's included
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $::env(XPART_SLOW_LIB)
read_db $results/3_place.odb
read_sdc $results/3_place.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

# Report slack, worst paths and limits
puts "timing: slow corner, placement parasitics, ideal clocks"
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay max -group_path_count 2 -fields {fanout cap slew} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Report the paths across the partitions' edges
report_checks -path_delay max -to [get_pins u_part*/*] -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay max -from [get_pins u_part*/*] -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end

# Repeat the setup summary in function mode, where test_mode and scan_en are held at 0
read_sdc $::env(XENG_FUNC_SDC)
puts "timing: function mode"
report_wns
report_tns
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end
