# ECO 1 on release 1.7: the patched sources, included by the Makefile
#
# Release 1.7's rtl/, tb/, constraints/ and flow scripts stay as they are, so that
# make still rebuilds its database. The ECO's RTL and bench changes are patches in
# eco/, applied here to a copy under build/, from which the ECO's configuration
# (signoff/beaumaris_eco1.toml) takes its design and bench.

ECO_OUT ?= build/eco1
ECO_SRC := $(ECO_OUT)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

.PHONY: eco-src

# The copy: rtl/ and tb/ as released, the patches in name order, and design.json
# with its source paths moved to the copy (test data stay in tests/cases)
eco-src: $(ECO_SRC)/design.json
$(ECO_SRC)/design.json: design.json eco/eco_design_json.py $(ECO_PATCHES) $(wildcard rtl/*.sv tb/*.sv tb/*.svh)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	set -e; for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) < $$patch; done
	python3 eco/eco_design_json.py design.json $(ECO_SRC) > $@.tmp
	mv $@.tmp $@
