# Hand-off views of the chip for integration, from the flow's final database, run
# from the project's root: make views, make views-selftest

VIEWS_FLOW_DIR ?= build/flow
# Sign-off's parasitics (one CORNER.spef each); where they are missing, the views
# get the flow's own extraction
VIEWS_SPEF_DIR ?= build/signoff/beaumaris/parasitics
VIEWS_OUT ?= build/views
# The mode files as signed off: release 1.7's, or an ECO's patched copy
VIEWS_SDC_DIR ?= constraints
VIEWS_THREADS ?= 2

VIEWS_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEWS_MODES := func shift
VIEWS_CHECK := $(VIEWS_OUT)/check
VIEWS_DB := $(VIEWS_FLOW_DIR)/final.odb
VIEWS_OPENROAD := THREADS=$(VIEWS_THREADS) openroad -no_init -exit -threads $(VIEWS_THREADS)
VIEWS_STA := sta -no_init -exit -threads $(VIEWS_THREADS)

VIEWS_FILES := $(VIEWS_OUT)/beaumaris.gds $(VIEWS_OUT)/beaumaris.lef $(VIEWS_OUT)/beaumaris.v \
    $(VIEWS_OUT)/beaumaris_power.v \
    $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_OUT)/beaumaris_$(corner)_max.lib $(VIEWS_OUT)/beaumaris_$(corner)_min.lib \
        $(VIEWS_OUT)/beaumaris_$(corner).spef) \
    $(foreach mode,$(VIEWS_MODES),$(VIEWS_OUT)/beaumaris_$(mode).sdc)
VIEWS_READBACKS := $(VIEWS_CHECK)/lef.ok $(VIEWS_CHECK)/gds.ok $(VIEWS_CHECK)/netlist_power.ok \
    $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_CHECK)/liberty_$(corner).ok) \
    $(foreach mode,$(VIEWS_MODES),$(VIEWS_CHECK)/sdc_$(mode).ok)

.PHONY: views views-written views-selftest

# Every view is written and read back, each read-back even when another fails
# (make -k), and the target fails if any did; the summary lists the views and
# read-backs
views:
	@$(MAKE) --no-print-directory -k -f flow/views.mk views-written
views-written: $(VIEWS_FILES) $(VIEWS_READBACKS)
	@for view in $(VIEWS_FILES); do \
	    [ -s $$view ] && echo "VIEWS view $$view $$(du -h $$view | cut -f1)" || echo "VIEWS view $$view missing or empty"; \
	done
	@cat $(VIEWS_READBACKS)

$(VIEWS_OUT) $(VIEWS_CHECK):
	mkdir -p $@

# A view that is missing or empty stops the target
views_need = @for view in $(1); do [ -s $$view ] || { echo "VIEWS $$view missing or empty"; exit 1; }; done

# GDS as signed off, with seal ring and fill
$(VIEWS_OUT)/beaumaris.gds: $(VIEWS_FLOW_DIR)/final.gds | $(VIEWS_OUT)
	$(call views_need,$<)
	cp $< $@

# LEF, netlists, the netlist that holds the Liberty model and the masters' ports, for
# the read-backs
$(VIEWS_OUT)/beaumaris.lef $(VIEWS_OUT)/beaumaris.v $(VIEWS_OUT)/beaumaris_power.v $(VIEWS_CHECK)/beaumaris_model.v \
        $(VIEWS_CHECK)/cell_ports.v $(VIEWS_CHECK)/supply_pins.txt &: \
        $(VIEWS_DB) flow/views_physical.tcl scripts/views.tcl | $(VIEWS_CHECK)
	VIEWS_DB=$(VIEWS_DB) VIEWS_OUT=$(VIEWS_OUT) $(VIEWS_OPENROAD) -log $(VIEWS_CHECK)/physical.log flow/views_physical.tcl > /dev/null

# Parasitics: sign-off's where it has them, otherwise one extraction with the kit's
# rules at nominal, as the flow's ECO stage uses them, copied to every corner
$(VIEWS_CHECK)/extracted.spef: $(VIEWS_DB) flow/views_extract.tcl | $(VIEWS_CHECK)
	VIEWS_DB=$(VIEWS_DB) VIEWS_SPEF=$@ $(VIEWS_OPENROAD) -log $(VIEWS_CHECK)/extract.log flow/views_extract.tcl > /dev/null
$(VIEWS_OUT)/beaumaris_%.spef: $(VIEWS_DB) $(wildcard $(VIEWS_SPEF_DIR)/*.spef) | $(VIEWS_CHECK)
	@if [ -s $(VIEWS_SPEF_DIR)/$*.spef ]; then \
	    echo "VIEWS parasitics $*: sign-off's $(VIEWS_SPEF_DIR)/$*.spef"; \
	    cp $(VIEWS_SPEF_DIR)/$*.spef $@; \
	else \
	    echo "VIEWS parasitics $*: no sign-off parasitics in $(VIEWS_SPEF_DIR), the flow's extraction at nominal"; \
	    $(MAKE) --no-print-directory -f flow/views.mk $(VIEWS_CHECK)/extracted.spef VIEWS_FLOW_DIR=$(VIEWS_FLOW_DIR) \
	        VIEWS_OUT=$(VIEWS_OUT) VIEWS_THREADS=$(VIEWS_THREADS) && cp $(VIEWS_CHECK)/extracted.spef $@; \
	fi

# SDC by mode as signed off: each mode's file with the common file it sources put in
# its place, so that the view stands alone
$(VIEWS_OUT)/beaumaris_%.sdc: $(VIEWS_SDC_DIR)/beaumaris_%.sdc constraints/beaumaris_common.sdc | $(VIEWS_OUT)
	awk '/^source / { file = $$2; if ((getline line < file) <= 0) { print "cannot read " file > "/dev/stderr"; exit 1 } \
	    print line; while ((getline line < file) > 0) print line; close(file); next } { print }' $< > $@

# Liberty by corner, func mode, one session each, then widened where it reads above
# the flat design (flow/views_widen.tcl) into a pair: the max file for setup, the min
# file for hold
# The model is written from the func SDC without set_driving_cell: a driving cell on
# the clock ports would count its delay into every arc.
$(VIEWS_CHECK)/liberty_func.sdc: $(VIEWS_OUT)/beaumaris_func.sdc | $(VIEWS_CHECK)
	grep -v '^ *set_driving_cell' $< > $@
	@! grep -q set_driving_cell $@ || { echo "VIEWS $@ still holds set_driving_cell"; exit 1; }
# The widening reads the model as its read-back does, and a warning from the Liberty
# reader fails it too (arguments: the model, the widened max file, the log, the
# corner, the widened min file)
views_widen = VIEWS_MODEL=$(1) VIEWS_LIBERTY_MAX=$(2) VIEWS_LIBERTY_MIN=$(5) VIEWS_WRAPPER=$(VIEWS_CHECK)/beaumaris_model.v \
    VIEWS_SDC=$(VIEWS_CHECK)/liberty_func.sdc VIEWS_FIGURES=$(VIEWS_CHECK)/figures_$(4).txt \
    $(VIEWS_STA) flow/views_widen.tcl > $(3) 2>&1 && ! grep '\.lib line' $(3)
$(VIEWS_OUT)/beaumaris_%_max.lib $(VIEWS_OUT)/beaumaris_%_min.lib: $(VIEWS_DB) $(VIEWS_CHECK)/liberty_func.sdc $(VIEWS_OUT)/beaumaris_%.spef \
        $(VIEWS_CHECK)/beaumaris_model.v flow/views_liberty.tcl flow/views_widen.tcl flow/views_ports.tcl scripts/views.tcl
	@start=$$(date +%s); \
	VIEWS_DB=$(VIEWS_DB) VIEWS_CORNER=$* VIEWS_SDC=$(VIEWS_CHECK)/liberty_func.sdc VIEWS_SPEF=$(VIEWS_OUT)/beaumaris_$*.spef \
	    VIEWS_LIBERTY=$(VIEWS_CHECK)/model_$*.lib VIEWS_FIGURES=$(VIEWS_CHECK)/figures_$*.txt \
	    $(VIEWS_OPENROAD) -log $(VIEWS_CHECK)/liberty_$*.log flow/views_liberty.tcl > /dev/null \
	    || { echo "VIEWS liberty $* FAIL (see $(VIEWS_CHECK)/liberty_$*.log)"; rm -f $(VIEWS_OUT)/beaumaris_$*_m??.lib; exit 1; }; \
	echo "VIEWS liberty $* written in $$(( $$(date +%s) - start )) s"
	@! grep -E '^(\[)?(WARNING|ERROR|Warning|Error)' $(VIEWS_CHECK)/liberty_$*.log | grep -i spef \
	    || { echo "VIEWS parasitics $* read with warnings"; rm -f $(VIEWS_OUT)/beaumaris_$*_m??.lib; exit 1; }
	@$(call views_widen,$(VIEWS_CHECK)/model_$*.lib,$(VIEWS_OUT)/beaumaris_$*_max.lib,$(VIEWS_CHECK)/widen_$*.log,$*,$(VIEWS_OUT)/beaumaris_$*_min.lib); \
	code=$$?; grep '^VIEWS widen' $(VIEWS_CHECK)/widen_$*.log; \
	[ $$code -eq 0 ] || { echo "VIEWS widen $* FAIL (status $$code, see $(VIEWS_CHECK)/widen_$*.log)"; \
	    rm -f $(VIEWS_OUT)/beaumaris_$*_m??.lib; exit 1; }

# The tool's model before the widening, written with the Liberty
$(VIEWS_CHECK)/model_%.lib: $(VIEWS_OUT)/beaumaris_%_max.lib
	$(call views_need,$@)

# Read-backs
# Each read-back is a command of its own, used here and by the self-test (arguments:
# the view, then the log; the status is the tool's). A read-back writes its .ok file
# only when it passes, so make stops at the first failure and runs it again next time.
views_check_lef = VIEWS_DB=$(VIEWS_DB) VIEWS_LEF=$(1) $(VIEWS_OPENROAD) flow/views_check_lef.tcl > $(2) 2>&1
views_check_gds = klayout -b -r flow/views_check_gds.py -rd gds_path=$(1) -rd lef_path=$(VIEWS_OUT)/beaumaris.lef > $(2) 2>&1
# Every cell reaches VDD through one of the masters' power pins and VSS through a
# ground pin (supply pin names from the masters, in supply_pins.txt)
views_check_netlist = power=$$(awk '$$1 == "POWER" { print $$2 }' $(VIEWS_CHECK)/supply_pins.txt); \
    ground=$$(awk '$$1 == "GROUND" { print $$2 }' $(VIEWS_CHECK)/supply_pins.txt); \
    yosys -p "read_verilog -lib $(VIEWS_CHECK)/cell_ports.v; read_verilog $(1); hierarchy -check -top beaumaris; \
        select -count t:*; select -assert-min 1 t:*; select -assert-none t:* w:VDD %x:+[$$power] t:* %i %d; \
        select -assert-none t:* w:VSS %x:+[$$ground] t:* %i %d" > $(2) 2>&1 \
    && echo "VIEWS netlist $(notdir $(1)) read-back PASS: $$(grep -o '[0-9]* objects' $(2) | head -1 | cut -d' ' -f1) cells, every one on VDD and VSS" >> $(2)
# A warning from the Liberty reader fails the read-back too (1: the max file, 3: the
# corner, 4: the min file)
views_check_liberty = VIEWS_LIBERTY_MAX=$(1) VIEWS_LIBERTY_MIN=$(4) VIEWS_WRAPPER=$(VIEWS_CHECK)/beaumaris_model.v \
    VIEWS_SDC=$(VIEWS_CHECK)/liberty_func.sdc VIEWS_FIGURES=$(VIEWS_CHECK)/figures_$(3).txt \
    VIEWS_REPORT=$(basename $(2)).rpt $(VIEWS_STA) flow/views_check_liberty.tcl > $(2) 2>&1 \
    && ! grep '\.lib line' $(2)
# Port figures of one SDC on the netlist with the slow parasitics (3: figures file, 4: SPEF)
views_check_sdc = VIEWS_NETLIST=$(VIEWS_OUT)/beaumaris.v VIEWS_SDC=$(1) VIEWS_SPEF=$(4) VIEWS_FIGURES=$(3) \
    $(VIEWS_STA) flow/views_check_sdc.tcl > $(2) 2>&1
# (arguments: name, check, view, log, and the check's further arguments)
views_readback = $(call views_check_$(2),$(3),$(4),$(5),$(6),$(7)); code=$$?; grep '^VIEWS' $(4); \
    [ $$code -eq 0 ] || { echo "VIEWS $(1) read-back FAIL (status $$code, see $(4))"; exit 1; }

$(VIEWS_CHECK)/lef.ok: $(VIEWS_OUT)/beaumaris.lef $(VIEWS_DB) flow/views_check_lef.tcl
	@$(call views_readback,lef,lef,$<,$(VIEWS_CHECK)/check_lef.log); grep '^VIEWS lef' $(VIEWS_CHECK)/check_lef.log > $@

$(VIEWS_CHECK)/gds.ok: $(VIEWS_OUT)/beaumaris.gds $(VIEWS_OUT)/beaumaris.lef flow/views_check_gds.py
	@$(call views_readback,gds,gds,$<,$(VIEWS_CHECK)/check_gds.log); grep '^VIEWS gds' $(VIEWS_CHECK)/check_gds.log > $@

# The netlist with supply pins against the masters' ports; the one without them is
# read with each SDC below
$(VIEWS_CHECK)/netlist_power.ok: $(VIEWS_OUT)/beaumaris_power.v $(VIEWS_CHECK)/cell_ports.v
	@$(call views_readback,netlist,netlist,$<,$(VIEWS_CHECK)/check_netlist_power.log); \
	grep '^VIEWS netlist' $(VIEWS_CHECK)/check_netlist_power.log > $@

# The model in a netlist of its own, with the func SDC, against the flat design's figures
$(VIEWS_CHECK)/liberty_%.ok: $(VIEWS_OUT)/beaumaris_%_max.lib $(VIEWS_OUT)/beaumaris_%_min.lib $(VIEWS_CHECK)/beaumaris_model.v $(VIEWS_CHECK)/liberty_func.sdc \
        flow/views_check_liberty.tcl flow/views_ports.tcl
	@$(call views_readback,liberty $*,liberty,$<,$(VIEWS_CHECK)/check_liberty_$*.log,$*,$(VIEWS_OUT)/beaumaris_$*_min.lib); \
	grep '^VIEWS liberty' $(VIEWS_CHECK)/check_liberty_$*.log | tail -1 > $@

# Each SDC view with the netlist and the slow parasitics, port by port against the
# constraints as the sign-off reads them (the mode's file in VIEWS_SDC_DIR)
VIEWS_SDC_SPEF := $(VIEWS_OUT)/beaumaris_slow_1p08V_125C.spef
$(VIEWS_CHECK)/sdc_%_signoff.txt: $(VIEWS_SDC_DIR)/beaumaris_%.sdc constraints/beaumaris_common.sdc $(VIEWS_OUT)/beaumaris.v \
        $(VIEWS_SDC_SPEF) flow/views_check_sdc.tcl flow/views_ports.tcl
	@$(call views_readback,sdc $* (sign-off constraints),sdc,$<,$(VIEWS_CHECK)/check_sdc_$*_signoff.log,$@,$(VIEWS_SDC_SPEF))
$(VIEWS_CHECK)/sdc_%.ok: $(VIEWS_OUT)/beaumaris_%.sdc $(VIEWS_CHECK)/sdc_%_signoff.txt
	@$(call views_readback,sdc $*,sdc,$<,$(VIEWS_CHECK)/check_sdc_$*.log,$(VIEWS_CHECK)/sdc_$*_view.txt,$(VIEWS_SDC_SPEF)); \
	if cmp -s $(VIEWS_CHECK)/sdc_$*_signoff.txt $(VIEWS_CHECK)/sdc_$*_view.txt; then \
	    echo "VIEWS sdc $* read-back PASS: $$(wc -l < $(VIEWS_CHECK)/sdc_$*_view.txt) port figures as signed off" | tee $@; \
	else \
	    echo "VIEWS sdc $* read-back FAIL: port figures differ from the sign-off constraints"; \
	    diff $(VIEWS_CHECK)/sdc_$*_signoff.txt $(VIEWS_CHECK)/sdc_$*_view.txt | head -5; exit 1; \
	fi

# Self-test: each read-back on a bad view must fail
# The bad views are made from the good ones under $(VIEWS_SELFTEST): empty, cut to
# half their length, or missing. The fast corner's Liberty is also compared with the
# slow corner's figures, where a faster model must read as optimistic, the widening
# must fail on a model cut in half, and the SDC cut in half is compared as the views
# target does.
VIEWS_SELFTEST := $(VIEWS_OUT)/selftest
# (arguments: case name, check, bad view, further arguments of the check)
views_expect_failure = $(call views_check_$(2),$(3),$(VIEWS_SELFTEST)/$(1).log,$(4),$(5),$(6)); code=$$?; \
    grep -h '^VIEWS\|Error\|ERROR' $(VIEWS_SELFTEST)/$(1).log | head -2 | sed 's/^/    /'; \
    if [ $$code -ne 0 ]; then echo "SELFTEST $(1) failed as expected (status $$code)"; \
    else echo "SELFTEST $(1) did not fail"; status=1; fi
views_half = head -c $$(( $$(wc -c < $(1)) / 2 )) $(1) > $(2)

# It needs the views and the figures they are compared with, not their read-backs' passing.
views-selftest: $(VIEWS_FILES) $(VIEWS_CHECK)/beaumaris_model.v $(foreach mode,$(VIEWS_MODES),$(VIEWS_CHECK)/sdc_$(mode)_signoff.txt) \
        $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_CHECK)/model_$(corner).lib)
	@mkdir -p $(VIEWS_SELFTEST); status=0; \
	: > $(VIEWS_SELFTEST)/empty.lef; \
	$(call views_expect_failure,lef_empty,lef,$(VIEWS_SELFTEST)/empty.lef); \
	$(call views_half,$(VIEWS_OUT)/beaumaris.lef,$(VIEWS_SELFTEST)/half.lef); \
	$(call views_expect_failure,lef_half,lef,$(VIEWS_SELFTEST)/half.lef); \
	$(call views_expect_failure,lef_missing,lef,$(VIEWS_SELFTEST)/missing.lef); \
	: > $(VIEWS_SELFTEST)/empty.gds; \
	$(call views_expect_failure,gds_empty,gds,$(VIEWS_SELFTEST)/empty.gds); \
	$(call views_half,$(VIEWS_OUT)/beaumaris.gds,$(VIEWS_SELFTEST)/half.gds); \
	$(call views_expect_failure,gds_half,gds,$(VIEWS_SELFTEST)/half.gds); \
	$(call views_half,$(VIEWS_OUT)/beaumaris_power.v,$(VIEWS_SELFTEST)/half_power.v); \
	$(call views_expect_failure,netlist_half,netlist,$(VIEWS_SELFTEST)/half_power.v); \
	for corner in $(VIEWS_CORNERS); do \
	    : > $(VIEWS_SELFTEST)/empty_$${corner}_max.lib; \
	    $(call views_expect_failure,liberty_empty_max_$$corner,liberty,$(VIEWS_SELFTEST)/empty_$${corner}_max.lib,$$corner,$(VIEWS_OUT)/beaumaris_$${corner}_min.lib); \
	    $(call views_half,$(VIEWS_OUT)/beaumaris_$${corner}_min.lib,$(VIEWS_SELFTEST)/half_$${corner}_min.lib); \
	    $(call views_expect_failure,liberty_half_min_$$corner,liberty,$(VIEWS_OUT)/beaumaris_$${corner}_max.lib,$$corner,$(VIEWS_SELFTEST)/half_$${corner}_min.lib); \
	done; \
	$(call views_expect_failure,liberty_fast_as_slow,liberty,$(VIEWS_OUT)/beaumaris_fast_1p32V_m40C_max.lib,slow_1p08V_125C,$(VIEWS_OUT)/beaumaris_fast_1p32V_m40C_min.lib); \
	for corner in $(VIEWS_CORNERS); do \
	    $(call views_half,$(VIEWS_CHECK)/model_$$corner.lib,$(VIEWS_SELFTEST)/half_model_$$corner.lib); \
	    $(call views_widen,$(VIEWS_SELFTEST)/half_model_$$corner.lib,$(VIEWS_SELFTEST)/widened_half_$${corner}_max.lib,$(VIEWS_SELFTEST)/widen_half_$$corner.log,$$corner,$(VIEWS_SELFTEST)/widened_half_$${corner}_min.lib); \
	    code=$$?; grep -h '^VIEWS\|Error' $(VIEWS_SELFTEST)/widen_half_$$corner.log | head -2 | sed 's/^/    /'; \
	    if [ $$code -ne 0 ]; then echo "SELFTEST widen_half_$$corner failed as expected (status $$code)"; \
	    else echo "SELFTEST widen_half_$$corner did not fail"; status=1; fi; \
	done; \
	for mode in $(VIEWS_MODES); do \
	    : > $(VIEWS_SELFTEST)/empty_$$mode.sdc; \
	    $(call views_expect_failure,sdc_empty_$$mode,sdc,$(VIEWS_SELFTEST)/empty_$$mode.sdc,$(VIEWS_SELFTEST)/sdc_empty_$$mode.txt,$(VIEWS_SDC_SPEF)); \
	    $(call views_half,$(VIEWS_OUT)/beaumaris_$$mode.sdc,$(VIEWS_SELFTEST)/half_$$mode.sdc); \
	    $(call views_check_sdc,$(VIEWS_SELFTEST)/half_$$mode.sdc,$(VIEWS_SELFTEST)/sdc_half_$$mode.log,$(VIEWS_SELFTEST)/sdc_half_$$mode.txt,$(VIEWS_SDC_SPEF)); \
	    if [ $$? -ne 0 ] || ! cmp -s $(VIEWS_SELFTEST)/sdc_half_$$mode.txt $(VIEWS_CHECK)/sdc_$${mode}_signoff.txt; then \
	        echo "SELFTEST sdc_half_$$mode failed as expected"; else echo "SELFTEST sdc_half_$$mode did not fail"; status=1; fi; \
	done; \
	$(call views_half,$(VIEWS_SDC_SPEF),$(VIEWS_SELFTEST)/half.spef); \
	$(call views_expect_failure,spef_half,sdc,$(VIEWS_OUT)/beaumaris_func.sdc,$(VIEWS_SELFTEST)/spef_half.txt,$(VIEWS_SELFTEST)/half.spef); \
	exit $$status
