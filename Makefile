# beaumaris: flow and checks from the project's root

# The closing run's settings by default, so that a plain make signoff on a 15-core machine
# repeats it: the flow's results depend on the thread counts. CI sets its own.
JOBS ?= 12
THREADS ?= 8
ROUTE_THREADS ?= 12
N_FQ ?= 32
FLOW := $(MAKE) -f flow/Makefile THREADS=$(THREADS) ROUTE_THREADS=$(ROUTE_THREADS) N_FQ=$(N_FQ)

.PHONY: synth place check picture cts route finish gds vectors signoff test test-function test-xcheck test-iqm test-isolation test-flow test-early

synth place picture cts finish gds:
	$(FLOW) $@

route:
	$(FLOW) detail_route

# Bench vectors from the reference model (written to tests/cases)
vectors:
	python3 model/gen_vectors.py

# Protocol models (outside CI), the project's own measurements and the report excerpts
include model/Makefile
include scripts/measure.mk
include scripts/pads.mk
include scripts/reports.mk
include tests/xcheck/xcheck.mk
include tests/iqm/iqm.mk
include tests/isolation/isolation.mk
include flow/views.mk
include scripts/measure_reset_cases.mk

# Full sign-off from a clean checkout: the flow to GDS, then the chip's sign-off with its
# figures recorded in runs/signoff.csv, the project's measurements (the soft reset checks
# of the calendar RAMs and of the transmit side among them), the pad list and the
# hand-off views
SIGNOFF_OUT := build/signoff/beaumaris
SIGNOFF_JOBS ?= $(JOBS)

signoff:
	mkdir -p build
	$(FLOW) gds || { echo "the flow failed"; exit 1; }
	signoff run signoff/beaumaris.toml -j $(SIGNOFF_JOBS) --record --out $(SIGNOFF_OUT); \
	status=$$?; \
	$(MAKE) measure MEASURE_SPEF_DIR=$(SIGNOFF_OUT)/parasitics MEASURE_REPORT=$(SIGNOFF_OUT)/report.json \
	    MEASURE_CURRENT_DIR=$(SIGNOFF_OUT)/ir || status=1; \
	$(MAKE) measure-reset-cases MEASURE_SPEF_DIR=$(SIGNOFF_OUT)/parasitics || status=1; \
	$(MAKE) pad-list || status=1; \
	$(MAKE) views || status=1; \
	echo "make signoff: status $$status"; \
	exit $$status

check:
	$(FLOW) check CHECKED=repair

# CI: functional sign-off groups of the chip, the four-state reset check, the queue manager check, the core
# reset isolation check, the flow through placement with its targets, and the early sign-off of the placed database
test: test-function test-xcheck test-iqm test-isolation test-flow test-early

test-function:
	signoff run signoff/beaumaris.toml -j $(JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/ci-function

test-xcheck:
	$(MAKE) xcheck
	$(MAKE) xcheck-selftest

test-iqm:
	$(MAKE) iqm-check
	$(MAKE) iqm-check-selftest

test-isolation:
	$(MAKE) isolation-check
	$(MAKE) isolation-check-selftest

test-flow:
	$(FLOW) detail_place
	$(FLOW) check CHECKED=detail_place

test-early: test-flow
	signoff run signoff/beaumaris.toml -j $(JOBS) --early build/flow/detail_place.odb --out build/signoff/ci-early
