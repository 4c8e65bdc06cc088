# ----------------------------------------------------------------------------
# power_trace.mk  -  port cycle timing of the power build
# ----------------------------------------------------------------------------
# Release 1.4 must leave the cycle timing of every port as it is in release
# 1.1. Every run of the design description's testbench runs on both RTL sets
# with the port tracer, and the two traces of each run must be identical at
# every edge of clk and of ring_clk.

TRACE_DIR      := $(BUILD_DIR)/power/trace
TRACE_DESIGN   ?= design.json
TRACE_CASES    ?= $(LLR_SRC)/tests/cases
TRACE_REF_RTL  ?= $(LLR_RTL)
TRACE_NEW_RTL  ?= $(POWER_RTL)
TRACE_REF_NAME ?= release 1.1
TRACE_NEW_NAME ?= the power build
TRACE_JOBS     ?= 4

# Names of the runs to make, all when empty
TRACE_ONLY ?=

.PHONY: power-trace-check power-trace-compare power-trace-bad-input

# Steps of make signoff in the power build's group
POWER_EXTRA_CHECKS += power-trace-check power-trace-bad-input

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
# The power build's make file may be read after this one, so both copies are
# made from the recipe, where its variables are known. The runs are read from
# the design description and handed to a second make as NAME:PLUSARG:... words,
# which runs both sides TRACE_JOBS at a time and then compares them.
power-trace-check:
	+@$(if $(CHECK_ONLY),,$(MAKE) --no-print-directory $(LLR_SRC_DONE) $(POWER_SRC_DONE) || exit 1;) \
	$(if $(strip $(TRACE_REF_RTL)),,echo "FAIL port_trace: no RTL files of $(TRACE_REF_NAME)"; exit 1;) \
	$(if $(strip $(TRACE_NEW_RTL)),,echo "FAIL port_trace: no RTL files of $(TRACE_NEW_NAME)"; exit 1;) \
	runs=$$(python3 tests/trace/compare_traces.py runs $(TRACE_DESIGN) $(TRACE_ONLY)) || exit 1; \
	$(MAKE) --no-print-directory -j $(TRACE_JOBS) TRACE_RUNS="$$runs" power-trace-compare

TRACE_RUNS  ?=
TRACE_NAMES := $(foreach run,$(TRACE_RUNS),$(firstword $(subst :, ,$(run))))

# $(call trace_plusargs,NAME)
trace_plusargs = $(wordlist 2,999,$(subst :, ,$(filter $(1):%,$(TRACE_RUNS))))

# Each run records its exit and never fails here, so that every run is
# compared and a failed one is named in the verdict.
$(TRACE_DIR)/ref/%.status: FORCE
	@mkdir -p $(@D)
	@$(call trace_simulation,$(@D),$*,$(TRACE_REF_RTL),$(call trace_plusargs,$*) +cases=$(TRACE_CASES))

$(TRACE_DIR)/new/%.status: FORCE
	@mkdir -p $(@D)
	@$(call trace_simulation,$(@D),$*,$(TRACE_NEW_RTL),$(call trace_plusargs,$*) +cases=$(TRACE_CASES))

power-trace-compare: $(foreach side,ref new,$(patsubst %,$(TRACE_DIR)/$(side)/%.status,$(TRACE_NAMES)))
	@python3 tests/trace/compare_traces.py compare \
	  --ref-dir $(TRACE_DIR)/ref --ref-top '$(filter %/$(TOP).sv,$(TRACE_REF_RTL))' --ref-label '$(TRACE_REF_NAME)' \
	  --new-dir $(TRACE_DIR)/new --new-top '$(filter %/$(TOP).sv,$(TRACE_NEW_RTL))' --new-label '$(TRACE_NEW_NAME)' \
	  $(TRACE_NAMES)

# ----------------------------------------------------------------------------
# Bad input
# ----------------------------------------------------------------------------
# The check runs with the new side's event queue changed by the sed script,
# which delays llr_evt_valid by one core cycle, and passes only if the check
# fails at that port. The script must change exactly four lines, so that one
# that no longer matches the RTL fails here instead of testing the unchanged
# file. The workload run pops 13 events in each of its slots.
TRACE_BAD_DIR    := $(BUILD_DIR)/power/trace_bad
TRACE_BAD_RUNS   := workload
TRACE_BAD_SOURCE  = $(filter %/mz_events.sv,$(TRACE_NEW_RTL))
TRACE_BAD_COPY   := $(TRACE_BAD_DIR)/rtl/mz_events.sv
TRACE_BAD_LINE   := ^FAIL port_trace: $(TRACE_BAD_RUNS): first difference at clk edge [0-9]+ \(time [0-9.]+ ns\): port llr_evt_valid is 1 on

power-trace-bad-input:
	+@$(if $(CHECK_ONLY),,$(MAKE) --no-print-directory $(LLR_SRC_DONE) $(POWER_SRC_DONE) || exit 1;) \
	if [ $(words $(TRACE_BAD_SOURCE)) -ne 1 ]; then \
	  echo "FAIL port_trace_bad_input: $(words $(TRACE_BAD_SOURCE)) files mz_events.sv in the RTL of $(TRACE_NEW_NAME)"; exit 1; fi; \
	rm -rf $(TRACE_BAD_DIR); mkdir -p $(dir $(TRACE_BAD_COPY)); \
	sed -f tests/trace/llr_evt_valid_delay.sed $(TRACE_BAD_SOURCE) > $(TRACE_BAD_COPY) || exit 1; \
	changed=$$(diff $(TRACE_BAD_SOURCE) $(TRACE_BAD_COPY) | grep -c '^>'); \
	if [ "$$changed" -ne 4 ]; then \
	  echo "FAIL port_trace_bad_input: $$changed lines of $(TRACE_BAD_SOURCE) changed, expected 4"; exit 1; fi; \
	$(MAKE) --no-print-directory power-trace-check CHECK_ONLY=1 TRACE_DIR=$(TRACE_BAD_DIR) \
	  TRACE_ONLY='$(TRACE_BAD_RUNS)' TRACE_NEW_RTL='$(patsubst $(TRACE_BAD_SOURCE),$(TRACE_BAD_COPY),$(TRACE_NEW_RTL))' \
	  > $(TRACE_BAD_DIR)/check.log 2>&1; \
	status=$$?; verdict=$$(grep '^PASS port_trace:\|^FAIL port_trace:' $(TRACE_BAD_DIR)/check.log | tail -n 1); \
	if [ $$status -ne 0 ] && printf '%s\n' "$$verdict" | grep -Eq '$(TRACE_BAD_LINE)'; then \
	  echo "PASS port_trace_bad_input: llr_evt_valid one cycle late is caught, $$verdict"; \
	else \
	  echo "FAIL port_trace_bad_input: not caught, exit $$status, verdict '$$verdict', see $(TRACE_BAD_DIR)/check.log"; exit 1; fi
