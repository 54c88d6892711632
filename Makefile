# Nottoway-XENG build and checks

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := help

OUT := build/checks
ECO := build/eco
SIGNOFF_CORES ?= 8

.PHONY: eco-src lp-src side-by-side reset-reach lp-sim4 eco-bench eco-mutants eco-sim4 eco-sim4-netlist eco eco-checks
.PHONY: help ci model bench mutants sim4 dft xpart xpart-tree xeng layout equiv early check signoff drc-full views pictures clean sim4-netlist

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
	@echo "make xpart-tree  tree reports of the routed partition, hold buffers judged against 10% of cell area"
	@echo "make dft       scan flush through all 20 chains, scan capture of a stuck clock gate enable and reset from an unknown state, with their bad-input runs"
	@echo "make eco-bench, eco-mutants  lock, design, bench, coverage and mutants of the release 1.1 patched top"
	@echo "make eco-sim4, eco-sim4-netlist  the patched bench with its probes in the four-state simulator, RTL and ECO'd netlist"
	@echo "make side-by-side  release 1.2's RTL and the power-patched RTL under the bench, every output compared, and a bad-input run"
	@echo "make reset-reach  gated registers without reset that reach a control output, each listed, with a bad-input run"
	@echo "make lp-sim4   the bench with its probes on the power-patched RTL in the four-state simulator"
	@echo "make xpart-135lp-checks  low-power partition placed, its floorplan check, early sign-off and equivalence"
	@echo "make xpart-135lp, xeng-135lp  release 1.3, the low-power grade, to GDS at both levels"
	@echo "make xeng-135lp-checks  floorplan, equivalence, H-tree, scan flush and reset checks of the low-power top"
	@echo "make sim4-135lp-netlist  the patched bench with its probes on both low-power netlists at 7.407 ns"
	@echo "make views-135lp  hand-off views of the low-power grade in build/views_135lp, read back"
	@echo "make eco       release 1.1: the input-flag ECO on release 1.0.1's routed top, with its clock report and flat timing"
	@echo "make eco-checks  floorplan, equivalence, H-tree, frozen, scan flush and reset checks of the ECO'd top"
	@echo "make views     hand-off views of the partition and the ECO'd top in build/views"
	@echo "make signoff   whole sign-off of all seven configurations, the base digests and boundary antennas (outside CI)"
	@echo "make drc-full  the kit's DRC with its extra rules on the existing GDS files (outside CI)"
	@echo "make base-check  release 1.0.1's routed DEFs of both levels against their recorded digests"
	@echo "make base-check-135  release 1.2's routed DEFs of both levels against their recorded digests"
	@echo "make trial-135  release 1.1's layout timed flat at 7.407 ns, by path class"
	@echo "make xpart-135-checks  grade partition placed, its floorplan check, early sign-off and equivalence"
	@echo "make xpart-135, xeng-135  release 1.2, the 135 MHz grade, to GDS at both levels"
	@echo "make xeng-135-checks  floorplan, equivalence, H-tree, scan flush and reset checks of the grade top"
	@echo "make sim4-135-netlist  the patched bench with its probes on both grade netlists at 7.407 ns"
	@echo "make views-135  hand-off views of the grade in build/views_135, read back"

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

# Tree reports of release 1.0.1's partition after the tree and after routing, each judging the
# hold buffers against 10% of cell area, and the routed report with a lower limit, which must
# fail. The grades' partition builds run their own tree reports.
xpart-tree: layout
	$(MAKE) -f flow/xpart/Makefile tree_reports tree_limit_check

# Scan flush through all 20 chains and reset from an unknown state, on the final netlists
dft: layout
	$(MAKE) -f tools/dft.mk scan-flush reset-x dft-mutants
	$(MAKE) -f tools/dft.mk CAPTURE_CHECK=$(CURDIR)/build/xpart/place/check_floorplan.rpt scan-capture scan-capture-mutant
	$(MAKE) -f tools/dft.mk CAPTURE_TOP=xeng CAPTURE_GATE=u_evaluator.u_clock_gate.u_cell CAPTURE_NAME=scan_capture_xeng scan-capture

CI_STEPS := model bench mutants sim4 layout base-check sim4-netlist equiv early check dft eco-bench eco-mutants eco-sim4 eco \
    eco-sim4-netlist eco-checks xpart-135-checks side-by-side reset-reach lp-sim4 xpart-135lp-checks
# CI runs the steps four at a time, each sign-off run on four cores, so that the RTL checks
# run beside the layout. Steps that share a build folder depend on each other.
CI_JOBS ?= 4
ci:
	start=$$(date +%s) && \
	$(MAKE) -j $(CI_JOBS) -Oline SIGNOFF_CORES=4 ci-steps && \
	echo "ci: $(words $(CI_STEPS)) passed, 0 failed in $$(( $$(date +%s) - start )) s"

.PHONY: ci-steps
ci-steps: $(CI_STEPS)

# Whole sign-off of the seven configurations: the partition, the top of release 1.0.1, the ECO'd
# top of release 1.1, the grade's partition and top of release 1.2 and the low-power grade's of
# release 1.3; the routed DEFs of releases 1.0.1 and 1.2 against their digests, and the boundary
# antenna check of the four tops' GDS
signoff: layout xpart-tree dft eco-checks base-check xeng-135-checks sim4-135-netlist base-check-135 xeng-135lp-checks \
    sim4-135lp-netlist
	signoff run signoff/xpart.toml -j $(SIGNOFF_CORES) --out build/signoff/xpart
	signoff run signoff/xeng.toml -j $(SIGNOFF_CORES) --out build/signoff/xeng
	signoff run signoff/xeng_eco.toml -j $(SIGNOFF_CORES) --out build/signoff/xeng_eco
	signoff run signoff/xpart_135.toml -j $(SIGNOFF_CORES) --out build/signoff/xpart_135
	signoff run signoff/xeng_135.toml -j $(SIGNOFF_CORES) --out build/signoff/xeng_135
	signoff run signoff/xpart_135lp.toml -j $(SIGNOFF_CORES) --out build/signoff/xpart_135lp
	signoff run signoff/xeng_135lp.toml -j $(SIGNOFF_CORES) --out build/signoff/xeng_135lp
	scripts/boundary_antenna.sh build/xeng/final/xeng.gds xeng build/antenna
	scripts/boundary_antenna.sh build/eco/final/xeng.gds xeng build/eco/antenna
	scripts/boundary_antenna.sh $(XENG_135)/final/xeng.gds xeng $(XENG_135)/antenna
	scripts/boundary_antenna.sh $(XENG_135LP)/final/xeng.gds xeng $(XENG_135LP)/antenna

# Kit's full DRC deck on the existing GDS files of the three partitions and the four tops
# It depends on nothing, so that it checks the layout already built rather than
# starting the whole flow again. Every configuration runs even when one fails.
drc-full:
	status=0; for name in xpart xeng xeng_eco xpart_135 xeng_135 xpart_135lp xeng_135lp; do \
	    signoff run signoff/$${name}_full_drc.toml --only drc -j 4 --out build/signoff/$${name}_full_drc || status=1; \
	done; exit $$status

# Hand-off views of release 1.1, the partition and the ECO'd top, read back and checked. They read
# the built layout, and build it only when a file is missing, since the layout target's steps
# always run again. The grade's views (views-135) take the same steps over the grade's builds,
# with its constraints under the released names.
VIEWS := build/views
VIEWS_PART := build/xpart
VIEWS_PART_SDC := constraints/xpart.sdc
VIEWS_PART_PORTS := signoff/xpart_ports.toml
VIEWS_TOP := $(CURDIR)/$(ECO)
VIEWS_TOP_RESULTS := $(ECO)/orfs/results/ihp-sg13g2/xeng/eco
VIEWS_TOP_SDC := constraints/xeng.sdc
VIEWS_TOP_SHIFT_SDC := constraints/xeng_shift.sdc
VIEWS_TOP_SIGNOFF := xeng_eco
VIEWS_PART_SIGNOFF := xpart
VIEWS_LAYOUT := eco
VIEWS_NEW := NEW_FLOPS="u_ahb.flag* u_control.cfg_flag*" NEW_LEAVES="eco_leaf_*"
VIEWS_FLOW = $(MAKE) -f tools/flow_xeng.mk XENG_BUILD=$(VIEWS_TOP) XENG_RESULTS=$(CURDIR)/$(VIEWS_TOP_RESULTS) \
    XENG_SDC=$(CURDIR)/$(VIEWS_TOP_SDC) XENG_SHIFT_SDC=$(CURDIR)/$(VIEWS_TOP_SHIFT_SDC) \
    XPART_LEF=$(CURDIR)/$(VIEWS_PART)/abstract/xpart.lef XPART_SLOW_LIB=$(CURDIR)/$(VIEWS_PART)/abstract/xpart_slow.lib \
    XPART_FAST_LIB=$(CURDIR)/$(VIEWS_PART)/abstract/xpart_fast.lib XPART_TYP_LIB=$(CURDIR)/$(VIEWS_PART)/abstract/xpart_typ.lib \
    XPART_RC_DIR=$(CURDIR)/$(VIEWS_PART)/rc
XPART_VIEWS = $(VIEWS_PART)/final/xpart.gds $(VIEWS_PART)/final/xpart.def $(VIEWS_PART)/abstract/xpart.lef \
    $(VIEWS_PART)/abstract/xpart_slow.lib $(VIEWS_PART)/abstract/xpart_typ.lib $(VIEWS_PART)/abstract/xpart_fast.lib \
    $(VIEWS_PART)/abstract/xpart_abstract.sdc $(VIEWS_PART_SDC) constraints/xpart_func.sdc constraints/xpart_shift.sdc \
    $(VIEWS_PART_PORTS)
XPART_SPEFS = $(VIEWS_PART)/rc/xpart_slow.spef $(VIEWS_PART)/rc/xpart_typ.spef $(VIEWS_PART)/rc/xpart_fast.spef
VIEWS_INPUTS = $(XPART_VIEWS) $(VIEWS_PART)/rc/xpart.v $(XPART_SPEFS) $(VIEWS_TOP_RESULTS)/6_final.odb \
    $(VIEWS_TOP)/rc/xeng_slow.spef $(VIEWS_TOP)/rc/xeng.v $(VIEWS_TOP)/final/xeng.gds $(VIEWS_TOP)/final/xeng.def \
    $(VIEWS_TOP)/clock/6_final/xeng.v
views:
	@for file in $(VIEWS_INPUTS); do test -s $$file || { echo "views: no $$file, building the layout"; exit 1; }; done \
	    || $(MAKE) $(VIEWS_LAYOUT)
	$(VIEWS_FLOW) $(VIEWS_NEW) xeng-views xeng-flat-timing
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)/xpart $(VIEWS)/xeng/htree $(VIEWS)/xeng/flat_timing
	cp $(filter-out %.sdc %.toml,$(XPART_VIEWS)) $(VIEWS)/xpart/
	cp $(VIEWS_PART_PORTS) $(VIEWS)/xpart/xpart_ports.toml
	cp $(VIEWS_PART)/rc/xpart.v $(VIEWS)/xpart/xpart.v
	cp $(XPART_SPEFS) $(VIEWS)/xpart/
	cp $(VIEWS_TOP)/views/xeng.gds $(VIEWS_TOP)/views/xeng.def $(VIEWS_TOP)/views/xeng.lef $(VIEWS_TOP)/views/xeng_*.lib \
	    $(VIEWS_TOP)/views/xeng.v $(VIEWS_TOP)/views/xeng_*.spef $(VIEWS)/xeng/
	cp flow/xeng/htree.tcl flow/xeng/htree_wires.tcl flow/xeng/clock_common.tcl $(VIEWS_TOP)/views/xeng_htree.csv \
	    $(VIEWS)/xeng/htree/
	cp $(VIEWS_TOP)/flat_timing/*.log $(VIEWS_TOP)/flat_timing/summary.txt $(VIEWS)/xeng/flat_timing/
	cp doc/port_budgets.rst $(VIEWS)/
	mkdir -p $(VIEWS)/sdc_in
	cp $(VIEWS_PART_SDC) $(VIEWS)/sdc_in/xpart.sdc
	cp $(VIEWS_TOP_SDC) $(VIEWS)/sdc_in/xeng.sdc
	cp $(VIEWS_TOP_SHIFT_SDC) $(VIEWS)/sdc_in/xeng_shift.sdc
	for level in xpart xeng; do \
	    sram=$(PLATFORM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist; written=$(VIEWS_PART)/abstract/xpart_abstract.sdc; partition=; \
	    shift_sdc=constraints/xpart_shift.sdc; \
	    if [ $$level = xeng ]; then \
	        sram=$(PLATFORM_DIR)/lib/RM_IHPSG13_1P_64x64_c2_bm_bist; written=$(VIEWS_TOP)/views/xeng_views.sdc; \
	        partition=$(VIEWS)/xpart/xpart; shift_sdc=$(VIEWS)/sdc_in/xeng_shift.sdc; \
	    fi; \
	    main=$(VIEWS)/sdc_in/$$level.sdc; \
	    for sdc in "constraints/$${level}_func.sdc $$main" $$shift_sdc $$written; do \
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
	$(MAKE) -f tools/flow_xeng.mk VIEWS_DIR=$(CURDIR)/$(VIEWS) VIEWS_XENG_SIGNOFF=$(VIEWS_TOP_SIGNOFF) \
	    VIEWS_XPART_SIGNOFF=$(VIEWS_PART_SIGNOFF) views-check

# Hand-off views of release 1.2, the 135 MHz grade, in build/views_135
views-135:
	$(MAKE) views VIEWS=build/views_135 VIEWS_PART=$(XPART_135) VIEWS_PART_SDC=constraints/xpart_135.sdc \
	    VIEWS_PART_PORTS=signoff/xpart_135_ports.toml VIEWS_TOP=$(CURDIR)/$(XENG_135) \
	    VIEWS_TOP_RESULTS=$(XENG_135_RESULTS) VIEWS_TOP_SDC=constraints/xeng_135.sdc \
	    VIEWS_TOP_SHIFT_SDC=constraints/xeng_135_shift.sdc VIEWS_TOP_SIGNOFF=xeng_135 VIEWS_PART_SIGNOFF=xpart_135 \
	    VIEWS_LAYOUT=xeng-135 VIEWS_NEW=

# Release 1.1 sources: the frozen RTL, bench, model and cases with the input-flag patch applied
eco-src:
	rm -rf $(ECO)/src
	mkdir -p $(ECO)/src
	cp -r rtl tb model tests $(ECO)/src/
	patch -d $(ECO)/src -p1 --no-backup-if-mismatch --quiet < eco/flags.patch
	@echo "eco-src: patched copy in $(ECO)/src"

# Release 1.3 sources: release 1.1's patched copy with the power patch applied on top
LP := build/lp
lp-src: eco-src
	rm -rf $(LP)/src
	mkdir -p $(LP)
	cp -r $(ECO)/src $(LP)/src
	patch -d $(LP)/src -p1 --no-backup-if-mismatch --quiet < eco/low_power.patch
	@echo "lp-src: power-patched copy in $(LP)/src"

# Release 1.2's RTL and the power-patched RTL side by side under the top's bench, every output
# port compared each cycle, then a copy whose readout gate leaves out the upstream beats, which
# must fail
side-by-side: lp-src
	tools/side_by_side.sh
	OUT=build/side_by_side_bad tools/side_by_side.sh --expect-fail compare/bad_readout_gate.patch

# Gated registers without reset that reach a control output, at both levels of the power-patched
# RTL, each listed with its reason; then a copy whose output skid has lost its reset, which must fail
PART_CONTROL := smp_ready sts_set sts_idle rdi_ready rdo_valid rdo_last
TOP_CONTROL := in_ready vis_valid vis_last hreadyout hresp
reset-reach: lp-src
	scripts/reset_reach.py --top xpart --outputs $(PART_CONTROL) --allow compare/reset_allow.txt \
	    --work $(LP)/reset_reach/xpart $(sort $(wildcard $(LP)/src/rtl/xpart*.sv))
	scripts/reset_reach.py --top xeng --outputs $(TOP_CONTROL) --allow compare/reset_allow.txt \
	    --work $(LP)/reset_reach/xeng $(sort $(wildcard $(LP)/src/rtl/*.sv))
	rm -rf $(LP)/reset_reach/bad_src
	cp -r $(LP)/src $(LP)/reset_reach/bad_src
	patch -d $(LP)/reset_reach/bad_src -p1 --no-backup-if-mismatch --quiet < compare/bad_output_reset.patch
	! scripts/reset_reach.py --top xpart --outputs $(PART_CONTROL) --allow compare/reset_allow.txt \
	    --work $(LP)/reset_reach/bad $(LP)/reset_reach/bad_src/rtl/xpart*.sv > $(LP)/reset_reach/bad.log
	grep '^rdo_last .*NOT LISTED' $(LP)/reset_reach/bad.log
	@echo "reset-reach: an output skid without reset fails the check, as it must"

# The patched bench with its probes on the power-patched RTL in the four-state simulator
lp-sim4: lp-src
	SIM4_DESIGN=designs/xeng_135lp.json SIM4_SOURCES=$(LP)/src SIM4_OUT=$(LP)/sim4 tools/sim4_bench.sh 1 rtl

eco-bench: eco-src
	mkdir -p $(OUT)
	signoff run signoff/xeng_eco.toml --only lock,design,bench,coverage -j $(SIGNOFF_CORES) --out $(OUT)/xeng_eco_bench

eco-sim4: eco-src
	SIM4_DESIGN=designs/xeng_eco.json SIM4_SOURCES=$(ECO)/src SIM4_OUT=$(ECO)/sim4 tools/sim4_bench.sh 1 rtl

eco-sim4-netlist: eco
	SIM4_DESIGN=designs/xeng_eco.json SIM4_SOURCES=$(ECO)/src SIM4_OUT=$(ECO)/sim4_netlist \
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
	$(MAKE) -f tools/dft.mk XENG_DFT_ODB=$(CURDIR)/$(ECO)/orfs/results/ihp-sg13g2/xeng/eco/6_final.odb DFT_DIR=$(CURDIR)/$(ECO)/dft \
	    CAPTURE_TOP=xeng CAPTURE_GATE=u_evaluator.u_clock_gate.u_cell CAPTURE_NAME=scan_capture_xeng scan-capture

# Small pictures of both levels, placed and routed, of the top's clock structure, of the ECO'd
# top with its new cells and of the grade's routed levels, for runs/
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
	QT_QPA_PLATFORM=offscreen IMAGE_WIDTH=640 PLATFORM_DIR=$(PLATFORM_DIR) DEF_FILE=$(XPART_135)/final/xpart.def \
	    IMAGE_FILE=$(CURDIR)/runs/xpart_135_routed.png openroad -exit -no_init -threads 4 flow/common/save_picture.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_WIDTH=640 PLATFORM_DIR=$(PLATFORM_DIR) XPART_LEF=$(CURDIR)/$(XPART_135)/abstract/xpart.lef \
	    DEF_FILE=$(XENG_135)/final/xeng.def IMAGE_FILE=$(CURDIR)/runs/xeng_135_routed.png openroad -exit -no_init -threads 4 flow/xeng/picture.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_WIDTH=640 PLATFORM_DIR=$(PLATFORM_DIR) DEF_FILE=$(XPART_135LP)/final/xpart.def \
	    IMAGE_FILE=$(CURDIR)/runs/xpart_135lp_routed.png openroad -exit -no_init -threads 4 flow/common/save_picture.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_WIDTH=640 PLATFORM_DIR=$(PLATFORM_DIR) XPART_LEF=$(CURDIR)/$(XPART_135LP)/abstract/xpart.lef \
	    DEF_FILE=$(XENG_135LP)/final/xeng.def IMAGE_FILE=$(CURDIR)/runs/xeng_135lp_routed.png openroad -exit -no_init -threads 4 flow/xeng/picture.tcl
	rm -f runs/xeng_clock.png
	QT_QPA_PLATFORM=offscreen IMAGE_WIDTH=800 PLATFORM_DIR=$(PLATFORM_DIR) XPART_LEF=$(CURDIR)/build/xpart/abstract/xpart.lef \
	    DEF_FILE=build/xeng/final/xeng.def IMAGE_FILE=$(CURDIR)/runs/xeng_clock.png \
	    timeout 300 openroad -gui -no_init -threads 4 flow/xeng/clock_picture.tcl
	test -s runs/xeng_clock.png

# Release 1.2, the 135 MHz grade: release 1.1's function laid out afresh at 7.407 ns in release
# 1.0.1's outlines. The partition takes release 1.0.1's outline and pin placement, the top its
# outline, floorplan and H-tree, over the grade's partition views.
XPART_135 := build/xpart_135
XENG_135 := build/xeng_135
XPART_135_RESULTS := $(XPART_135)/orfs/results/ihp-sg13g2/xpart/base
XENG_135_RESULTS := $(XENG_135)/orfs/results/ihp-sg13g2/xeng/base
XPART_135_VIEWS := XPART_LEF=$(CURDIR)/$(XPART_135)/abstract/xpart.lef XPART_SLOW_LIB=$(CURDIR)/$(XPART_135)/abstract/xpart_slow.lib \
    XPART_FAST_LIB=$(CURDIR)/$(XPART_135)/abstract/xpart_fast.lib XPART_TYP_LIB=$(CURDIR)/$(XPART_135)/abstract/xpart_typ.lib \
    XPART_GDS=$(CURDIR)/$(XPART_135)/final/xpart.gds XPART_RC_DIR=$(CURDIR)/$(XPART_135)/rc
# The global route gate lets up to ten tracks of overflow pass where every such gcell edge has
# free tracks, as at the grade's partition: one track over the adjusted capacity at the
# router's corner of the channel (run r32)
GRADE_FLOW = $(MAKE) -f tools/flow_xeng.mk XENG_GRADE=135 XENG_BUILD=$(CURDIR)/$(XENG_135) GRT_FREE_TRACK_ALLOWANCE=10 SRAM_LEAD_MIN=0.15 \
    XENG_RTL="$(sort $(wildcard $(ECO)/src/rtl/xeng*.sv)) $(ECO)/src/rtl/xpart_clock_gate.sv" \
    XENG_SDC=$(CURDIR)/constraints/xeng_135.sdc XENG_SHIFT_SDC=$(CURDIR)/constraints/xeng_135_shift.sdc \
    XENG_BASE_OUTLINE=$(CURDIR)/build/xeng/outline/outline.tcl SLOW_RCX_RULES=$(CURDIR)/$(XPART_135)/rcx/rcx_slow.rules \
    $(XPART_135_VIEWS)

.PHONY: trial-135 xpart-135 xpart-135-placed xpart-135-checks xeng-135 xeng-135-checks base-check base-check-135 sim4-135-netlist views-135

# Release 1.1's routed layout timed flat at 7.407 ns, both corners and modes, by path class
trial-135: eco
	$(MAKE) -f tools/flow_xeng.mk XENG_BUILD=$(CURDIR)/$(ECO) XENG_SDC=$(CURDIR)/constraints/xeng_135.sdc \
	    XENG_SHIFT_SDC=$(CURDIR)/constraints/xeng_135_shift.sdc XENG_FLAT_DIR=$(CURDIR)/build/trial_135 xeng-flat-timing \
	    || echo "trial-135: release 1.1 misses at 7.407 ns, as run r16 records"

# Grade partition through placement, then to GDS with its views and tree reports
xpart-135-placed: xpart
	$(MAKE) -f flow/xpart/Makefile XPART_GRADE=135 synth outline place def layout_check timing

xpart-135: xpart
	$(MAKE) -f flow/xpart/Makefile XPART_GRADE=135 all tree_reports

# Grade partition's floorplan check, early sign-off and equivalence on the placed database
xpart-135-checks: xpart-135-placed
	$(MAKE) -f flow/xpart/Makefile XPART_GRADE=135 check
	mkdir -p $(OUT)
	signoff run signoff/xpart_135.toml --early $(XPART_135)/place/xpart_placed.def --out $(OUT)/xpart_135_early
	$(MAKE) -f tools/equiv.mk xpart-equiv XPART_EQUIV_ODB=$(CURDIR)/$(XPART_135_RESULTS)/3_place.odb \
	    XPART_EQUIV_DIR=$(CURDIR)/$(XPART_135)/equiv

# Grade top to GDS, its clock report and flat timing over both grade levels
xeng-135: xpart-135 xeng eco-src
	$(GRADE_FLOW) xeng-synth xeng-outline xeng-place xeng-check xeng-timing xeng-picture \
	    xeng-cts xeng-grt xeng-route xeng-final
	$(GRADE_FLOW) XENG_CLOCK_STAGE=6_final XENG_CLOCK_PARASITICS=extracted xeng-clock-report
	$(GRADE_FLOW) XENG_FLAT_DIR=$(CURDIR)/$(XENG_135)/flat_timing xeng-flat-timing

# The grade partition's abstract against release 1.0.1's; floorplan, equivalence with the patched
# RTL, H-tree against release 1.0.1's, scan flush and reset on the grade top
xeng-135-checks: xeng-135
	scripts/compare_lef.sh build/xpart/abstract/xpart.lef $(XPART_135)/abstract/xpart.lef $(XPART_135)/lef_check
	$(GRADE_FLOW) XENG_CHECK_DEF=$(CURDIR)/$(XENG_135)/final/xeng.def xeng-check-floorplan
	$(MAKE) -f tools/equiv.mk xeng-equiv XENG_EQUIV_RTL="$(sort $(wildcard $(ECO)/src/rtl/xeng*.sv)) $(ECO)/src/rtl/xpart_clock_gate.sv" \
	    XENG_EQUIV_ODB=$(CURDIR)/$(XENG_135_RESULTS)/6_final.odb XENG_EQUIV_DIR=$(CURDIR)/$(XENG_135)/equiv \
	    XPART_EQUIV_LIB=$(CURDIR)/$(XPART_135)/abstract/xpart_slow.lib
	$(MAKE) -f tools/eco.mk ECO_BUILD=$(CURDIR)/$(XENG_135) XPART_LEF=$(CURDIR)/$(XPART_135)/abstract/xpart.lef eco-htree
	$(MAKE) -f tools/dft.mk XENG_DFT_ODB=$(CURDIR)/$(XENG_135_RESULTS)/6_final.odb XPART_DFT_ODB=$(CURDIR)/$(XPART_135_RESULTS)/6_final.odb \
	    DFT_DIR=$(CURDIR)/$(XENG_135)/dft SCAN_BENCH=$(CURDIR)/$(ECO)/src/tb/scan_flush_tb.sv scan-flush reset-x
	$(MAKE) -f tools/dft.mk XPART_DFT_ODB=$(CURDIR)/$(XPART_135_RESULTS)/6_final.odb DFT_DIR=$(CURDIR)/$(XENG_135)/dft \
	    CAPTURE_CHECK=$(CURDIR)/$(XPART_135)/place/check_floorplan.rpt scan-capture scan-capture-mutant
	$(MAKE) -f tools/dft.mk XENG_DFT_ODB=$(CURDIR)/$(XENG_135_RESULTS)/6_final.odb XPART_DFT_ODB=$(CURDIR)/$(XPART_135_RESULTS)/6_final.odb \
	    DFT_DIR=$(CURDIR)/$(XENG_135)/dft CAPTURE_TOP=xeng CAPTURE_GATE=u_evaluator.u_clock_gate.u_cell CAPTURE_NAME=scan_capture_xeng scan-capture

# The patched bench with its probes on both grade netlists, at 7.407 ns
sim4-135-netlist: eco-src
	SIM4_DESIGN=designs/xeng_135.json SIM4_SOURCES=$(ECO)/src SIM4_OUT=$(XENG_135)/sim4_netlist \
	    SIM4_XPART_NETLIST=$(XPART_135_RESULTS)/6_final.v SIM4_XENG_NETLIST=$(XENG_135_RESULTS)/6_final.v \
	    tools/sim4_bench.sh 1 netlist

# Release 1.3, the low-power 135 MHz grade: release 1.1's function with the power patch, laid out
# at 7.407 ns in release 1.0.1's outlines, pins and H-tree
XPART_135LP := build/xpart_135lp
XENG_135LP := build/xeng_135lp
XPART_135LP_RESULTS := $(XPART_135LP)/orfs/results/ihp-sg13g2/xpart/base
XENG_135LP_RESULTS := $(XENG_135LP)/orfs/results/ihp-sg13g2/xeng/base

.PHONY: xpart-135lp xpart-135lp-placed xpart-135lp-checks

# Low-power partition through placement, then to GDS with its views and tree reports
xpart-135lp-placed: xpart lp-src
	$(MAKE) -f flow/xpart/Makefile XPART_GRADE=135lp synth outline place def layout_check timing

xpart-135lp: xpart lp-src
	$(MAKE) -f flow/xpart/Makefile XPART_GRADE=135lp all tree_reports

# Low-power partition's floorplan check, early sign-off and equivalence on the placed database
xpart-135lp-checks: xpart-135lp-placed
	$(MAKE) -f flow/xpart/Makefile XPART_GRADE=135lp check
	mkdir -p $(OUT)
	signoff run signoff/xpart_135lp.toml --early $(XPART_135LP)/place/xpart_placed.def --out $(OUT)/xpart_135lp_early
	$(MAKE) -f tools/equiv.mk xpart-equiv XPART_EQUIV_ODB=$(CURDIR)/$(XPART_135LP_RESULTS)/3_place.odb \
	    XPART_EQUIV_DIR=$(CURDIR)/$(XPART_135LP)/equiv XPART_RTL="$(abspath $(sort $(wildcard $(LP)/src/rtl/xpart*.sv)))"

# Low-power top over the low-power partition's views. The clock report holds the skew over both
# levels to 0.575 ns, and flat timing adds a class for the clock gates' enables.
XPART_135LP_VIEWS := XPART_LEF=$(CURDIR)/$(XPART_135LP)/abstract/xpart.lef \
    XPART_SLOW_LIB=$(CURDIR)/$(XPART_135LP)/abstract/xpart_slow.lib XPART_FAST_LIB=$(CURDIR)/$(XPART_135LP)/abstract/xpart_fast.lib \
    XPART_TYP_LIB=$(CURDIR)/$(XPART_135LP)/abstract/xpart_typ.lib XPART_GDS=$(CURDIR)/$(XPART_135LP)/final/xpart.gds \
    XPART_RC_DIR=$(CURDIR)/$(XPART_135LP)/rc
GRADE_LP_FLOW = $(MAKE) -f tools/flow_xeng.mk XENG_GRADE=135lp XENG_BUILD=$(CURDIR)/$(XENG_135LP) SRAM_LEAD_MIN=0.15 \
    SKEW_MAX=0.575 CLOCK_GATE_CELLS=sg13g2_slgcp_1 \
    XENG_RTL="$(sort $(wildcard $(LP)/src/rtl/xeng*.sv)) $(LP)/src/rtl/xpart_clock_gate.sv" \
    XENG_SDC=$(CURDIR)/constraints/xeng_135.sdc XENG_SHIFT_SDC=$(CURDIR)/constraints/xeng_135_shift.sdc \
    XENG_BASE_OUTLINE=$(CURDIR)/build/xeng/outline/outline.tcl SLOW_RCX_RULES=$(CURDIR)/$(XPART_135LP)/rcx/rcx_slow.rules \
    $(XPART_135LP_VIEWS)

.PHONY: xeng-135lp xeng-135lp-checks sim4-135lp-netlist views-135lp

xeng-135lp: xpart-135lp xeng lp-src
	$(GRADE_LP_FLOW) xeng-synth xeng-outline xeng-place xeng-check xeng-timing xeng-picture \
	    xeng-cts xeng-grt xeng-route xeng-final
	$(GRADE_LP_FLOW) XENG_CLOCK_STAGE=6_final XENG_CLOCK_PARASITICS=extracted xeng-clock-report
	$(GRADE_LP_FLOW) XENG_FLAT_DIR=$(CURDIR)/$(XENG_135LP)/flat_timing xeng-flat-timing

# The low-power partition's abstract against release 1.0.1's; floorplan, equivalence with the
# power-patched RTL, H-tree against release 1.0.1's, scan flush and reset on the low-power top.
# The scan flush bench holds release 1.1's chain lengths, so the flush runs a copy with
# the lengths that both floorplan checks report.
xeng-135lp-checks: xeng-135lp
	scripts/compare_lef.sh build/xpart/abstract/xpart.lef $(XPART_135LP)/abstract/xpart.lef $(XPART_135LP)/lef_check
	$(GRADE_LP_FLOW) XENG_CHECK_DEF=$(CURDIR)/$(XENG_135LP)/final/xeng.def xeng-check-floorplan
	$(MAKE) -f tools/equiv.mk xeng-equiv XENG_EQUIV_RTL="$(sort $(wildcard $(LP)/src/rtl/xeng*.sv)) $(LP)/src/rtl/xpart_clock_gate.sv" \
	    XENG_EQUIV_ODB=$(CURDIR)/$(XENG_135LP_RESULTS)/6_final.odb XENG_EQUIV_DIR=$(CURDIR)/$(XENG_135LP)/equiv \
	    XPART_EQUIV_LIB=$(CURDIR)/$(XPART_135LP)/abstract/xpart_slow.lib
	$(MAKE) -f tools/eco.mk ECO_BUILD=$(CURDIR)/$(XENG_135LP) XPART_LEF=$(CURDIR)/$(XPART_135LP)/abstract/xpart.lef eco-htree
	$(MAKE) -f flow/xpart/Makefile XPART_GRADE=135lp check
	mkdir -p $(XENG_135LP)/dft
	scripts/scan_flush_bench.py $(LP)/src/tb/scan_flush_tb.sv $(XPART_135LP)/place/check_floorplan.rpt \
	    $(XENG_135LP)/final/xeng_check.rpt $(XENG_135LP)/dft/scan_flush_tb.sv
	$(MAKE) -f tools/dft.mk XENG_DFT_ODB=$(CURDIR)/$(XENG_135LP_RESULTS)/6_final.odb XPART_DFT_ODB=$(CURDIR)/$(XPART_135LP_RESULTS)/6_final.odb \
	    DFT_DIR=$(CURDIR)/$(XENG_135LP)/dft SCAN_BENCH=$(CURDIR)/$(XENG_135LP)/dft/scan_flush_tb.sv scan-flush reset-x
	$(MAKE) -f tools/dft.mk XPART_DFT_ODB=$(CURDIR)/$(XPART_135LP_RESULTS)/6_final.odb DFT_DIR=$(CURDIR)/$(XENG_135LP)/dft \
	    CAPTURE_CHECK=$(CURDIR)/$(XPART_135LP)/place/check_floorplan.rpt scan-capture scan-capture-mutant
	$(MAKE) -f tools/dft.mk XENG_DFT_ODB=$(CURDIR)/$(XENG_135LP_RESULTS)/6_final.odb XPART_DFT_ODB=$(CURDIR)/$(XPART_135LP_RESULTS)/6_final.odb \
	    DFT_DIR=$(CURDIR)/$(XENG_135LP)/dft CAPTURE_TOP=xeng CAPTURE_GATE=u_evaluator.u_clock_gate.u_cell CAPTURE_NAME=scan_capture_xeng scan-capture

# The patched bench with its probes on both low-power netlists, at 7.407 ns
sim4-135lp-netlist: lp-src
	SIM4_DESIGN=designs/xeng_135lp.json SIM4_SOURCES=$(LP)/src SIM4_OUT=$(XENG_135LP)/sim4_netlist \
	    SIM4_XPART_NETLIST=$(XPART_135LP_RESULTS)/6_final.v SIM4_XENG_NETLIST=$(XENG_135LP_RESULTS)/6_final.v \
	    tools/sim4_bench.sh 1 netlist

# Hand-off views of release 1.3 in build/views_135lp, read back
views-135lp:
	$(MAKE) views VIEWS=build/views_135lp VIEWS_PART=$(XPART_135LP) VIEWS_PART_SDC=constraints/xpart_135.sdc \
	    VIEWS_PART_PORTS=signoff/xpart_135_ports.toml VIEWS_TOP=$(CURDIR)/$(XENG_135LP) \
	    VIEWS_TOP_RESULTS=$(XENG_135LP_RESULTS) VIEWS_TOP_SDC=constraints/xeng_135.sdc \
	    VIEWS_TOP_SHIFT_SDC=constraints/xeng_135_shift.sdc VIEWS_TOP_SIGNOFF=xeng_135lp VIEWS_PART_SIGNOFF=xpart_135lp \
	    VIEWS_LAYOUT=xeng-135lp VIEWS_NEW=

# Routed DEFs of release 1.0.1, both levels, against the digests recorded from its release build,
# then the same check on a copy of the partition's DEF with one line changed, which must fail
base-check: layout
	scripts/check_base_defs.sh signoff/release_1_0_1_defs.sha256 xpart=build/xpart/final/xpart.def xeng=build/xeng/final/xeng.def
	mkdir -p build/checks/base_check
	sed '0,/^COMPONENTS /s//COMPONENTS  /' build/xpart/final/xpart.def > build/checks/base_check/xpart.def
	! scripts/check_base_defs.sh signoff/release_1_0_1_defs.sha256 xpart=build/checks/base_check/xpart.def
	@echo "base-check: a changed partition DEF fails the check, as it must"

# Routed DEFs of release 1.2, both grade levels, against the digests recorded from its release
# build, so that a change to the grade's shared scripts can't move it unseen; then a copy of the
# grade top's DEF with one line changed, which must fail
base-check-135: xeng-135
	BASE_RELEASE="release 1.2" scripts/check_base_defs.sh signoff/release_1_2_defs.sha256 \
	    xpart_135=$(XPART_135)/final/xpart.def xeng_135=$(XENG_135)/final/xeng.def
	mkdir -p build/checks/base_check_135
	sed '0,/^COMPONENTS /s//COMPONENTS  /' $(XENG_135)/final/xeng.def > build/checks/base_check_135/xeng.def
	! BASE_RELEASE="release 1.2" scripts/check_base_defs.sh signoff/release_1_2_defs.sha256 \
	    xeng_135=build/checks/base_check_135/xeng.def
	@echo "base-check-135: a changed grade top DEF fails the check, as it must"

clean:
	rm -rf build/xpart build/xeng $(OUT)
