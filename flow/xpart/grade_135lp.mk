# Partition flow settings of the low-power 135 MHz grade

# The 135 MHz grade's settings, with those below in their place
include $(ROOT)/flow/xpart/grade_135.mk

GRADE_BUILD := $(ROOT)/build/xpart_135lp
GRADE_FLOW_SCRIPTS += $(addprefix $(ROOT)/flow/xpart/,config_135lp.mk outline_135lp.tcl)

# Partition sources with the power patch applied, from make lp-src (XPART_RTL on the command
# line takes others)
LP_RTL_DIR := $(ROOT)/build/lp/src/rtl
XPART_RTL := $(sort $(wildcard $(LP_RTL_DIR)/xpart*.sv))
ifeq ($(strip $(XPART_RTL)),)
$(error No partition sources in $(LP_RTL_DIR): run make lp-src first)
endif

export SLOW_RCX_RULES := $(GRADE_BUILD)/rcx/rcx_slow.rules

# Global routing must end with no overflow at all. Metal3 keeps 0.25 and Metal4 and Metal5
# keep 0.1 for the detailed router, not the partition's 0.3 and 0.15, since gcells at band B's
# mouth beside acc_bank0 ended a track over with free tracks left (GRT-9010), on Metal3 at
# the SRAM's corner and on Metal4 in the free strip below the mouth.
export GRT_FREE_TRACK_ALLOWANCE := 0
export GRT_METAL3_ADJUSTMENT := 0.25
export GRT_METAL45_ADJUSTMENT := 0.1

# Clock gates reported with the tree, at both corners. The rule below comes ahead of the
# flow's own, so the default goal is named.
export TREE_REPORT_EXTRA_TCL := $(ROOT)/flow/xpart/gating_report_135lp.tcl
.DEFAULT_GOAL := all
$(addprefix $(GRADE_BUILD)/,cts/tree_slow.rpt cts/tree_fast.rpt final/tree_slow.rpt final/tree_fast.rpt): \
    $(ROOT)/flow/xpart/gating_report_135lp.tcl

# Floorplan targets of this grade
XPART_CHECK_TARGETS := $(ROOT)/flow/xpart/check_targets_135lp.tcl
