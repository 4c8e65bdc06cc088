# ----------------------------------------------------------------------------
# power_report.mk  -  power baseline tables and the clock-gate report
# ----------------------------------------------------------------------------
# Both read built files as they stand, with no rule to make them, so that a
# missing input fails here.

.PHONY: power-baseline power-report-bad-input power-clock-gates power-clock-gates-bad-input

# Step of make signoff in the power build's group. The bad input makes the
# report first, so one step runs both, and two makes never share its folder.
POWER_EXTRA_CHECKS += power-clock-gates-bad-input

# ----------------------------------------------------------------------------
# Power baseline
# ----------------------------------------------------------------------------
# The tables of a sign-off run, release 1.1's by default. The case folder
# gives the accesses that the workload needs of each macro.
POWER_BASELINE_RUN     ?= $(LLR_DIR)/signoff
POWER_BASELINE_NETLIST ?= $(LLR_DEF:.def=.v)
POWER_BASELINE_CASES   ?= $(LLR_SRC)/tests/cases
POWER_BASELINE_DIR     ?= $(BUILD_DIR)/power_baseline

# $(call power_report,RUN,TABLES,BANKS)
define power_report
python3 flow/power_report.py baseline --run $(1) --netlist $(POWER_BASELINE_NETLIST) \
  --cases $(POWER_BASELINE_CASES) --limits signoff/$(TOP).limits.toml \
  --macro-lib $(LIB_DIR)/fakeram_256x128.lib --tables $(2) --banks $(3)
endef

power-baseline:
	@mkdir -p $(POWER_BASELINE_DIR)
	@$(call power_report,$(POWER_BASELINE_RUN),$(POWER_BASELINE_DIR)/power.rst,$(POWER_BASELINE_DIR)/banks.tsv)

# The script must stop a power table cut inside a line, a run without its
# activity and a report whose clock power is 1 % above the instances' sum.
# Each copy links every other input of the run.
POWER_BAD_DIR  := $(BUILD_DIR)/power_baseline_bad
POWER_BAD_RUNS := cut no_activity clock_figure

power-report-bad-input:
	@rm -rf $(POWER_BAD_DIR)
	@for copy in $(POWER_BAD_RUNS); do \
	  mkdir -p $(POWER_BAD_DIR)/$$copy/power $(POWER_BAD_DIR)/$$copy/activity || exit 1; \
	  for input in report.json power/instances.tsv activity/activity.tcl; do \
	    ln -s $(abspath $(POWER_BASELINE_RUN))/$$input $(POWER_BAD_DIR)/$$copy/$$input || exit 1; done; done
	@rm $(POWER_BAD_DIR)/cut/power/instances.tsv $(POWER_BAD_DIR)/no_activity/activity/activity.tcl \
	  $(POWER_BAD_DIR)/clock_figure/report.json
	@head -n 1000 $(POWER_BASELINE_RUN)/power/instances.tsv > $(POWER_BAD_DIR)/cut/power/instances.tsv
	@sed -n 1001p $(POWER_BASELINE_RUN)/power/instances.tsv | cut -f 1-3 \
	  >> $(POWER_BAD_DIR)/cut/power/instances.tsv
	@$(call power_report,$(POWER_BAD_DIR)/cut,$(POWER_BAD_DIR)/cut.rst,$(POWER_BAD_DIR)/cut.tsv) \
	  > $(POWER_BAD_DIR)/cut.log 2>&1 \
	  && { echo "FAIL power report bad input: the cut power table passed"; exit 1; } \
	  || grep -h '^FAIL power_report: .*instances.tsv:1001: 3 fields, expected 6' $(POWER_BAD_DIR)/cut.log
	@$(call power_report,$(POWER_BAD_DIR)/no_activity,$(POWER_BAD_DIR)/no_activity.rst, \
	  $(POWER_BAD_DIR)/no_activity.tsv) > $(POWER_BAD_DIR)/no_activity.log 2>&1 \
	  && { echo "FAIL power report bad input: the run without activity passed"; exit 1; } \
	  || grep -h '^FAIL power_report: .*activity.tcl is missing' $(POWER_BAD_DIR)/no_activity.log
	@python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); \
	  report["figures"]["clock_power_mw"] *= 1.01; json.dump(report, open(sys.argv[2], "w"))' \
	  $(POWER_BASELINE_RUN)/report.json $(POWER_BAD_DIR)/clock_figure/report.json
	@$(call power_report,$(POWER_BAD_DIR)/clock_figure,$(POWER_BAD_DIR)/clock_figure.rst, \
	  $(POWER_BAD_DIR)/clock_figure.tsv) > $(POWER_BAD_DIR)/clock_figure.log 2>&1 \
	  && { echo "FAIL power report bad input: the raised clock power passed"; exit 1; } \
	  || grep -h '^FAIL power_report: clock tree .* in report.json' $(POWER_BAD_DIR)/clock_figure.log
	@echo "PASS power report bad input: each was stopped"

# ----------------------------------------------------------------------------
# Clock gates of the power build
# ----------------------------------------------------------------------------
# Every clock gate of the final netlist with the registers behind it, and
# its enable duty from the workload run of the build's RTL, which a monitor
# bound to the gate wrapper counts. The run reads release 1.1's case files.
# POWER_DIR, POWER_RTL and POWER_SRC_DONE are the power build's, so this
# file is included after its make file, which the prerequisite needs.
POWER_GATE_NETLIST ?= $(POWER_DIR)/eco/$(TOP).v
POWER_GATE_DIR     ?= $(or $(POWER_DIR),$(BUILD_DIR)/power)/checks/clock_gates
POWER_GATE_CASES   ?= $(LLR_SRC)/tests/cases
POWER_GATE_RUN     := workload

# $(call gate_report,NETLIST,TABLE)
define gate_report
python3 flow/power_report.py gates --netlist $(1) --duty $(POWER_GATE_DIR)/gate_duty.txt \
  --log $(POWER_GATE_DIR)/$(POWER_GATE_RUN).log --status $$(cat $(POWER_GATE_DIR)/status) --table $(2)
endef

power-clock-gates: $(call built,$(POWER_SRC_DONE))
	@test -n "$(POWER_RTL)" || { echo "FAIL clock_gates: no RTL of the power build (POWER_RTL)"; exit 1; }
	@rm -rf $(POWER_GATE_DIR)
	@mkdir -p $(POWER_GATE_DIR)
	@$(call gate_duty_simulation,$(POWER_GATE_DIR),$(POWER_GATE_RUN),$(POWER_RTL), \
	  +cases=$(POWER_GATE_CASES)); echo $$? > $(POWER_GATE_DIR)/status
	@$(call gate_report,$(POWER_GATE_NETLIST),$(POWER_GATE_DIR)/clock_gates.rst)

# The report must stop a netlist whose first clock gate drives a net of its
# own, cut from the registers behind it. The duty of the last run is kept.
POWER_GATE_BAD := $(POWER_GATE_DIR)/bad_input

power-clock-gates-bad-input: power-clock-gates
	@rm -rf $(POWER_GATE_BAD)
	@mkdir -p $(POWER_GATE_BAD)
	@awk '!done && /^ ICG/ { inside = 1 } \
	  inside && /\.GCLK\(/ { sub(/\.GCLK\([^)]*\)/, ".GCLK(gate_cut)"); inside = 0; done = 1 } { print }' \
	  $(POWER_GATE_NETLIST) > $(POWER_GATE_BAD)/$(TOP).v
	@grep -q 'GCLK(gate_cut)' $(POWER_GATE_BAD)/$(TOP).v \
	  || { echo "FAIL clock gates bad input: no clock gate found to cut"; exit 1; }
	@$(call gate_report,$(POWER_GATE_BAD)/$(TOP).v,$(POWER_GATE_BAD)/clock_gates.rst) \
	  > $(POWER_GATE_BAD)/report.log 2>&1 \
	  && { echo "FAIL clock gates bad input: the cut gate passed"; exit 1; } \
	  || grep -h '^FAIL clock_gates: .*drives no register' $(POWER_GATE_BAD)/report.log
	@echo "PASS clock gates bad input: the cut gate was stopped"
