# ----------------------------------------------------------------------------
# metal_eco.mk  -  metal-only ECO on a routed database
# ----------------------------------------------------------------------------

# Base layout, edit list and result folder
METAL_ECO_BASE  ?= $(FINAL_DIR)
METAL_ECO_EDITS ?= eco/metal/edits.txt
METAL_ECO_DIR   ?= $(BUILD_DIR)/metal_eco
export METAL_ECO_BASE METAL_ECO_EDITS METAL_ECO_DIR

METAL_ECO_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $(KIT_LEFS)

.PHONY: metal-eco

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
# Edits on the base database, stubs of cut pins taken off the DEF, the new
# connections routed in a scratch session with every other wire held, the
# result spliced into the edited database, then read afresh and compared
# with the base.
# A branch whose starting pin the router finds shut in by the held wiring is
# planned again from the net's nearest other pin, at most twice.
metal-eco:
	@mkdir -p $(METAL_ECO_DIR)
	$(call layout_stage,flow/metal_eco_edit.tcl,,$(METAL_ECO_DIR)/edit.log)
	rm -f $(METAL_ECO_DIR)/shut.txt
	for attempt in 1 2 3; do \
	  $(PYTHON_EXE) flow/def_wiring.py plan --base $(METAL_ECO_BASE)/$(TOP).def \
	    --edited $(METAL_ECO_DIR)/edited.def --out-def $(METAL_ECO_DIR)/patched.def \
	    --routes $(METAL_ECO_DIR)/routes.txt --touched $(METAL_ECO_DIR)/touched.txt \
	    --report $(METAL_ECO_DIR)/plan.rpt --shut $(METAL_ECO_DIR)/shut.txt \
	    --lef $(METAL_ECO_LEFS) || exit 1; \
	  if $(call layout_try,flow/metal_eco.tcl,,$(METAL_ECO_DIR)/route.log,$(METAL_ECO_ALLOWED)); then \
	    break; \
	  fi; \
	  pins=$$($(call shut_pins,$(METAL_ECO_DIR)/route.log)); \
	  if [ -z "$$pins" ] || [ $$attempt -eq 3 ]; then \
	    grep -h 'ERROR\|Error\|run ends' $(METAL_ECO_DIR)/route.log | tail -20; exit 1; \
	  fi; \
	  echo "metal ECO: shut in, planned again from another pin: $$pins"; \
	  echo "$$pins" >> $(METAL_ECO_DIR)/shut.txt; \
	done
	$(PYTHON_EXE) flow/def_wiring.py splice --base $(METAL_ECO_BASE)/$(TOP).def \
	  --patched $(METAL_ECO_DIR)/patched.def --routed $(METAL_ECO_DIR)/routed.def \
	  --routes $(METAL_ECO_DIR)/routes.txt --out-def $(METAL_ECO_DIR)/spliced.def \
	  --out-tcl $(METAL_ECO_DIR)/wiring.tcl --lef $(METAL_ECO_LEFS)
	$(call layout_stage,flow/metal_eco_splice.tcl,,$(METAL_ECO_DIR)/splice.log)
	$(call layout_stage,flow/metal_eco_check.tcl,placement power_grid routed route_violations,$(METAL_ECO_DIR)/check.log,$(ROUTE_ALLOWED))
	$(PYTHON_EXE) flow/def_wiring.py compare --base $(METAL_ECO_BASE)/$(TOP).def \
	  --result $(METAL_ECO_DIR)/$(TOP).def --spliced $(METAL_ECO_DIR)/spliced.def \
	  --touched $(METAL_ECO_DIR)/touched.txt --report $(METAL_ECO_DIR)/compare.rpt \
	  --lef $(METAL_ECO_LEFS)

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------
# The comparison with the base must stop a bad result: an M5 shape moved on
# a net outside the ECO, and a via taken off a rerouted net. Both are made
# from the result of metal-eco.
METAL_ECO_BAD := $(METAL_ECO_DIR)/bad_inputs
METAL_ECO_COMPARE = $(PYTHON_EXE) flow/def_wiring.py compare --base $(METAL_ECO_BASE)/$(TOP).def \
  --touched $(METAL_ECO_DIR)/touched.txt --lef $(METAL_ECO_LEFS)

.PHONY: metal-eco-bad-inputs

metal-eco-bad-inputs:
	@mkdir -p $(METAL_ECO_BAD)
	perl -pe 'if (!$$done && /^ *\+ ROUTED M5 \( (\d+)/) { s/\( $$1 /"( " . ($$1 + 48) . " "/e; $$done = 1 }' \
	  $(METAL_ECO_DIR)/$(TOP).def > $(METAL_ECO_BAD)/moved_m5.def
	$(METAL_ECO_COMPARE) --result $(METAL_ECO_BAD)/moved_m5.def --report $(METAL_ECO_BAD)/moved_m5.rpt \
	  > /dev/null && { echo "FAIL bad inputs: the moved M5 shape passed"; exit 1; } \
	  || grep -h '^FAIL' $(METAL_ECO_BAD)/moved_m5.rpt
	awk -v net="$$(cut -f1 $(METAL_ECO_DIR)/routes.txt | head -1)" \
	  '$$1 == "-" { inside = ($$2 == net) } inside && /VIA(12|23)/ && !/;$$/ && !done { done = 1; next } { print }' \
	  $(METAL_ECO_DIR)/$(TOP).def > $(METAL_ECO_BAD)/via_off.def
	$(METAL_ECO_COMPARE) --result $(METAL_ECO_BAD)/via_off.def --report $(METAL_ECO_BAD)/via_off.rpt \
	  > /dev/null && { echo "FAIL bad inputs: the missing via passed"; exit 1; } \
	  || grep -h '^FAIL' $(METAL_ECO_BAD)/via_off.rpt
	@echo "PASS bad inputs: each was stopped"
