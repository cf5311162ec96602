# beaumaris: flow and checks from the project's root

# Release 1.7's settings (run R18) by default, so that a plain make signoff on a 15-core
# machine repeats it: the flow's results depend on the thread counts, and the sign-off's
# jobs are split between the chip's and the ECO's runs. CI sets its own.
JOBS ?= 12
THREADS ?= 8
ROUTE_THREADS ?= 12
N_FQ ?= 32
FLOW := $(MAKE) -f flow/Makefile THREADS=$(THREADS) ROUTE_THREADS=$(ROUTE_THREADS) N_FQ=$(N_FQ)

.PHONY: synth place check picture cts route finish gds vectors signoff test test-function test-eco-function test-xcheck test-iqm test-isolation test-flow test-early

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

# Full sign-off from a clean checkout: release 1.7's flow to GDS, then two branches side
# by side with the jobs split between them: the chip's sign-off with its figures recorded
# in runs/signoff.csv, its measurements and the pad list; and ECO 1 on the chip's final
# database, its sign-off, its measurements, its pad list and the hand-off views, which
# are the ECO's (the chip handed over). The ECO's patched copy and synthesis need no
# layout and run beside the flow.
SIGNOFF_OUT := build/signoff/beaumaris
ECO_SIGNOFF_OUT := build/signoff/beaumaris_eco1
# Sign-off jobs of each branch while both run
SIGNOFF_JOBS ?= $(shell echo $$(( ($(JOBS) + 1) / 2 )))

signoff:
	mkdir -p build
	$(MAKE) eco-synth > build/eco_synth.log 2>&1 & synth=$$!; \
	$(FLOW) gds; flow=$$?; \
	wait $$synth; synth_status=$$?; \
	[ $$flow -eq 0 ] || { echo "release 1.7's flow failed"; exit 1; }; \
	[ $$synth_status -eq 0 ] || echo "ECO synthesis failed (build/eco_synth.log)"; \
	$(MAKE) signoff-chip > build/signoff_chip.log 2>&1 & chip=$$!; \
	$(MAKE) signoff-eco > build/signoff_eco.log 2>&1 & eco=$$!; \
	wait $$chip; chip_status=$$?; wait $$eco; eco_status=$$?; \
	grep -h '^SIGNOFF\|^MEASURE.*FAIL\|^PAD_LIST differences\|^VIEWS.*missing' build/signoff_chip.log build/signoff_eco.log; \
	echo "chip branch status $$chip_status (build/signoff_chip.log), ECO branch status $$eco_status (build/signoff_eco.log)"; \
	[ $$chip_status -eq 0 ] && [ $$eco_status -eq 0 ]

.PHONY: signoff-chip signoff-eco

# The chip: release 1.7's database
signoff-chip:
	signoff run signoff/beaumaris.toml -j $(SIGNOFF_JOBS) --record --out $(SIGNOFF_OUT); \
	status=$$?; \
	$(MAKE) measure MEASURE_SPEF_DIR=$(SIGNOFF_OUT)/parasitics MEASURE_REPORT=$(SIGNOFF_OUT)/report.json \
	    MEASURE_CURRENT_DIR=$(SIGNOFF_OUT)/ir || status=1; \
	$(MAKE) pad-list || status=1; \
	exit $$status

# ECO 1: the ECO stages to GDS, its sign-off, the same measurements with the ECO's own
# reset checks, the pad list and the hand-off views
signoff-eco:
	$(MAKE) eco-gds || exit 1; \
	signoff run signoff/beaumaris_eco1.toml -j $(SIGNOFF_JOBS) --record --out $(ECO_SIGNOFF_OUT); \
	status=$$?; \
	$(MAKE) measure $(ECO_MEASURE_VARS) MEASURE_SPEF_DIR=$(ECO_SIGNOFF_OUT)/parasitics \
	    MEASURE_REPORT=$(ECO_SIGNOFF_OUT)/report.json MEASURE_CURRENT_DIR=$(ECO_SIGNOFF_OUT)/ir || status=1; \
	$(MAKE) measure-eco $(ECO_MEASURE_VARS) MEASURE_SPEF_DIR=$(ECO_SIGNOFF_OUT)/parasitics || status=1; \
	$(MAKE) pad-list PAD_LIST_DEF=$(ECO_OUT)/final.def || status=1; \
	$(MAKE) views VIEWS_FLOW_DIR=$(ECO_OUT) VIEWS_SPEF_DIR=$(ECO_SIGNOFF_OUT)/parasitics \
	    VIEWS_SDC_DIR=$(ECO_SRC)/constraints || status=1; \
	exit $$status

check:
	$(FLOW) check CHECKED=repair

# CI: functional sign-off groups of the chip and of its ECO, the four-state reset check, the queue manager check, the core reset
# isolation check, the flow through placement with its targets, and the early sign-off of the placed database
test: test-function test-eco-function test-xcheck test-iqm test-isolation test-flow test-early

test-function:
	signoff run signoff/beaumaris.toml -j $(JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/ci-function

# The ECO's functional groups on its patched copy (release 1.7's RTL and bench with eco/*.patch),
# after the edit list generator's unit tests
test-eco-function: eco-src
	python3 eco/eco_diff_test.py
	signoff run signoff/beaumaris_eco1.toml -j $(JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/ci-eco-function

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
