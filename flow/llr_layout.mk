# ----------------------------------------------------------------------------
# llr_layout.mk  -  layout and GDS of the symmetric LLR saturation
# ----------------------------------------------------------------------------

.PHONY: llr-eco llr-gds

# ----------------------------------------------------------------------------
# Input hashes
# ----------------------------------------------------------------------------
$(STAMPS)/llr_layout.sha: $(STAMPS)/eco.sha FORCE
	$(call stamp,$@,$< flow/settings.tcl flow/llr_symmetric.tcl constraints/func.sdc constraints/shift.sdc)

$(STAMPS)/llr_gds.sha: $(STAMPS)/llr_layout.sha FORCE
	$(call stamp,$@,$< flow/gds.py)

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# The stage starts from the released ECO database. Its detailed routing
# notes the same density rules as routing, so it takes the same allow list.
llr-eco: $(LLR_DONE)

$(LLR_DONE): $(STAMPS)/llr_layout.sha $(ECO_DONE)
	@mkdir -p $(LLR_LAYOUT)
	$(call layout_stage,flow/llr_symmetric.tcl,placement power_grid routed route_violations,$(LLR_LAYOUT)/llr_symmetric.log,$(ROUTE_ALLOWED))
	cat $(LLR_LAYOUT)/cells.rpt $(LLR_LAYOUT)/summary.rpt
	touch $@

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
llr-gds: $(LLR_GDS)

$(LLR_GDS): $(STAMPS)/llr_gds.sha $(LLR_DONE)
	@mkdir -p $(dir $@)
	$(PYTHON_EXE) flow/gds.py $(LLR_DEF) $@ $(TOP) > $(dir $@)gds.log 2>&1 \
	  || { tail -20 $(dir $@)gds.log; exit 1; }
	tail -1 $(dir $@)gds.log
