# ----------------------------------------------------------------------------
# fallback_port_models.mk  -  port slacks of the ECO's timing models
# ----------------------------------------------------------------------------
# The models are read as they stand, with no rule to write them first, so
# that a missing or damaged model fails here.

FALLBACK_VIEW_DIR   := $(FALLBACK_DIR)/views
SPARES_VIEW_DIR     := $(SPARES_DIR)/views
FALLBACK_MODEL_WORK := $(FALLBACK_CHECKS)/port_models
FALLBACK_MODEL_RPT  := $(FALLBACK_CHECKS)/port_models.rpt

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------
# The reference runs take the clock arrival at the hand-off SDC's reference
# registers from the base's netlist and SPEF, and both models' wrappers
# count the port delays from it. Variables are set on lists of targets,
# because make drops the export of a private pattern-specific variable.
PORT_MODEL_REFERENCE_RUNS := fallback-port-model-reference-ss fallback-port-model-reference-ff
PORT_MODEL_BASE_RUNS      := fallback-port-model-base-ss fallback-port-model-base-ff
PORT_MODEL_ECO_RUNS       := fallback-port-model-eco-ss fallback-port-model-eco-ff
PORT_MODEL_RUNS           := $(PORT_MODEL_REFERENCE_RUNS) $(PORT_MODEL_BASE_RUNS) $(PORT_MODEL_ECO_RUNS)

.PHONY: fallback-port-models fallback-port-model-start $(PORT_MODEL_RUNS)

# A run that fails leaves no report or slacks of an earlier run behind
fallback-port-model-start:
	@rm -rf $(FALLBACK_MODEL_WORK) $(FALLBACK_MODEL_RPT)
	@mkdir -p $(FALLBACK_MODEL_WORK)

$(PORT_MODEL_REFERENCE_RUNS): fallback-port-model-start

$(PORT_MODEL_RUNS): private export PORT_MODEL_SDC = $(SPARES_VIEW_DIR)/$(TOP)_func.sdc
$(PORT_MODEL_RUNS): private export PORT_MODEL_OUT = $(FALLBACK_MODEL_WORK)/$*.txt
$(filter %-ss,$(PORT_MODEL_RUNS)): private export PORT_MODEL_CORNER = ss
$(filter %-ff,$(PORT_MODEL_RUNS)): private export PORT_MODEL_CORNER = ff

$(PORT_MODEL_REFERENCE_RUNS): private export PORT_MODEL_STEP = reference
$(PORT_MODEL_REFERENCE_RUNS): private export PORT_MODEL_NETLIST = $(SPARES_VIEW_DIR)/$(TOP).v
$(PORT_MODEL_REFERENCE_RUNS): private export PORT_MODEL_SPEF = $(SPARES_VIEW_DIR)/$(TOP).spef

$(PORT_MODEL_BASE_RUNS) $(PORT_MODEL_ECO_RUNS): private export PORT_MODEL_STEP = ports
$(PORT_MODEL_BASE_RUNS) $(PORT_MODEL_ECO_RUNS): private export \
  PORT_MODEL_REFERENCE = $(FALLBACK_MODEL_WORK)/reference-$(PORT_MODEL_CORNER).txt
$(PORT_MODEL_BASE_RUNS): private export PORT_MODEL_LIB = $(SPARES_VIEW_DIR)/$(TOP)_$(PORT_MODEL_CORNER).lib
$(PORT_MODEL_ECO_RUNS): private export PORT_MODEL_LIB = $(FALLBACK_VIEW_DIR)/$(TOP)_$(PORT_MODEL_CORNER).lib

$(filter %-ss,$(PORT_MODEL_BASE_RUNS) $(PORT_MODEL_ECO_RUNS)): fallback-port-model-reference-ss
$(filter %-ff,$(PORT_MODEL_BASE_RUNS) $(PORT_MODEL_ECO_RUNS)): fallback-port-model-reference-ff

$(PORT_MODEL_RUNS): fallback-port-model-%:
	$(call layout_stage,flow/port_model_slack.tcl,,$(FALLBACK_MODEL_WORK)/$*.log)
	grep -h '^Port model:' $(FALLBACK_MODEL_WORK)/$*.log

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
# Every port whose setup slack at SS or hold slack at FF moved by 0.1 ps or
# more is listed. A port that either model lacks, or that is timed in one
# and not the other, fails the comparison.
fallback-port-models: $(PORT_MODEL_RUNS)
	@mkdir -p $(FALLBACK_CHECKS)
	python3 flow/port_model_report.py \
	  --base-setup $(FALLBACK_MODEL_WORK)/base-ss.txt --eco-setup $(FALLBACK_MODEL_WORK)/eco-ss.txt \
	  --base-hold $(FALLBACK_MODEL_WORK)/base-ff.txt --eco-hold $(FALLBACK_MODEL_WORK)/eco-ff.txt \
	  --references $(FALLBACK_MODEL_WORK)/reference-ss.txt $(FALLBACK_MODEL_WORK)/reference-ff.txt \
	  --title "Port slacks of the timing models, base ($(SPARES_VIEW_DIR)) against the ECO ($(FALLBACK_VIEW_DIR))" \
	  --report $(FALLBACK_MODEL_RPT)

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------
# The comparison must stop the ECO's slacks at SS with llr_evt_flags[3]
# untimed, an ECO model at SS whose llr_evt_flags[3] lost its timing, and
# one cut off after its first line. The router's strict mode stops the
# second at reading.
FALLBACK_MODEL_BAD := $(FALLBACK_CHECKS)/port_models_bad
FALLBACK_MODEL_BAD_MAKE = $(MAKE) --no-print-directory fallback-port-models \
  FALLBACK_VIEW_DIR=$(FALLBACK_MODEL_BAD)/views FALLBACK_MODEL_WORK=$(FALLBACK_MODEL_BAD)/work \
  FALLBACK_MODEL_RPT=$(FALLBACK_MODEL_BAD)/port_models.rpt

.PHONY: fallback-port-models-bad-inputs

fallback-port-models-bad-inputs: fallback-port-models
	@rm -rf $(FALLBACK_MODEL_BAD)
	@mkdir -p $(FALLBACK_MODEL_BAD)/views
	@awk '$$1 == "llr_evt_flags[3]" { $$2 = "none" } { printf "%-24s %10s\n", $$1, $$2 }' \
	  $(FALLBACK_MODEL_WORK)/eco-ss.txt > $(FALLBACK_MODEL_BAD)/eco-ss.txt
	@python3 flow/port_model_report.py \
	  --base-setup $(FALLBACK_MODEL_WORK)/base-ss.txt --eco-setup $(FALLBACK_MODEL_BAD)/eco-ss.txt \
	  --base-hold $(FALLBACK_MODEL_WORK)/base-ff.txt --eco-hold $(FALLBACK_MODEL_WORK)/eco-ff.txt \
	  --references $(FALLBACK_MODEL_WORK)/reference-ss.txt $(FALLBACK_MODEL_WORK)/reference-ff.txt \
	  --title "Untimed port" --report $(FALLBACK_MODEL_BAD)/untimed.rpt > /dev/null \
	  && { echo "FAIL port models bad inputs: the untimed port passed"; exit 1; } \
	  || grep -h '^FAIL port models: .*llr_evt_flags\[3\] is timed in the base model only' $(FALLBACK_MODEL_BAD)/untimed.rpt
	@cp $(FALLBACK_VIEW_DIR)/$(TOP)_ff.lib $(FALLBACK_MODEL_BAD)/views/
	@awk '/^    pin\("llr_evt_flags\[3\]"\)/ { inside = 1 } inside && /^      timing\(\) \{/ { skip = 1 } \
	  !skip { print } skip && /^      \}$$/ { skip = 0 } inside && /^    \}$$/ { inside = 0 }' \
	  $(FALLBACK_VIEW_DIR)/$(TOP)_ss.lib > $(FALLBACK_MODEL_BAD)/views/$(TOP)_ss.lib
	@$(FALLBACK_MODEL_BAD_MAKE) > $(FALLBACK_MODEL_BAD)/no_timing.log 2>&1 \
	  && { echo "FAIL port models bad inputs: the model without timing at a port passed"; exit 1; } \
	  || grep -h -m 1 'ERROR.*llr_evt_flags\[3\]' $(FALLBACK_MODEL_BAD)/no_timing.log
	@head -n 1 $(FALLBACK_VIEW_DIR)/$(TOP)_ss.lib > $(FALLBACK_MODEL_BAD)/views/$(TOP)_ss.lib
	@$(FALLBACK_MODEL_BAD_MAKE) > $(FALLBACK_MODEL_BAD)/cut.log 2>&1 \
	  && { echo "FAIL port models bad inputs: the cut model passed"; exit 1; } \
	  || grep -h -m 1 'ERROR.*$(TOP)_ss.lib\|Error.*$(TOP)_ss.lib' $(FALLBACK_MODEL_BAD)/cut.log
	@echo "PASS port models bad inputs: each was stopped"
