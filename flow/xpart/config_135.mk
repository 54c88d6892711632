# Partition layout settings of the 135 MHz grade

# Estimates at sign-off's RC corners with the technology LEF's cut resistances
export LAYER_PARASITICS_FILE = $(XPART_COMMON)/signoff_rc.tcl

# Release 1.0.1's pin placement, which skips the placer's own
export FOOTPRINT_TCL = $(XPART_FLOW)/pins_135.tcl
export BASE_PIN_PLACEMENT

# Read nets of the SRAMs kept free of repair cells
export POST_FLOORPLAN_TCL = $(XPART_FLOW)/floorplan_135.tcl

# SRAM read registers on leaves of their own under a root on each macro's clock net, then
# timing repair. Delay stages in front of shared leaves had spread one macro's read registers
# over 0.14 ns and made their leaf mates the partition's latest flops. The root alone gives
# leads of about 0.19 ns, so delay cells go in front of it only where a macro falls short, and
# a cell beside the macro trims a lead well over the aim.
export POST_CTS_TCL = $(XPART_FLOW)/cts_repair_read_root.tcl
export SRAM_CLOCK_LEAD = 0.17
export SRAM_READ_LEAF_CELL = sg13g2_buf_4
export SRAM_READ_DELAY_CELL = sg13g2_buf_2
export SRAM_CLOCK_SLEW = 0.08
