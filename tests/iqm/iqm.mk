# Ingress queue manager against reference lists, run from the project's root:
# make iqm-check, make iqm-check-selftest

IQM_OUT := build/iqm
IQM_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
# The RTL folder, for a patched copy: make iqm-check IQM_RTL_DIR=COPY/rtl IQM_OUT=FOLDER
IQM_RTL_DIR ?= rtl
IQM_SOURCES := tests/iqm/iqm_check_tb.sv $(IQM_RTL_DIR)/tfi_iqm.sv $(IQM_RTL_DIR)/tfi_sram_512x64.sv \
    $(IQM_SRAM)/RM_IHPSG13_1P_512x64_c2_bm_bist.v $(IQM_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

.PHONY: iqm-check iqm-check-selftest

$(IQM_OUT)/Viqm_check_tb: $(IQM_SOURCES)
	mkdir -p $(IQM_OUT)
	verilator --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --top-module iqm_check_tb \
	    --Mdir $(IQM_OUT) -o Viqm_check_tb $(IQM_SOURCES) > $(IQM_OUT)/build.log 2>&1 || { tail -20 $(IQM_OUT)/build.log; exit 1; }

# Two queues in use, so that dequeues of one queue come close together
iqm-check: $(IQM_OUT)/Viqm_check_tb
	@$< +rule=1 +span=2 > $(IQM_OUT)/check.log 2>&1; code=$$?; grep '^IQM' $(IQM_OUT)/check.log; \
	grep -q '^IQM' $(IQM_OUT)/check.log || echo "IQM ERROR no verdict (see $(IQM_OUT)/check.log)"; \
	[ $$code -eq 0 ] && grep -q '^IQM PASS' $(IQM_OUT)/check.log

# Without the dequeue rule the manager hands out cells that are not the head. The
# reference lists must see it; the assertion in the queue manager then stops the run.
iqm-check-selftest: $(IQM_OUT)/Viqm_check_tb
	@$< +rule=0 +span=2 > $(IQM_OUT)/selftest.log 2>&1; \
	grep -m 3 '^MISMATCH\|Assertion failed' $(IQM_OUT)/selftest.log | sed 's/^/    /'; \
	if grep -q '^MISMATCH' $(IQM_OUT)/selftest.log; then echo "SELFTEST iqm-check failed as expected"; \
	else echo "SELFTEST iqm-check did not fail as expected"; exit 1; fi
