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
