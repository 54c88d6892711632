# Partition functional mode

# Hold scan shift off in function
set_case_analysis 0 [get_ports scan_en]
# Hold test mode off in function
set_case_analysis 0 [get_ports test_mode]
