# Top-level layout settings of the 135 MHz grade

# Estimates at sign-off's RC corners with the technology LEF's cut resistances
export LAYER_PARASITICS_FILE = $(XENG_FLOW_DIR)/../common/signoff_rc.tcl

# Setup and hold repair on extracted wires after detailed routing, in function mode first, with
# the platform's extraction rules scaled to sign-off's slow RC corner
export ROUTED_REPAIR_TCL = $(abspath $(XENG_FLOW_DIR)/../../tools/routed_repair_135.tcl)
export ROUTED_REPAIR_FUNC_SDC = $(XENG_FUNC_SDC)
export SLOW_RCX_RULES

# Top tree aimed on the platform's wire values, then setup repaired on the grade's
export POST_CTS_TCL = $(XENG_FLOW_DIR)/cts_repair_135.tcl

# Release 1.1's chain lengths, so that its test program's shift counts hold for the grade
export SCAN_CHAIN_LENGTHS = 16 359 17 359 18 359 19 169

# The top's tree aimed by the middle of its sinks' range rather than their mean. The skew over
# both levels sees the range: at the mean, the top's latest flops stood 17 ps past the
# partition's in run r36, where one delay buffer less would have left them inside
export TOP_TREE_AIM = middle
