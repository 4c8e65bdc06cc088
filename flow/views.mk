# ----------------------------------------------------------------------------
# views.mk  -  hand-off views of the routed block and their read-back
# ----------------------------------------------------------------------------

VIEW_DIR       := $(BUILD_DIR)/views
VIEW_WORK      := $(BUILD_DIR)/view_work
VIEW_CHECK_DIR := $(VIEW_WORK)/check
VIEW_CORNERS   := ss tt ff
VIEW_MODES     := func shift

VIEW_FILES := $(addprefix $(VIEW_DIR)/$(TOP),.gds .lef .v _physical.v .spef) \
              $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(TOP)_$(corner).lib) \
              $(foreach mode,$(VIEW_MODES),$(VIEW_DIR)/$(TOP)_$(mode).sdc) \
              $(VIEW_DIR)/vt_mix.rpt

.PHONY: views views-check

views: $(VIEW_FILES) $(VIEW_DIR)/README.txt
	@ls -l $(VIEW_DIR)

# ----------------------------------------------------------------------------
# Input hashes
# ----------------------------------------------------------------------------
$(STAMPS)/views.sha: $(STAMPS)/eco.sha FORCE
	$(call stamp,$@,$< flow/settings.tcl $(GRADE_SETTINGS) flow/views.tcl flow/views_sdc.tcl \
	  flow/vt_mix.py flow/views_readme.py $(FUNC_SDC) constraints/shift.sdc,$(if $(VIEW_SET),VIEW_SET=$(VIEW_SET)))

# ----------------------------------------------------------------------------
# Abstract, netlists and timing views
# ----------------------------------------------------------------------------
# Each view is written in a router session of its own, and copied to the
# views folder only when that session passes.
$(VIEW_DIR)/$(TOP).lef: export VIEW := abstract
$(VIEW_DIR)/$(TOP).lef: $(STAMPS)/views.sha $(ECO_DONE)
	@mkdir -p $(VIEW_WORK) $(VIEW_DIR)
	$(call layout_stage,flow/views.tcl,,$(VIEW_WORK)/abstract.log)
	grep -h '^Abstract:' $(VIEW_WORK)/abstract.log
	cp $(VIEW_WORK)/$(TOP).lef $@

$(VIEW_DIR)/$(TOP).v $(VIEW_DIR)/$(TOP)_physical.v: export VIEW := netlist
$(VIEW_DIR)/$(TOP).v $(VIEW_DIR)/$(TOP)_physical.v &: $(STAMPS)/views.sha $(ECO_DONE)
	@mkdir -p $(VIEW_WORK) $(VIEW_DIR)
	$(call layout_stage,flow/views.tcl,,$(VIEW_WORK)/netlist.log)
	cp $(VIEW_WORK)/$(TOP).v $(VIEW_WORK)/$(TOP)_physical.v $(VIEW_DIR)/

$(VIEW_DIR)/$(TOP)_%.lib: export VIEW = $*
$(VIEW_DIR)/$(TOP)_%.lib: $(STAMPS)/views.sha $(ECO_DONE)
	@mkdir -p $(VIEW_WORK) $(VIEW_DIR)
	$(call layout_stage,flow/views.tcl,,$(VIEW_WORK)/timing_$*.log,$(VIEW_ALLOWED))
	grep -h '^Timing model:' $(VIEW_WORK)/timing_$*.log
	cp $(VIEW_WORK)/$(TOP)_$*.lib $@

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Each run times one mode at one corner, with the committed constraints or
# with the written ones. The slow corner's run of the committed constraints
# writes the hand-off SDC, which must then time as they did there. The runs
# at TT and FF give the notes the differences that remain at those corners.
VIEW_SDC_RUNS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(mode)_$(corner)))
VIEW_SLACKS   := $(foreach run,$(VIEW_SDC_RUNS),$(VIEW_WORK)/$(run)_original.slack $(VIEW_WORK)/$(run)_view.slack)

$(VIEW_WORK)/%_original.slack: export SDC_RUN = $*
$(VIEW_WORK)/%_original.slack: export SDC_SOURCE = original
$(VIEW_WORK)/%_original.slack: $(STAMPS)/views.sha $(ECO_DONE)
	@mkdir -p $(VIEW_WORK)
	$(call layout_stage,flow/views_sdc.tcl,,$(VIEW_WORK)/sdc_$*.log)

$(VIEW_WORK)/%_view.slack: export SDC_RUN = $*
$(VIEW_WORK)/%_view.slack: export SDC_SOURCE = view
$(VIEW_WORK)/%_view.slack: $(VIEW_WORK)/%_original.slack
	$(call layout_stage,flow/views_sdc.tcl,,$(VIEW_WORK)/sdc_$*_view.log)

$(VIEW_DIR)/$(TOP)_%.sdc: $(VIEW_WORK)/%_ss_view.slack
	@mkdir -p $(VIEW_DIR)
	tail -n 1 $(VIEW_WORK)/$*_ss_compare.rpt
	cp $(VIEW_WORK)/$(TOP)_$*.sdc $@

# The other corners read the written file once the slow corner has passed it
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(filter-out ss,$(VIEW_CORNERS)), \
  $(eval $(VIEW_WORK)/$(mode)_$(corner)_view.slack: $(VIEW_DIR)/$(TOP)_$(mode).sdc)))

# ----------------------------------------------------------------------------
# Layout, parasitics, Vt report and notes
# ----------------------------------------------------------------------------
$(VIEW_DIR)/$(TOP).gds: $(FINAL_GDS)
	@mkdir -p $(VIEW_DIR)
	cp $< $@

# The kit's extraction rules describe one corner, so one SPEF serves all.
$(VIEW_DIR)/$(TOP).spef: $(ECO_DONE)
	@mkdir -p $(VIEW_DIR)
	cp $(FINAL_DIR)/$(TOP).spef $@

# The report is written whatever the mix, which make vt-check judges.
$(VIEW_DIR)/vt_mix.rpt: $(STAMPS)/views.sha $(ECO_DONE)
	@mkdir -p $(VIEW_DIR)
	python3 flow/vt_mix.py $(FINAL_DEF) $@ $(KIT_LEFS) || [ $$? -eq 1 ]

$(VIEW_DIR)/README.txt: $(STAMPS)/views.sha $(VIEW_FILES) $(VIEW_SLACKS)
	$(PYTHON_EXE) flow/views_readme.py $(VIEW_DIR) $(VIEW_WORK) $(TOP) $(VIEW_README_NOTES)

# ----------------------------------------------------------------------------
# Read-back
# ----------------------------------------------------------------------------
# The views are read as they stand in build/views, with no rule to rebuild
# them first, so that a damaged or missing view fails here. The timing parts
# read the netlist, the SPEF and one SDC on the kit's libraries, and the
# abstract part a top that holds the block by its LEF and Liberty alone.
# Every part runs, and the check passes only if all did.
VIEW_CHECK_PARTS := $(VIEW_MODES) abstract

views-check:
	@rm -rf $(VIEW_CHECK_DIR); mkdir -p $(VIEW_CHECK_DIR)
	@failed=""; message=""; \
	for part in $(VIEW_CHECK_PARTS); do \
	  $(MAKE) --no-print-directory view-check-$$part > $(VIEW_CHECK_DIR)/$$part.out 2>&1 \
	    && [ -s $(VIEW_CHECK_DIR)/$$part.txt ] || failed="$$failed $$part"; \
	done; \
	if [ -z "$$failed" ]; then \
	  for part in $(VIEW_CHECK_PARTS); do echo "$$part: $$(cat $(VIEW_CHECK_DIR)/$$part.txt)"; done; \
	  echo "PASS views_check: $(subst $(space),$(comma) ,$(VIEW_CHECK_PARTS)) read back from $(VIEW_DIR)"; \
	else \
	  for part in $$failed; do \
	    reason=$$(grep -h -m 1 'ERROR\|Error' $(VIEW_CHECK_DIR)/$$part.log $(VIEW_CHECK_DIR)/$$part.out 2>/dev/null \
	      | head -n 1 | sed 's/^Error: [^,]*, [0-9]* //'); \
	    echo "$$part: $${reason:-no figures written}"; \
	    [ -n "$$message" ] || message="$$part: $${reason:-no figures written}"; \
	  done; \
	  echo "FAIL views_check: $$message"; \
	  exit 1; \
	fi

.PHONY: $(addprefix view-check-,$(VIEW_CHECK_PARTS))

view-check-%: export VIEW_CHECK = $*
view-check-%: export ESTIMATE_HOOK := $(ESTIMATE_HOOK)
$(addprefix view-check-,$(VIEW_CHECK_PARTS)): view-check-%:
	$(call layout_stage,flow/views_check.tcl,,$(VIEW_CHECK_DIR)/$*.log,$(if $(filter abstract,$*),$(ROUTE_ALLOWED)))
