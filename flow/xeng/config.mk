# Top-level layout settings

XENG_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

export DESIGN_NAME = xeng
export DESIGN_NICKNAME = xeng
export PLATFORM = ihp-sg13g2

# Netlist, constraints and partition views, named by the caller
export VERILOG_FILES = $(XENG_NETLIST)
export SYNTH_NETLIST_FILES = $(XENG_NETLIST)
export SDC_FILE = $(XENG_SDC)
export XENG_OUTLINE

# Corners, with the SRAM's and the partition's views in each
SRAM = RM_IHPSG13_1P_64x64_c2_bm_bist
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(SRAM).lef $(XPART_LEF)
export ADDITIONAL_SLOW_LIBS = $(PLATFORM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib $(XPART_SLOW_LIB)
export ADDITIONAL_FAST_LIBS = $(PLATFORM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib $(XPART_FAST_LIB)
export ADDITIONAL_TYP_LIBS = $(PLATFORM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib $(XPART_TYP_LIB)

# Floorplan
include $(basename $(XENG_OUTLINE)).mk
export MAKE_TRACKS = $(XENG_FLOW_DIR)/tracks.tcl

# Swap the flops for scan flops before the grid is built
export POST_FLOORPLAN_TCL = $(XENG_FLOW_DIR)/../common/scan_swap.tcl

# The macros are placed by script, and only the SRAM needs a halo, which floorplan.tcl sets
export MACRO_PLACE_HALO = 0 0
export MACRO_PLACEMENT_TCL = $(XENG_FLOW_DIR)/floorplan.tcl
export IO_CONSTRAINTS = $(XENG_FLOW_DIR)/pins.tcl
export TAPCELL_TCL = $(XENG_FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(XENG_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(XENG_FLOW_DIR)/supply_pins.tcl

# Placement
# Buffer the ports at global route, not before placement: buffers placed with the rest
# moved the whole placement and crowded the channel (run r09)
export DONT_BUFFER_PORTS = 1
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Stitch the chains after global placement, since every pin is fixed from the floorplan on.
# The partitions drive scan_out[0] to scan_out[15] themselves.
export POST_GLOBAL_PLACE_TCL = $(XENG_FLOW_DIR)/scan.tcl
export SCAN_STITCH_TCL = $(XENG_FLOW_DIR)/../common/scan_stitch.tcl
export SCAN_CHAINS = 16 clk 17 clk 18 clk 19 hclk
export PRE_DETAIL_PLACE_TCL = $(XENG_FLOW_DIR)/place_repair.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Clock tree. The H-tree is drawn first, and the tree builder then takes only the nets that
# the H-tree script lists, so that the trunk is not buffered again.
export XENG_SDC XPART_SLOW_LIB XPART_FAST_LIB
export CTS_CLUSTER_SIZE = 8
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size $(CTS_CLUSTER_SIZE) -repair_clock_nets $(CTS_SKEW_ARGS)
export PRE_CTS_TCL = $(XENG_FLOW_DIR)/htree.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(XENG_FLOW_DIR)/cts_repair.tcl
export XENG_CLOCK_TCL = $(XENG_FLOW_DIR)/clock_common.tcl
export HOLD_SLACK_MARGIN = 0.1

# Global route, with boundary antennas, and a fresh route after its repairs
export PRE_GLOBAL_ROUTE_TCL = $(XENG_FLOW_DIR)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(XENG_FLOW_DIR)/post_global_route.tcl

# Detailed route, hold repaired again on extracted wires, the H-tree rewritten as ordinary
# wires for extraction, and fill. Decap cells break rule M1.b, so fill with fill cells alone.
export POST_DETAIL_ROUTE_TCL = $(XENG_FLOW_DIR)/post_detail_route.tcl
export HTREE_WIRES_TCL = $(XENG_FLOW_DIR)/htree_wires.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# Final, with the SRAM's and the partition's layouts merged into the stream
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/$(SRAM).gds $(XPART_GDS)

# Speed grade settings, which replace some of the above
ifneq ($(XENG_GRADE),)
include $(XENG_FLOW_DIR)/config_$(XENG_GRADE).mk
endif
