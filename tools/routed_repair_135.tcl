# Setup and hold repair on extracted wires after detailed routing, 135 MHz grade

# Extraction here uses the platform's rules with sign-off's slow capacitance. At nominal
# capacitance the repair left an inverter chain 0.30 ns short at sign-off's slow corner
# (run r17). The fast corner's hold is timed on the same, larger, capacitance, so hold
# is aimed 0.1 ns above zero.
set slow_rules [list -ext_model_file $::env(SLOW_RCX_RULES)]

# Function mode first: the flow's constraints leave the scan enable free, which times the
# shift paths at the function clock, and a setup repair there lengthened real paths (run r17)
read_sdc $::env(ROUTED_REPAIR_FUNC_SDC)
repair_routed_timing -setup_margin 0.05 -hold_margin 0.1 -extract_args $slow_rules

# Then hold with the scan enable free, as the tree's repair had it, and no setup aim: the
# shift constraints time the function ports' hold against the shift clock, and their repair
# put 894 delay cells into function paths (run r17)
unset_case_analysis [get_ports {scan_en test_mode}]
repair_routed_timing -setup_margin -40 -hold_margin 0.1 -extract_args $slow_rules
