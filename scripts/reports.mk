# Report excerpts of the final run, written as text under runs/final:
# make reports RUN="R4/S4 at 0f2262a", and make reports-selftest

# Inputs: the flow's folder, the sign-off command's output and the project's measurements
REPORTS_FLOW ?= build/flow
REPORTS_SIGNOFF ?= build/signoff/beaumaris
REPORTS_MEASURE ?= build/measure
REPORTS_OUT ?= runs/final
REPORTS_WORK ?= build/reports
REPORTS_THREADS ?= 2
REPORTS_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
# The run that made the inputs, named in every excerpt; the commit is this checkout's
RUN ?=
REPORTS_COMMIT ?= $(shell git rev-parse --short HEAD)$(shell git diff --quiet HEAD -- scripts 2>/dev/null || echo ' with uncommitted script changes')
REPORTS_EXCERPTS := clock timing grid area

.PHONY: reports reports-selftest

# Every excerpt is tried, and the target fails if any input or section is missing
reports:
	@[ -n "$(RUN)" ] || { echo 'REPORT ERROR RUN is empty: name the run, e.g. RUN="R4/S4 at 0f2262a"'; exit 2; }
	@mkdir -p $(REPORTS_OUT) $(REPORTS_WORK)
	@status=0; rm -f $(REPORTS_WORK)/database.log; \
	REPORT_DB=$(REPORTS_FLOW)/final.odb openroad -no_init -exit -threads $(REPORTS_THREADS) scripts/report_database.tcl \
	    > $(REPORTS_WORK)/database.log 2>&1 || status=1; \
	grep '^REPORT ERROR' $(REPORTS_WORK)/database.log; \
	grep -q '^REPORT ' $(REPORTS_WORK)/database.log || { echo "REPORT ERROR no figure from the database (see $(REPORTS_WORK)/database.log)"; status=1; }; \
	for excerpt in $(REPORTS_EXCERPTS); do \
	    $(REPORTS_PYTHON) scripts/report_excerpts.py $$excerpt --run "$(RUN)" --commit "$(REPORTS_COMMIT)" --flow $(REPORTS_FLOW) \
	        --signoff $(REPORTS_SIGNOFF) --measure $(REPORTS_MEASURE) --work $(REPORTS_WORK) --out $(REPORTS_OUT) || status=1; \
	done; exit $$status

# Self-test: the target must fail, and write no clock excerpt, when a clock-tree log lacks
# its skew line (tests/cases) and when the sign-off folder is empty
REPORTS_SELFTEST := $(REPORTS_WORK)/selftest
reports-selftest:
	@status=0; rm -rf $(REPORTS_SELFTEST); mkdir -p $(REPORTS_SELFTEST)/measure $(REPORTS_SELFTEST)/signoff; \
	cp $(REPORTS_MEASURE)/*.log $(REPORTS_SELFTEST)/measure/; \
	cp tests/cases/reports_clock_tree_no_skew.log $(REPORTS_SELFTEST)/measure/clock_tree_slow_1p08V_125C.log; \
	for case in no_skew_line:measure:'^REPORT clock ERROR .*clock_tree_slow_1p08V_125C.log has no section clk_core_skew_ns' \
	    empty_signoff:signoff:'^REPORT clock ERROR input missing: .*/report.json'; do \
	    name=$${case%%:*}; rest=$${case#*:}; input=$${rest%%:*}; pattern=$${rest#*:}; \
	    if [ $$input = measure ]; then inputs="REPORTS_MEASURE=$(REPORTS_SELFTEST)/measure"; \
	    else inputs="REPORTS_SIGNOFF=$(REPORTS_SELFTEST)/signoff"; fi; \
	    $(MAKE) --no-print-directory reports RUN=selftest $$inputs REPORTS_OUT=$(REPORTS_SELFTEST)/$$name \
	        REPORTS_WORK=$(REPORTS_SELFTEST)/work_$$name > $(REPORTS_SELFTEST)/$$name.log 2>&1; code=$$?; \
	    grep '^REPORT' $(REPORTS_SELFTEST)/$$name.log | grep ERROR | sed 's/^/    /'; \
	    if [ $$code -ne 0 ] && grep -q "$$pattern" $(REPORTS_SELFTEST)/$$name.log && [ ! -e $(REPORTS_SELFTEST)/$$name/clock.txt ]; then \
	        echo "SELFTEST reports $$name failed as expected"; \
	    else echo "SELFTEST reports $$name did not fail as expected (status $$code)"; status=1; fi; \
	done; exit $$status
