# Equivalence of the final netlists against the RTL

EQUIV_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(EQUIV_ROOT)/tools/flow.mk

SHELL := /bin/bash

EQUIV_CHECKER := eqcheck
LIB_DIR := $(PLATFORM_DIR)/lib

# Stop a run that outlives the job's own budget
EQUIV_TIMEOUT ?= 900

# The checker refuses a path through a symbolic link, and build/ is one,
# so every folder it sees is resolved first
resolve = $(shell realpath -m $(1))
EQUIV_BUILD := $(call resolve,$(EQUIV_ROOT)/build)

# A netlist named here is checked in place of the one written from the final database
EQUIV_NETLIST ?=

# Partition
XPART_RTL ?= $(sort $(wildcard $(EQUIV_ROOT)/rtl/xpart*.sv))
XPART_EQUIV_ODB ?= $(EQUIV_BUILD)/xpart/orfs/results/ihp-sg13g2/xpart/base/6_final.odb
XPART_EQUIV_DIR ?= $(EQUIV_BUILD)/xpart/equiv

# Top, with the partition as a box
XENG_EQUIV_RTL ?= $(sort $(wildcard $(EQUIV_ROOT)/rtl/xeng*.sv)) $(EQUIV_ROOT)/rtl/xpart_clock_gate.sv
XPART_EQUIV_LIB ?= $(EQUIV_BUILD)/xpart/abstract/xpart_slow.lib
XENG_EQUIV_ODB ?= $(EQUIV_BUILD)/xeng/orfs/results/ihp-sg13g2/xeng/base/6_final.odb
XENG_EQUIV_DIR ?= $(EQUIV_BUILD)/xeng/equiv

.PHONY: xpart-equiv xeng-equiv

xpart-equiv: TOP := xpart
xpart-equiv: CHECK_DIR = $(call resolve,$(XPART_EQUIV_DIR))
xpart-equiv: RTL_FILES = $(XPART_RTL)
xpart-equiv: ODB_FILE = $(XPART_EQUIV_ODB)
xpart-equiv: CELL_LIBS = $(LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(LIB_DIR)/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
xpart-equiv: BOX_LIBS =

xeng-equiv: TOP := xeng
xeng-equiv: CHECK_DIR = $(call resolve,$(XENG_EQUIV_DIR))
xeng-equiv: RTL_FILES = $(XENG_EQUIV_RTL)
xeng-equiv: ODB_FILE = $(XENG_EQUIV_ODB)
xeng-equiv: CELL_LIBS = $(LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(LIB_DIR)/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
xeng-equiv: BOX_LIBS = $(call resolve,$(XPART_EQUIV_LIB))

# Inputs go one folder below the working folder, which the checker requires
xpart-equiv xeng-equiv:
	@echo "$@: working folder $(CHECK_DIR)"
	rm -rf $(CHECK_DIR)/in
	rm -f $(CHECK_DIR)/job.yaml $(CHECK_DIR)/report.json $(CHECK_DIR)/eqcheck.log $(CHECK_DIR)/eqcheck.out
	mkdir -p $(CHECK_DIR)/in

	@echo "$@: reference from the RTL, without scan outputs"
	$(SYNTHESIS) ref --top $(TOP) $(addprefix --lib ,$(CELL_LIBS) $(BOX_LIBS)) --remove-port scan_out \
	    --findings $(CHECK_DIR)/ref_findings.txt -o $(CHECK_DIR)/in/$(TOP)_ref.v $(abspath $(RTL_FILES))
	@grep -v -E '^(wire|memory|module|file|box) ' $(CHECK_DIR)/ref_findings.txt | sed 's/^/$@: reference finding: /' || true

	@echo "$@: netlist of the last stage"
	@if [ -n "$(EQUIV_NETLIST)" ]; then \
	    echo "$@: checking $(EQUIV_NETLIST) in place of the final database"; \
	    cp $(abspath $(EQUIV_NETLIST)) $(CHECK_DIR)/$(TOP)_final.v; \
	else \
	    echo "$@: writing the netlist of $(call resolve,$(ODB_FILE))"; \
	    ODB_FILE=$(call resolve,$(ODB_FILE)) NETLIST_FILE=$(CHECK_DIR)/$(TOP)_final.v \
	        $(LAYOUT) $(EQUIV_ROOT)/tools/write_netlist.tcl; \
	fi
	python3 $(EQUIV_ROOT)/tools/strip_scan_outputs.py $(CHECK_DIR)/$(TOP)_final.v $(CHECK_DIR)/in/$(TOP)_net.v \
	    --top $(TOP) --port scan_out
	$(if $(BOX_LIBS),cp $(BOX_LIBS) $(CHECK_DIR)/in/)

	@echo "$@: job file"
	sed -e 's|@LIB_DIR@|$(LIB_DIR)|g' -e 's|@THREADS@|$(NUM_CORES)|g' \
	    $(EQUIV_ROOT)/tools/$(TOP)_equiv.yaml > $(CHECK_DIR)/job.yaml

# Only exit 0 passes: 1 is a difference, 2 no answer, 3 to 5 a refused input or a failed run
	@echo "$@: $(EQUIV_CHECKER) --config job.yaml on $(NUM_CORES) threads"
	@cd $(CHECK_DIR) && start=$$(date +%s) && set -o pipefail && \
	if timeout $(EQUIV_TIMEOUT) $(EQUIV_CHECKER) --config job.yaml 2>&1 | tee eqcheck.out; then status=0; else status=$$?; fi; \
	echo "$@: exit $$status after $$(( $$(date +%s) - start )) s"; \
	if [ $$status -eq 0 ]; then echo "$@: PASS"; else echo "$@: FAIL, see $(CHECK_DIR)/eqcheck.out"; fi; \
	exit $$status
