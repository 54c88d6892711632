# Setup repair at placement, in function mode

# Release the port registers that global placement held beside their SRAM pins
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK" && [$inst getPlacementStatus] eq "FIRM"} {
        $inst setPlacementStatus PLACED
    }
}

# Repair under the function-mode case analysis, so that the scan enable, which the flow
# constraints leave free for hold repair, is not timed at the function clock
read_sdc $::env(XPART_FUNC_SDC)
estimate_parasitics -placement

# Shrink no cells: a repair that could size down weakened the reset tree, and recovery
# at the array flops then missed by 3.6 ns
repair_timing_helper -setup -skip_size_down

# Fence the cells that serve one band alone, the repair buffers among them. Detailed
# placement keeps every cell outside a group out of the fences, and moved the buffers
# between the SRAM read ports and their capture registers past the SRAM column, 780 um
# from both ends.
source [file join [file dirname [info script]] fence_cells.tcl]
