# Gate-level simulation with SDF delays (Icarus), core soft resets against the link pins
#
# Run from the project's root: make -f tests/gate_sdf/gate_sdf.mk gate-sdf
# On another layout (the ECO's), name its database and parameters, or an SDF written elsewhere:
#   make -f tests/gate_sdf/gate_sdf.mk gate-sdf GATE_SDF_NETLIST=... GATE_SDF_ODB=... GATE_SDF_SPEF=... GATE_SDF_OUT=...
#   make -f tests/gate_sdf/gate_sdf.mk gate-sdf GATE_SDF_NETLIST=... GATE_SDF_SDF=... GATE_SDF_OUT=...

GATE_SDF_NETLIST ?= build/flow/final.v
GATE_SDF_ODB ?= build/flow/final.odb
GATE_SDF_CORNER ?= slow_1p08V_125C
GATE_SDF_SPEF ?= build/signoff/beaumaris/parasitics/$(GATE_SDF_CORNER).spef
GATE_SDF_OUT ?= build/gate_sdf
# Given, this SDF is used as it is and no SDF is written from the database
GATE_SDF_SDF ?=
# Trials per run, and one run per seed (two runs take two threads)
GATE_SDF_TRIALS ?= 30
GATE_SDF_SEEDS ?= 1 2
# More plusargs for every run: +x_on_window makes a register unknown after a violated
# setup or recovery window, as the kit's notifier would; +kind=N repeats one kind of trial
GATE_SDF_PLUSARGS ?=

GATE_SDF_DIR := tests/gate_sdf
GATE_SDF_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
# The SRAM models are taken without FUNCTIONAL, so that their clock-to-output path is in the
# specify block and the SDF sets it.
GATE_SDF_MODELS := $(GATE_SDF_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
    $(GATE_SDF_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    $(GATE_SDF_KIT)/sg13g2_io/verilog/sg13g2_io.v \
    $(GATE_SDF_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
    $(GATE_SDF_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
    $(GATE_SDF_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
    $(GATE_SDF_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
GATE_SDF_BENCH := $(GATE_SDF_DIR)/gate_sdf_tb.sv $(GATE_SDF_DIR)/gate_sdf_link_monitor.sv
GATE_SDF_RAW := $(if $(GATE_SDF_SDF),$(GATE_SDF_SDF),$(GATE_SDF_OUT)/$(GATE_SDF_CORNER).sdf)
GATE_SDF_LOGS := $(foreach seed,$(GATE_SDF_SEEDS),$(GATE_SDF_OUT)/run_seed$(seed).log)

.PHONY: gate-sdf gate-sdf-sdf gate-sdf-zero gate-sdf-selftest

gate-sdf: $(GATE_SDF_LOGS)
	@status=0; for log in $(GATE_SDF_LOGS); do \
	    grep -h '^GATE_SDF \(PASS\|FAIL\|FAULT\|situations\|clk_tx phase\|timing windows\)' $$log; \
	    grep -q '^GATE_SDF PASS' $$log || status=1; \
	done; exit $$status

gate-sdf-sdf: $(GATE_SDF_OUT)/icarus.sdf

$(GATE_SDF_OUT):
	mkdir -p $@

# SDF from the database and the sign-off's parasitics
$(GATE_SDF_OUT)/$(GATE_SDF_CORNER).sdf: $(GATE_SDF_ODB) $(GATE_SDF_SPEF) $(GATE_SDF_DIR)/write_sdf.tcl | $(GATE_SDF_OUT)
	GATE_SDF_CORNER=$(GATE_SDF_CORNER) GATE_SDF_ODB=$(GATE_SDF_ODB) GATE_SDF_SPEF=$(GATE_SDF_SPEF) GATE_SDF_OUT=$@.tmp \
	    openroad -no_splash -no_init -threads 2 -exit $(GATE_SDF_DIR)/write_sdf.tcl > $(GATE_SDF_OUT)/write_sdf.log 2>&1
	mv $@.tmp $@

# Netlist and SDF with the names and entries that Icarus takes, and the bench's probes
$(GATE_SDF_OUT)/icarus.sdf: $(GATE_SDF_NETLIST) $(GATE_SDF_RAW) $(GATE_SDF_DIR)/icarus_sdf.py $(GATE_SDF_DIR)/probes.py | $(GATE_SDF_OUT)
	python3 $(GATE_SDF_DIR)/icarus_sdf.py $(GATE_SDF_NETLIST) $(GATE_SDF_RAW) $(GATE_SDF_OUT)/netlist.v $@.tmp
	python3 $(GATE_SDF_DIR)/probes.py $(GATE_SDF_OUT)/netlist.v $(GATE_SDF_RAW) $(GATE_SDF_OUT)
	mv $@.tmp $@

$(GATE_SDF_OUT)/bench.vvp: $(GATE_SDF_OUT)/icarus.sdf $(GATE_SDF_BENCH)
	iverilog -g2012 -gspecify -ginterconnect -I $(GATE_SDF_OUT) -s gate_sdf_tb -o $@ \
	    $(GATE_SDF_BENCH) $(GATE_SDF_OUT)/netlist.v $(GATE_SDF_MODELS) > $(GATE_SDF_OUT)/iverilog.log 2>&1 \
	    || { grep -v 'ifnone with an edge\|Timing checks are not supported' $(GATE_SDF_OUT)/iverilog.log; exit 1; }

# One run per seed (make -j 2 runs two at once); the annotation alone takes about 25 minutes
$(GATE_SDF_OUT)/run_seed%.log: $(GATE_SDF_OUT)/bench.vvp
	stdbuf -oL vvp -n $< +sdf_file=$(GATE_SDF_OUT)/icarus.sdf +trials=$(GATE_SDF_TRIALS) +seed=$* +trace_cells \
	    $(GATE_SDF_PLUSARGS) > $@.tmp 2>&1; code=$$?; mv $@.tmp $@; [ $$code -eq 0 ] || { echo "vvp exit $$code: $@"; exit 1; }
	@if grep -q '^SDF ERROR' $@; then \
	    grep '^SDF ERROR' $@ | head; echo "SDF not read whole: $@"; exit 1; fi

# The same bench without delays, to tell a delay effect from the bench's own behaviour
gate-sdf-zero: $(GATE_SDF_OUT)/bench.vvp
	stdbuf -oL vvp -n $< +trials=$(GATE_SDF_TRIALS) +seed=1 +trace_cells > $(GATE_SDF_OUT)/run_zero.log 2>&1; \
	grep -h '^GATE_SDF \(PASS\|FAIL\|FAULT\|situations\)' $(GATE_SDF_OUT)/run_zero.log; grep -q '^GATE_SDF PASS' $(GATE_SDF_OUT)/run_zero.log

# The monitors must find a cut cell that the transmitter is forced to commit (no delays, one trial)
gate-sdf-selftest: $(GATE_SDF_OUT)/bench.vvp
	@stdbuf -oL vvp -n $< +trials=1 +seed=1 +selftest > $(GATE_SDF_OUT)/selftest.log 2>&1; \
	if grep -q '^GATE_SDF FAULT link0 .*committed' $(GATE_SDF_OUT)/selftest.log && grep -q '^GATE_SDF FAIL' $(GATE_SDF_OUT)/selftest.log; then \
	    echo "SELFTEST gate_sdf failed as expected"; \
	else echo "SELFTEST gate_sdf did not fail as expected (see $(GATE_SDF_OUT)/selftest.log)"; exit 1; fi
