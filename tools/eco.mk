# Release 1.1 input-flag ECO on the routed top of release 1.0.1

include tools/flow.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

# Base: the routed top of release 1.0.1, as make builds it
BASE_BUILD = $(abspath build/xeng)
BASE_RESULTS = $(BASE_BUILD)/orfs/results/ihp-sg13g2/xeng/base
BASE_DEF = $(BASE_BUILD)/final/xeng.def

# ECO build, with the patched sources that make eco-src writes
ECO_BUILD = $(abspath build/eco)
ECO_RTL = $(sort $(wildcard $(ECO_BUILD)/src/rtl/xeng*.sv)) $(ECO_BUILD)/src/rtl/xpart_clock_gate.sv
ECO_NETLIST = $(ECO_BUILD)/synth/xeng_synth.v
ECO_RESULTS = $(ECO_BUILD)/orfs/results/ihp-sg13g2/xeng/eco
XPART_LEF = $(abspath build/xpart/abstract/xpart.lef)
XPART_SLOW_LIB = $(abspath build/xpart/abstract/xpart_slow.lib)
XENG_SDC = $(abspath constraints/xeng.sdc)

# The top's flow steps, pointed at the ECO's build
ECO_FLOW = $(MAKE) -f tools/flow_xeng.mk XENG_BUILD=$(ECO_BUILD) XENG_RESULTS=$(ECO_RESULTS)

.PHONY: eco-base-check eco-synth eco-diff eco-patch eco-layout eco-final eco-clock eco-flat-timing eco-check eco-equiv eco-htree eco-lef

# Routed DEF of the base against the digest recorded from release 1.0.1
eco-base-check:
	mkdir -p $(ECO_BUILD)
	scripts/def_digest.sh $(BASE_DEF) > $(ECO_BUILD)/base_def.sha256
	grep -v "^#" eco/base_def.sha256 | diff - $(ECO_BUILD)/base_def.sha256
	@echo "eco-base-check: the base DEF is release 1.0.1's"

# Patched RTL through the top's synthesis script
eco-synth:
	mkdir -p $(ECO_BUILD)/synth
	PLATFORM_DIR=$(PLATFORM_DIR) $(SYNTHESIS) tools/synth_xeng.tcl $(ECO_BUILD)/synth $(XENG_SDC) \
	    $(XPART_SLOW_LIB) $(XPART_LEF) $(ECO_RTL) 2>&1 | tee $(ECO_BUILD)/synth/synth.log
	test -s $(ECO_NETLIST)

# Registers and outputs of the patched netlist that differ from the base netlist, with
# registers paired by name. The checker must find a difference: exit 1 or 2 with its
# diagnosis, never 0.
ECO_DIFF = $(shell realpath -m $(ECO_BUILD)/diff)
eco-diff:
	rm -rf $(ECO_DIFF)
	mkdir -p $(ECO_DIFF)/in
	cp $(BASE_BUILD)/synth/xeng_synth.v $(ECO_DIFF)/in/base.v
	cp $(ECO_NETLIST) $(ECO_DIFF)/in/patched.v
	cp $(shell realpath $(XPART_SLOW_LIB)) $(ECO_DIFF)/in/xpart_slow.lib
	sed -e 's|@LIB_DIR@|$(PLATFORM_DIR)/lib|g' -e 's|@THREADS@|$(NUM_CORES)|g' tools/eco_diff.yaml > $(ECO_DIFF)/job.yaml
	cd $(ECO_DIFF) && { eqcheck --config job.yaml > eqcheck.out 2>&1; echo $$? > status; }
	grep -E 'Verdict|diagnosis: points' $(ECO_DIFF)/eqcheck.out
	python3 tools/eco_points.py $(ECO_DIFF)/report.json $$(cat $(ECO_DIFF)/status) > $(ECO_DIFF)/points.txt
	@echo "eco-diff: $$(grep -vc '^#' $(ECO_DIFF)/points.txt) points found by the checker"

# Patch data: changed cones, new registers and the base nets that they reuse
eco-patch:
	mkdir -p $(ECO_BUILD)/patch
	python3 scripts/eco_patch.py --lib $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	    --lef $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef --lef $(XPART_LEF) \
	    --base $(BASE_RESULTS)/6_final.v --patched $(ECO_NETLIST) --differs $(ECO_DIFF)/points.txt \
	    --skip-port 'scan_out*' --tcl $(ECO_BUILD)/patch/patch.tcl --report $(ECO_BUILD)/patch/patch.txt

# ECO stage on the base's routed database, then one repair round on its own extraction,
# four threads each
ECO_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib $(XPART_SLOW_LIB)
ECO_ENV = ECO_COMMON_TCL=$(abspath flow/xeng/eco_common.tcl) ECO_ROUTE_SETTINGS=$(abspath flow/xeng/eco_settings.tcl) \
    MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8" \
    HTREE_WIRES_TCL=$(abspath flow/xeng/htree_wires.tcl) ECO_SDC=$(BASE_RESULTS)/6_final.sdc ECO_LIBS="$(ECO_LIBS)" \
    PLATFORM_DIR=$(PLATFORM_DIR)
eco-layout:
	rm -rf $(ECO_BUILD)/orfs $(ECO_BUILD)/final $(ECO_BUILD)/layout $(ECO_BUILD)/repair
	mkdir -p $(ECO_RESULTS) $(ECO_BUILD)/layout/rc $(ECO_BUILD)/repair
	set -o pipefail; BASE_WIRE_CAP_PF=$$(awk '/^\*C_UNIT/{unit=$$2} /^\*D_NET/{total+=$$3} END{printf "%.3f", total*unit}' \
	    $(BASE_BUILD)/rc/xeng_slow.spef) BASE_ODB=$(BASE_RESULTS)/6_final.odb PATCH_TCL=$(ECO_BUILD)/patch/patch.tcl \
	    ECO_REPORT=$(ECO_BUILD)/layout/eco.txt ECO_DIR=$(ECO_BUILD)/layout $(ECO_ENV) \
	    $(LAYOUT) flow/xeng/eco.tcl 2>&1 | tee $(ECO_BUILD)/layout/eco.log
	set -o pipefail; PLATFORM_DIR=$(PLATFORM_DIR) DESIGN=xeng RC_DIR=$(ECO_BUILD)/layout/rc DEF_FILE=$(ECO_BUILD)/layout/eco.def \
	    MACRO_LEFS="$(PLATFORM_DIR)/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef $(XPART_LEF)" \
	    $(CHECKER) scripts/extract_rc.tcl 2>&1 | tee $(ECO_BUILD)/layout/rc/extract.log
	set -o pipefail; ECO_ODB=$(ECO_BUILD)/layout/6_1_fill.odb ECO_SPEF=$(ECO_BUILD)/layout/rc/xeng_slow.spef \
	    START_CELLS=$(ECO_BUILD)/layout/start_cells.txt START_NETS=$(ECO_BUILD)/layout/start_nets.txt \
	    ECO_REPORT=$(ECO_BUILD)/repair/repair.txt ECO_DIR=$(ECO_BUILD)/repair $(ECO_ENV) \
	    $(LAYOUT) flow/xeng/eco_repair.tcl 2>&1 | tee $(ECO_BUILD)/repair/repair.log
	cp $(ECO_BUILD)/repair/6_1_fill.odb $(ECO_RESULTS)/6_1_fill.odb
	cp $(BASE_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(BASE_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.sdc
	cp $(BASE_RESULTS)/1_2_yosys.sdc $(ECO_RESULTS)/1_2_yosys.sdc
	cp $(BASE_BUILD)/xeng_floorplan.def $(ECO_BUILD)/xeng_floorplan.def
	python3 scripts/eco_frozen.py $(ECO_BUILD)/layout/eco.txt $(ECO_BUILD)/patch/patch.txt $(ECO_BUILD)/frozen.toml
	diff signoff/xeng_eco_frozen.toml $(ECO_BUILD)/frozen.toml || \
	    { echo "eco-layout: the ECO's [frozen] table and goals differ from signoff/xeng_eco_frozen.toml"; exit 1; }
	$(MAKE) -f tools/eco.mk eco-final

# Final report, DEF, netlist and GDS in the stock flow, then the extraction at the RC corners
eco-final:
	set -o pipefail; $(MAKE) $(ORFS_SERIAL) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/xeng/config.mk) \
	    WORK_HOME=$(ECO_BUILD)/orfs FLOW_VARIANT=eco XENG_NETLIST=$(ECO_NETLIST) XENG_SDC=$(XENG_SDC) \
	    XENG_OUTLINE=$(BASE_BUILD)/outline/outline.tcl XPART_LEF=$(XPART_LEF) XPART_SLOW_LIB=$(XPART_SLOW_LIB) \
	    XPART_FAST_LIB=$(abspath build/xpart/abstract/xpart_fast.lib) \
	    XPART_TYP_LIB=$(abspath build/xpart/abstract/xpart_typ.lib) XPART_GDS=$(abspath build/xpart/final/xpart.gds) \
	    do-6_report do-gds 2>&1 | tee $(ECO_BUILD)/final.log
	test -s $(ECO_RESULTS)/6_final.gds
	mkdir -p $(ECO_BUILD)/final
	cp $(ECO_RESULTS)/6_final.def $(ECO_BUILD)/final/xeng.def
	cp $(ECO_RESULTS)/6_final.gds $(ECO_BUILD)/final/xeng.gds
	$(ECO_FLOW) xeng-rc

# Clock report and flat timing over both levels on the ECO'd top
eco-clock:
	$(ECO_FLOW) XENG_CLOCK_STAGE=6_final XENG_CLOCK_PARASITICS=extracted xeng-clock-report

eco-flat-timing:
	$(ECO_FLOW) NEW_FLOPS="u_ahb.flag* u_control.cfg_flag*" NEW_LEAVES="eco_leaf_*" xeng-flat-timing

# Floorplan and scan rules on the ECO'd DEF
eco-check:
	$(ECO_FLOW) XENG_CHECK_DEF=$(ECO_BUILD)/final/xeng.def xeng-check-floorplan

# The ECO'd netlist against the patched RTL
eco-equiv:
	$(MAKE) -f tools/equiv.mk xeng-equiv XENG_EQUIV_RTL="$(ECO_RTL)" \
	    XENG_EQUIV_ODB=$(ECO_RESULTS)/6_final.odb XENG_EQUIV_DIR=$(ECO_BUILD)/equiv

# The ECO'd DEF against release 1.0.1's H-tree view, row by row
eco-htree:
	rm -rf $(ECO_BUILD)/htree
	mkdir -p $(ECO_BUILD)/htree/xeng $(ECO_BUILD)/htree/xpart
	set -o pipefail; ODB_FILE=$(BASE_RESULTS)/6_final.odb HTREE_VIEW=$(ECO_BUILD)/htree/base_htree.csv \
	    $(LAYOUT) scripts/htree_view.tcl 2>&1 | tee $(ECO_BUILD)/htree/htree_view.log
	cp $(ECO_BUILD)/final/xeng.def $(ECO_BUILD)/htree/xeng/xeng.def
	cp $(XPART_LEF) $(ECO_BUILD)/htree/xpart/xpart.lef
	set -o pipefail; PLATFORM_DIR=$(PLATFORM_DIR) VIEWS_DIR=$(ECO_BUILD)/htree HTREE_VIEW=$(ECO_BUILD)/htree/base_htree.csv \
	    $(CHECKER) scripts/htree_check.tcl 2>&1 | tee $(ECO_BUILD)/htree/htree_check.log

# The ECO'd top's abstract against release 1.0.1's, written the same way, comments and pin
# antenna figures aside. The antenna figures follow the routes of the pins' nets, and the
# ECO's router moved a 0.5 um piece of the scan_in[1] net, which no edit touched (run r41).
eco-lef:
	mkdir -p $(ECO_BUILD)/lef
	ODB_FILE=$(BASE_RESULTS)/6_final.odb LEF_FILE=$(ECO_BUILD)/lef/base.lef $(LAYOUT) scripts/write_lef.tcl
	ODB_FILE=$(ECO_RESULTS)/6_final.odb LEF_FILE=$(ECO_BUILD)/lef/eco.lef $(LAYOUT) scripts/write_lef.tcl
	scripts/compare_lef.sh $(ECO_BUILD)/lef/base.lef $(ECO_BUILD)/lef/eco.lef $(ECO_BUILD)/lef
	diff <(grep -v '^#' $(ECO_BUILD)/lef/base.lef) <(grep -v '^#' $(ECO_BUILD)/lef/eco.lef) \
	    > $(ECO_BUILD)/lef/antenna.diff || true
	@echo "eco-lef: antenna lines that differ, in $(ECO_BUILD)/lef/antenna.diff:"
	@grep '^>' $(ECO_BUILD)/lef/antenna.diff || echo "eco-lef: none"
