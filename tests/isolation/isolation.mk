# Core soft reset isolation in the register file, run from the project's root:
# make isolation-check, make isolation-check-selftest

ISOLATION_OUT := build/isolation
ISOLATION_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
# The RTL folder, for a patched copy: make isolation-check ISOLATION_RTL_DIR=COPY/rtl ISOLATION_OUT=FOLDER
ISOLATION_RTL_DIR ?= rtl
ISOLATION_RTL = $(patsubst rtl/%,$(ISOLATION_RTL_DIR)/%,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
ISOLATION_MODELS := $(ISOLATION_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
    $(ISOLATION_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    $(ISOLATION_KIT)/sg13g2_io/verilog/sg13g2_io.v \
    $(ISOLATION_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
    $(ISOLATION_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
    $(ISOLATION_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
    $(ISOLATION_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
ISOLATION_BENCH := tb/beaumaris_tb.sv tests/isolation/tfi_regs_isolation_check.sv tests/isolation/isolation_bind.sv
ISOLATION_DEPENDS = $(ISOLATION_RTL) $(ISOLATION_BENCH) $(wildcard tb/*.svh) tests/isolation/isolation.mk
ISOLATION_RUN := +test=reset_soft +period_ns=8.695

# The sign-off bench may not reach inside the design, so the checker is bound here, into the
# same testbench and its reset_soft run. The kit's pad models declare the pad inout, where the
# input pad wrapper passes its input port, and only read it, so ASSIGNIN is waived.
define isolation_build
	mkdir -p $(1)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ASSIGNIN -DFUNCTIONAL \
	    --top-module beaumaris_tb -Itb --build-jobs $(JOBS) --Mdir $(1) -o bench $(ISOLATION_MODELS) $(2) $(ISOLATION_BENCH) \
	    > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }
endef

.PHONY: isolation-check isolation-check-selftest

$(ISOLATION_OUT)/design/bench: $(ISOLATION_DEPENDS)
	$(call isolation_build,$(ISOLATION_OUT)/design,$(ISOLATION_RTL))

# The segmenter's grant without its isolation term, in a copy of the register file
$(ISOLATION_OUT)/mutant/tfi_regs.sv: $(ISOLATION_RTL_DIR)/tfi_regs.sv
	mkdir -p $(@D)
	sed 's/~clearing & ~core_isolated & ftab_seg_req/~clearing \& ftab_seg_req/' $< > $@
	@if cmp -s $< $@; then echo "ISOLATION ERROR the segmenter's grant was not found in $<"; rm -f $@; exit 1; fi

$(ISOLATION_OUT)/mutant/bench: $(ISOLATION_DEPENDS) $(ISOLATION_OUT)/mutant/tfi_regs.sv
	$(call isolation_build,$(ISOLATION_OUT)/mutant,$(filter-out $(ISOLATION_RTL_DIR)/tfi_regs.sv,$(ISOLATION_RTL)) $(ISOLATION_OUT)/mutant/tfi_regs.sv)

isolation-check: $(ISOLATION_OUT)/design/bench
	@$< $(ISOLATION_RUN) > $(ISOLATION_OUT)/check.log 2>&1; code=$$?; \
	grep '^core_flow_table\|^BENCH' $(ISOLATION_OUT)/check.log; \
	if ! grep -q '^core_flow_table: CONTROL\[0\] set' $(ISOLATION_OUT)/check.log; then \
	    echo "ISOLATION ERROR the checker was not bound (see $(ISOLATION_OUT)/check.log)"; exit 1; fi; \
	[ $$code -eq 0 ] && grep -q '^BENCH PASS' $(ISOLATION_OUT)/check.log && ! grep -q '^BENCH FAIL' $(ISOLATION_OUT)/check.log

# With the segmenter granted while CONTROL[0] is set the checker must stop the run
isolation-check-selftest: $(ISOLATION_OUT)/mutant/bench
	@$< $(ISOLATION_RUN) > $(ISOLATION_OUT)/selftest.log 2>&1; \
	grep -m 1 '^BENCH' $(ISOLATION_OUT)/selftest.log | sed 's/^/    /'; \
	if grep -q '^BENCH FAIL flow table granted to the segmenter' $(ISOLATION_OUT)/selftest.log; then \
	    echo "SELFTEST isolation-check failed as expected"; \
	else echo "SELFTEST isolation-check did not fail as expected"; exit 1; fi
