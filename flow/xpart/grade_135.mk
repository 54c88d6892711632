# Partition flow settings of the 135 MHz grade

GRADE_BUILD := $(ROOT)/build/xpart_135
XPART_SDC := $(ROOT)/constraints/xpart_135.sdc
GRADE_FLOW_SCRIPTS := $(addprefix $(ROOT)/flow/xpart/,config_135.mk floorplan_135.tcl pins_135.tcl) $(ROOT)/flow/common/signoff_rc.tcl

# Release 1.0.1's pin placement, from its placed partition
export BASE_PIN_PLACEMENT := $(ROOT)/build/xpart/orfs/results/ihp-sg13g2/xpart/base/3_2_place_iop.tcl
GRADE_ROUTE_SCRIPTS := $(addprefix $(ROOT)/flow/xpart/,sram_read_root.tcl cts_repair_read_root.tcl sram_trim_135.tcl) \
    $(ROOT)/tools/routed_repair_135.tcl

# Setup and hold repair on extracted wires after detailed routing, by mode, with the
# platform's extraction rules scaled to sign-off's slow RC corner
export ROUTED_REPAIR_TCL := $(ROOT)/tools/routed_repair_xpart_135.tcl
export ROUTED_REPAIR_GRADE_TCL := $(ROOT)/tools/routed_repair_135.tcl
export ROUTED_REPAIR_FUNC_SDC = $(XPART_FUNC_SDC)
export SLOW_RCX_RULES := $(GRADE_BUILD)/rcx/rcx_slow.rules

# SRAM clock trim after the routed repair. The router's extraction read the leads 7 to 10 ps
# above the sign-off RC extraction on run r31's layout, so the trim keeps 12 ps over the least.
export SRAM_TRIM_TCL := $(ROOT)/flow/xpart/sram_trim_135.tcl
export SRAM_TRIM_MARGIN := 0.012

# Least SRAM clock lead, judged by the tree reports
export SRAM_LEAD_MIN := 0.15

# Overflow that the global route gate lets pass where no gcell edge is short of tracks. The
# grade's global route leaves 3 to 5 tracks over the adjusted capacity, which reserves 15 to
# 65% of each layer, at the mouth of band B above the accumulator banks, on the read data's
# way to the accumulator (runs r17 to r30); every such edge has free tracks, and the detailed
# router's check judges the result. Ten tracks bound it.
export GRT_FREE_TRACK_ALLOWANCE := 10
