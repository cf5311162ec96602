# Clock tree, routing, repair on the extracted wires, finishing and GDS, included by
# flow/Makefile after its placement stages

BACKEND_STAGES := cts global_route detail_route eco route_repair finish gds
# Detailed routing may run on more threads than the other stages (ROUTE_THREADS=8)
ROUTE_THREADS ?= $(THREADS)
OPENROAD_ROUTE := THREADS=$(ROUTE_THREADS) openroad -no_init -exit -threads $(ROUTE_THREADS)

KLAYOUT_TECH := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
SRAM_LEFS := $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
SRAM_GDS := $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)
GDS_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
    $(PLATFORM_DIR)/lef/sg13g2_io.lef $(PLATFORM_DIR)/lef/bondpad_70x70.lef $(SRAM_LEFS)
GDS_LAYOUTS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(PLATFORM_DIR)/gds/sg13g2_io.gds \
    $(PLATFORM_DIR)/gds/bondpad_70x70.gds $(SRAM_GDS)

.PHONY: $(BACKEND_STAGES)
cts: $(OUT)/cts.odb
global_route: $(OUT)/global_route.odb
detail_route: $(OUT)/detail_route.odb
eco: $(OUT)/eco.odb
route_repair: $(OUT)/route_repair.odb
finish: $(OUT)/final.odb
gds: $(OUT)/final.gds

$(OUT)/cts.odb: $(OUT)/repair.odb $(call stamp,flow/cts.tcl) $(COMMON)
	$(OPENROAD) -log $(OUT)/cts.log flow/cts.tcl
$(OUT)/global_route.odb: $(OUT)/cts.odb $(call stamp,flow/global_route.tcl) $(COMMON)
	$(OPENROAD) -log $(OUT)/global_route.log flow/global_route.tcl
$(OUT)/detail_route.odb: $(OUT)/global_route.odb $(call stamp,flow/detail_route.tcl) $(COMMON)
	$(OPENROAD_ROUTE) -log $(OUT)/detail_route.log flow/detail_route.tcl

$(OUT)/eco.odb: $(OUT)/detail_route.odb $(call stamp,flow/eco.tcl) $(COMMON)
	$(OPENROAD_ROUTE) -log $(OUT)/eco.log flow/eco.tcl

$(OUT)/route_repair.odb: $(OUT)/eco.odb $(call stamp,flow/route_repair.tcl flow/route_repair_check.tcl) $(COMMON)
	$(OPENROAD_ROUTE) -log $(OUT)/route_repair.log flow/route_repair.tcl

# final.def and final.v come with final.odb
$(OUT)/final.odb: $(OUT)/route_repair.odb $(call stamp,flow/finish.tcl) $(COMMON)
	$(OPENROAD) -log $(OUT)/finish.log flow/finish.tcl
$(OUT)/final.def $(OUT)/final.v: $(OUT)/final.odb

# Wires of clock nets and late nets, which the metal fill keeps clear of
$(OUT)/fill_keepout.txt: $(OUT)/final.odb $(call stamp,flow/fill_keepout.tcl) $(COMMON)
	$(OPENROAD) -log $(OUT)/fill_keepout.log flow/fill_keepout.tcl

# GDS: cells, pads and SRAMs from their own layouts, the kit's seal ring, then the
# project's fill (Activ, GatPoly, Metal1 to TopMetal2) to the kit's density rules,
# kept clear of the clock nets and late nets
$(OUT)/final.gds: $(OUT)/final.def $(OUT)/fill_keepout.txt $(call stamp,flow/gds.py flow/fill.py)
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KLAYOUT_TECH) klayout -n sg13g2 -zz -r flow/gds.py \
	    -rd definition=$(OUT)/final.def -rd output=$(OUT)/final_unfilled.gds \
	    -rd tech=$(PLATFORM_DIR)/sg13g2.lyt -rd map=$(PLATFORM_DIR)/sg13g2.map \
	    -rd lefs="$(GDS_LEFS)" -rd layouts="$(GDS_LAYOUTS)" > $(OUT)/gds.log 2>&1
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KLAYOUT_TECH) klayout -n sg13g2 -zz -r flow/fill.py \
	    -rd input=$(OUT)/final_unfilled.gds -rd keepout=$(OUT)/fill_keepout.txt -rd output=$@ >> $(OUT)/gds.log 2>&1
