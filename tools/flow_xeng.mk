# Top-level flow through detailed placement

include tools/flow.mk

SHELL := /bin/bash

# Taskset prefix for the runs, if any
PINNED ?=

# Sources, constraints and partition views, which the command line can override
XENG_BUILD = $(abspath build/xeng)
XENG_RTL ?= $(wildcard rtl/xeng*.sv) rtl/xpart_clock_gate.sv
XENG_SDC ?= $(abspath constraints/xeng.sdc)
XPART_LEF ?= $(abspath build/xpart/abstract/xpart.lef)
XPART_SLOW_LIB ?= $(abspath build/xpart/abstract/xpart_slow.lib)
XPART_FAST_LIB ?= $(abspath build/xpart/abstract/xpart_fast.lib)
XPART_TYP_LIB ?= $(abspath build/xpart/abstract/xpart_typ.lib)

XENG_NETLIST = $(XENG_BUILD)/synth/xeng_synth.v
XENG_OUTLINE = $(XENG_BUILD)/outline/outline.tcl
XENG_RESULTS = $(XENG_BUILD)/orfs/results/ihp-sg13g2/xeng/base
XENG_ORFS = $(PINNED) $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/xeng/config.mk) \
    WORK_HOME=$(XENG_BUILD)/orfs XENG_NETLIST=$(XENG_NETLIST) XENG_SDC=$(XENG_SDC) \
    XENG_OUTLINE=$(XENG_OUTLINE) XPART_LEF=$(XPART_LEF) XPART_SLOW_LIB=$(XPART_SLOW_LIB) \
    XPART_FAST_LIB=$(XPART_FAST_LIB) XPART_TYP_LIB=$(XPART_TYP_LIB)

.PHONY: xeng-synth xeng-outline xeng-place xeng-def xeng-check xeng-check-floorplan xeng-timing xeng-picture xeng-clean

# Synthesis, with the partition as a macro
xeng-synth: $(XENG_NETLIST)
$(XENG_NETLIST): $(XENG_RTL) $(XENG_SDC) $(XPART_SLOW_LIB) $(XPART_LEF) tools/synth_xeng.tcl
	mkdir -p $(XENG_BUILD)/synth
	set -o pipefail; PLATFORM_DIR=$(PLATFORM_DIR) $(PINNED) $(SYNTHESIS) tools/synth_xeng.tcl $(XENG_BUILD)/synth \
	    $(XENG_SDC) $(XPART_SLOW_LIB) $(XPART_LEF) $(XENG_RTL) 2>&1 | tee $(XENG_BUILD)/synth/synth.log

# Outline from the netlist and the partition abstract
xeng-outline: $(XENG_OUTLINE)
$(XENG_OUTLINE): $(XENG_NETLIST) $(XPART_LEF) flow/xeng/outline.tcl
	set -o pipefail; PLATFORM_DIR=$(PLATFORM_DIR) OUTLINE_FILE=$@ NETLIST=$(XENG_NETLIST) XPART_LEF=$(XPART_LEF) \
	    XPART_LIB=$(XPART_SLOW_LIB) $(LAYOUT) flow/xeng/outline.tcl 2>&1 | tee $(XENG_BUILD)/outline.log

# Floorplan, grid, scan swap and placement in the stock flow, from the netlist above
xeng-place: $(XENG_NETLIST) $(XENG_OUTLINE)
	rm -rf $(XENG_BUILD)/orfs
	mkdir -p $(XENG_RESULTS)
	cp -p $(XENG_NETLIST) $(XENG_RESULTS)/1_2_yosys.v
	cp -p $(XENG_SDC) $(XENG_RESULTS)/1_2_yosys.sdc
	$(XENG_ORFS) -o $(XENG_RESULTS)/1_2_yosys.v -o $(XENG_RESULTS)/1_2_yosys.sdc place
	$(MAKE) -f tools/flow_xeng.mk xeng-def

# DEFs of the placed design, which sign-off and the picture read, and of the floorplan
xeng-def:
	ODB_FILE=$(XENG_RESULTS)/3_place.odb DEF_FILE=$(XENG_BUILD)/xeng_placed.def \
	    $(LAYOUT) flow/common/write_def.tcl
	ODB_FILE=$(XENG_RESULTS)/2_floorplan.odb DEF_FILE=$(XENG_BUILD)/xeng_floorplan.def \
	    $(LAYOUT) flow/common/write_def.tcl

# Legal placement and connected supplies
xeng-check:
	ODB_FILE=$(XENG_RESULTS)/3_place.odb $(LAYOUT) flow/common/layout_checks.tcl

# Floorplan and scan check, on the placed DEF unless the command line names another
XENG_CHECK_DEF ?= $(XENG_BUILD)/xeng_placed.def
xeng-check-floorplan:
	set -o pipefail; CHECK_TARGETS=$(abspath flow/xeng/check_targets.tcl) XENG_CONFIG=$(abspath flow/xeng/config.mk) \
	    XPART_LEF=$(XPART_LEF) PLATFORM_DIR=$(PLATFORM_DIR) PLACED_DEF=$(XENG_CHECK_DEF) \
	    FLOORPLAN_DEF=$(XENG_BUILD)/xeng_floorplan.def $(CHECKER) scripts/check_floorplan.tcl 2>&1 \
	    | tee $(XENG_CHECK_DEF:.def=_check.rpt)

# Slow-corner timing at placement
xeng-timing:
	set -o pipefail; PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(XENG_RESULTS) XPART_SLOW_LIB=$(XPART_SLOW_LIB) \
	    XENG_FUNC_SDC=$(abspath constraints/xeng_func.sdc) $(LAYOUT) flow/xeng/timing.tcl 2>&1 | tee $(XENG_BUILD)/timing_placed.txt

# Picture of the placed design
xeng-picture: $(XENG_BUILD)/xeng_placed.def
	PLATFORM_DIR=$(PLATFORM_DIR) XPART_LEF=$(XPART_LEF) DEF_FILE=$< IMAGE_FILE=$(XENG_BUILD)/xeng_placed.png \
	    $(VIEWER) flow/xeng/picture.tcl

xeng-clean:
	rm -rf $(XENG_BUILD)

