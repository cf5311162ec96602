# ECO 1's layout stages on release 1.7's final database, run from the project's root:
# edits and placement (eco-apply), routes and repairs (eco-route), then release 1.7's
# own finishing stage, fill keep-out and GDS on the result (eco-finish)

ECO_OUT ?= build/eco1
# Release 1.7's final database; the edit list is made from its netlist
ECO_START ?= build/flow/final.odb
ECO_EDITS := $(ECO_OUT)/edits.json
# Thread counts are pinned, so that the ECO repeats exactly whatever the chip's flow
# runs on (trials E5 and E6 ran these counts); they are not taken from THREADS or
# ROUTE_THREADS, which a release run sets for release 1.7's flow
ECO_STAGE_THREADS ?= 8
ECO_ROUTE_THREADS ?= 8
# Release 1.7's own counts (run R18), for its database where it is missing
THREADS ?= 8
ROUTE_THREADS ?= 12

# The environment that flow/load.tcl reads, as flow/Makefile sets it
# The ECO's own func constraints, from the patched copy (make eco-src)
ECO_SDC_FUNC := $(ECO_SRC)/constraints/beaumaris_func.sdc
ECO_ENV := OUT_DIR=$(ECO_OUT) FLOW_DIR=flow ECO_DIR=eco SDC_FUNC=$(ECO_SDC_FUNC) \
    PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 SRAM_DIR=$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram \
    SRAM_MACROS="RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist"
ECO_OPENROAD := $(ECO_ENV) THREADS=$(ECO_STAGE_THREADS) openroad -no_init -exit -threads $(ECO_STAGE_THREADS)
ECO_OPENROAD_ROUTE := $(ECO_ENV) THREADS=$(ECO_ROUTE_THREADS) openroad -no_init -exit -threads $(ECO_ROUTE_THREADS)
ECO_COMMON := flow/load.tcl $(ECO_SDC_FUNC) $(wildcard constraints/*.sdc)

.PHONY: eco-apply eco-repair eco-route eco-finish

eco-apply: $(ECO_OUT)/eco_placed.odb
eco-repair: $(ECO_OUT)/eco_repaired.odb
eco-route: $(ECO_OUT)/route_repair.odb
eco-finish: $(ECO_OUT)/final.odb $(ECO_OUT)/final.def $(ECO_OUT)/final.v $(ECO_OUT)/final.gds

# Release 1.7's database, built by its own flow where it is missing, with its own thread counts
build/flow/final.odb:
	$(MAKE) -f flow/Makefile THREADS=$(THREADS) ROUTE_THREADS=$(ROUTE_THREADS) $@

# Edits, placement of the new cells and their global routes; the nets that the edits
# changed go to eco_nets.txt for the routing stage
$(ECO_OUT)/eco_placed.odb $(ECO_OUT)/eco_nets.txt &: $(ECO_EDITS) $(ECO_START) eco/eco_apply.tcl $(ECO_COMMON)
	ECO_START=$(ECO_START) ECO_EDITS=$(ECO_EDITS) $(ECO_OPENROAD) -log $(ECO_OUT)/eco_apply.log eco/eco_apply.tcl

# Sizing of the new cells and buffering of the changed nets on placement estimates,
# every cell of release 1.7 held; the nets to route go to eco_repair_nets.txt
$(ECO_OUT)/eco_repaired.odb $(ECO_OUT)/eco_repair_nets.txt &: $(ECO_OUT)/eco_placed.odb $(ECO_OUT)/eco_nets.txt \
        eco/eco_repair.tcl eco/eco_load.tcl $(ECO_COMMON)
	ECO_EDITS=$(ECO_EDITS) $(ECO_OPENROAD) -log $(ECO_OUT)/eco_repair.log eco/eco_repair.tcl

# Detailed routes of the changed nets with hold and antenna repair, written under the
# name that release 1.7's finishing stage reads
$(ECO_OUT)/route_repair.odb: $(ECO_OUT)/eco_repaired.odb $(ECO_OUT)/eco_repair_nets.txt eco/eco_route.tcl \
        eco/eco_route_check.tcl eco/eco_load.tcl $(ECO_COMMON)
	$(ECO_OPENROAD_ROUTE) -log $(ECO_OUT)/eco_route.log eco/eco_route.tcl

# Release 1.7's recipes for final.odb (with final.def and final.v), the fill keep-out
# and the GDS, run by its own makefile on ECO_OUT. -o keeps that make from the earlier
# stages, whose databases ECO_OUT does not hold; it also hides a new route_repair.odb
# from it, so -B makes it redo the three steps, which this rule runs only when their
# inputs have changed.
$(ECO_OUT)/final.gds: $(ECO_OUT)/route_repair.odb flow/finish.tcl flow/fill_keepout.tcl flow/gds.py flow/fill.py \
        flow/backend.mk flow/Makefile $(ECO_COMMON)
	$(MAKE) -f flow/Makefile OUT=$(ECO_OUT) THREADS=$(ECO_STAGE_THREADS) ROUTE_THREADS=$(ECO_ROUTE_THREADS) -B \
	    -o $(ECO_OUT)/route_repair.odb $@
$(ECO_OUT)/final.odb $(ECO_OUT)/final.def $(ECO_OUT)/final.v: $(ECO_OUT)/final.gds
