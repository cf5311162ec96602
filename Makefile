# beaumaris: flow and checks from the project's root

JOBS ?= 4
THREADS ?= 4
N_FQ ?= 32
FLOW := $(MAKE) -f flow/Makefile THREADS=$(THREADS) N_FQ=$(N_FQ)

.PHONY: synth place check picture test test-function test-flow test-early

synth place picture:
	$(FLOW) $@

check:
	$(FLOW) check CHECKED=repair

# CI: functional sign-off groups, the flow through placement with its targets,
# and the early sign-off of the placed database
test: test-function test-flow test-early

test-function:
	signoff run signoff/beaumaris.toml -j $(JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/ci-function

test-flow:
	$(FLOW) detail_place
	$(FLOW) check CHECKED=detail_place

test-early: test-flow
	signoff run signoff/beaumaris.toml -j $(JOBS) --early build/flow/detail_place.odb --out build/signoff/ci-early
