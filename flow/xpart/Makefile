# Partition flow: synthesis to GDS

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
include $(ROOT)/tools/flow.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

# A speed grade, such as XPART_GRADE=135, takes its settings from grade_NAME.mk
XPART_GRADE ?=
export XPART_GRADE
ifneq ($(XPART_GRADE),)
include $(ROOT)/flow/xpart/grade_$(XPART_GRADE).mk
endif

BUILD := $(or $(GRADE_BUILD),$(ROOT)/build/xpart)
XPART_RTL ?= $(sort $(wildcard $(ROOT)/rtl/xpart*.sv))
XPART_SDC ?= $(ROOT)/constraints/xpart.sdc
XPART_FUNC_SDC ?= $(ROOT)/constraints/xpart_func.sdc
export XPART_SDC XPART_FUNC_SDC
export XPART_NETLIST := $(BUILD)/synth/xpart_synth.v
export XPART_OUTLINE := $(BUILD)/floorplan/outline.tcl
export XPART_OUTLINE_MK := $(BUILD)/floorplan/outline.mk

ORFS_HOME := $(BUILD)/orfs
ORFS_RESULTS := $(ORFS_HOME)/results/ihp-sg13g2/xpart/base
ORFS := $(MAKE) $(ORFS_SERIAL) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(ROOT)/flow/xpart/config.mk \
    WORK_HOME=$(ORFS_HOME) -o $(ORFS_RESULTS)/1_2_yosys.v -o $(ORFS_RESULTS)/1_2_yosys.sdc
FLOW_SCRIPTS := $(addprefix $(ROOT)/flow/xpart/,config.mk floorplan.tcl pins.tcl macro_place.tcl band_b_mouth.tcl pdn.tcl place_repair.tcl fence_cells.tcl fence_feeders.tcl pin_registers.tcl) \
    $(addprefix $(ROOT)/flow/common/,scan_swap.tcl scan_stitch.tcl tracks.tcl fastroute.tcl) $(GRADE_FLOW_SCRIPTS)

ROUTE_SCRIPTS := $(addprefix $(ROOT)/flow/xpart/,release_fences.tcl cts_repair.tcl global_route.tcl post_global_route.tcl) $(ROUTED_REPAIR_TCL) \
    $(GRADE_ROUTE_SCRIPTS)

PLACED_DEF := $(BUILD)/place/xpart_placed.def
FLOORPLAN_DEF := $(BUILD)/place/xpart_floorplan.def
FINAL_DIR := $(BUILD)/final

.PHONY: all synth outline place def picture check layout_check timing route final rc abstract
all: synth outline place def picture timing layout_check check route final rc abstract
synth: $(XPART_NETLIST)
outline: $(XPART_OUTLINE)
place: $(ORFS_RESULTS)/3_place.odb
def: $(PLACED_DEF) $(FLOORPLAN_DEF)
picture: $(BUILD)/xpart_placed.png $(BUILD)/xpart_routed.png
route: $(ORFS_RESULTS)/5_route.odb
final: $(FINAL_DIR)/xpart.def $(FINAL_DIR)/xpart.gds

# Synthesis
$(XPART_NETLIST): $(XPART_RTL) $(XPART_SDC) $(ROOT)/tools/synth_xpart.tcl
	mkdir -p $(dir $@)
	$(call synthesize,$(ROOT)/tools/synth_xpart.tcl,$(dir $@),$(XPART_SDC),$(XPART_RTL)) 2>&1 | tee $(BUILD)/synth/synth.log
	test -s $@

# Outline from the synthesized area, or a grade's copy of release 1.0.1's
ifeq ($(XPART_GRADE),)
$(XPART_OUTLINE): $(XPART_NETLIST) $(ROOT)/flow/xpart/outline.tcl
	mkdir -p $(dir $@)
	rm -f $@
	OUTLINE_FILE=$@ NETLIST=$(XPART_NETLIST) $(LAYOUT) $(ROOT)/flow/xpart/outline.tcl 2>&1 \
	    | grep -v ORD-2011 | tee $(BUILD)/floorplan/outline.log
	test -s $@
else
$(XPART_OUTLINE): $(XPART_NETLIST)
	$(MAKE) -f $(ROOT)/flow/xpart/Makefile XPART_GRADE= XPART_SDC=$(ROOT)/constraints/xpart.sdc outline
	mkdir -p $(dir $@)
	cp $(ROOT)/build/xpart/floorplan/outline.tcl $(ROOT)/build/xpart/floorplan/outline.mk $(dir $@)
endif

# Release 1.0.1's placed partition, whose pin placement a grade takes
ifneq ($(XPART_GRADE),)
$(BASE_PIN_PLACEMENT):
	$(MAKE) -f $(ROOT)/flow/xpart/Makefile XPART_GRADE= XPART_SDC=$(ROOT)/constraints/xpart.sdc place
endif

# Floorplan, scan, grid and placement, from a fresh copy of the netlist
$(ORFS_RESULTS)/3_place.odb: $(XPART_NETLIST) $(XPART_SDC) $(XPART_FUNC_SDC) $(XPART_OUTLINE) $(FLOW_SCRIPTS) $(BASE_PIN_PLACEMENT)
	rm -rf $(ORFS_HOME)
	mkdir -p $(ORFS_RESULTS)
	cp $(XPART_NETLIST) $(ORFS_RESULTS)/1_2_yosys.v
	cp $(XPART_SDC) $(ORFS_RESULTS)/1_2_yosys.sdc
	$(ORFS) place

$(PLACED_DEF): $(ORFS_RESULTS)/3_place.odb
	mkdir -p $(dir $@)
	ODB_FILE=$< DEF_FILE=$@ $(LAYOUT) $(ROOT)/flow/common/write_def.tcl

$(FLOORPLAN_DEF): $(ORFS_RESULTS)/3_place.odb
	mkdir -p $(dir $@)
	ODB_FILE=$(ORFS_RESULTS)/2_floorplan.odb DEF_FILE=$@ $(LAYOUT) $(ROOT)/flow/common/write_def.tcl

# Extraction rules at sign-off's slow RC corner, for a grade whose routed repair uses them
ifneq ($(SLOW_RCX_RULES),)
$(SLOW_RCX_RULES): $(ROOT)/scripts/scale_rcx_rules.py
	mkdir -p $(dir $@)
	python3 $< $(PLATFORM_DIR)/rcx_patterns.rules 1.12 $@
endif

# Clock tree and global route, then detailed route and fill once the global route has no overflow
$(ORFS_RESULTS)/5_route.odb: $(ORFS_RESULTS)/3_place.odb $(ROUTE_SCRIPTS) $(ROOT)/scripts/check_global_route.sh $(SLOW_RCX_RULES)
	$(ORFS) do-cts do-grt
	$(ROOT)/scripts/check_global_route.sh $(ORFS_HOME)/logs/ihp-sg13g2/xpart/base/5_1_grt.log
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Final database, DEF and GDS with the SRAM layout merged
$(ORFS_RESULTS)/6_final.odb: $(ORFS_RESULTS)/5_route.odb
	$(ORFS) do-finish do-gds
	test -s $(ORFS_RESULTS)/6_final.gds

$(FINAL_DIR)/xpart.def $(FINAL_DIR)/xpart.gds &: $(ORFS_RESULTS)/6_final.odb
	mkdir -p $(FINAL_DIR)
	cp $(ORFS_RESULTS)/6_final.def $(FINAL_DIR)/xpart.def
	cp $(ORFS_RESULTS)/6_final.gds $(FINAL_DIR)/xpart.gds

# Pictures of the placed and the routed partition
$(BUILD)/xpart_placed.png: $(PLACED_DEF)
	DEF_FILE=$< IMAGE_FILE=$@ $(VIEWER) $(ROOT)/flow/common/save_picture.tcl
$(BUILD)/xpart_routed.png: $(FINAL_DIR)/xpart.def
	DEF_FILE=$< IMAGE_FILE=$@ $(VIEWER) $(ROOT)/flow/common/save_picture.tcl

# Legal placement and connected supplies
layout_check: $(BUILD)/place/layout_checks.rpt
$(BUILD)/place/layout_checks.rpt: $(ORFS_RESULTS)/3_place.odb $(ROOT)/flow/common/layout_checks.tcl
	mkdir -p $(dir $@)
	ODB_FILE=$< $(LAYOUT) $(ROOT)/flow/common/layout_checks.tcl 2>&1 | tee $@

# Slow-corner timing at placement, one report a mode
timing: $(BUILD)/place/timing_func.rpt $(BUILD)/place/timing_shift.rpt
$(BUILD)/place/timing_func.rpt: SDC_FILES = $(XPART_SDC) $(XPART_FUNC_SDC)
$(BUILD)/place/timing_shift.rpt: SDC_FILES = $(ROOT)/constraints/xpart_shift.sdc
$(BUILD)/place/timing_%.rpt: $(ORFS_RESULTS)/3_place.odb $(ROOT)/flow/xpart/timing.tcl
	mkdir -p $(dir $@)
	ODB_FILE=$< SDC_FILES="$(SDC_FILES)" $(LAYOUT) $(ROOT)/flow/xpart/timing.tcl 2>&1 | tee $@

# Floorplan and scan check, against a grade's own targets where it names them
XPART_CHECK_TARGETS ?= $(ROOT)/flow/xpart/check_targets.tcl
check: $(PLACED_DEF) $(FLOORPLAN_DEF)
	CHECK_TARGETS=$(XPART_CHECK_TARGETS) XPART_CONFIG=$(ROOT)/flow/xpart/config.mk \
	    PLACED_DEF=$(PLACED_DEF) FLOORPLAN_DEF=$(FLOORPLAN_DEF) \
	    $(CHECKER) $(ROOT)/scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/place/check_floorplan.rpt

# Extraction of the final layout at the sign-off's RC corners (typical at nominal RC, slow at
# maximum and fast at minimum), and the netlist that goes with it. It runs in OpenROAD, whose
# extraction matches sign-off's: the router's own gave the clock net 0.7% less capacitance.
RC_DIR := $(BUILD)/rc
RC_SPEFS := $(RC_DIR)/xpart_typ.spef $(RC_DIR)/xpart_slow.spef $(RC_DIR)/xpart_fast.spef
rc: $(RC_SPEFS)
$(RC_SPEFS) $(RC_DIR)/xpart.v &: $(FINAL_DIR)/xpart.def $(ROOT)/scripts/extract_rc.tcl
	mkdir -p $(RC_DIR)
	DESIGN=xpart RC_DIR=$(RC_DIR) DEF_FILE=$< MACRO_LEFS=$(PLATFORM_DIR)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
	    $(CHECKER) $(ROOT)/scripts/extract_rc.tcl 2>&1 | tee $(RC_DIR)/extract.log

# Abstract and timing views of the routed partition, each corner in a session of its own,
# from function-mode constraints without driving cells, which would count into every arc
ABSTRACT_DIR := $(BUILD)/abstract
SRAM_LIB := $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist
abstract: $(ABSTRACT_DIR)/xpart_slow.lib $(ABSTRACT_DIR)/xpart_typ.lib $(ABSTRACT_DIR)/xpart_fast.lib $(ABSTRACT_DIR)/xpart.lef
$(ABSTRACT_DIR)/xpart.lef: $(ABSTRACT_DIR)/xpart_slow.lib
$(ABSTRACT_DIR)/xpart_abstract.sdc: $(XPART_SDC) $(XPART_FUNC_SDC)
	mkdir -p $(dir $@)
	cat $(XPART_SDC) $(XPART_FUNC_SDC) | grep -v set_driving_cell > $@
$(ABSTRACT_DIR)/xpart_slow.lib: CORNER_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_LIB)_slow_1p08V_125C.lib
$(ABSTRACT_DIR)/xpart_typ.lib: CORNER_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(SRAM_LIB)_typ_1p20V_25C.lib
$(ABSTRACT_DIR)/xpart_fast.lib: CORNER_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_LIB)_fast_1p32V_m55C.lib
$(ABSTRACT_DIR)/xpart_%.lib: $(ORFS_RESULTS)/6_final.odb $(RC_DIR)/xpart_%.spef $(ABSTRACT_DIR)/xpart_abstract.sdc \
    $(ROOT)/flow/xpart/abstract.tcl $(XPART_OUTLINE)
	CORNER=$* CORNER_LIBS="$(CORNER_LIBS)" ODB_FILE=$< SPEF_FILE=$(RC_DIR)/xpart_$*.spef \
	    ABSTRACT_SDC=$(ABSTRACT_DIR)/xpart_abstract.sdc \
	    ABSTRACT_DIR=$(ABSTRACT_DIR) $(LAYOUT) $(ROOT)/flow/xpart/abstract.tcl

# Timing, insertion, skew and hold buffers after the tree and after routing, one corner a session
SLOW_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_LIB)_slow_1p08V_125C.lib
FAST_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_LIB)_fast_1p32V_m55C.lib
CTS_TREE_REPORTS := $(BUILD)/cts/tree_slow.rpt $(BUILD)/cts/tree_fast.rpt
FINAL_TREE_REPORTS := $(BUILD)/final/tree_slow.rpt $(BUILD)/final/tree_fast.rpt
.PHONY: tree_reports
tree_reports: $(CTS_TREE_REPORTS) $(FINAL_TREE_REPORTS)

# The route rule writes the tree's database on its way
$(CTS_TREE_REPORTS): ODB_FILE = $(ORFS_RESULTS)/4_cts.odb
$(CTS_TREE_REPORTS): $(ORFS_RESULTS)/5_route.odb

# Read each corner's extraction at its RC corner
$(FINAL_TREE_REPORTS): ODB_FILE = $(ORFS_RESULTS)/6_final.odb
$(BUILD)/final/tree_slow.rpt: SPEF = $(RC_DIR)/xpart_slow.spef
$(BUILD)/final/tree_fast.rpt: SPEF = $(RC_DIR)/xpart_fast.spef
$(FINAL_TREE_REPORTS): $(ORFS_RESULTS)/6_final.odb $(RC_SPEFS)
$(BUILD)/%/tree_slow.rpt: CORNER_LIBS = $(SLOW_LIBS)
$(BUILD)/%/tree_fast.rpt: CORNER_LIBS = $(FAST_LIBS)
$(CTS_TREE_REPORTS) $(FINAL_TREE_REPORTS): $(ROOT)/flow/xpart/tree_report.tcl
	mkdir -p $(dir $@)
	CORNER=$(basename $(subst tree_,,$(notdir $@))) CORNER_LIBS="$(CORNER_LIBS)" ODB_FILE=$(ODB_FILE) $(if $(SPEF),SPEF_FILE=$(SPEF)) \
	    SDC_FILES="$(XPART_SDC) $(XPART_FUNC_SDC)" \
	    $(LAYOUT) $(ROOT)/flow/xpart/tree_report.tcl 2>&1 | tee $@.part
	mv $@.part $@

# The routed slow report again with a hold buffer limit below the share, which must fail
.PHONY: tree_limit_check
tree_limit_check: $(ORFS_RESULTS)/6_final.odb $(RC_SPEFS)
	mkdir -p $(BUILD)/final
	if CORNER=slow CORNER_LIBS="$(SLOW_LIBS)" ODB_FILE=$(ORFS_RESULTS)/6_final.odb SPEF_FILE=$(RC_DIR)/xpart_slow.spef \
	    SDC_FILES="$(XPART_SDC) $(XPART_FUNC_SDC)" HOLD_SHARE_MAX=0.5 \
	    $(LAYOUT) $(ROOT)/flow/xpart/tree_report.tcl > $(BUILD)/final/tree_limit_check.log 2>&1; then \
	    echo "tree_limit_check: a hold buffer limit of 0.5% passed, so the check is broken"; exit 1; fi
	grep '^FAIL  Hold buffer share' $(BUILD)/final/tree_limit_check.log
	@echo "tree_limit_check: a share over the limit fails the report, as it must"
