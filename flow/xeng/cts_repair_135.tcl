# Clock tree hook of the 135 MHz grade

# The top's tree is delayed to the grade partition's insertion on the platform's wire values.
# On the grade's own estimates it landed 0.10 ns late after routing (run r32), as the
# partition's SRAM clocks had (runs r22 to r24), where the platform's came within 0.04 ns.
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] cts_repair.tcl]

# Setup repair again on the grade's estimates at sign-off's slow RC corner
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
estimate_parasitics -placement
puts [format "htree: after the grade's repair setup %.3f ns, hold %.3f ns" [worst_slack -max] [worst_slack -min]]
