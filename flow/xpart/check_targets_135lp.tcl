# Floorplan and scan targets of the low-power 135 MHz grade partition

source [file join [file dirname [info script]] check_targets.tcl]

# Release 1.0.1's outline holds the patched netlist, whose gated registers need no enable
# multiplexers and whose narrowed write registers number 66 where they were 256, so the
# floorplan starts at 48.1% and not 52%
set check_utilization {47.0 49.0}

# The write registers behind their clock gates lie in their bands too
set ::env(XPART_BASE_OUTLINE) $::env(XPART_OUTLINE)
source [file join [file dirname [info script]] outline_135lp.tcl]
set check_region_units $outline_band_units
