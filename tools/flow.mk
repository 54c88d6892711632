# Tool settings for the layout flow

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
export PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2

# Pin the thread count so that runs repeat
export NUM_CORES := 4

# One step at a time in every flow, also under make ci's parallel steps: the stock flow's
# stages are not safe side by side (2_1_floorplan.sdc had no rule under a job server)
.NOTPARALLEL:
ORFS_SERIAL := -j 1

# Synthesis, the router, the viewer and the checker
SYNTHESIS := gatesyn
export OPENROAD_EXE := /usr/local/bin/laypnr
LAYOUT := $(OPENROAD_EXE) -exit -no_init -threads $(NUM_CORES)
VIEWER := QT_QPA_PLATFORM=offscreen openroad -exit -no_init -threads $(NUM_CORES)
CHECKER := openroad -exit -no_init -threads $(NUM_CORES)

# The router's tree builder spends skew on timing unless this bounds it
export CTS_SKEW_ARGS := -max_skew 0.15

# Hold repair on extracted wires after detailed routing, in the router's own command
export ROUTED_REPAIR_TCL := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/routed_repair.tcl

# Synthesis of one partition: $(call synthesize,TCL,OUT_DIR,SDC,RTL_FILES)
synthesize = $(SYNTHESIS) $(1) $(2) $(3) $(4)
