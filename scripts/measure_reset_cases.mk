# Soft reset checks of design review cases R8 and R16, run from the project's root:
# make measure-reset-cases, make measure-reset-cases-selftest. Included by the Makefile beside
# scripts/measure.mk, or run alone with make -f scripts/measure_reset_cases.mk.

# Inputs: a routed database and, when given, the sign-off's parasitics/ (one CORNER.spef each)
MEASURE_DB ?= build/flow/final.odb
MEASURE_SPEF_DIR ?=
MEASURE_OUT ?= build/measure
MEASURE_THREADS ?= 4

MEASURE_CASES_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
MEASURE_CASES_OPENROAD = openroad -no_init -exit -threads $(MEASURE_THREADS)
MEASURE_CASES_TARGETS := measure-reset-calendar measure-reset-tx

.PHONY: measure-reset-cases measure-reset-cases-selftest $(MEASURE_CASES_TARGETS)

# Both checks run, and the target fails if either failed
measure-reset-cases:
	@status=0; for target in $(MEASURE_CASES_TARGETS); do \
	    $(MAKE) --no-print-directory -f scripts/measure_reset_cases.mk $$target || status=1; \
	done; exit $$status

# A tool's log goes to a file and its MEASURE lines to the console; the status is the tool's
# (arguments: log name, environment and command)
measure_reset_cases_run = $(2) > $(MEASURE_OUT)/$(1).log 2>&1; code=$$?; grep '^MEASURE' $(MEASURE_OUT)/$(1).log; \
    grep -q '^MEASURE' $(MEASURE_OUT)/$(1).log || echo "MEASURE $(1) ERROR no figure (see $(MEASURE_OUT)/$(1).log)"; \
    [ $$code -eq 0 ] || status=1

# One session per corner, one after another
measure_reset_cases_corners = mkdir -p $(MEASURE_OUT); status=0; for corner in $(MEASURE_CASES_CORNERS); do \
    $(call measure_reset_cases_run,$(1)_$$corner,MEASURE_DB=$(MEASURE_DB) MEASURE_CORNER=$$corner \
        MEASURE_SPEF=$(if $(MEASURE_SPEF_DIR),$(MEASURE_SPEF_DIR)/$$corner.spef) \
        $(MEASURE_CASES_OPENROAD) scripts/$(2)); \
    done; exit $$status

# No reset clears an address or data pin register of the calendar RAMs
measure-reset-calendar:
	@$(call measure_reset_cases_corners,reset_calendar,reset_assert_calendar.tcl)

# No reset clear launched on clk_core reaches a clk_tx register that the same event
# leaves running, outside the listed crossings; clears launched on clk_tx meet setup
# and hold at the registers they leave running
measure-reset-tx:
	@$(call measure_reset_cases_corners,reset_tx,reset_assert_tx.tcl)

# Self-test: each check on release 1.7's final database (built by make gds at commit
# f28323e, and named here), where both rules are broken, must fail with a limit broken
# (status 1) and say so in its verdict line. Its parasitics are release 1.7's sign-off
# SPEF when given, the placement estimate otherwise; both failures are structural and
# show with either. The chip's own database passes both rules, so there is no default.
MEASURE_CASES_SELFTEST_DB ?=
MEASURE_CASES_SELFTEST_SPEF_DIR ?=
MEASURE_CASES_SELFTEST_CORNER := slow_1p08V_125C
MEASURE_CASES_SELFTEST := $(MEASURE_OUT)/selftest
# (arguments: case name, expected status, pattern of the failing line, command)
measure_reset_cases_expect_failure = $(4) > $(MEASURE_CASES_SELFTEST)/$(1).log 2>&1; code=$$?; \
    grep '^MEASURE' $(MEASURE_CASES_SELFTEST)/$(1).log | sed 's/^/    /'; \
    if [ $$code -eq $(2) ] && grep -q '$(3)' $(MEASURE_CASES_SELFTEST)/$(1).log; then echo "SELFTEST $(1) failed as expected"; \
    else echo "SELFTEST $(1) did not fail as expected (status $$code)"; status=1; fi
measure_reset_cases_selftest_inputs = MEASURE_DB=$(MEASURE_CASES_SELFTEST_DB) MEASURE_CORNER=$(MEASURE_CASES_SELFTEST_CORNER) \
    MEASURE_SPEF=$(if $(MEASURE_CASES_SELFTEST_SPEF_DIR),$(MEASURE_CASES_SELFTEST_SPEF_DIR)/$(MEASURE_CASES_SELFTEST_CORNER).spef)

# The running pin register rule of the soft reset assertion measurement (the calendar's
# address and data pin registers take no reset) on the chip's database,
# with the paths into those registers held too short
MEASURE_CASES_PIN_DB ?= build/flow/final.odb
MEASURE_CASES_PIN_SPEF_DIR ?=
MEASURE_CASES_PIN_CORNER := typ_1p20V_25C

measure-reset-cases-selftest:
	@mkdir -p $(MEASURE_CASES_SELFTEST); status=0; \
	$(call measure_reset_cases_expect_failure,reset_assert_pin_registers,1,^MEASURE reset_assert_running_pin_registers $(MEASURE_CASES_PIN_CORNER) u_core.u_regs.soft_reset.0. registers [1-9][0-9]* setup_slack -[0-9.]* .*,MEASURE_DB=$(MEASURE_CASES_PIN_DB) \
	    MEASURE_CORNER=$(MEASURE_CASES_PIN_CORNER) MEASURE_SDC=tests/cases/reset_assert_pin_late.sdc \
	    MEASURE_SPEF=$(if $(MEASURE_CASES_PIN_SPEF_DIR),$(MEASURE_CASES_PIN_SPEF_DIR)/$(MEASURE_CASES_PIN_CORNER).spef) \
	    $(MEASURE_CASES_OPENROAD) scripts/reset_assert_spread.tcl); \
	grep -q '^MEASURE reset_assert_one_period $(MEASURE_CASES_PIN_CORNER) u_core.u_regs.soft_reset.0. enable_setup_slack [0-9][0-9.]* enable_hold_slack [0-9][0-9.]* other_setup_slack [0-9][0-9.]* other_hold_slack [0-9][0-9.]* running_setup_slack \(none\|[0-9][0-9.]*\) running_hold_slack \(none\|[0-9][0-9.]*\) limit 0 FAIL$$' \
	    $(MEASURE_CASES_SELFTEST)/reset_assert_pin_registers.log \
	    && echo "SELFTEST reset_assert_pin_registers: the verdict fails on the pin registers alone" \
	    || { echo "SELFTEST reset_assert_pin_registers: the verdict does not fail on the pin registers alone"; status=1; }; \
	$(call measure_reset_cases_expect_failure,reset_calendar,1,^MEASURE reset_calendar $(MEASURE_CASES_SELFTEST_CORNER) address pins_reached [1-9][0-9]* .* FAIL$$,$(measure_reset_cases_selftest_inputs) \
	    $(MEASURE_CASES_OPENROAD) scripts/reset_assert_calendar.tcl); \
	$(call measure_reset_cases_expect_failure,reset_tx,1,^MEASURE reset_tx_races $(MEASURE_CASES_SELFTEST_CORNER) ends [1-9][0-9]* .* FAIL$$,$(measure_reset_cases_selftest_inputs) \
	    $(MEASURE_CASES_OPENROAD) scripts/reset_assert_tx.tcl); \
	exit $$status
