# Four-state reset check in Icarus, run from the project's root: make xcheck, make xcheck-selftest

N_FQ ?= 32
XCHECK_OUT := build/xcheck
XCHECK_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
# The RTL folder, for a patched copy: make xcheck XCHECK_RTL_DIR=COPY/rtl XCHECK_OUT=FOLDER
XCHECK_RTL_DIR ?= rtl
XCHECK_RTL = $(patsubst rtl/%,$(XCHECK_RTL_DIR)/%,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
XCHECK_MODELS := $(XCHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
    $(XCHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    $(XCHECK_KIT)/sg13g2_io/verilog/sg13g2_io.v \
    $(XCHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
    $(XCHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
    $(XCHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
    $(XCHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

.PHONY: xcheck xcheck-selftest

$(XCHECK_OUT):
	mkdir -p $@

$(XCHECK_OUT)/beaumaris_rtl.v: $(XCHECK_RTL) design.json tests/xcheck/rtl_to_verilog.tcl | $(XCHECK_OUT)
	XCHECK_OUT=$(XCHECK_OUT) XCHECK_RTL="$(XCHECK_RTL)" N_FQ=$(N_FQ) \
	    yosys -q -l $(XCHECK_OUT)/yosys.log -c tests/xcheck/rtl_to_verilog.tcl > /dev/null

# FUNCTIONAL selects the SRAM models without timing checks. Icarus does not simulate the
# kit's specify blocks and warns about each edge path in them, so the log keeps those lines.
$(XCHECK_OUT)/xcheck.vvp: $(XCHECK_OUT)/beaumaris_rtl.v tests/xcheck/beaumaris_xcheck_tb.sv
	iverilog -g2012 -DFUNCTIONAL -s beaumaris_xcheck_tb -o $@ tests/xcheck/beaumaris_xcheck_tb.sv $< \
	    $(XCHECK_MODELS) > $(XCHECK_OUT)/iverilog.log 2>&1 || { grep -v 'ifnone with an edge' $(XCHECK_OUT)/iverilog.log; exit 1; }

xcheck: $(XCHECK_OUT)/xcheck.vvp
	@vvp -n $< > $(XCHECK_OUT)/xcheck.log 2>&1; code=$$?; grep '^XCHECK' $(XCHECK_OUT)/xcheck.log; \
	grep -q '^XCHECK' $(XCHECK_OUT)/xcheck.log || echo "XCHECK ERROR no verdict (see $(XCHECK_OUT)/xcheck.log)"; \
	[ $$code -eq 0 ] && grep -q '^XCHECK PASS' $(XCHECK_OUT)/xcheck.log

# With rst_n never asserted the outputs must be found unknown
xcheck-selftest: $(XCHECK_OUT)/xcheck.vvp
	@vvp -n $< +no_reset > $(XCHECK_OUT)/selftest.log 2>&1; code=$$?; \
	grep '^XCHECK' $(XCHECK_OUT)/selftest.log | sed 's/^/    /'; \
	if [ $$code -ne 0 ] && grep -q '^XCHECK FAIL' $(XCHECK_OUT)/selftest.log; then echo "SELFTEST xcheck failed as expected"; \
	else echo "SELFTEST xcheck did not fail as expected (status $$code)"; exit 1; fi
