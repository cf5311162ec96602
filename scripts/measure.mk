# Measurements of the specification's targets that the sign-off command does not
# measure, run from the project's root: make measure, make measure-selftest

# Inputs: the final routed database and what the full run writes beside it
MEASURE_DB ?= build/flow/final.odb
MEASURE_LAYOUT ?= build/flow/final.gds
MEASURE_NETLIST ?= build/flow/final.v
MEASURE_CHAINS ?= build/flow/scan_chains.txt
# Sign-off's own outputs when given: parasitics/ (one CORNER.spef each), report.json, ir/
MEASURE_SPEF_DIR ?=
MEASURE_REPORT ?=
MEASURE_CURRENT_DIR ?=
MEASURE_OUT ?= build/measure
MEASURE_THREADS ?= 4

MEASURE_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
MEASURE_MODES := func:constraints/beaumaris_func.sdc shift:constraints/beaumaris_shift.sdc
MEASURE_OPENROAD := openroad -no_init -exit -threads $(MEASURE_THREADS)
MEASURE_TARGETS := measure-clock-tree measure-hold-share measure-utilisation measure-clock-slew \
    measure-current measure-tm2 measure-scan measure-shift-paths measure-reset-sync-paths

.PHONY: measure measure-selftest $(MEASURE_TARGETS)

# Every measurement runs, and the target fails if any of them failed
measure:
	@status=0; for target in $(MEASURE_TARGETS); do \
	    $(MAKE) --no-print-directory -f scripts/measure.mk $$target || status=1; \
	done; exit $$status

$(MEASURE_OUT) $(MEASURE_OUT)/selftest:
	mkdir -p $@

# A tool's log goes to a file and its MEASURE lines to the console; the status is the tool's
# (1: arguments are log name, environment and command)
measure_run = $(2) > $(MEASURE_OUT)/$(1).log 2>&1; code=$$?; grep '^MEASURE' $(MEASURE_OUT)/$(1).log; \
    grep -q '^MEASURE' $(MEASURE_OUT)/$(1).log || echo "MEASURE $(1) ERROR no figure (see $(MEASURE_OUT)/$(1).log)"; \
    [ $$code -eq 0 ] || status=1

# clk_core insertion delay and skew, one session per corner
measure-clock-tree: | $(MEASURE_OUT)
	@status=0; for corner in $(MEASURE_CORNERS); do \
	    $(call measure_run,clock_tree_$$corner,MEASURE_DB=$(MEASURE_DB) MEASURE_CORNER=$$corner \
	        MEASURE_SPEF=$(if $(MEASURE_SPEF_DIR),$(MEASURE_SPEF_DIR)/$$corner.spef) \
	        $(MEASURE_OPENROAD) scripts/clock_tree.tcl); \
	done; exit $$status

measure-hold-share: | $(MEASURE_OUT)
	@status=0; $(call measure_run,hold_share,MEASURE_DB=$(MEASURE_DB) $(MEASURE_OPENROAD) scripts/hold_share.tcl); \
	exit $$status

measure-utilisation: | $(MEASURE_OUT)
	@status=0; $(call measure_run,utilisation,MEASURE_DB=$(MEASURE_DB) MEASURE_REPORT=$(MEASURE_REPORT) \
	    $(MEASURE_OPENROAD) scripts/utilisation.tcl); \
	exit $$status

# Clock-pin slew at every corner and mode, when the SDC limits it
measure-clock-slew: | $(MEASURE_OUT)
	@status=0; for mode in $(MEASURE_MODES); do for corner in $(MEASURE_CORNERS); do \
	    $(call measure_run,clock_slew_$${mode%%:*}_$$corner,MEASURE_DB=$(MEASURE_DB) MEASURE_CORNER=$$corner \
	        MEASURE_MODE=$${mode%%:*} MEASURE_SDC=$${mode#*:} \
	        MEASURE_SPEF=$(if $(MEASURE_SPEF_DIR),$(MEASURE_SPEF_DIR)/$$corner.spef) \
	        $(MEASURE_OPENROAD) scripts/clock_slew.tcl); \
	done; done; exit $$status

measure-current: | $(MEASURE_OUT)
	@status=0; $(call measure_run,current_density,MEASURE_DB=$(MEASURE_DB) MEASURE_CURRENT_DIR=$(MEASURE_CURRENT_DIR) \
	    MEASURE_OUT=$(MEASURE_OUT) $(MEASURE_OPENROAD) scripts/current_density.tcl); \
	exit $$status

measure-tm2: | $(MEASURE_OUT)
	@status=0; $(call measure_run,topmetal2_spacing,$(PYTHON_EXE) scripts/topmetal2_spacing.py $(MEASURE_LAYOUT)); \
	exit $$status

measure-scan: | $(MEASURE_OUT)
	@status=0; $(call measure_run,scan_flush,tclsh scripts/scan_flush.tcl $(MEASURE_NETLIST) $(MEASURE_CHAINS) \
	    $(MEASURE_OUT)/scan); \
	exit $$status

# The shift-mode false path from the data inputs to D pins, shown on the netlist
measure-shift-paths: | $(MEASURE_OUT)
	@status=0; $(call measure_run,shift_paths,MEASURE_DB=$(MEASURE_DB) MEASURE_SDC=constraints/beaumaris_shift.sdc \
	    $(MEASURE_OPENROAD) scripts/shift_paths.tcl); \
	exit $$status

# The functional-mode false path from rst_n to the reset synchronisers, shown on the netlist
measure-reset-sync-paths: | $(MEASURE_OUT)
	@status=0; $(call measure_run,reset_sync_paths,MEASURE_DB=$(MEASURE_DB) MEASURE_SDC=constraints/beaumaris_func.sdc \
	    MEASURE_OUT=$(MEASURE_OUT) $(MEASURE_OPENROAD) scripts/reset_sync_paths.tcl); \
	exit $$status

# Self-test: each script on a bad input must fail with a limit broken (status 1) and
# say so in its MEASURE lines, or with an error (status 2) where the input lacks a figure.
# Bad inputs written by hand are in tests/cases; those that follow the measured
# design are made here, under $(MEASURE_OUT)/selftest. The shift-path case names
# test_mode as the scan enable, which drives no SCE pin, so no D pin is proved. The
# reset synchroniser case adds a reset group flop's pin to the false path from rst_n.
SELFTEST := $(MEASURE_OUT)/selftest
# (arguments: case name, expected status, pattern of the failing line, command)
expect_failure = $(4) > $(SELFTEST)/$(1).log 2>&1; code=$$?; grep '^MEASURE' $(SELFTEST)/$(1).log | sed 's/^/    /'; \
    if [ $$code -eq $(2) ] && grep -q '$(3)' $(SELFTEST)/$(1).log; then echo "SELFTEST $(1) failed as expected"; \
    else echo "SELFTEST $(1) did not fail as expected (status $$code)"; status=1; fi

measure-selftest: | $(SELFTEST)
	@status=0; \
	$(call expect_failure,clock_tree,1,^MEASURE clk_core_insertion_ns .* FAIL$$,MEASURE_DB=$(MEASURE_DB) \
	    MEASURE_CORNER=slow_1p08V_125C MEASURE_SDC=tests/cases/clock_tree_late.sdc $(MEASURE_OPENROAD) scripts/clock_tree.tcl); \
	$(call expect_failure,hold_share,1,^MEASURE hold_buffer_share_pct .* FAIL$$,MEASURE_DB=$(MEASURE_DB) \
	    HOLD_PREFIX= $(MEASURE_OPENROAD) scripts/hold_share.tcl); \
	$(call expect_failure,utilisation,2,^MEASURE utilisation_pct ERROR .*holds no utilisation_pct,MEASURE_DB=$(MEASURE_DB) \
	    MEASURE_REPORT=tests/cases/signoff_report_no_utilisation.json $(MEASURE_OPENROAD) scripts/utilisation.tcl); \
	$(call expect_failure,clock_slew,1,^MEASURE clock_slew_ns func slow_1p08V_125C clk_core .* FAIL,MEASURE_DB=$(MEASURE_DB) \
	    MEASURE_CORNER=slow_1p08V_125C MEASURE_MODE=func MEASURE_SDC=tests/cases/clock_slew_limit.sdc \
	    $(MEASURE_OPENROAD) scripts/clock_slew.tcl); \
	mkdir -p $(SELFTEST)/current; \
	[ -f $(MEASURE_OUT)/VDD.current.csv ] || $(MAKE) --no-print-directory -f scripts/measure.mk measure-current \
	    MEASURE_CURRENT_DIR= > /dev/null; \
	for net in VDD VSS; do \
	    awk -F, 'BEGIN { OFS = "," } NR > 1 { $$7 = $$7 * 1000 } { print }' $(MEASURE_OUT)/$$net.current.csv \
	        > $(SELFTEST)/current/$$net.current.csv; \
	done; \
	$(call expect_failure,current_density,1,^MEASURE current_density_worst_ratio .* FAIL$$,MEASURE_DB=$(MEASURE_DB) \
	    MEASURE_CURRENT_DIR=$(SELFTEST)/current $(MEASURE_OPENROAD) scripts/current_density.tcl); \
	$(call expect_failure,tm2,1,^MEASURE tm2_bR_faults 1 limit 0 FAIL$$,$(PYTHON_EXE) scripts/topmetal2_spacing.py \
	    tests/cases/tm2_close_straps.def); \
	awk '!/^ *#/ && NF == 4 && $$1 == 0 { $$2 = $$2 + 1 } { print }' $(MEASURE_CHAINS) > $(SELFTEST)/scan_chains_long.txt; \
	$(call expect_failure,scan,1,^MEASURE scan_chain_length 0 .* FAIL$$,tclsh scripts/scan_flush.tcl $(MEASURE_NETLIST) \
	    $(SELFTEST)/scan_chains_long.txt $(SELFTEST)/scan); \
	$(call expect_failure,shift_paths,1,^MEASURE shift_false_path_unproved [1-9][0-9]* limit 0 FAIL$$,MEASURE_DB=$(MEASURE_DB) \
	    MEASURE_SDC=constraints/beaumaris_shift.sdc MEASURE_SCAN_ENABLE=test_mode $(MEASURE_OPENROAD) scripts/shift_paths.tcl); \
	$(call expect_failure,reset_sync_paths,1,^MEASURE reset_sync_false_path_faults [1-9][0-9]* limit 0 FAIL$$,MEASURE_DB=$(MEASURE_DB) \
	    MEASURE_SDC=tests/cases/reset_sync_extra_pin.sdc MEASURE_OUT=$(SELFTEST) $(MEASURE_OPENROAD) scripts/reset_sync_paths.tcl); \
	exit $$status
