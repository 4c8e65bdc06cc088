# ----------------------------------------------------------------------------
# power.mk  -  the power build: sources, layout and checks
# ----------------------------------------------------------------------------
# The power build is release 1.1 with finer clock gating. Its patches go
# onto release 1.1's patched copy, so the checkout's sources keep their
# text. It is laid out again at 1.0 GHz by the release's stages and checked
# by the release's checks, run by a second make in its own build folder.

POWER_DIR           := $(BUILD_DIR)/power
POWER_SRC           := $(POWER_DIR)/src
POWER_SRC_DONE      := $(POWER_SRC)/done
POWER_DESIGN        := $(POWER_DIR)/design.json
POWER_SIGNOFF       := signoff/$(TOP)_power.toml
POWER_PATCHES       := $(sort $(wildcard eco/power/*.patch))
POWER_SETTINGS_FILE := flow/power.tcl
POWER_CASES         := $(LLR_SRC)/tests/cases
POWER_RTL           := $(addprefix $(POWER_SRC)/,$(RTL_FILES))
POWER_COPIED        := rtl doc

# The second make, in the power build's folder. Its unit tests read the
# copy's RTL.
POWER_MAKE = $(MAKE) --no-print-directory BUILD_DIR=$(POWER_DIR) RTL_FILES='$(POWER_RTL)' \
  FUNC_SDC=constraints/func.sdc GRADE_SETTINGS=$(POWER_SETTINGS_FILE) RELEASE_DEF=$(FINAL_DEF) \
  BENCH_CASES=$(POWER_CASES) VIEW_SET=power UNIT_RTL_DIR=$(POWER_SRC)/rtl

# Own checks of the power build that make signoff runs, in its build. The
# make files of further checks add theirs to POWER_EXTRA_CHECKS.
POWER_CHECKS := clock-report check-floorplan scan-check vt-check latency-check reset-check \
                reset-netlist-check views-check
POWER_EXTRA_CHECKS ?=
POWER_SIGNOFF_STEPS = power-cases-check power-unit-check power-unit-mutants \
                      $(addprefix power-,$(POWER_CHECKS)) $(POWER_EXTRA_CHECKS)

.PHONY: power-source power-signoff-run power-signoff-ci power-cases-check
.PHONY: power-unit-check power-unit-mutants
.PHONY: $(addprefix power-,synth place stitch cts route eco gds views picture path-classes \
          worst-paths handoff-report unit-map $(POWER_CHECKS))

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
$(STAMPS)/power_source.sha: $(STAMPS)/llr_source.sha FORCE
	$(call stamp,$@,$< $(POWER_PATCHES) flow/grade_design_json.py)

power-source: $(POWER_SRC_DONE)

# The build is defined by its patches, so a copy without one fails.
$(POWER_SRC_DONE): $(STAMPS)/power_source.sha $(LLR_SRC_DONE)
ifndef COPY_LOCKED
	$(copy_under_lock)
else
	@if [ -z "$(POWER_PATCHES)" ]; then echo "FAIL power source: no patch in eco/power"; exit 1; fi
	rm -rf $(POWER_SRC).new
	mkdir -p $(POWER_SRC).new
	tar -cf - -C $(LLR_SRC) $(POWER_COPIED) | tar -xf - -C $(POWER_SRC).new
	for patch in $(POWER_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -p1 -F 0 --no-backup-if-mismatch -s -d $(POWER_SRC).new < $$patch || exit 1; \
	done
	$(call replace_folder,$(POWER_SRC))
	python3 flow/grade_design_json.py --period 1.0 --spec $(POWER_SRC)/doc/specification.rst \
	  $(LLR_DESIGN) $(POWER_SRC) $(POWER_CASES) constraints/func.sdc $(POWER_DESIGN).new
	mv $(POWER_DESIGN).new $(POWER_DESIGN)
	touch $@
endif

$(POWER_DESIGN): $(POWER_SRC_DONE)

# ----------------------------------------------------------------------------
# Layout stages and own checks, in the power build
# ----------------------------------------------------------------------------
# The layout needs release 1.0's ECO DEF, whose pins it copies.
power-synth power-latency-check power-reset-check power-unit-check power-unit-mutants: $(POWER_SRC_DONE)
	@echo "make $(patsubst power-%,%,$@) in $(POWER_DIR)"
	@+$(POWER_MAKE) $(patsubst power-%,%,$@)

$(addprefix power-,place stitch cts route eco gds views picture path-classes worst-paths \
    handoff-report unit-map clock-report check-floorplan scan-check vt-check \
    reset-netlist-check views-check): $(POWER_SRC_DONE) $(call built,$(ECO_DONE))
	@echo "make $(patsubst power-%,%,$@) in $(POWER_DIR)"
	@+$(POWER_MAKE) $(patsubst power-%,%,$@)

# ----------------------------------------------------------------------------
# Notes of the hand-off views
# ----------------------------------------------------------------------------
POWER_VIEW_TITLE := $(TOP) hand-off views, power build (release 1.4 at 1.0 GHz)
POWER_VIEW_INTRO := The views of the routed block $(TOP) in its power build, written by \
  make power-views from the database of the build's post-route ECO stage. make \
  power-views-check reads them back. The power build has the function of release 1.1 with \
  finer clock gating, closed at SS with the core clock at 1 ns, and it is laid out again \
  from its own netlist. Its signal pins keep release 1.1's places, layers and sizes, so \
  the block is pin-compatible with release 1.1. As in the other builds' abstracts, the \
  LEF leaves each signal pin open on its own layer, from the pin to the die's edge, and \
  blocks every layer elsewhere.

ifeq ($(VIEW_SET),power)
VIEW_README_NOTES = --title "$(POWER_VIEW_TITLE)" --intro "$(POWER_VIEW_INTRO)"
endif

# ----------------------------------------------------------------------------
# Case files of the bench
# ----------------------------------------------------------------------------
# Every bench run of the power build must read release 1.1's case files,
# and no power patch may touch the model, the vector generator or a case
# file.
power-cases-check: $(POWER_SRC_DONE)
	@python3 flow/grade_cases_check.py --build power $(POWER_DESIGN) $(POWER_CASES) tests/cases $(POWER_PATCHES)

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
power-signoff-run: $(POWER_SRC_DONE)
	signoff run $(POWER_SIGNOFF) -j 4 --out $(POWER_DIR)/signoff

power-signoff-ci: $(POWER_SRC_DONE)
	signoff run $(POWER_SIGNOFF) --only lock,design,bench,coverage,mutants -j 8 --out $(POWER_DIR)/signoff-ci

# Steps of make signoff
SIGNOFF_GROUPS += power

power.after  := release
power.build  := power-gds power-views
power.checks  = $(POWER_SIGNOFF_STEPS)
power.run    := power-signoff-run

# ----------------------------------------------------------------------------
# Port timing against release 1.1
# ----------------------------------------------------------------------------
# The ECO's port comparison of timing models, run on the power build's views
# against release 1.1's, both timed with release 1.1's hand-off SDC
POWER_MODEL_RPT := $(POWER_DIR)/checks/port_models.rpt

.PHONY: power-port-models

power-port-models:
	+@$(MAKE) --no-print-directory fallback-port-models FALLBACK_VIEW_DIR=$(POWER_DIR)/views \
	  SPARES_VIEW_DIR=$(LLR_DIR)/views FALLBACK_MODEL_WORK=$(POWER_DIR)/checks/port_models \
	  FALLBACK_CHECKS=$(POWER_DIR)/checks FALLBACK_MODEL_RPT=$(POWER_MODEL_RPT)
