# Pad list against the placed pad ring, from the project's root: make pad-list, make pad-list-selftest

PAD_LIST_DEF ?= build/flow/final.def
PAD_LIST_TABLE ?= doc/pads.rst
PAD_LIST_OUT ?= build/measure
PAD_LIST := python3 scripts/pad_list.py

.PHONY: pad-list pad-list-selftest

pad-list:
	$(PAD_LIST) --table $(PAD_LIST_TABLE) $(PAD_LIST_DEF)

# The table with clk_tx and clk_core exchanged must fail (status 1) on the order of the north side
pad-list-selftest:
	@mkdir -p $(PAD_LIST_OUT)/selftest
	@$(PAD_LIST) --table tests/cases/pads_swapped.rst $(PAD_LIST_DEF) > $(PAD_LIST_OUT)/selftest/pad_list.log 2>&1; \
	code=$$?; grep '^PAD_LIST' $(PAD_LIST_OUT)/selftest/pad_list.log | sed 's/^/    /'; \
	if [ $$code -eq 1 ] \
	    && grep -q '^PAD_LIST DIFFERENCE north order, pad 5: table pad_clk_core.u_pad (pin 73), DEF pad_clk_tx.u_pad$$' $(PAD_LIST_OUT)/selftest/pad_list.log \
	    && grep -q '^PAD_LIST DIFFERENCE north order, pad 6: table pad_clk_tx.u_pad (pin 74), DEF pad_clk_core.u_pad$$' $(PAD_LIST_OUT)/selftest/pad_list.log \
	    && grep -q '^PAD_LIST differences 2 limit 0 FAIL$$' $(PAD_LIST_OUT)/selftest/pad_list.log; then \
	    echo "SELFTEST pad_list failed as expected"; \
	else \
	    echo "SELFTEST pad_list did not fail as expected (status $$code)"; exit 1; \
	fi
