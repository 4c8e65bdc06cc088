# ----------------------------------------------------------------------------
# views.mk  -  hand-off views of the routed block
# ----------------------------------------------------------------------------
# Included by the Makefile after flow/backend.mk. Uses TOP, BUILD_DIR,
# STAMPS and stamp from the Makefile, ECO_DONE, FINAL_DIR and FINAL_GDS from
# flow/backend.mk, and layout_stage and VIEW_ALLOWED from tools/tools.mk.

VIEW_DIR     := $(BUILD_DIR)/views
VIEW_WORK    := $(BUILD_DIR)/view_work
VIEW_CORNERS := ss tt ff

VIEW_FILES := $(addprefix $(VIEW_DIR)/$(TOP),.gds .lef .v _func.sdc _shift.sdc) \
              $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(TOP)_$(corner).lib $(VIEW_DIR)/$(TOP)_$(corner).spef)

# The Vt report goes along once the Vt check has written it
VIEW_FILES += $(if $(wildcard $(FINAL_DIR)/vt_mix.rpt),$(VIEW_DIR)/vt_mix.rpt)

.PHONY: views

views: $(VIEW_FILES)
	@ls -l $(VIEW_DIR)

# ----------------------------------------------------------------------------
# Input hashes
# ----------------------------------------------------------------------------
$(STAMPS)/views.sha: $(STAMPS)/eco.sha FORCE
	$(call stamp,$@,$< flow/settings.tcl flow/views.tcl constraints/func.sdc)

# ----------------------------------------------------------------------------
# Abstract and timing views
# ----------------------------------------------------------------------------
# Each view is written in a router session of its own, and copied to the
# views folder only when that session passes.
$(VIEW_DIR)/$(TOP).lef: export VIEW := abstract
$(VIEW_DIR)/$(TOP).lef: $(STAMPS)/views.sha $(ECO_DONE)
	@mkdir -p $(VIEW_WORK) $(VIEW_DIR)
	$(call layout_stage,flow/views.tcl,,$(VIEW_WORK)/abstract.log)
	cp $(VIEW_WORK)/$(TOP).lef $@

$(VIEW_DIR)/$(TOP)_%.lib: export VIEW = $*
$(VIEW_DIR)/$(TOP)_%.lib: $(STAMPS)/views.sha $(ECO_DONE)
	@mkdir -p $(VIEW_WORK) $(VIEW_DIR)
	$(call layout_stage,flow/views.tcl,,$(VIEW_WORK)/timing_$*.log,$(VIEW_ALLOWED))
	cp $(VIEW_WORK)/$(TOP)_$*.lib $@

# ----------------------------------------------------------------------------
# Layout, netlist, parasitics and constraints
# ----------------------------------------------------------------------------
$(VIEW_DIR)/$(TOP).gds: $(FINAL_GDS)
	@mkdir -p $(VIEW_DIR)
	cp $< $@

$(VIEW_DIR)/$(TOP).v: $(ECO_DONE)
	@mkdir -p $(VIEW_DIR)
	cp $(FINAL_DIR)/$(TOP).v $@

# The kit's extraction rules describe one corner, so every corner gets the
# ECO's single extraction.
$(VIEW_DIR)/$(TOP)_%.spef: $(ECO_DONE)
	@mkdir -p $(VIEW_DIR)
	cp $(FINAL_DIR)/$(TOP).spef $@

$(VIEW_DIR)/$(TOP)_%.sdc: constraints/%.sdc
	@mkdir -p $(VIEW_DIR)
	cp $< $@

$(VIEW_DIR)/vt_mix.rpt: $(FINAL_DIR)/vt_mix.rpt
	@mkdir -p $(VIEW_DIR)
	cp $< $@
