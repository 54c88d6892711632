# Nottoway-XENG build and checks

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := help

OUT := build/checks
ECO := build/eco
SIGNOFF_CORES ?= 8

.PHONY: eco-src eco-bench eco-mutants eco-sim4 eco-sim4-netlist eco eco-checks
.PHONY: help ci model bench mutants sim4 dft xpart xeng layout equiv early check signoff drc-full views pictures clean sim4-netlist

help:
	@echo "make ci        everything that CI runs, in order"
	@echo "make model     reference model self-checks and the sine table check against the RTL"
	@echo "make bench     lock, design, bench and coverage checks at both levels"
	@echo "make mutants   mutant runs of the bench at both levels"
	@echo "make sim4      the bench in the four-state simulator, with one run from a random start state"
	@echo "make sim4-netlist  the bench with its probes in the four-state simulator on both final netlists"
	@echo "make layout    both levels to GDS, with the top's clock report and flat timing at both corners"
	@echo "make equiv     equivalence of both final netlists with the RTL"
	@echo "make early     early sign-off of constraints on the placed databases"
	@echo "make check     floorplan and scan targets of both placed levels"
	@echo "make dft       scan flush through all 20 chains and reset from an unknown state, with their bad-input runs"
	@echo "make eco-bench, eco-mutants  lock, design, bench, coverage and mutants of the release 1.1 patched top"
	@echo "make eco-sim4, eco-sim4-netlist  the patched bench with its probes in the four-state simulator, RTL and ECO'd netlist"
	@echo "make eco       release 1.1: the input-flag ECO on release 1.0.1's routed top, with its clock report and flat timing"
	@echo "make eco-checks  floorplan, equivalence, H-tree, frozen, scan flush and reset checks of the ECO'd top"
	@echo "make views     hand-off views of the partition and the ECO'd top in build/views"
	@echo "make signoff   whole sign-off of the partition and both tops, and the boundary antenna checks (outside CI)"
	@echo "make drc-full  the kit's DRC with its extra rules on the existing GDS files (outside CI)"

# Reference model
model:
	python3 model/test_model.py
	python3 model/xeng_model.py --check-sine rtl/xpart_sine.sv

# Function checks
bench:
	mkdir -p $(OUT)
	signoff run signoff/xpart.toml --only lock,design,bench,coverage -j $(SIGNOFF_CORES) --out $(OUT)/xpart_bench
	signoff run signoff/xeng.toml --only lock,design,bench,coverage -j $(SIGNOFF_CORES) --out $(OUT)/xeng_bench

mutants:
	mkdir -p $(OUT)
	signoff run signoff/xpart.toml --only mutants -j $(SIGNOFF_CORES) --out $(OUT)/xpart_mutants
	signoff run signoff/xeng.toml --only mutants -j $(SIGNOFF_CORES) --out $(OUT)/xeng_mutants

# Four-state runs of the bench, one from a random start state
sim4:
	tools/sim4_bench.sh 1

sim4-netlist: layout
	tools/sim4_bench.sh 1 netlist

# Layout of both levels to GDS, then the top's clock targets and flat timing over both levels
xpart:
	$(MAKE) -f flow/xpart/Makefile all

xeng: xpart
	$(MAKE) -f tools/flow_xeng.mk xeng-synth xeng-outline xeng-place xeng-check xeng-timing xeng-picture \
	    xeng-cts xeng-grt xeng-route xeng-final
	$(MAKE) -f tools/flow_xeng.mk XENG_CLOCK_STAGE=6_final XENG_CLOCK_PARASITICS=extracted xeng-clock-report
	$(MAKE) -f tools/flow_xeng.mk xeng-flat-timing

layout: xeng

equiv: layout
	$(MAKE) -f tools/equiv.mk xpart-equiv xeng-equiv

early: layout
	mkdir -p $(OUT)
	signoff run signoff/xpart.toml --early build/xpart/place/xpart_placed.def --out $(OUT)/xpart_early
	signoff run signoff/xeng.toml --early build/xeng/xeng_placed.def --out $(OUT)/xeng_early

check: layout
	$(MAKE) -f flow/xpart/Makefile check
	$(MAKE) -f tools/flow_xeng.mk xeng-check-floorplan

# Scan flush through all 20 chains and reset from an unknown state, on the final netlists
dft: layout
	$(MAKE) -f tools/dft.mk scan-flush reset-x dft-mutants

CI_STEPS := model bench mutants sim4 layout sim4-netlist equiv early check dft eco-bench eco-mutants eco-sim4 eco eco-sim4-netlist eco-checks
ci: $(CI_STEPS)
	@echo "ci: $(words $(CI_STEPS)) passed, 0 failed"

# Whole sign-off of the partition, the top of release 1.0.1 and the ECO'd top of release 1.1,
# and the boundary antenna check of both tops' GDS
signoff: layout dft eco-checks
	signoff run signoff/xpart.toml -j $(SIGNOFF_CORES) --out build/signoff/xpart
	signoff run signoff/xeng.toml -j $(SIGNOFF_CORES) --out build/signoff/xeng
	signoff run signoff/xeng_eco.toml -j $(SIGNOFF_CORES) --out build/signoff/xeng_eco
	scripts/boundary_antenna.sh build/xeng/final/xeng.gds xeng build/antenna
	scripts/boundary_antenna.sh build/eco/final/xeng.gds xeng build/eco/antenna

# Kit's full DRC deck on the existing GDS files of the partition and both tops
# It depends on nothing, so that it checks the layout already built rather than
# starting the whole flow again. Both levels run even when the first fails.
drc-full:
	signoff run signoff/xpart_full_drc.toml --only drc -j 4 --out build/signoff/xpart_full_drc; \
	xpart=$$?; \
	signoff run signoff/xeng_full_drc.toml --only drc -j 4 --out build/signoff/xeng_full_drc; \
	xeng=$$?; \
	signoff run signoff/xeng_eco_full_drc.toml --only drc -j 4 --out build/signoff/xeng_eco_full_drc; \
	eco=$$?; \
	exit $$((xpart | xeng | eco))

# Hand-off views of release 1.1, the partition and the ECO'd top, read back and checked. They read
# the built layout, and build it only when a file is missing, since the layout target's steps
# always run again.
VIEWS := build/views
XPART_RESULTS := build/xpart/orfs/results/ihp-sg13g2/xpart/base
XENG_RESULTS := $(ECO)/orfs/results/ihp-sg13g2/xeng/eco
VIEWS_TOP := $(CURDIR)/$(ECO)
VIEWS_FLOW := $(MAKE) -f tools/flow_xeng.mk XENG_BUILD=$(VIEWS_TOP) XENG_RESULTS=$(CURDIR)/$(XENG_RESULTS)
XPART_VIEWS := build/xpart/final/xpart.gds build/xpart/final/xpart.def build/xpart/abstract/xpart.lef \
    build/xpart/abstract/xpart_slow.lib build/xpart/abstract/xpart_typ.lib build/xpart/abstract/xpart_fast.lib \
    build/xpart/abstract/xpart_abstract.sdc constraints/xpart.sdc constraints/xpart_func.sdc constraints/xpart_shift.sdc \
    signoff/xpart_ports.toml
XPART_SPEFS := build/xpart/rc/xpart_slow.spef build/xpart/rc/xpart_typ.spef build/xpart/rc/xpart_fast.spef
VIEWS_INPUTS := $(XPART_VIEWS) build/xpart/rc/xpart.v $(XPART_SPEFS) $(XENG_RESULTS)/6_final.odb \
    $(ECO)/rc/xeng_slow.spef $(ECO)/rc/xeng.v $(ECO)/final/xeng.gds $(ECO)/final/xeng.def $(ECO)/clock/6_final/xeng.v
views:
	@for file in $(VIEWS_INPUTS); do test -s $$file || { echo "views: no $$file, building the layout"; exit 1; }; done \
	    || $(MAKE) eco
	$(VIEWS_FLOW) NEW_FLOPS="u_ahb.flag* u_control.cfg_flag*" NEW_LEAVES="eco_leaf_*" xeng-views xeng-flat-timing
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)/xpart $(VIEWS)/xeng/htree $(VIEWS)/xeng/flat_timing
	cp $(filter-out %.sdc,$(XPART_VIEWS)) $(VIEWS)/xpart/
	cp build/xpart/rc/xpart.v $(VIEWS)/xpart/xpart.v
	cp $(XPART_SPEFS) $(VIEWS)/xpart/
	cp $(ECO)/views/xeng.gds $(ECO)/views/xeng.def $(ECO)/views/xeng.lef $(ECO)/views/xeng_*.lib \
	    $(ECO)/views/xeng.v $(ECO)/views/xeng_*.spef $(VIEWS)/xeng/
	cp flow/xeng/htree.tcl flow/xeng/htree_wires.tcl flow/xeng/clock_common.tcl $(ECO)/views/xeng_htree.csv \
	    $(VIEWS)/xeng/htree/
	cp $(ECO)/flat_timing/*.log $(ECO)/flat_timing/summary.txt $(VIEWS)/xeng/flat_timing/
	cp doc/port_budgets.rst $(VIEWS)/
	for level in xpart xeng; do \
	    sram=$(PLATFORM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist; written=build/xpart/abstract/xpart_abstract.sdc; partition=; \
	    if [ $$level = xeng ]; then \
	        sram=$(PLATFORM_DIR)/lib/RM_IHPSG13_1P_64x64_c2_bm_bist; written=$(ECO)/views/xeng_views.sdc; \
	        partition=$(VIEWS)/xpart/xpart; \
	    fi; \
	    for sdc in "constraints/$${level}_func.sdc constraints/$$level.sdc" constraints/$${level}_shift.sdc $$written; do \
	        log=$(VIEWS)/resolve_$$(basename $${sdc%% *} .sdc).log; \
	        PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(VIEWS)/$$level/$$level.def XPART_LEF=$${partition:+$$partition.lef} \
	            SLOW_LIBS="$(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $${sram}_slow_1p08V_125C.lib $${partition:+$${partition}_slow.lib}" \
	            FAST_LIBS="$(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $${sram}_fast_1p32V_m55C.lib $${partition:+$${partition}_fast.lib}" \
	            SLOW_SPEF=$(VIEWS)/$$level/$${level}_slow.spef FAST_SPEF=$(VIEWS)/$$level/$${level}_fast.spef SDC_FILES="$$sdc" \
	            OUT_DIR=$(VIEWS)/$$level openroad -exit -no_init -threads 4 scripts/resolve_sdc.tcl > $$log 2>&1 \
	            || { grep -E '^(resolve|FAIL)' $$log; exit 1; }; \
	        grep -E '^(resolve|FAIL)' $$log; \
	    done; \
	done
	$(MAKE) -f tools/flow_xeng.mk VIEWS_XENG_SIGNOFF=xeng_eco views-check

# Release 1.1 sources: the frozen RTL, bench, model and cases with the input-flag patch applied
eco-src:
	rm -rf $(ECO)/src
	mkdir -p $(ECO)/src
	cp -r rtl tb model tests $(ECO)/src/
	patch -d $(ECO)/src -p1 --no-backup-if-mismatch --quiet < eco/flags.patch
	@echo "eco-src: patched copy in $(ECO)/src"

eco-bench: eco-src
	mkdir -p $(OUT)
	signoff run signoff/xeng_eco.toml --only lock,design,bench,coverage -j $(SIGNOFF_CORES) --out $(OUT)/xeng_eco_bench

eco-sim4: eco-src
	SIM4_DESIGN=designs/xeng_eco.json SIM4_SOURCES=$(ECO)/src SIM4_OUT=$(ECO)/poppy tools/sim4_bench.sh 1 rtl

eco-sim4-netlist: eco
	SIM4_DESIGN=designs/xeng_eco.json SIM4_SOURCES=$(ECO)/src SIM4_OUT=$(ECO)/poppy_netlist \
	    SIM4_XENG_NETLIST=$(ECO)/orfs/results/ihp-sg13g2/xeng/eco/6_final.v tools/sim4_bench.sh 1 netlist

eco-mutants: eco-src
	mkdir -p $(OUT)
	signoff run signoff/xeng_eco.toml --only mutants -j $(SIGNOFF_CORES) --out $(OUT)/xeng_eco_mutants

# Release 1.1 top: the ECO on release 1.0.1's routed top, its clock report and flat timing
eco: layout eco-src
	$(MAKE) -f tools/eco.mk eco-base-check eco-synth eco-diff eco-patch eco-layout
	$(MAKE) -f tools/eco.mk eco-clock
	$(MAKE) -f tools/eco.mk eco-flat-timing

# Floorplan and scan rules, equivalence with the patched RTL, the H-tree against release 1.0.1's
# view, sign-off's frozen and equivalence checks, scan flush and reset on the ECO'd top
eco-checks: eco
	$(MAKE) -f tools/eco.mk eco-check eco-equiv eco-htree eco-lef
	signoff run signoff/xeng_eco.toml --only frozen,equiv -j $(SIGNOFF_CORES) --out $(OUT)/xeng_eco_frozen
	$(MAKE) -f tools/dft.mk XENG_DFT_ODB=$(CURDIR)/$(ECO)/orfs/results/ihp-sg13g2/xeng/eco/6_final.odb \
	    DFT_DIR=$(CURDIR)/$(ECO)/dft SCAN_BENCH=$(CURDIR)/$(ECO)/src/tb/scan_flush_tb.sv scan-flush reset-x

# Small pictures of both levels, placed and routed, of the top's clock structure, and of the ECO'd
# top with its new cells, for runs/
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
pictures:
	QT_QPA_PLATFORM=offscreen IMAGE_WIDTH=640 PLATFORM_DIR=$(PLATFORM_DIR) DEF_FILE=build/xpart/place/xpart_placed.def \
	    IMAGE_FILE=$(CURDIR)/runs/xpart_placed.png openroad -exit -no_init -threads 4 flow/common/save_picture.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_WIDTH=640 PLATFORM_DIR=$(PLATFORM_DIR) XPART_LEF=$(CURDIR)/build/xpart/abstract/xpart.lef \
	    DEF_FILE=build/xeng/xeng_placed.def IMAGE_FILE=$(CURDIR)/runs/xeng_placed.png openroad -exit -no_init -threads 4 flow/xeng/picture.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_WIDTH=640 PLATFORM_DIR=$(PLATFORM_DIR) DEF_FILE=build/xpart/final/xpart.def \
	    IMAGE_FILE=$(CURDIR)/runs/xpart_routed.png openroad -exit -no_init -threads 4 flow/common/save_picture.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_WIDTH=640 PLATFORM_DIR=$(PLATFORM_DIR) XPART_LEF=$(CURDIR)/build/xpart/abstract/xpart.lef \
	    DEF_FILE=build/xeng/final/xeng.def IMAGE_FILE=$(CURDIR)/runs/xeng_routed.png openroad -exit -no_init -threads 4 flow/xeng/picture.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_WIDTH=640 PLATFORM_DIR=$(PLATFORM_DIR) XPART_LEF=$(CURDIR)/build/xpart/abstract/xpart.lef \
	    DEF_FILE=$(ECO)/final/xeng.def IMAGE_FILE=$(CURDIR)/runs/xeng_eco_routed.png openroad -exit -no_init -threads 4 flow/xeng/picture.tcl
	rm -f runs/xeng_eco_cells.png
	QT_QPA_PLATFORM=offscreen IMAGE_WIDTH=640 PLATFORM_DIR=$(PLATFORM_DIR) XPART_LEF=$(CURDIR)/build/xpart/abstract/xpart.lef \
	    DEF_FILE=$(ECO)/final/xeng.def START_CELLS=$(ECO)/layout/start_cells.txt IMAGE_FILE=$(CURDIR)/runs/xeng_eco_cells.png \
	    timeout 300 openroad -gui -no_init -threads 4 flow/xeng/eco_picture.tcl
	test -s runs/xeng_eco_cells.png
	rm -f runs/xeng_clock.png
	QT_QPA_PLATFORM=offscreen IMAGE_WIDTH=800 PLATFORM_DIR=$(PLATFORM_DIR) XPART_LEF=$(CURDIR)/build/xpart/abstract/xpart.lef \
	    DEF_FILE=build/xeng/final/xeng.def IMAGE_FILE=$(CURDIR)/runs/xeng_clock.png \
	    timeout 300 openroad -gui -no_init -threads 4 flow/xeng/clock_picture.tcl
	test -s runs/xeng_clock.png

clean:
	rm -rf build/xpart build/xeng $(OUT)
