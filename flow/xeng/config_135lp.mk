# Top-level layout settings of the low-power 135 MHz grade

include $(XENG_FLOW_DIR)/config_135.mk

# Metal2 keeps 0.6 for the detailed router, not 0.65: the spine's corner at u_part1 ended two
# Metal2 tracks over with free tracks left (GRT-9010)
export GRT_METAL2_ADJUSTMENT = 0.6

# Router's sample port registers fenced in the spine below the junction, and the north
# partitions' sample pins driven through buffers of their own
export MACRO_PLACEMENT_TCL = $(XENG_FLOW_DIR)/floorplan_135lp.tcl

# Clock gates at the middle of their registers, on a tree of their own
export PRE_CTS_TCL = $(XENG_FLOW_DIR)/htree_135lp.tcl

# Top's tree and each clock gate's group aimed at the middle of the partition's pins with
# derates, the last delay buffer of each sized to the aim
export TOP_TREE_AIM = range

# The grade's clock tree hook, then buffers that repair reused outside their fences released
export POST_CTS_TCL = $(XENG_FLOW_DIR)/cts_repair_135lp.tcl
