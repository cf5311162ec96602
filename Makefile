# beaumaris: flow and checks from the project's root

JOBS ?= 4
THREADS ?= 4
N_FQ ?= 32
FLOW := $(MAKE) -f flow/Makefile THREADS=$(THREADS) N_FQ=$(N_FQ)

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
include eco/eco.mk

# Full sign-off from a clean checkout: the flow to GDS, the sign-off command with
# its figures recorded in runs/signoff.csv, then the measurements that it does
# not make and the pad list, on the final database, and the hand-off views
SIGNOFF_OUT := build/signoff/beaumaris
signoff:
	$(FLOW) gds
	signoff run signoff/beaumaris.toml -j $(JOBS) --record --out $(SIGNOFF_OUT); \
	status=$$?; \
	$(MAKE) measure MEASURE_SPEF_DIR=$(SIGNOFF_OUT)/parasitics MEASURE_REPORT=$(SIGNOFF_OUT)/report.json \
	    MEASURE_CURRENT_DIR=$(SIGNOFF_OUT)/ir || status=1; \
	$(MAKE) pad-list || status=1; \
	$(MAKE) views VIEWS_SPEF_DIR=$(SIGNOFF_OUT)/parasitics || status=1; \
	exit $$status

check:
	$(FLOW) check CHECKED=repair

# CI: functional sign-off groups, the four-state reset check, the queue manager check, the core reset
# isolation check, the flow through placement with its targets, and the early sign-off of the placed database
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
