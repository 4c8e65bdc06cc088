# ----------------------------------------------------------------------------
# backend.mk  -  scan stitching, clock trees, routing, ECO, GDS and picture
# ----------------------------------------------------------------------------

# Each layout stage ends by touching its done file, because its script
# writes the database before the closing checks, which may still fail.
STITCH_DONE := $(BUILD_DIR)/stitch/done
CTS_DONE    := $(BUILD_DIR)/cts/done
ROUTE_DONE  := $(BUILD_DIR)/route/done
ECO_DONE    := $(BUILD_DIR)/eco/done
FINAL_DIR   := $(BUILD_DIR)/eco
FINAL_DEF   := $(FINAL_DIR)/$(TOP).def
FINAL_GDS   := $(BUILD_DIR)/final/$(TOP).gds
PICTURE     := $(BUILD_DIR)/$(TOP).png
CLOCK_RPT   := $(FINAL_DIR)/clock_report.rpt

.PHONY: stitch cts route eco gds picture clock-report

# ----------------------------------------------------------------------------
# Input hashes
# ----------------------------------------------------------------------------
$(STAMPS)/stitch.sha: $(STAMPS)/place.sha FORCE
	$(call stamp,$@,$< flow/settings.tcl flow/scan_stitch.tcl)

$(STAMPS)/cts.sha: $(STAMPS)/stitch.sha FORCE
	$(call stamp,$@,$< flow/cts.tcl $(FUNC_SDC) $(ESTIMATE_HOOK))

$(STAMPS)/route.sha: $(STAMPS)/cts.sha FORCE
	$(call stamp,$@,$< flow/route.tcl)

$(STAMPS)/eco.sha: $(STAMPS)/route.sha FORCE
	$(call stamp,$@,$< flow/eco.tcl)

$(STAMPS)/gds.sha: $(STAMPS)/eco.sha FORCE
	$(call stamp,$@,$< flow/gds.py)

$(STAMPS)/picture.sha: $(STAMPS)/eco.sha FORCE
	$(call stamp,$@,$< flow/picture.tcl)

$(STAMPS)/clock_report.sha: $(STAMPS)/eco.sha FORCE
	$(call stamp,$@,$< flow/clock_report.tcl)

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
stitch: $(STITCH_DONE)

$(STITCH_DONE): $(STAMPS)/stitch.sha $(PLACED_DEF)
	@mkdir -p $(BUILD_DIR)/stitch
	$(call layout_stage,flow/scan_stitch.tcl,placement,$(BUILD_DIR)/stitch/stitch.log)
	touch $@

# ----------------------------------------------------------------------------
# Clock trees and repair
# ----------------------------------------------------------------------------
cts: $(CTS_DONE)

$(CTS_DONE): export ESTIMATE_HOOK := $(ESTIMATE_HOOK)
$(CTS_DONE): $(STAMPS)/cts.sha $(STITCH_DONE)
	@mkdir -p $(BUILD_DIR)/cts
	$(call layout_stage,flow/cts.tcl,placement power_grid,$(BUILD_DIR)/cts/cts.log)
	cat $(BUILD_DIR)/cts/macro_lead.rpt $(BUILD_DIR)/cts/summary.rpt
	touch $@

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Congestion table kept beside the log
route: $(ROUTE_DONE)

$(ROUTE_DONE): $(STAMPS)/route.sha $(CTS_DONE)
	@mkdir -p $(BUILD_DIR)/route
	$(call layout_stage,flow/route.tcl,placement power_grid routed route_violations,$(BUILD_DIR)/route/route.log,$(ROUTE_ALLOWED))
	sed -n '/Final congestion report/,/^Total /p' $(BUILD_DIR)/route/route.log \
	  > $(BUILD_DIR)/route/congestion.rpt
	cat $(BUILD_DIR)/route/congestion.rpt $(BUILD_DIR)/route/summary.rpt
	touch $@

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------
# The ECO's detailed routing notes the same density rules as routing, so it
# takes the routing stage's allow list.
eco: $(ECO_DONE)

$(ECO_DONE): $(STAMPS)/eco.sha $(ROUTE_DONE)
	@mkdir -p $(FINAL_DIR)
	$(call layout_stage,flow/eco.tcl,placement power_grid routed route_violations,$(FINAL_DIR)/eco.log,$(ROUTE_ALLOWED))
	cat $(FINAL_DIR)/before.rpt $(FINAL_DIR)/after.rpt $(FINAL_DIR)/cells.rpt $(FINAL_DIR)/summary.rpt
	touch $@

clock-report: $(CLOCK_RPT)

# The report is written again on every call, so that the check always runs.
$(CLOCK_RPT): $(STAMPS)/clock_report.sha $(call built,$(ECO_DONE)) FORCE
	$(call layout_stage,flow/clock_report.tcl,,$(FINAL_DIR)/clock_report.log)
	cat $@

# ----------------------------------------------------------------------------
# GDS and picture
# ----------------------------------------------------------------------------
gds: $(FINAL_GDS)

$(FINAL_GDS): $(STAMPS)/gds.sha $(ECO_DONE)
	@mkdir -p $(BUILD_DIR)/final
	$(PYTHON_EXE) flow/gds.py $(FINAL_DEF) $@ $(TOP) > $(BUILD_DIR)/final/gds.log 2>&1 \
	  || { tail -20 $(BUILD_DIR)/final/gds.log; exit 1; }
	tail -1 $(BUILD_DIR)/final/gds.log

picture: $(PICTURE)

$(PICTURE): $(STAMPS)/picture.sha $(ECO_DONE)
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl \
	  > $(FINAL_DIR)/picture.log 2>&1 || { tail -20 $(FINAL_DIR)/picture.log; exit 1; }

# The floorplan check reads the stitched chains, and the early sign-off run
# takes the stitched DEF, whose scan ports reach their chains.
check-floorplan: $(call built,$(STITCH_DONE))
early: $(STITCH_DONE)
