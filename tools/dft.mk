# Scan flush, scan capture and reset checks of the final netlists

DFT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(DFT_ROOT)/tools/flow.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

SIMULATOR := poppy
DFT_DIR ?= $(DFT_ROOT)/build/dft
DFT_SEED ?= 1

# Stop a run that hangs, which then counts as a failure
DFT_TIMEOUT ?= 300

XPART_DFT_ODB ?= $(DFT_ROOT)/build/xpart/orfs/results/ihp-sg13g2/xpart/base/6_final.odb
XENG_DFT_ODB ?= $(DFT_ROOT)/build/xeng/orfs/results/ihp-sg13g2/xeng/base/6_final.odb
XPART_NETLIST := $(DFT_DIR)/xpart_final.v
XENG_NETLIST := $(DFT_DIR)/xeng_final.v

# Kit models of the cells and SRAMs
KIT_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_MODELS := \
    $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_udp.v \
    $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    $(KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
    $(KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v

SCAN_BENCH := $(DFT_ROOT)/tb/scan_flush_tb.sv
RESET_BENCH := $(DFT_ROOT)/tb/reset_x_tb.sv
CAPTURE_BENCH := $(DFT_ROOT)/tb/scan_capture_tb.sv

# One run: $(call simulate,NAME,TOP,BENCH,XPART_NETLIST,XENG_NETLIST), shown as it runs.
# The cell models run with their specify blocks off, so that the netlist starts from X
# and every cell switches in zero time.
simulate = \
    printf '%s\n' +define+FUNCTIONAL -nospecify $(CELL_MODELS) $(4) $(5) $(3) > $(DFT_DIR)/$(1).f && \
    start=$$(date +%s) && \
    if timeout $(DFT_TIMEOUT) $(SIMULATOR) sim -f $(DFT_DIR)/$(1).f --top $(2) --seed $(DFT_SEED) \
        --threads $(NUM_CORES) --build-threads $(NUM_CORES) 2>&1 | $(or $(6),tee) $(DFT_DIR)/$(1).log; \
    then status=0; else status=$$?; fi; \
    echo "$(1): exit $$status after $$(( $$(date +%s) - start )) s"

# The same run with the log kept to its file
simulate_quiet = $(call simulate,$(1),$(2),$(3),$(4),$(5),cat >)

# Pass only on exit 0 with the pass line last: $(call judge,NAME,WORD)
judge = \
    result=$$(grep -E '^$(2) (PASS|FAIL)$$' $(DFT_DIR)/$(1).log | tail -1); \
    if [ $$status -eq 0 ] && [ "$$result" = "$(2) PASS" ]; then echo "$(1): PASS"; \
    else echo "$(1): FAIL (exit $$status, $${result:-no result line}), see $(DFT_DIR)/$(1).log"; exit 1; fi

# A bad netlist passes only when the bench ran and failed: $(call expect_fail,NAME,WORD)
expect_fail = \
    result=$$(grep -E '^$(2) (PASS|FAIL)$$' $(DFT_DIR)/$(1).log | tail -1); \
    if [ $$status -ne 0 ] && [ "$$result" = "$(2) FAIL" ]; then echo "$(1): failed as it must"; \
    else echo "$(1): NOT DETECTED (exit $$status, $${result:-no result line}), see $(DFT_DIR)/$(1).log"; exit 1; fi

# Copy a netlist through one edit, and stop if the edit matched nothing: $(call mutate,SOURCE,TARGET,PERL)
mutate = \
    perl -0pe '$(3)' $(1) > $(2) || exit 1; \
    if cmp -s $(1) $(2); then echo "$(notdir $(2)): the edit matched nothing"; exit 1; fi; \
    diff $(1) $(2) | sed 's/^/$(notdir $(2)): /' || true

.PHONY: scan-flush scan-flush-two-state scan-capture scan-capture-mutant reset-x dft-mutants dft-netlists

# Netlists of the final databases
dft-netlists: $(XPART_NETLIST) $(XENG_NETLIST)

$(XPART_NETLIST): $(XPART_DFT_ODB)
	@mkdir -p $(@D)
	@echo "netlist: writing $@ from $<"
	ODB_FILE=$< NETLIST_FILE=$@ $(LAYOUT) $(DFT_ROOT)/tools/write_netlist.tcl > $(@:.v=.log) 2>&1

$(XENG_NETLIST): $(XENG_DFT_ODB)
	@mkdir -p $(@D)
	@echo "netlist: writing $@ from $<"
	ODB_FILE=$< NETLIST_FILE=$@ $(LAYOUT) $(DFT_ROOT)/tools/write_netlist.tcl > $(@:.v=.log) 2>&1

# Flush of all 20 chains in shift, with both resets held inactive
scan-flush: $(XPART_NETLIST) $(XENG_NETLIST)
	@echo "scan-flush: $(SIMULATOR) on $(NUM_CORES) threads, log in $(DFT_DIR)/scan_flush.log"
	@$(call simulate,scan_flush,scan_flush_tb,$(SCAN_BENCH),$(XPART_NETLIST),$(XENG_NETLIST)); \
	$(call judge,scan_flush,SCAN)

# The same flush in Verilator, two-state from a random start, with cells read from the
# kit's Liberty. Liberty gives no model of the clock gate, so the bench's own is added.
VERILATOR_DIR := $(DFT_DIR)/verilator
CELL_LIBERTY := $(KIT_MODELS)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
VERILATOR_FLAGS := --binary --timing -j $(NUM_CORES) --x-initial unique --x-assign unique \
    --timescale 1ns/1ps -Wno-lint -Wno-style -DFUNCTIONAL

$(VERILATOR_DIR)/cells.v: $(CELL_LIBERTY)
	@mkdir -p $(@D)
	@echo "scan-flush-two-state: cell models from $<"
	yosys -q -p "read_liberty -ignore_miss_func $<; write_verilog -noattr $@"

scan-flush-two-state: $(XPART_NETLIST) $(XENG_NETLIST) $(VERILATOR_DIR)/cells.v
	@echo "scan-flush-two-state: building in $(VERILATOR_DIR)/obj on $(NUM_CORES) threads"
	@start=$$(date +%s); \
	if ! timeout $(DFT_TIMEOUT) verilator $(VERILATOR_FLAGS) --top-module scan_flush_tb --Mdir $(VERILATOR_DIR)/obj \
	    -o scan_flush $(VERILATOR_DIR)/cells.v $(DFT_ROOT)/tb/cells/sg13g2_slgcp_1.sv \
	    $(filter $(KIT_MODELS)/sg13g2_sram/%,$(CELL_MODELS)) $(XPART_NETLIST) $(XENG_NETLIST) $(SCAN_BENCH) \
	    > $(VERILATOR_DIR)/build.log 2>&1; then \
	    echo "scan-flush-two-state: FAIL, build stopped, see $(VERILATOR_DIR)/build.log"; exit 1; fi; \
	echo "scan-flush-two-state: built in $$(( $$(date +%s) - start )) s"; \
	if timeout $(DFT_TIMEOUT) $(VERILATOR_DIR)/obj/scan_flush +verilator+rand+reset+2 +verilator+seed+$(DFT_SEED) \
	    2>&1 | tee $(VERILATOR_DIR)/scan_flush.log; then status=0; else status=$$?; fi; \
	result=$$(grep -E '^SCAN (PASS|FAIL)$$' $(VERILATOR_DIR)/scan_flush.log | tail -1); \
	if [ $$status -eq 0 ] && [ "$$result" = "SCAN PASS" ]; then echo "scan-flush-two-state: PASS"; \
	else echo "scan-flush-two-state: FAIL (exit $$status, $${result:-no result line})"; exit 1; fi

# One clock gate's enable stuck at 0, seen by a capture cycle. The gate is named as in the
# netlist of CAPTURE_TOP (xpart, or xeng over the partition's netlist). CAPTURE_CHECK may name
# floorplan check reports whose chain lengths must agree with the netlist's, and CAPTURE_NAME
# keeps the files of one run apart from another's in DFT_DIR.
CAPTURE_TOP ?= xpart
CAPTURE_GATE ?= u_cg_array/u_cell
CAPTURE_PATTERNS ?= 16
CAPTURE_CHECK ?=
CAPTURE_NAME ?= scan_capture
CAPTURE_NETLISTS := $(if $(filter xeng,$(CAPTURE_TOP)),$(XENG_NETLIST)) $(XPART_NETLIST)

# Chains, gate and faulty copy for one run: $(call capture_setup,NAME,NETLISTS)
capture_setup = \
    python3 $(DFT_ROOT)/scripts/scan_capture_setup.py --top $(CAPTURE_TOP) --gate '$(CAPTURE_GATE)' \
        --patterns $(CAPTURE_PATTERNS) --seed $(DFT_SEED) $(if $(CAPTURE_CHECK),--check $(CAPTURE_CHECK)) \
        --output $(DFT_DIR)/$(1)_setup.sv $(2) 2>&1 | $(or $(3),tee) $(DFT_DIR)/$(1)_setup.log

scan-capture: $(CAPTURE_NETLISTS)
	@echo "scan-capture: $(CAPTURE_GATE) in $(CAPTURE_TOP), $(CAPTURE_PATTERNS) patterns, log in $(DFT_DIR)/$(CAPTURE_NAME).log"
	@$(call capture_setup,$(CAPTURE_NAME),$(CAPTURE_NETLISTS))
	@$(call simulate,$(CAPTURE_NAME),scan_capture_tb,$(CAPTURE_BENCH),$(CAPTURE_NETLISTS),$(DFT_DIR)/$(CAPTURE_NAME)_setup.sv); \
	$(call judge,$(CAPTURE_NAME),SCANCAP)

# The same run on a copy whose gate takes its test enable tied high, as the gates did when
# test_mode alone drove it, which must fail
CAPTURE_OPEN_NETLIST = $(MUTANT_DIR)/$(CAPTURE_TOP)_gate_open.v
CAPTURE_OPEN_NETLISTS = $(CAPTURE_OPEN_NETLIST) $(if $(filter xeng,$(CAPTURE_TOP)),$(XPART_NETLIST))
CAPTURE_GATE_OPEN := s{(sg13g2_slgcp_\w+\s+\\\Q$(CAPTURE_GATE)\E\s+\([^;]*?\.SCE\()[^)]*\)}{$${1}1\x27b1)}

scan-capture-mutant: $(CAPTURE_NETLISTS)
	@mkdir -p $(MUTANT_DIR)
	@echo "scan-capture-mutant: $(CAPTURE_GATE) held open in capture"
	@$(call mutate,$(firstword $(CAPTURE_NETLISTS)),$(CAPTURE_OPEN_NETLIST),$(CAPTURE_GATE_OPEN))
	@$(call capture_setup,mutants/$(CAPTURE_NAME)_gate_open,$(CAPTURE_OPEN_NETLISTS),cat >)
	@$(call simulate_quiet,mutants/$(CAPTURE_NAME)_gate_open,scan_capture_tb,$(CAPTURE_BENCH),$(CAPTURE_OPEN_NETLISTS),$(DFT_DIR)/mutants/$(CAPTURE_NAME)_gate_open_setup.sv); \
	$(call expect_fail,mutants/$(CAPTURE_NAME)_gate_open,SCANCAP)

# Control outputs after both resets at their minimum length, from X
reset-x: $(XPART_NETLIST) $(XENG_NETLIST)
	@echo "reset-x: $(SIMULATOR) on $(NUM_CORES) threads, log in $(DFT_DIR)/reset_x.log"
	@$(call simulate,reset_x,reset_x_tb,$(RESET_BENCH),$(XPART_NETLIST),$(XENG_NETLIST)); \
	$(call judge,reset_x,RESET-X)

# Edits that each bench must catch
MUTANT_DIR := $(DFT_DIR)/mutants
# The flop may see the port through its port buffer: follow one
SCAN_IN_OPEN := my $$n = "scan_in[17]"; \
    $$n = $$1 if /sg13g2_buf_\d+\s+\S+\s+\(\.A\(scan_in\[17\]\),\s*\.X\(([^)]+)\)\)/; \
    s/\.SCD\(\Q$$n\E\)/.SCD()/
SCAN_ENABLE_LOW := s/(\\acc0_rdata_q\[0\]\$$_DFF_P_\s+\([^;]*?\.SCE\()[^)]*\)/$${1}1\x27b0)/
CHAIN_SHORT := s/\.SCD\(\\u_reset_sync\.first_stage \)/.SCD(scan_in[16])/
# The mux may see the second stage directly or through repair buffers: try each
RESET_BYPASS_OFF := my @names = ("\\u_reset_sync.second_stage "); \
    push @names, $$1 while /sg13g2_buf_\d+\s+\S+\s+\(\.A\(\\u_reset_sync\.second_stage \),\s*\.X\(([^)]+)\)\)/g; \
    for my $$n (@names) { s/(\.A0\(\Q$$n\E\),\s*\.A1\([^)]*\),\s*\.S\()[^)]*\)/$${1}1\x27b0)/ }
RESET_REMOVED := s/(\\u_ahb\.hreadyout\$$_DFFE_PN1P_\s+\([^;]*?\.RESET_B\()[^)]*\)/$${1}1\x27b1)/

dft-mutants: $(XPART_NETLIST) $(XENG_NETLIST)
	@mkdir -p $(MUTANT_DIR)

	@echo "dft-mutants: scan_in[17] left open at its first flop"
	@$(call mutate,$(XENG_NETLIST),$(MUTANT_DIR)/xeng_scan_in_open.v,$(SCAN_IN_OPEN))
	@$(call simulate_quiet,mutants/scan_in_open,scan_flush_tb,$(SCAN_BENCH),$(XPART_NETLIST),$(MUTANT_DIR)/xeng_scan_in_open.v); \
	    $(call expect_fail,mutants/scan_in_open,SCAN)

	@echo "dft-mutants: scan enable tied low at one partition flop"
	@$(call mutate,$(XPART_NETLIST),$(MUTANT_DIR)/xpart_scan_enable_low.v,$(SCAN_ENABLE_LOW))
	@$(call simulate_quiet,mutants/scan_enable_low,scan_flush_tb,$(SCAN_BENCH),$(MUTANT_DIR)/xpart_scan_enable_low.v,$(XENG_NETLIST)); \
	    $(call expect_fail,mutants/scan_enable_low,SCAN)

	@echo "dft-mutants: one flop of chain 16 bypassed"
	@$(call mutate,$(XENG_NETLIST),$(MUTANT_DIR)/xeng_chain_short.v,$(CHAIN_SHORT))
	@$(call simulate_quiet,mutants/chain_short,scan_flush_tb,$(SCAN_BENCH),$(XPART_NETLIST),$(MUTANT_DIR)/xeng_chain_short.v); \
	    $(call expect_fail,mutants/chain_short,SCAN)

	@echo "dft-mutants: reset synchronizer bypass off in test mode"
	@$(call mutate,$(XENG_NETLIST),$(MUTANT_DIR)/xeng_reset_bypass_off.v,$(RESET_BYPASS_OFF))
	@$(call simulate_quiet,mutants/reset_bypass_off,scan_flush_tb,$(SCAN_BENCH),$(XPART_NETLIST),$(MUTANT_DIR)/xeng_reset_bypass_off.v); \
	    $(call expect_fail,mutants/reset_bypass_off,SCAN)

	@echo "dft-mutants: reset removed from the hreadyout register"
	@$(call mutate,$(XENG_NETLIST),$(MUTANT_DIR)/xeng_reset_removed.v,$(RESET_REMOVED))
	@$(call simulate_quiet,mutants/reset_removed,reset_x_tb,$(RESET_BENCH),$(XPART_NETLIST),$(MUTANT_DIR)/xeng_reset_removed.v); \
	    $(call expect_fail,mutants/reset_removed,RESET-X)

	@echo "dft-mutants: 5 detected, 0 missed"
