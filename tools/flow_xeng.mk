# Top-level flow

include tools/flow.mk

SHELL := /bin/bash

# Taskset prefix for the runs, if any
PINNED ?=

# Sources, constraints and partition views, which the command line can override
XENG_BUILD = $(abspath build/xeng)
XENG_RTL ?= $(wildcard rtl/xeng*.sv) rtl/xpart_clock_gate.sv
XENG_SDC ?= $(abspath constraints/xeng.sdc)
XENG_FUNC_SDC ?= $(abspath constraints/xeng_func.sdc)
XENG_SHIFT_SDC ?= $(abspath constraints/xeng_shift.sdc)
XPART_LEF ?= $(abspath build/xpart/abstract/xpart.lef)
XPART_SLOW_LIB ?= $(abspath build/xpart/abstract/xpart_slow.lib)
XPART_FAST_LIB ?= $(abspath build/xpart/abstract/xpart_fast.lib)
XPART_TYP_LIB ?= $(abspath build/xpart/abstract/xpart_typ.lib)
XPART_GDS ?= $(abspath build/xpart/final/xpart.gds)
XPART_RC_DIR ?= $(abspath build/xpart/rc)

XENG_NETLIST = $(XENG_BUILD)/synth/xeng_synth.v
XENG_OUTLINE = $(XENG_BUILD)/outline/outline.tcl
XENG_RESULTS = $(XENG_BUILD)/orfs/results/ihp-sg13g2/xeng/base
XENG_ORFS = $(PINNED) $(MAKE) $(ORFS_SERIAL) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/xeng/config.mk) \
    WORK_HOME=$(XENG_BUILD)/orfs XENG_NETLIST=$(XENG_NETLIST) XENG_SDC=$(XENG_SDC) \
    XENG_OUTLINE=$(XENG_OUTLINE) XPART_LEF=$(XPART_LEF) XPART_SLOW_LIB=$(XPART_SLOW_LIB) \
    XPART_FAST_LIB=$(XPART_FAST_LIB) XPART_TYP_LIB=$(XPART_TYP_LIB) XPART_GDS=$(XPART_GDS) \
    XENG_GRADE=$(XENG_GRADE) XENG_FUNC_SDC=$(XENG_FUNC_SDC) SLOW_RCX_RULES=$(SLOW_RCX_RULES)

# A speed grade, such as XENG_GRADE=135, takes release 1.0.1's outline and settings of its own
XENG_GRADE ?=
XENG_BASE_OUTLINE ?=
SLOW_RCX_RULES ?=
SRAM_LEAD_MIN ?=
SKEW_MAX ?=
CLOCK_GATE_CELLS ?=

.PHONY: xeng-synth xeng-outline xeng-place xeng-def xeng-check xeng-check-floorplan xeng-timing xeng-picture xeng-clean \
    xeng-cts xeng-grt xeng-route xeng-final xeng-rc xeng-clock-report xeng-flat-timing xeng-views views-check

# Synthesis, with the partition as a macro
xeng-synth: $(XENG_NETLIST)
$(XENG_NETLIST): $(XENG_RTL) $(XENG_SDC) $(XPART_SLOW_LIB) $(XPART_LEF) tools/synth_xeng.tcl
	mkdir -p $(XENG_BUILD)/synth
	set -o pipefail; PLATFORM_DIR=$(PLATFORM_DIR) $(PINNED) $(SYNTHESIS) tools/synth_xeng.tcl $(XENG_BUILD)/synth \
	    $(XENG_SDC) $(XPART_SLOW_LIB) $(XPART_LEF) $(XENG_RTL) 2>&1 | tee $(XENG_BUILD)/synth/synth.log

# Outline from the netlist and the partition abstract
xeng-outline: $(XENG_OUTLINE)
ifeq ($(XENG_BASE_OUTLINE),)
$(XENG_OUTLINE): $(XENG_NETLIST) $(XPART_LEF) flow/xeng/outline.tcl
	set -o pipefail; PLATFORM_DIR=$(PLATFORM_DIR) OUTLINE_FILE=$@ NETLIST=$(XENG_NETLIST) XPART_LEF=$(XPART_LEF) \
	    XPART_LIB=$(XPART_SLOW_LIB) $(LAYOUT) flow/xeng/outline.tcl 2>&1 | tee $(XENG_BUILD)/outline.log
else
$(XENG_OUTLINE): $(XENG_BASE_OUTLINE) $(basename $(XENG_BASE_OUTLINE)).mk
	mkdir -p $(dir $@)
	cp $(XENG_BASE_OUTLINE) $@
	cp $(basename $(XENG_BASE_OUTLINE)).mk $(basename $@).mk
endif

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
	    XENG_FUNC_SDC=$(XENG_FUNC_SDC) $(LAYOUT) flow/xeng/timing.tcl 2>&1 | tee $(XENG_BUILD)/timing_placed.txt

# Picture of the placed design
xeng-picture: $(XENG_BUILD)/xeng_placed.def
	PLATFORM_DIR=$(PLATFORM_DIR) XPART_LEF=$(XPART_LEF) DEF_FILE=$< IMAGE_FILE=$(XENG_BUILD)/xeng_placed.png \
	    $(VIEWER) flow/xeng/picture.tcl

# H-tree and clock tree, from the placed database
XENG_KEEP = -o $(XENG_RESULTS)/1_2_yosys.v -o $(XENG_RESULTS)/1_2_yosys.sdc
xeng-cts:
	rm -f $(XENG_RESULTS)/4_* $(XENG_RESULTS)/5_* $(XENG_RESULTS)/6_*
	set -o pipefail; $(XENG_ORFS) $(XENG_KEEP) cts 2>&1 | tee $(XENG_BUILD)/cts.log

# Global route from the clock tree, read before any detailed route
xeng-grt:
	rm -f $(XENG_RESULTS)/5_* $(XENG_RESULTS)/6_*
	set -o pipefail; $(XENG_ORFS) $(XENG_KEEP) grt 2>&1 | tee $(XENG_BUILD)/grt.log

# Detailed route and fill, from a global route without overflow. The last table of the
# global route log is the fresh route after the repairs.
XENG_GRT_LOG = $(XENG_BUILD)/grt.log
xeng-route:
	scripts/check_global_route.sh $(XENG_GRT_LOG)
	rm -f $(XENG_RESULTS)/5_2_* $(XENG_RESULTS)/5_3_* $(XENG_RESULTS)/5_route.* $(XENG_RESULTS)/6_*
	set -o pipefail; $(XENG_ORFS) $(XENG_KEEP) route 2>&1 | tee $(XENG_BUILD)/route.log

# Final database, extraction, DEF and GDS with the SRAM and the four partitions merged
XENG_FINAL = $(XENG_BUILD)/final
xeng-final:
	rm -f $(XENG_RESULTS)/6_*
	set -o pipefail; $(XENG_ORFS) $(XENG_KEEP) do-finish do-gds 2>&1 | tee $(XENG_BUILD)/final.log
	test -s $(XENG_RESULTS)/6_final.gds
	mkdir -p $(XENG_FINAL)
	cp $(XENG_RESULTS)/6_final.def $(XENG_FINAL)/xeng.def
	cp $(XENG_RESULTS)/6_final.gds $(XENG_FINAL)/xeng.gds
	$(MAKE) -f tools/flow_xeng.mk xeng-rc

# Extraction of the final layout at the sign-off's RC corners (typical at nominal RC, slow at
# maximum and fast at minimum), and the netlist that goes with it. It runs in OpenROAD, whose
# extraction equals sign-off's, where laypnr's gave the partition's clock net 0.7% less capacitance.
XENG_RC_DIR = $(XENG_BUILD)/rc
xeng-rc:
	mkdir -p $(XENG_RC_DIR)
	set -o pipefail; PLATFORM_DIR=$(PLATFORM_DIR) DESIGN=xeng RC_DIR=$(XENG_RC_DIR) DEF_FILE=$(XENG_FINAL)/xeng.def \
	    MACRO_LEFS="$(PLATFORM_DIR)/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef $(XPART_LEF)" \
	    $(CHECKER) scripts/extract_rc.tcl 2>&1 | tee $(XENG_RC_DIR)/extract.log

# Tap arrivals, insertion and skew at both corners, flat where the partition's routed netlist exists
XPART_FINAL ?= $(abspath build/xpart/orfs/results/ihp-sg13g2/xpart/base)
XENG_CLOCK_STAGE ?= 4_1_cts
XENG_CLOCK_PARASITICS ?= placement
XENG_CLOCK_DIR = $(XENG_BUILD)/clock/$(XENG_CLOCK_STAGE)
xeng-clock-report:
	mkdir -p $(XENG_CLOCK_DIR)
	set -o pipefail; (status=0; for corner in slow fast; do \
	    lib=$(XPART_SLOW_LIB); [ $$corner = fast ] && lib=$(XPART_FAST_LIB); \
	    for level in top flat; do \
	        PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(XENG_RESULTS) STAGE=$(XENG_CLOCK_STAGE) CORNER=$$corner \
	        LEVEL=$$level OUT_DIR=$(XENG_CLOCK_DIR) PARASITICS=$(XENG_CLOCK_PARASITICS) XENG_SDC=$(XENG_SDC) \
	        SRAM_LEAD_MIN=$(SRAM_LEAD_MIN) SKEW_MAX=$(SKEW_MAX) \
	        XENG_FUNC_SDC=$(XENG_FUNC_SDC) \
	        XPART_LIB=$$lib XPART_NETLIST=$(XPART_RC_DIR)/xpart.v XPART_RC_DIR=$(XPART_RC_DIR) RC_DIR=$(XENG_RC_DIR) \
	        XENG_CLOCK_TCL=$(abspath flow/xeng/clock_common.tcl) $(LAYOUT) scripts/clock_report.tcl || status=1; \
	    done; \
	done; exit $$status) 2>&1 | tee $(XENG_CLOCK_DIR)/clock_report.txt

# Flat timing over both levels at both corners and modes, from the top's files that the clock
# report writes for the final database and the partition's final netlist and extraction
XENG_FLAT_DIR = $(XENG_BUILD)/flat_timing
XENG_FLAT_IN = $(XENG_BUILD)/clock/6_final
xeng-flat-timing:
	mkdir -p $(XENG_FLAT_DIR)
	set -o pipefail; (status=0; for corner in slow fast; do for mode in func shift; do \
	    sdc="$(XENG_SDC) $(XENG_FUNC_SDC)"; \
	    [ $$mode = shift ] && sdc=$(XENG_SHIFT_SDC); \
	    log=$(XENG_FLAT_DIR)/flat_$${corner}_$${mode}.log; \
	    PLATFORM_DIR=$(PLATFORM_DIR) CORNER=$$corner MODE=$$mode IN_DIR=$(XENG_FLAT_IN) SDC_FILES="$$sdc" \
	        NEW_FLOPS="$(NEW_FLOPS)" NEW_LEAVES="$(NEW_LEAVES)" CLOCK_GATE_CELLS="$(CLOCK_GATE_CELLS)" \
	        XPART_NETLIST=$(XPART_RC_DIR)/xpart.v XPART_RC_DIR=$(XPART_RC_DIR) \
	        $(LAYOUT) scripts/flat_timing.tcl > $$log 2>&1 || status=1; \
	    grep -E '^(flat timing|FAIL|  |Found)' $$log; \
	done; done; exit $$status) 2>&1 | tee $(XENG_FLAT_DIR)/summary.txt

# Hand-off views of the top: netlist, extraction, DEF, GDS, constraints, abstract, the H-tree's
# geometry and one timing view a corner, each in a session of its own, from function-mode
# constraints without the driving cells, which would count into every arc
XENG_VIEWS = $(XENG_BUILD)/views
XENG_CELL_LIB = $(PLATFORM_DIR)/lib/sg13g2_stdcell
XENG_SRAM_LIB = $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_64x64_c2_bm_bist
xeng-views:
	test -s $(XENG_RESULTS)/6_final.odb
	mkdir -p $(XENG_VIEWS)
	cat $(XENG_SDC) $(XENG_FUNC_SDC) | grep -v set_driving_cell > $(XENG_VIEWS)/xeng_views.sdc
	set -o pipefail; for corner in slow typ fast; do \
	    case $$corner in \
	    slow) libs="$(XENG_CELL_LIB)_slow_1p08V_125C.lib $(XENG_SRAM_LIB)_slow_1p08V_125C.lib $(XPART_SLOW_LIB)";; \
	    typ) libs="$(XENG_CELL_LIB)_typ_1p20V_25C.lib $(XENG_SRAM_LIB)_typ_1p20V_25C.lib $(XPART_TYP_LIB)";; \
	    fast) libs="$(XENG_CELL_LIB)_fast_1p32V_m40C.lib $(XENG_SRAM_LIB)_fast_1p32V_m55C.lib $(XPART_FAST_LIB)";; \
	    esac; \
	    PLATFORM_DIR=$(PLATFORM_DIR) CORNER=$$corner CORNER_LIBS="$$libs" ODB_FILE=$(XENG_RESULTS)/6_final.odb \
	        SPEF_FILE=$(XENG_RC_DIR)/xeng_$$corner.spef VIEWS_SDC=$(XENG_VIEWS)/xeng_views.sdc VIEWS_DIR=$(XENG_VIEWS) \
	        XENG_CLOCK_TCL=$(abspath flow/xeng/clock_common.tcl) $(LAYOUT) flow/xeng/views.tcl 2>&1 \
	        | tee $(XENG_VIEWS)/views_$$corner.log || exit 1; \
	done
	cp $(XENG_RC_DIR)/xeng.v $(XENG_VIEWS)/xeng.v
	cp $(XENG_RC_DIR)/xeng_slow.spef $(XENG_RC_DIR)/xeng_typ.spef $(XENG_RC_DIR)/xeng_fast.spef $(XENG_VIEWS)/
	cp $(XENG_FINAL)/xeng.def $(XENG_FINAL)/xeng.gds $(XENG_VIEWS)/
	cp $(XENG_SDC) $(XENG_FUNC_SDC) $(XENG_SHIFT_SDC) $(XENG_VIEWS)/
	set -o pipefail; ODB_FILE=$(XENG_RESULTS)/6_final.odb HTREE_VIEW=$(XENG_VIEWS)/xeng_htree.csv \
	    $(LAYOUT) scripts/htree_view.tcl 2>&1 | tee $(XENG_VIEWS)/htree_view.log

# Read-back of the hand-off views of both levels, each mode's constraints in a plain timing session
# against sign-off's port slacks, and the H-tree view against the DEF, then the check of files,
# corners, GDS, port budgets, H-tree view and flat timing logs
VIEWS_DIR ?= $(abspath build/views)
VIEWS_PYTHON ?= $(or $(PYTHON_EXE),python3)
VIEWS_STA ?= sta -no_init -exit
VIEWS_SIGNOFF ?= $(abspath build/signoff)
VIEWS_XENG_SIGNOFF ?= xeng
VIEWS_XPART_SIGNOFF ?= xpart
views-check:
	set -o pipefail; (status=0; for level in xpart xeng; do for step in physical liberty timing; do \
	    PLATFORM_DIR=$(PLATFORM_DIR) VIEWS_DIR=$(VIEWS_DIR) LEVEL=$$level STEP=$$step \
	        $(CHECKER) scripts/views_readback.tcl > $(VIEWS_DIR)/readback_$${level}_$$step.log 2>&1 || status=1; \
	    grep -E '^(views|FAIL)' $(VIEWS_DIR)/readback_$${level}_$$step.log; \
	done; done; \
	for level in xpart xeng; do for mode in func shift; do \
	    PLATFORM_DIR=$(PLATFORM_DIR) VIEWS_DIR=$(VIEWS_DIR) LEVEL=$$level MODE=$$mode \
	        SIGNOFF_DIR=$(VIEWS_SIGNOFF)/$$( [ $$level = xeng ] && echo $(VIEWS_XENG_SIGNOFF) || echo $(VIEWS_XPART_SIGNOFF) )/timing/$$mode \
	        $(VIEWS_STA) scripts/sdc_readback.tcl > $(VIEWS_DIR)/readback_$${level}_sdc_$$mode.log 2>&1 || status=1; \
	    grep -E '^(views|FAIL|Error|  )' $(VIEWS_DIR)/readback_$${level}_sdc_$$mode.log; \
	done; done; \
	PLATFORM_DIR=$(PLATFORM_DIR) VIEWS_DIR=$(VIEWS_DIR) $(CHECKER) scripts/htree_check.tcl \
	    > $(VIEWS_DIR)/htree_check.log 2>&1 || status=1; \
	grep -E '^(htree|FAIL|Error)' $(VIEWS_DIR)/htree_check.log; \
	$(VIEWS_PYTHON) scripts/check_views.py $(VIEWS_DIR) || status=1; exit $$status) 2>&1 | tee $(VIEWS_DIR)/check_views.txt

xeng-clean:
	rm -rf $(XENG_BUILD)

