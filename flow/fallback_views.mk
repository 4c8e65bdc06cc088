# ----------------------------------------------------------------------------
# fallback_views.mk  -  hand-off views of the metal-only ECO
# ----------------------------------------------------------------------------
# The views are written from the ECO stage's database with the base's
# settings and constraints, by the release's view scripts.

FALLBACK_SPEF           := $(FALLBACK_LAYOUT)/$(TOP).spef
FALLBACK_VIEW_DIR       := $(FALLBACK_DIR)/views
FALLBACK_VIEW_WORK      := $(FALLBACK_DIR)/view_work
FALLBACK_VIEW_CHECK_DIR := $(FALLBACK_VIEW_WORK)/check
SPARES_VIEW_LEF         := $(SPARES_DIR)/views/$(TOP).lef

FALLBACK_VIEW_TITLE := $(TOP) hand-off views, metal-only ECO of STATUS FALLBACK on the base
FALLBACK_VIEW_INTRO := The views of the routed block $(TOP) with STATUS bit 3 (FALLBACK), \
  made on the routed base with spare cells by rewiring its spares, and written by make \
  fallback-views from the database of the ECO stage. make fallback-views-check reads them \
  back. The ECO changes wiring on M1 to M4 and V1 to V3 only. The cells, their places and \
  the pins are the base's, so the LEF equals the base's and the block is pin-compatible \
  with the base and with release 1.1. The timing views rest on the ECO's own extraction, \
  with the core clock at 909 ps as in the base. Two reports list the ECO's changes against \
  the base and the spare cells that it took. The LEF leaves each signal pin open on its \
  own layer, from the pin to the die's edge. Release 1.3.1 gave the abstracts of releases \
  1.0 and 1.1 this open form, in place of their closed form, which blocked every layer \
  over the die with the pins included, because a top router that honours that obstruction \
  may not reach a pin.

# Lines of the ECO's reports in the README, by the end of the file's name
FALLBACK_REPORT_NOTE.changes := spares used, nets added or rewired with their layers, and the masks \
  that differ from the base's
FALLBACK_REPORT_NOTE.spares  := free spare cells of each island by kind and Vt after the ECO, the \
  used ones marked

FALLBACK_REPORT_OPTIONS = $(foreach report,$(notdir $(FALLBACK_REPORTS)), \
  --report $(report) "$(FALLBACK_REPORT_NOTE.$(patsubst $(TOP)_%.rpt,%,$(report)))")

FALLBACK_VIEW_NETLISTS := $(FALLBACK_VIEW_DIR)/$(TOP).v $(FALLBACK_VIEW_DIR)/$(TOP)_physical.v
FALLBACK_VIEW_LIBS     := $(foreach corner,$(VIEW_CORNERS),$(FALLBACK_VIEW_DIR)/$(TOP)_$(corner).lib)
FALLBACK_VIEW_FILES    := $(addprefix $(FALLBACK_VIEW_DIR)/$(TOP),.gds .lef .spef) $(FALLBACK_VIEW_NETLISTS) \
                          $(FALLBACK_VIEW_LIBS) $(foreach mode,$(VIEW_MODES),$(FALLBACK_VIEW_DIR)/$(TOP)_$(mode).sdc) \
                          $(FALLBACK_VIEW_DIR)/vt_mix.rpt
FALLBACK_ORIGINAL_SLACKS := $(foreach run,$(VIEW_SDC_RUNS),$(FALLBACK_VIEW_WORK)/$(run)_original.slack)
FALLBACK_VIEW_SLACKS     := $(foreach run,$(VIEW_SDC_RUNS),$(FALLBACK_VIEW_WORK)/$(run)_view.slack)

.PHONY: fallback-views fallback-views-check fallback-lef-compare

fallback-views: $(FALLBACK_VIEW_FILES) $(FALLBACK_VIEW_DIR)/README.txt $(FALLBACK_REPORTS) fallback-lef-compare
	@ls -l $(FALLBACK_VIEW_DIR)

# ----------------------------------------------------------------------------
# Input hashes
# ----------------------------------------------------------------------------
$(STAMPS)/fallback_views.sha: $(FALLBACK_DONE) FORCE
	$(call stamp,$@,$(FALLBACK_LAYOUT)/$(TOP).odb $(FALLBACK_DEF) $(FALLBACK_SPEF) flow/settings.tcl \
	  $(SPARES_SETTINGS) $(GRADE_SETTINGS_FILE) flow/views.tcl flow/views_sdc.tcl flow/vt_mix.py \
	  flow/views_readme.py $(FALLBACK_SDC) constraints/shift.sdc)

# ----------------------------------------------------------------------------
# Environment of the view scripts
# ----------------------------------------------------------------------------
# The base's settings file and the DEF that its pins were copied from, as
# in the ECO stage. Each variable is private and set on a list of targets,
# as for release 1.1's views.
FALLBACK_VIEW_RUNS := $(FALLBACK_VIEW_DIR)/$(TOP).lef $(FALLBACK_VIEW_NETLISTS) $(FALLBACK_VIEW_LIBS) \
                      $(FALLBACK_ORIGINAL_SLACKS) $(FALLBACK_VIEW_SLACKS)

$(FALLBACK_VIEW_RUNS): private export LAYOUT_DIR := $(FALLBACK_LAYOUT)
$(FALLBACK_VIEW_RUNS): private export VIEW_WORK := $(FALLBACK_VIEW_WORK)
$(FALLBACK_VIEW_RUNS): private export GRADE_SETTINGS := $(SPARES_SETTINGS)
$(FALLBACK_VIEW_RUNS): private export RELEASE_DEF := $(FINAL_DEF)

# ----------------------------------------------------------------------------
# Abstract, netlists and timing views
# ----------------------------------------------------------------------------
$(FALLBACK_VIEW_DIR)/$(TOP).lef: private export VIEW := abstract
$(FALLBACK_VIEW_DIR)/$(TOP).lef: $(STAMPS)/fallback_views.sha
	@mkdir -p $(FALLBACK_VIEW_WORK) $(FALLBACK_VIEW_DIR)
	$(call layout_stage,flow/views.tcl,,$(FALLBACK_VIEW_WORK)/abstract.log)
	grep -h '^Abstract:' $(FALLBACK_VIEW_WORK)/abstract.log
	cp $(FALLBACK_VIEW_WORK)/$(TOP).lef $@

$(FALLBACK_VIEW_NETLISTS): private export VIEW := netlist
$(FALLBACK_VIEW_NETLISTS) &: $(STAMPS)/fallback_views.sha
	@mkdir -p $(FALLBACK_VIEW_WORK) $(FALLBACK_VIEW_DIR)
	$(call layout_stage,flow/views.tcl,,$(FALLBACK_VIEW_WORK)/netlist.log)
	cp $(FALLBACK_VIEW_WORK)/$(TOP).v $(FALLBACK_VIEW_WORK)/$(TOP)_physical.v $(FALLBACK_VIEW_DIR)/

$(FALLBACK_VIEW_LIBS): private export VIEW = $*
$(FALLBACK_VIEW_DIR)/$(TOP)_%.lib: $(STAMPS)/fallback_views.sha
	@mkdir -p $(FALLBACK_VIEW_WORK) $(FALLBACK_VIEW_DIR)
	$(call layout_stage,flow/views.tcl,,$(FALLBACK_VIEW_WORK)/timing_$*.log,$(VIEW_ALLOWED))
	grep -h '^Timing model:' $(FALLBACK_VIEW_WORK)/timing_$*.log
	cp $(FALLBACK_VIEW_WORK)/$(TOP)_$*.lib $@

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
$(FALLBACK_ORIGINAL_SLACKS): private export SDC_RUN = $*
$(FALLBACK_ORIGINAL_SLACKS): private export SDC_SOURCE = original
$(FALLBACK_VIEW_WORK)/%_original.slack: $(STAMPS)/fallback_views.sha
	@mkdir -p $(FALLBACK_VIEW_WORK)
	$(call layout_stage,flow/views_sdc.tcl,,$(FALLBACK_VIEW_WORK)/sdc_$*.log)

$(FALLBACK_VIEW_SLACKS): private export SDC_RUN = $*
$(FALLBACK_VIEW_SLACKS): private export SDC_SOURCE = view
$(FALLBACK_VIEW_WORK)/%_view.slack: $(FALLBACK_VIEW_WORK)/%_original.slack
	$(call layout_stage,flow/views_sdc.tcl,,$(FALLBACK_VIEW_WORK)/sdc_$*_view.log)

$(FALLBACK_VIEW_DIR)/$(TOP)_%.sdc: $(FALLBACK_VIEW_WORK)/%_ss_view.slack
	@mkdir -p $(FALLBACK_VIEW_DIR)
	tail -n 1 $(FALLBACK_VIEW_WORK)/$*_ss_compare.rpt
	cp $(FALLBACK_VIEW_WORK)/$(TOP)_$*.sdc $@

$(foreach mode,$(VIEW_MODES),$(foreach corner,$(filter-out ss,$(VIEW_CORNERS)), \
  $(eval $(FALLBACK_VIEW_WORK)/$(mode)_$(corner)_view.slack: $(FALLBACK_VIEW_DIR)/$(TOP)_$(mode).sdc)))

# ----------------------------------------------------------------------------
# Layout, parasitics, Vt report and notes
# ----------------------------------------------------------------------------
$(FALLBACK_VIEW_DIR)/$(TOP).gds: $(FALLBACK_GDS)
	@mkdir -p $(FALLBACK_VIEW_DIR)
	cp $< $@

$(FALLBACK_VIEW_DIR)/$(TOP).spef: $(STAMPS)/fallback_views.sha
	@mkdir -p $(FALLBACK_VIEW_DIR)
	cp $(FALLBACK_SPEF) $@

$(FALLBACK_VIEW_DIR)/vt_mix.rpt: $(STAMPS)/fallback_views.sha
	@mkdir -p $(FALLBACK_VIEW_DIR)
	python3 flow/vt_mix.py $(FALLBACK_DEF) $@ $(KIT_LEFS) || [ $$? -eq 1 ]

$(FALLBACK_VIEW_DIR)/README.txt: $(STAMPS)/fallback_views.sha $(FALLBACK_VIEW_FILES) $(FALLBACK_ORIGINAL_SLACKS) \
                                 $(FALLBACK_VIEW_SLACKS) $(FALLBACK_REPORTS)
	$(PYTHON_EXE) flow/views_readme.py $(FALLBACK_VIEW_DIR) $(FALLBACK_VIEW_WORK) $(TOP) \
	  --title "$(FALLBACK_VIEW_TITLE)" --intro "$(FALLBACK_VIEW_INTRO)" $(FALLBACK_REPORT_OPTIONS)

# ----------------------------------------------------------------------------
# Abstract against the base's
# ----------------------------------------------------------------------------
# The ECO leaves the cells, the pins and every shape above M4 as they were,
# and the abstract holds only the outline, the pins and the obstructions, so
# its LEF must be the base's byte for byte. Any difference is listed and
# fails the views.
fallback-lef-compare: $(FALLBACK_VIEW_DIR)/$(TOP).lef spares-views
	@if cmp -s $(SPARES_VIEW_LEF) $<; then \
	  echo "LEF equal to the base's: $< and $(SPARES_VIEW_LEF), $$(wc -c < $<) bytes"; \
	else \
	  diff $(SPARES_VIEW_LEF) $< | head -n 40; \
	  echo "FAIL $< differs from the base's $(SPARES_VIEW_LEF) in $$(diff $(SPARES_VIEW_LEF) $< | grep -c '^[<>]') lines"; \
	  exit 1; \
	fi

# The base's views are made in the base's folder, so in make signoff the
# ECO's build waits for the base's, and two makes never write them at once.
$(BUILD_DIR)/signoff_logs/fallback/build.result: $(BUILD_DIR)/signoff_logs/spares/build.result

# ----------------------------------------------------------------------------
# Read-back
# ----------------------------------------------------------------------------
# As with the release's views, the files are read as they stand. The views
# are brought up to date first unless CHECK_ONLY is set.
fallback-views-check: $(call built,$(FALLBACK_VIEW_FILES))
	@rm -rf $(FALLBACK_VIEW_CHECK_DIR); mkdir -p $(FALLBACK_VIEW_CHECK_DIR)
	@failed=""; message=""; \
	for part in $(VIEW_CHECK_PARTS); do \
	  $(MAKE) --no-print-directory fallback-view-check-$$part > $(FALLBACK_VIEW_CHECK_DIR)/$$part.out 2>&1 \
	    && [ -s $(FALLBACK_VIEW_CHECK_DIR)/$$part.txt ] || failed="$$failed $$part"; \
	done; \
	if [ -z "$$failed" ]; then \
	  for part in $(VIEW_CHECK_PARTS); do echo "$$part: $$(cat $(FALLBACK_VIEW_CHECK_DIR)/$$part.txt)"; done; \
	  echo "PASS views_check: $(subst $(space),$(comma) ,$(VIEW_CHECK_PARTS)) read back from $(FALLBACK_VIEW_DIR)"; \
	else \
	  for part in $$failed; do \
	    reason=$$(grep -h -m 1 'ERROR\|Error' $(FALLBACK_VIEW_CHECK_DIR)/$$part.log $(FALLBACK_VIEW_CHECK_DIR)/$$part.out 2>/dev/null \
	      | head -n 1 | sed 's/^Error: [^,]*, [0-9]* //'); \
	    echo "$$part: $${reason:-no figures written}"; \
	    [ -n "$$message" ] || message="$$part: $${reason:-no figures written}"; \
	  done; \
	  echo "FAIL views_check: $$message"; \
	  exit 1; \
	fi

FALLBACK_VIEW_CHECKS := $(addprefix fallback-view-check-,$(VIEW_CHECK_PARTS))

.PHONY: $(FALLBACK_VIEW_CHECKS)

# The base's settings open the abstract at the pins, so the abstract part
# routes the top through the openings.
$(FALLBACK_VIEW_CHECKS): private export VIEW_CHECK = $*
$(FALLBACK_VIEW_CHECKS): private export VIEW_DIR := $(FALLBACK_VIEW_DIR)
$(FALLBACK_VIEW_CHECKS): private export VIEW_CHECK_DIR := $(FALLBACK_VIEW_CHECK_DIR)
$(FALLBACK_VIEW_CHECKS): private export GRADE_SETTINGS := $(SPARES_SETTINGS)
$(FALLBACK_VIEW_CHECKS): private export RELEASE_DEF := $(FINAL_DEF)
$(FALLBACK_VIEW_CHECKS): private export ESTIMATE_HOOK := $(ESTIMATE_HOOK)
$(FALLBACK_VIEW_CHECKS): fallback-view-check-%:
	$(call layout_stage,flow/views_check.tcl,,$(FALLBACK_VIEW_CHECK_DIR)/$*.log,$(if $(filter abstract,$*),$(ROUTE_ALLOWED)))
