# Setup repair at placement, in function mode

# Repair under the function-mode case analysis, so that the scan enable, which the flow
# constraints leave free for hold repair, is not timed at the function clock
read_sdc $::env(XPART_FUNC_SDC)
estimate_parasitics -placement

# Shrink no cells: a repair that could size down weakened the reset tree, and recovery
# at the array flops then missed by 3.6 ns
repair_timing_helper -setup -skip_size_down
