# beaumaris implementation flow, run from the project's root: make -f flow/Makefile place

OUT ?= build/flow
N_FQ ?= 32
THREADS ?= 4
CORE_UTILISATION ?= 0.53
# Empty: the die follows the core and the pad ring
DIE_SIDE ?=
# Largest die area, um2: the die-area goal at RTL freeze
DIE_AREA_LIMIT ?= 8.25e6
# Between the pads' inner edge and the core: the core ring takes 25.5 um (4.5 um
# offset, two 8 um lines 5 um apart, grid stage), and 5.5 um are left to the pads, over
# the 5 um that TM2.bR asks between wide TopMetal2 lines
CORE_MARGIN ?= 31

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist
CORE_PERIOD_NS := 8.695

export OUT_DIR := $(OUT)
export FLOW_DIR := flow
RTL_DIR ?= rtl
export SDC_FUNC := constraints/beaumaris_func.sdc
export RTL_DIR N_FQ THREADS CORE_UTILISATION DIE_SIDE DIE_AREA_LIMIT CORE_MARGIN PLATFORM_DIR SRAM_DIR SRAM_MACROS CORE_PERIOD_NS

OPENROAD := openroad -no_init -exit -threads $(THREADS)

# Content stamps of the sources
# A checkout laid anew gives every file a new date, so a stage depends on a stamp of
# each source it reads, which holds the source's checksum and is rewritten only when
# that changes. A first stamp is dated at the epoch: a build folder kept from an
# earlier checkout then counts as up to date.
STAMPS := $(OUT)/stamps
stamp = $(foreach file,$(1),$(STAMPS)/$(file).md5)
$(STAMPS)/%.md5: FORCE
	@mkdir -p $(dir $@)
	@if [ -f $@ ]; then md5sum $* | cmp -s - $@ || md5sum $* > $@; else md5sum $* > $@ && touch -d @0 $@; fi

COMMON := $(call stamp,flow/load.tcl $(wildcard constraints/*.sdc)) | $(OUT)
STAGES := floorplan macros scan grid global_place scan_stitch detail_place repair

.PHONY: synth place check picture routed-picture clean-flow $(STAGES)

synth: $(OUT)/synth.v
place: $(OUT)/repair.odb
$(foreach stage,$(STAGES),$(eval $(stage): $(OUT)/$(stage).odb))

$(OUT):
	mkdir -p $@

# N_FQ stamp, rewritten only when the value changes
$(OUT)/n_fq: FORCE | $(OUT)
	@echo $(N_FQ) | cmp -s - $@ || echo $(N_FQ) > $@
FORCE:

$(OUT)/synth.v: $(call stamp,$(wildcard $(RTL_DIR)/*.sv) flow/synth.tcl flow/abc_delay.script) $(OUT)/n_fq | $(OUT)
	yosys -c flow/synth.tcl -q -l $(OUT)/synth.log > /dev/null

# Each stage reads the previous stage's database
$(OUT)/floorplan.odb: $(OUT)/synth.v $(call stamp,flow/floorplan.tcl) $(COMMON)
	$(OPENROAD) -log $(OUT)/floorplan.log flow/floorplan.tcl
$(OUT)/macros.odb: $(OUT)/floorplan.odb $(call stamp,flow/macros.tcl) $(COMMON)
	$(OPENROAD) -log $(OUT)/macros.log flow/macros.tcl
$(OUT)/scan.odb: $(OUT)/macros.odb $(call stamp,flow/scan.tcl) $(COMMON)
	$(OPENROAD) -log $(OUT)/scan.log flow/scan.tcl
$(OUT)/grid.odb: $(OUT)/scan.odb $(call stamp,flow/grid.tcl) $(COMMON)
	$(OPENROAD) -log $(OUT)/grid.log flow/grid.tcl
$(OUT)/global_place.odb: $(OUT)/grid.odb $(call stamp,flow/global_place.tcl) $(COMMON)
	$(OPENROAD) -log $(OUT)/global_place.log flow/global_place.tcl
$(OUT)/scan_stitch.odb: $(OUT)/global_place.odb $(call stamp,flow/scan_stitch.tcl) $(COMMON)
	$(OPENROAD) -log $(OUT)/scan_stitch.log flow/scan_stitch.tcl
$(OUT)/detail_place.odb: $(OUT)/scan_stitch.odb $(call stamp,flow/detail_place.tcl) $(COMMON)
	$(OPENROAD) -log $(OUT)/detail_place.log flow/detail_place.tcl
$(OUT)/repair.odb: $(OUT)/detail_place.odb $(call stamp,flow/repair.tcl) $(COMMON)
	$(OPENROAD) -log $(OUT)/repair.log flow/repair.tcl

# Clock tree, routing, finishing and GDS
include flow/backend.mk

# Floorplan and scan targets on a placed database (CHECKED: global_place, or repair)
CHECKED ?= repair
check: $(OUT)/$(CHECKED).odb
	CHECKED=$(CHECKED) $(OPENROAD) -log $(OUT)/check_$(CHECKED).log flow/check_targets.tcl

# Layout picture of the placed design
picture: $(OUT)/placed.png
$(OUT)/placed.png: $(OUT)/repair.odb $(call stamp,flow/picture.py flow/write_def.tcl)
	STAGE=repair $(OPENROAD) -log $(OUT)/write_def.log flow/write_def.tcl
	$(PYTHON_EXE) flow/picture.py $(OUT)/repair.def $@ $(PLATFORM_DIR)/lef/sg13g2_tech.lef \
	    $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(PLATFORM_DIR)/lef/sg13g2_io.lef $(PLATFORM_DIR)/lef/bondpad_70x70.lef \
	    $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)

# Layout picture of the routed chip
routed-picture: $(OUT)/routed.png
$(OUT)/routed.png: $(OUT)/final.def $(call stamp,flow/picture.py)
	$(PYTHON_EXE) flow/picture.py $(OUT)/final.def $@ $(PLATFORM_DIR)/lef/sg13g2_tech.lef \
	    $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(PLATFORM_DIR)/lef/sg13g2_io.lef $(PLATFORM_DIR)/lef/bondpad_70x70.lef \
	    $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)

clean-flow:
	rm -rf $(OUT)
