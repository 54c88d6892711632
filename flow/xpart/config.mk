# Partition layout settings

export DESIGN_NAME = xpart
export DESIGN_NICKNAME = xpart
export PLATFORM = ihp-sg13g2

XPART_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
XPART_COMMON := $(abspath $(XPART_FLOW)/../common)

# Netlist and constraints from synthesis
export SYNTH_NETLIST_FILES = $(XPART_NETLIST)
export SDC_FILE = $(XPART_SDC)
export VERILOG_FILES = $(XPART_NETLIST)

# SRAM views, in both corners
SRAM := RM_IHPSG13_1P_512x64_c2_bm_bist
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_SLOW_LIBS = $(PLATFORM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(PLATFORM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(PLATFORM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
export CORNERS = slow fast

# Floorplan
include $(XPART_OUTLINE_MK)
export XPART_OUTLINE
export POST_FLOORPLAN_TCL = $(XPART_FLOW)/floorplan.tcl
export IO_CONSTRAINTS = $(XPART_FLOW)/pins.tcl
export MACRO_PLACEMENT_TCL = $(XPART_FLOW)/macro_place.tcl
export PDN_TCL = $(XPART_FLOW)/pdn.tcl
export SCAN_SWAP_TCL = $(XPART_COMMON)/scan_swap.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export MAKE_TRACKS = $(XPART_COMMON)/tracks.tcl
export FASTROUTE_TCL = $(XPART_COMMON)/fastroute.tcl

# Placement, stitched after the first global placement and repaired before legalization
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(XPART_COMMON)/scan_stitch.tcl
export SCAN_CHAINS = 0 clk 1 clk 2 clk 3 clk
export PLACE_PINS_ARGS = -min_distance 4 -min_distance_in_tracks
export PRE_DETAIL_PLACE_TCL = $(XPART_FLOW)/place_repair.tcl
export XPART_FUNC_SDC
export OR_SEED = 1

# Clock tree, with timing repaired once the budgets follow the tree. The fanout
# limit of 8 binds the leaves too.
export CTS_CLUSTER_SIZE = 8
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size $(CTS_CLUSTER_SIZE) -repair_clock_nets $(CTS_SKEW_ARGS)
export PRE_CTS_TCL = $(XPART_FLOW)/release_fences.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(XPART_FLOW)/cts_repair.tcl
# Hold into the SRAM data inputs needs about 1 ns at the slow corner: repair with margin
export HOLD_SLACK_MARGIN = 0.1

# Global route, with boundary antennas and antenna repair
export PRE_GLOBAL_ROUTE_TCL = $(XPART_FLOW)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(XPART_FLOW)/post_global_route.tcl

# Detailed route, hold repaired again on extracted wires, and fill. Decap cells break
# rule M1.b, so fill with fill cells alone.
export POST_DETAIL_ROUTE_TCL = $(ROUTED_REPAIR_TCL)
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# Final, with the SRAM layout merged into the stream
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/$(SRAM).gds

# Speed grade settings, which replace some of the above
ifneq ($(XPART_GRADE),)
include $(XPART_FLOW)/config_$(XPART_GRADE).mk
endif
