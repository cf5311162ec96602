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
# The run that made the inputs, and this checkout's commit, named in the fill report
MEASURE_RUN ?=
MEASURE_COMMIT ?= $(shell git rev-parse --short HEAD)$(shell [ -z "$$(git status --porcelain -- scripts 2>/dev/null)" ] || echo ' with uncommitted script changes')

MEASURE_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
# The func constraints: release 1.7's by default; an ECO passes its own
MEASURE_FUNC_SDC ?= constraints/beaumaris_func.sdc
MEASURE_MODES := func:$(MEASURE_FUNC_SDC) shift:constraints/beaumaris_shift.sdc
MEASURE_OPENROAD := openroad -no_init -exit -threads $(MEASURE_THREADS)
MEASURE_TARGETS := measure-clock-tree measure-hold-share measure-utilisation measure-clock-slew \
    measure-current measure-tm2 measure-scan measure-shift-paths measure-reset-sync-paths measure-reset-assert \
    measure-fill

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
	@status=0; $(call measure_run,reset_sync_paths,MEASURE_DB=$(MEASURE_DB) MEASURE_SDC=$(MEASURE_FUNC_SDC) \
	    MEASURE_OUT=$(MEASURE_OUT) $(MEASURE_OPENROAD) scripts/reset_sync_paths.tcl); \
	exit $$status

# Slack and net capacitance without and with the metal fill in the extraction
# The GDS's fill squares go into a copy of the database as shapes of the core ground
# net, both layouts are extracted as the sign-off extracts, and each is timed in both
# modes at the three corners, one thread per timing session. The recipe ends with
# status 2 when a step gives no figure and 1 when a slack with fill is under the
# limit (make itself then reports Error 2 or Error 1).
FILL_OUT := $(MEASURE_OUT)/fill
FILL_SESSIONS := $(foreach state,unfilled filled,$(foreach mode,$(MEASURE_MODES),$(foreach corner,$(MEASURE_CORNERS),$(state):$(mode):$(corner))))
measure_fill_timing = MEASURE_DB=$(MEASURE_DB) MEASURE_CORNER=$$corner MEASURE_MODE=$$mode MEASURE_SDC=$$sdc \
    MEASURE_PARASITICS=$(1)/$${state}_$$corner.spef MEASURE_SLACKS=$(1)/slacks_$${state}_$${mode}_$$corner.tsv \
    openroad -no_init -exit -threads 1 scripts/fill_timing.tcl > $(1)/timing_$${state}_$${mode}_$$corner.log 2>&1

measure-fill: | $(MEASURE_OUT)
	@mkdir -p $(FILL_OUT); started=$$(date +%s); \
	$(PYTHON_EXE) scripts/fill_parasitics.py $(MEASURE_LAYOUT) $(FILL_OUT)/fill_boxes.txt > $(FILL_OUT)/fill_boxes.log 2>&1; \
	code=$$?; grep '^MEASURE' $(FILL_OUT)/fill_boxes.log; [ $$code -eq 0 ] || exit 2; \
	MEASURE_DB=$(MEASURE_DB) MEASURE_FILL_BOXES=$(FILL_OUT)/fill_boxes.txt MEASURE_OUT=$(FILL_OUT) \
	    $(MEASURE_OPENROAD) scripts/fill_extract.tcl > $(FILL_OUT)/extract.log 2>&1; \
	code=$$?; grep '^MEASURE' $(FILL_OUT)/extract.log; [ $$code -eq 0 ] || exit 2; \
	rm -f $(FILL_OUT)/slacks_*.tsv; \
	echo $(FILL_SESSIONS) | tr ' ' '\n' | tr ':' ' ' | xargs -P $(MEASURE_THREADS) -L 1 sh -c \
	    'state=$$0 mode=$$1 sdc=$$2 corner=$$3; $(call measure_fill_timing,$(FILL_OUT))'; \
	grep -h '^MEASURE' $(FILL_OUT)/timing_*.log; \
	$(PYTHON_EXE) scripts/fill_compare.py $(FILL_OUT) $(FILL_OUT)/fill_effect.rpt --run "$(if $(MEASURE_RUN),$(MEASURE_RUN),not named)" \
	    --commit "$(MEASURE_COMMIT)" --inputs "$(MEASURE_DB), $(MEASURE_LAYOUT)"; code=$$?; \
	echo "MEASURE fill_run_s $$(( $$(date +%s) - started )) report $(FILL_OUT)/fill_effect.rpt"; exit $$code

# Asserting edge of each soft reset and lost clock against the registers it leaves
# running, one session per corner
measure-reset-assert: | $(MEASURE_OUT)
	@status=0; for corner in $(MEASURE_CORNERS); do \
	    $(call measure_run,reset_assert_$$corner,MEASURE_DB=$(MEASURE_DB) MEASURE_CORNER=$$corner \
	        MEASURE_SPEF=$(if $(MEASURE_SPEF_DIR),$(MEASURE_SPEF_DIR)/$$corner.spef) \
	        $(MEASURE_OPENROAD) scripts/reset_assert_spread.tcl); \
	done; exit $$status

# Self-test: each script on a bad input must fail with a limit broken (status 1) and
# say so in its MEASURE lines, or with an error (status 2) where the input lacks a figure.
# Bad inputs written by hand are in tests/cases; those that follow the measured
# design are made here, under $(MEASURE_OUT)/selftest. The shift-path case names
# test_mode as the scan enable, which drives no SCE pin, so no D pin is proved. The
# reset synchroniser case adds a reset group flop's pin to the false path from rst_n. The
# reset assertion case triples every late delay, so the core soft reset's edge reaches the
# SRAM enables after the next clock edge.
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
	$(PYTHON_EXE) -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
	    layout.clear_layer(layout.find_layer(30, 22)); layout.write(sys.argv[2])' $(MEASURE_LAYOUT) $(SELFTEST)/fill_no_metal3.gds; \
	$(call expect_failure,fill_empty_layer,2,^MEASURE fill_shapes ERROR no fill shapes on Metal3$$,$(PYTHON_EXE) \
	    scripts/fill_parasitics.py $(SELFTEST)/fill_no_metal3.gds $(SELFTEST)/fill_boxes.txt); \
	[ -f $(FILL_OUT)/slacks_filled_shift_fast_1p32V_m40C.tsv ] || $(MAKE) --no-print-directory -f scripts/measure.mk \
	    measure-fill > /dev/null; \
	$(call expect_failure,fill_slack_limit,1,^MEASURE fill_worst_slack_ns .* limit 20 FAIL$$,MEASURE_FILL_SLACK_LIMIT=20 \
	    $(PYTHON_EXE) scripts/fill_compare.py $(FILL_OUT) $(SELFTEST)/fill_effect.rpt); \
	mkdir -p $(SELFTEST)/fill; \
	for file in $(FILL_OUT)/slacks_*.tsv; do grep -v '^hold' $$file > $(SELFTEST)/fill/$${file##*/}; done; \
	ln -sf $(abspath $(FILL_OUT))/unfilled.spef $(abspath $(FILL_OUT))/filled.spef $(SELFTEST)/fill/; \
	$(call expect_failure,fill_no_hold,2,^MEASURE fill_effect ERROR .* has no hold section$$,$(PYTHON_EXE) \
	    scripts/fill_compare.py $(SELFTEST)/fill $(SELFTEST)/fill/fill_effect.rpt); \
	$(call expect_failure,reset_assert,1,^MEASURE reset_assert_one_period typ_1p20V_25C u_core.u_regs.soft_reset.0. .* FAIL$$,MEASURE_DB=$(MEASURE_DB) \
	    MEASURE_CORNER=typ_1p20V_25C MEASURE_SDC=tests/cases/reset_assert_late.sdc \
	    MEASURE_SPEF=$(if $(MEASURE_SPEF_DIR),$(MEASURE_SPEF_DIR)/typ_1p20V_25C.spef) \
	    $(MEASURE_OPENROAD) scripts/reset_assert_spread.tcl); \
	exit $$status
