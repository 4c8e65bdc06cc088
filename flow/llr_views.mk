# ----------------------------------------------------------------------------
# llr_views.mk  -  hand-off views and own checks of release 1.1
# ----------------------------------------------------------------------------

LLR_NETLIST        := $(LLR_LAYOUT)/$(TOP).v
LLR_SPEF           := $(LLR_LAYOUT)/$(TOP).spef
LLR_VIEW_DIR       := $(LLR_DIR)/views
LLR_VIEW_WORK      := $(LLR_DIR)/view_work
LLR_VIEW_CHECK_DIR := $(LLR_VIEW_WORK)/check

# The netlist reset run compares the LLRs with the patched model's vectors
LLR_CASES := $(LLR_SRC)/tests/cases

LLR_VIEW_TITLE := $(TOP) hand-off views, release 1.1 (functional ECO on release 1.0)
LLR_VIEW_INTRO := The views of the routed block $(TOP) in release 1.1, the functional \
  ECO on release 1.0 that makes the LLR saturation symmetric, written by make llr-views \
  from the database of the functional ECO stage. make llr-views-check reads them back. \
  Release 1.3.1 changed the abstract from the closed form, with every layer blocked over \
  the die and the pins included, to the open form, in which each signal pin's layer is \
  open from the pin to the die's edge. A top router that honours the obstruction may \
  not reach a pin of the closed form.

LLR_VIEW_NETLISTS := $(LLR_VIEW_DIR)/$(TOP).v $(LLR_VIEW_DIR)/$(TOP)_physical.v
LLR_VIEW_LIBS     := $(foreach corner,$(VIEW_CORNERS),$(LLR_VIEW_DIR)/$(TOP)_$(corner).lib)
LLR_VIEW_FILES    := $(addprefix $(LLR_VIEW_DIR)/$(TOP),.gds .lef .spef) $(LLR_VIEW_NETLISTS) \
                     $(LLR_VIEW_LIBS) $(foreach mode,$(VIEW_MODES),$(LLR_VIEW_DIR)/$(TOP)_$(mode).sdc) \
                     $(LLR_VIEW_DIR)/vt_mix.rpt
LLR_ORIGINAL_SLACKS := $(foreach run,$(VIEW_SDC_RUNS),$(LLR_VIEW_WORK)/$(run)_original.slack)
LLR_VIEW_SLACKS     := $(foreach run,$(VIEW_SDC_RUNS),$(LLR_VIEW_WORK)/$(run)_view.slack)

.PHONY: llr-views llr-views-check

llr-views: $(LLR_VIEW_FILES) $(LLR_VIEW_DIR)/README.txt
	@ls -l $(LLR_VIEW_DIR)

# ----------------------------------------------------------------------------
# Input hashes
# ----------------------------------------------------------------------------
# The ECO build's own files are hashed, so that the views follow its content
# and not the date of its done file.
$(STAMPS)/llr_views.sha: $(LLR_DONE) FORCE
	$(call stamp,$@,$(LLR_LAYOUT)/$(TOP).odb $(LLR_DEF) $(LLR_SPEF) flow/settings.tcl \
	  flow/views.tcl flow/views_sdc.tcl flow/vt_mix.py flow/views_readme.py \
	  constraints/func.sdc constraints/shift.sdc)

# ----------------------------------------------------------------------------
# Folders of the view scripts
# ----------------------------------------------------------------------------
# The scripts read their folders from the environment. Each variable is
# private, so that a stage which make runs first for a view does not see it.
# The variables are set on lists of targets, not on patterns, because make
# drops the export of a private pattern-specific variable.
LLR_VIEW_RUNS := $(LLR_VIEW_DIR)/$(TOP).lef $(LLR_VIEW_NETLISTS) $(LLR_VIEW_LIBS) \
                 $(LLR_ORIGINAL_SLACKS) $(LLR_VIEW_SLACKS)

$(LLR_VIEW_RUNS): private export LAYOUT_DIR := $(LLR_LAYOUT)
$(LLR_VIEW_RUNS): private export VIEW_WORK := $(LLR_VIEW_WORK)

# ----------------------------------------------------------------------------
# Abstract, netlists and timing views
# ----------------------------------------------------------------------------
$(LLR_VIEW_DIR)/$(TOP).lef: private export VIEW := abstract
$(LLR_VIEW_DIR)/$(TOP).lef: $(STAMPS)/llr_views.sha
	@mkdir -p $(LLR_VIEW_WORK) $(LLR_VIEW_DIR)
	$(call layout_stage,flow/views.tcl,,$(LLR_VIEW_WORK)/abstract.log)
	grep -h '^Abstract:' $(LLR_VIEW_WORK)/abstract.log
	cp $(LLR_VIEW_WORK)/$(TOP).lef $@

$(LLR_VIEW_NETLISTS): private export VIEW := netlist
$(LLR_VIEW_NETLISTS) &: $(STAMPS)/llr_views.sha
	@mkdir -p $(LLR_VIEW_WORK) $(LLR_VIEW_DIR)
	$(call layout_stage,flow/views.tcl,,$(LLR_VIEW_WORK)/netlist.log)
	cp $(LLR_VIEW_WORK)/$(TOP).v $(LLR_VIEW_WORK)/$(TOP)_physical.v $(LLR_VIEW_DIR)/

$(LLR_VIEW_LIBS): private export VIEW = $*
$(LLR_VIEW_DIR)/$(TOP)_%.lib: $(STAMPS)/llr_views.sha
	@mkdir -p $(LLR_VIEW_WORK) $(LLR_VIEW_DIR)
	$(call layout_stage,flow/views.tcl,,$(LLR_VIEW_WORK)/timing_$*.log,$(VIEW_ALLOWED))
	grep -h '^Timing model:' $(LLR_VIEW_WORK)/timing_$*.log
	cp $(LLR_VIEW_WORK)/$(TOP)_$*.lib $@

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
$(LLR_ORIGINAL_SLACKS): private export SDC_RUN = $*
$(LLR_ORIGINAL_SLACKS): private export SDC_SOURCE = original
$(LLR_VIEW_WORK)/%_original.slack: $(STAMPS)/llr_views.sha
	@mkdir -p $(LLR_VIEW_WORK)
	$(call layout_stage,flow/views_sdc.tcl,,$(LLR_VIEW_WORK)/sdc_$*.log)

$(LLR_VIEW_SLACKS): private export SDC_RUN = $*
$(LLR_VIEW_SLACKS): private export SDC_SOURCE = view
$(LLR_VIEW_WORK)/%_view.slack: $(LLR_VIEW_WORK)/%_original.slack
	$(call layout_stage,flow/views_sdc.tcl,,$(LLR_VIEW_WORK)/sdc_$*_view.log)

$(LLR_VIEW_DIR)/$(TOP)_%.sdc: $(LLR_VIEW_WORK)/%_ss_view.slack
	@mkdir -p $(LLR_VIEW_DIR)
	tail -n 1 $(LLR_VIEW_WORK)/$*_ss_compare.rpt
	cp $(LLR_VIEW_WORK)/$(TOP)_$*.sdc $@

$(foreach mode,$(VIEW_MODES),$(foreach corner,$(filter-out ss,$(VIEW_CORNERS)), \
  $(eval $(LLR_VIEW_WORK)/$(mode)_$(corner)_view.slack: $(LLR_VIEW_DIR)/$(TOP)_$(mode).sdc)))

# ----------------------------------------------------------------------------
# Layout, parasitics, Vt report and notes
# ----------------------------------------------------------------------------
$(LLR_VIEW_DIR)/$(TOP).gds: $(LLR_GDS)
	@mkdir -p $(LLR_VIEW_DIR)
	cp $< $@

$(LLR_VIEW_DIR)/$(TOP).spef: $(STAMPS)/llr_views.sha
	@mkdir -p $(LLR_VIEW_DIR)
	cp $(LLR_SPEF) $@

$(LLR_VIEW_DIR)/vt_mix.rpt: $(STAMPS)/llr_views.sha
	@mkdir -p $(LLR_VIEW_DIR)
	python3 flow/vt_mix.py $(LLR_DEF) $@ $(KIT_LEFS) || [ $$? -eq 1 ]

$(LLR_VIEW_DIR)/README.txt: $(STAMPS)/llr_views.sha $(LLR_VIEW_FILES) $(LLR_ORIGINAL_SLACKS) \
                            $(LLR_VIEW_SLACKS)
	$(PYTHON_EXE) flow/views_readme.py $(LLR_VIEW_DIR) $(LLR_VIEW_WORK) $(TOP) \
	  --title "$(LLR_VIEW_TITLE)" --intro "$(LLR_VIEW_INTRO)"

# ----------------------------------------------------------------------------
# Read-back
# ----------------------------------------------------------------------------
# As with the release views, the files are read as they stand, with no rule
# to rebuild them first.
llr-views-check:
	@rm -rf $(LLR_VIEW_CHECK_DIR); mkdir -p $(LLR_VIEW_CHECK_DIR)
	@failed=""; message=""; \
	for part in $(VIEW_CHECK_PARTS); do \
	  $(MAKE) --no-print-directory llr-view-check-$$part > $(LLR_VIEW_CHECK_DIR)/$$part.out 2>&1 \
	    && [ -s $(LLR_VIEW_CHECK_DIR)/$$part.txt ] || failed="$$failed $$part"; \
	done; \
	if [ -z "$$failed" ]; then \
	  for part in $(VIEW_CHECK_PARTS); do echo "$$part: $$(cat $(LLR_VIEW_CHECK_DIR)/$$part.txt)"; done; \
	  echo "PASS views_check: $(subst $(space),$(comma) ,$(VIEW_CHECK_PARTS)) read back from $(LLR_VIEW_DIR)"; \
	else \
	  for part in $$failed; do \
	    reason=$$(grep -h -m 1 'ERROR\|Error' $(LLR_VIEW_CHECK_DIR)/$$part.log $(LLR_VIEW_CHECK_DIR)/$$part.out 2>/dev/null \
	      | head -n 1 | sed 's/^Error: [^,]*, [0-9]* //'); \
	    echo "$$part: $${reason:-no figures written}"; \
	    [ -n "$$message" ] || message="$$part: $${reason:-no figures written}"; \
	  done; \
	  echo "FAIL views_check: $$message"; \
	  exit 1; \
	fi

LLR_VIEW_CHECKS := $(addprefix llr-view-check-,$(VIEW_CHECK_PARTS))

.PHONY: $(LLR_VIEW_CHECKS)

$(LLR_VIEW_CHECKS): private export VIEW_CHECK = $*
$(LLR_VIEW_CHECKS): private export VIEW_DIR := $(LLR_VIEW_DIR)
$(LLR_VIEW_CHECKS): private export VIEW_CHECK_DIR := $(LLR_VIEW_CHECK_DIR)
$(LLR_VIEW_CHECKS): private export ESTIMATE_HOOK := $(ESTIMATE_HOOK)
$(LLR_VIEW_CHECKS): llr-view-check-%:
	$(call layout_stage,flow/views_check.tcl,,$(LLR_VIEW_CHECK_DIR)/$*.log,$(if $(filter abstract,$*),$(ROUTE_ALLOWED)))

# ----------------------------------------------------------------------------
# Own checks of the ECO build
# ----------------------------------------------------------------------------
# The floorplan check is left out. It measures the density of the placed
# DEF, before fill, and on a routed DEF every band and gap reads full.
# The ECO moves no placed cell, so release 1.0's result stands.
LLR_SIGNOFF_STEPS += llr-clock-report llr-scan-check llr-vt-check llr-reset-netlist-check \
                     llr-views-check

.PHONY: llr-clock-report llr-scan-check llr-vt-check llr-reset-netlist-check

# The SPEF is named as an input because the report would otherwise fall
# back to estimated parasitics without it.
llr-clock-report: private export LAYOUT_DIR := $(LLR_LAYOUT)
llr-clock-report: private export CLOCK_REPORT := $(LLR_CHECKS)/clock_report.rpt
llr-clock-report: $(LLR_DONE) $(LLR_SPEF)
	@mkdir -p $(LLR_CHECKS)
	@rm -f $(LLR_CHECKS)/clock_report.rpt
	$(call layout_stage,flow/clock_report.tcl,,$(LLR_CHECKS)/clock_report.log)
	cat $(LLR_CHECKS)/clock_report.rpt

# The ECO keeps every register and its name, so the chains are the release's
llr-scan-check: $(LLR_DONE)
	@mkdir -p $(LLR_CHECKS)/scan
	@python3 tests/scan/prepare_scan.py $(LLR_NETLIST) $(SCAN_CHAINS) $(LLR_CHECKS)/scan $(CELL_MODELS)
	@$(call scan_simulation,$(LLR_CHECKS)/scan,$(LLR_NETLIST))

llr-vt-check: $(LLR_DONE)
	@mkdir -p $(LLR_CHECKS)
	@python3 flow/vt_mix.py $(LLR_DEF) $(LLR_CHECKS)/vt_mix.rpt $(KIT_LEFS)

llr-reset-netlist-check: $(LLR_DONE) $(LLR_SRC_DONE)
	@mkdir -p $(LLR_CHECKS)/reset_netlist
	@python3 tests/reset/prepare_reset.py $(LLR_NETLIST) $(LLR_CHECKS)/reset_netlist/cell_models.v $(CELL_MODELS)
	@$(call reset_netlist_simulation,$(LLR_CHECKS)/reset_netlist,$(LLR_NETLIST),$(LLR_CASES))

# ----------------------------------------------------------------------------
# Sign-off steps
# ----------------------------------------------------------------------------
SIGNOFF_GROUPS += llr

llr.after  := release
llr.build  := llr-synth llr-gds llr-views
llr.checks := $(LLR_SIGNOFF_STEPS)
llr.run    := llr-signoff-run
