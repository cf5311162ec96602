# ECO 1 bench cases (design review, cases R13, R16 and R17), run from the project's root
#
# make eco-bench-cases    the three cases alone on the ECO's copy (make eco-src): all pass
# make eco-fail-first     the same cases on release 1.7's RTL with the bench patch alone,
#                         where R13 and R17 must fail with their own messages (R16 passes
#                         there in RTL simulation, since release 1.7's clear in mid clk_tx
#                         cycle cannot show without delays); and R16 on a copy of that RTL
#                         whose transmit queues are not cleared by the core reset, where
#                         R16 must fail

ECO_BENCH_OUT ?= $(ECO_OUT)/bench
ECO_BENCH_PATCH := eco/2_bench.patch
ECO_BENCH_CASES := r13 r16 r17
ECO_BENCH_RUN := +period_ns=8.695
ECO_BENCH_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
ECO_BENCH_MODELS := $(ECO_BENCH_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
    $(ECO_BENCH_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    $(ECO_BENCH_KIT)/sg13g2_io/verilog/sg13g2_io.v \
    $(ECO_BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
    $(ECO_BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
    $(ECO_BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
    $(ECO_BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
ECO_BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
ECO_BENCH_SOURCES = $(ECO_BENCH_PATCH) $(wildcard rtl/*.sv tb/*.sv tb/*.svh) eco/bench.mk

# The bench of one copy: $(1) the build folder, $(2) the copy (holding rtl/ and tb/). The
# kit's pad models declare the pad inout and only read it, so ASSIGNIN is waived, as in the
# isolation check's build.
define eco_bench_build
	mkdir -p $(1)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ASSIGNIN -DFUNCTIONAL \
	    --x-initial unique --x-assign unique --top-module beaumaris_tb -I$(2)/tb --build-jobs $(JOBS) \
	    --Mdir $(1)/obj -o bench $(ECO_BENCH_MODELS) $(addprefix $(2)/,$(ECO_BENCH_FILES)) $(2)/tb/beaumaris_tb.sv \
	    > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }
endef

# Runs one case of one bench: $(1) the build folder, $(2) the case; prints its verdict line
define eco_bench_case
$(1)/obj/bench +case=$(2) $(ECO_BENCH_RUN) > $(1)/$(2).log 2>&1; echo "    $(2): $$(grep -m 1 '^BENCH' $(1)/$(2).log || echo 'no verdict, see $(1)/$(2).log')"
endef

.PHONY: eco-bench-cases eco-fail-first

# Release 1.7's rtl/ and tb/ with the bench patch alone
$(ECO_BENCH_OUT)/release/src/tb/beaumaris_tb.sv: $(ECO_BENCH_SOURCES)
	rm -rf $(ECO_BENCH_OUT)/release/src
	mkdir -p $(ECO_BENCH_OUT)/release/src
	cp -r rtl tb $(ECO_BENCH_OUT)/release/src/
	patch -p1 -s -d $(ECO_BENCH_OUT)/release/src < $(ECO_BENCH_PATCH)

# The same with the transmit queues kept through a core reset: the read side on the transmit
# reset alone and the write side on rst_n alone
$(ECO_BENCH_OUT)/mutant/src/tb/beaumaris_tb.sv: $(ECO_BENCH_OUT)/release/src/tb/beaumaris_tb.sv
	rm -rf $(ECO_BENCH_OUT)/mutant/src
	mkdir -p $(ECO_BENCH_OUT)/mutant
	cp -r $(ECO_BENCH_OUT)/release/src $(ECO_BENCH_OUT)/mutant/src
	sed -i 's/\.fifo_rd_rst_n (rst_tx_core_n)/.fifo_rd_rst_n (rst_tx_n)/; s/\.fifo_wr_rst_n (fifo_wr_rst_n)/.fifo_wr_rst_n (rst_n)/' \
	    $(ECO_BENCH_OUT)/mutant/src/rtl/tfi_core.sv
	@if [ $$(diff $(ECO_BENCH_OUT)/release/src/rtl/tfi_core.sv $(ECO_BENCH_OUT)/mutant/src/rtl/tfi_core.sv | grep -c '^>') -ne 2 ]; then \
	    echo "FAIL-FIRST ERROR the transmit queue resets were not found in rtl/tfi_core.sv"; rm -rf $(ECO_BENCH_OUT)/mutant/src; exit 1; fi

$(ECO_BENCH_OUT)/release/obj/bench: $(ECO_BENCH_OUT)/release/src/tb/beaumaris_tb.sv
	$(call eco_bench_build,$(ECO_BENCH_OUT)/release,$(ECO_BENCH_OUT)/release/src)

$(ECO_BENCH_OUT)/mutant/obj/bench: $(ECO_BENCH_OUT)/mutant/src/tb/beaumaris_tb.sv
	$(call eco_bench_build,$(ECO_BENCH_OUT)/mutant,$(ECO_BENCH_OUT)/mutant/src)

$(ECO_BENCH_OUT)/eco/obj/bench: $(ECO_SRC)/design.json
	$(call eco_bench_build,$(ECO_BENCH_OUT)/eco,$(ECO_SRC))

eco-bench-cases: $(ECO_BENCH_OUT)/eco/obj/bench
	@echo "ECO copy ($(ECO_SRC)):"; \
	$(foreach c,$(ECO_BENCH_CASES),$(call eco_bench_case,$(ECO_BENCH_OUT)/eco,$(c));) \
	failed=""; \
	for c in $(ECO_BENCH_CASES); do \
	    grep -q '^BENCH PASS' $(ECO_BENCH_OUT)/eco/$$c.log && ! grep -q '^BENCH FAIL' $(ECO_BENCH_OUT)/eco/$$c.log || failed="$$failed $$c"; \
	done; \
	if [ -n "$$failed" ]; then echo "ECO BENCH FAIL cases:$$failed"; exit 1; fi; \
	echo "ECO BENCH PASS every case"

# Each case must fail with its own message (BENCH FAIL r13 ..., BENCH FAIL r17 ...), not by
# a watchdog or another check; R16's result on release 1.7 is printed, not judged
eco-fail-first: $(ECO_BENCH_OUT)/release/obj/bench $(ECO_BENCH_OUT)/mutant/obj/bench
	@echo "release 1.7's RTL with the bench patch alone:"; \
	$(foreach c,$(ECO_BENCH_CASES),$(call eco_bench_case,$(ECO_BENCH_OUT)/release,$(c));) \
	echo "release 1.7's RTL, transmit queues kept through the core reset:"; \
	$(call eco_bench_case,$(ECO_BENCH_OUT)/mutant,r16); \
	status=0; \
	grep -q '^BENCH FAIL r13' $(ECO_BENCH_OUT)/release/r13.log \
	    || { echo "FAIL-FIRST ERROR the R13 case did not fail on release 1.7's RTL"; status=1; }; \
	grep -q '^BENCH FAIL r17' $(ECO_BENCH_OUT)/release/r17.log \
	    || { echo "FAIL-FIRST ERROR the R17 case did not fail on release 1.7's RTL"; status=1; }; \
	grep -q '^BENCH FAIL r16' $(ECO_BENCH_OUT)/mutant/r16.log \
	    || { echo "FAIL-FIRST ERROR the R16 case did not fail with the transmit queues kept through the core reset"; status=1; }; \
	if [ $$status -eq 0 ]; then echo "FAIL-FIRST PASS R13 and R17 fail on release 1.7's RTL, R16 on the kept queues"; fi; \
	exit $$status
