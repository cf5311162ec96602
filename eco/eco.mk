# ECO 1 on release 1.7: the patched sources, included by the Makefile
#
# Release 1.7's rtl/, tb/, constraints/ and flow scripts stay as they are, so that
# make still rebuilds its database. The ECO's RTL, bench and constraint changes are
# patches in eco/, applied here to a copy under build/, from which the ECO's
# configuration (signoff/beaumaris_eco1.toml), its layout stages and its hand-off
# views take their design, bench and constraints.

ECO_OUT ?= build/eco1
ECO_SRC := $(ECO_OUT)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

.PHONY: eco-src

# The copy: rtl/, tb/ and constraints/ as released, the patches in name order, and
# design.json with its source and constraint paths moved to the copy (test data stay in
# tests/cases). The copied mode files source constraints/beaumaris_common.sdc from the
# project's root, which no patch changes.
eco-src: $(ECO_SRC)/design.json
$(ECO_SRC)/design.json: design.json eco/eco_design_json.py $(ECO_PATCHES) $(wildcard rtl/*.sv tb/*.sv tb/*.svh constraints/*.sdc)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb constraints $(ECO_SRC)/
	set -e; for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) < $$patch; done
	python3 eco/eco_design_json.py design.json $(ECO_SRC) > $@.tmp
	mv $@.tmp $@

$(ECO_SRC)/constraints/beaumaris_func.sdc: $(ECO_SRC)/design.json

# Synthesis of the patched RTL with release 1.7's own script and settings: the
# sign-off's files.synth for the ECO, and the source of the functional patch
ECO_THREADS ?= 8
.PHONY: eco-synth eco-edits
eco-synth: $(ECO_OUT)/synth.v
$(ECO_OUT)/synth.v: $(ECO_SRC)/design.json
	$(MAKE) -f flow/Makefile OUT=$(ECO_OUT) RTL_DIR=$(ECO_SRC)/rtl N_FQ=$(N_FQ) THREADS=$(ECO_THREADS) $@

# Inputs of the ECO's measurements: its own database, GDS and netlist; the scan
# chains are release 1.7's, which the ECO keeps
ECO_MEASURE_VARS := MEASURE_DB=$(ECO_OUT)/final.odb MEASURE_LAYOUT=$(ECO_OUT)/final.gds \
    MEASURE_NETLIST=$(ECO_OUT)/final.v MEASURE_CHAINS=build/flow/scan_chains.txt MEASURE_OUT=build/measure_eco1 \
    MEASURE_FUNC_SDC=$(ECO_SRC)/constraints/beaumaris_func.sdc

# The functional patch: the edit list that turns release 1.7's final netlist into one
# equal to the patched RTL's synthesis at every register, macro and pad input, with its
# self-check and formal check (eco/eco_diff.py gives the method)
eco-edits: $(ECO_OUT)/edits.json
$(ECO_OUT)/edits.json: $(ECO_OUT)/synth.v build/flow/final.v build/flow/final.def $(wildcard eco/eco_diff*.py)
	python3 eco/eco_diff.py --start build/flow/final.v --def build/flow/final.def --new $(ECO_OUT)/synth.v \
	    --out $@.tmp --patched $(ECO_OUT)/patched.v --work $(ECO_OUT)/diff > $(ECO_OUT)/eco_diff.log 2>&1 \
	    || { tail -5 $(ECO_OUT)/eco_diff.log; exit 1; }
	mv $@.tmp $@
	tail -1 $(ECO_OUT)/eco_diff.log

build/flow/final.v build/flow/final.def: build/flow/final.odb

# Layout stages, the ECO's own measurements and the bench's failing-first target
include eco/eco_flow.mk
include eco/bench.mk
include scripts/measure_eco.mk

.PHONY: eco-gds
eco-gds: eco-finish
