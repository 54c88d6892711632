# Partition layout settings of the 135 MHz grade

# Estimates at sign-off's RC corners with the technology LEF's cut resistances
export LAYER_PARASITICS_FILE = $(XPART_COMMON)/signoff_rc.tcl

# Release 1.0.1's pin placement, which skips the placer's own
export FOOTPRINT_TCL = $(XPART_FLOW)/pins_135.tcl
export BASE_PIN_PLACEMENT

# Read nets of the SRAMs kept free of repair cells
export POST_FLOORPLAN_TCL = $(XPART_FLOW)/floorplan_135.tcl

# SRAM clock pins ahead of their read registers, then timing repair. The macros' leaf buffers
# hang a level up, with delay buffers beside them toward an aim set by the latest flop, then
# buffers of about 0.09 ns go in front of the read registers' leaf buffers until the lead on
# the tree's estimates reaches 0.17 ns. Sign-off's extraction gave leads up to 0.013 ns
# below those estimates (run r28).
export POST_CTS_TCL = $(XPART_FLOW)/cts_repair_135.tcl
export SRAM_CLOCK_LEAD = 0.17
export SRAM_CLOCK_LEVELS = 1
export SRAM_READ_DELAY_CELLS = sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_2
export SRAM_CLOCK_SLEW = 0.08
