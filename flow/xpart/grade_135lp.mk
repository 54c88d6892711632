# Partition flow settings of the low-power 135 MHz grade

# The 135 MHz grade's settings, with those below in their place
include $(ROOT)/flow/xpart/grade_135.mk

GRADE_BUILD := $(ROOT)/build/xpart_135lp
GRADE_FLOW_SCRIPTS += $(addprefix $(ROOT)/flow/xpart/,config_135lp.mk outline_135lp.tcl)
GRADE_ROUTE_SCRIPTS += $(addprefix $(ROOT)/flow/xpart/,cts_repair_135lp.tcl sram_clock_135lp.tcl)

# Partition sources with the power patch applied, from make lp-src (XPART_RTL on the command
# line takes others)
LP_RTL_DIR := $(ROOT)/build/lp/src/rtl
XPART_RTL := $(sort $(wildcard $(LP_RTL_DIR)/xpart*.sv))
ifeq ($(strip $(XPART_RTL)),)
$(error No partition sources in $(LP_RTL_DIR): run make lp-src first)
endif

export SLOW_RCX_RULES := $(GRADE_BUILD)/rcx/rcx_slow.rules

# Global routing must end with no overflow at all
export GRT_FREE_TRACK_ALLOWANCE := 0

# Clock gates reported with the tree, at both corners. The rule below comes ahead of the
# flow's own, so the default goal is named.
export TREE_REPORT_EXTRA_TCL := $(ROOT)/flow/xpart/gating_report_135lp.tcl
.DEFAULT_GOAL := all
$(addprefix $(GRADE_BUILD)/,cts/tree_slow.rpt cts/tree_fast.rpt final/tree_slow.rpt final/tree_fast.rpt): \
    $(ROOT)/flow/xpart/gating_report_135lp.tcl

# Floorplan targets of this grade
XPART_CHECK_TARGETS := $(ROOT)/flow/xpart/check_targets_135lp.tcl
