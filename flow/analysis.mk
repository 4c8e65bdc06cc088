# ----------------------------------------------------------------------------
# analysis.mk  -  unit map, picture, worst paths, hand-off figures
# ----------------------------------------------------------------------------

# Stage whose database the unit map reads (place, stitch, cts, route or eco)
UNIT_STAGE ?= place

MAP_DIR      := $(BUILD_DIR)/$(UNIT_STAGE)
MAP_INPUT    := $(if $(filter place,$(UNIT_STAGE)),$(PLACED_DEF),$(MAP_DIR)/done)
UNIT_PICTURE := doc/placement.png

.PHONY: unit-map placement-picture worst-paths

# ----------------------------------------------------------------------------
# Unit map
# ----------------------------------------------------------------------------
unit-map: export UNIT_MAP_DB := $(MAP_DIR)/$(TOP).odb
unit-map: $(MAP_INPUT)
	$(call layout_stage,flow/unit_map.tcl,,$(MAP_DIR)/unit_map.log)
	cat $(MAP_DIR)/unit_map.rpt

# openroad draws only in its GUI, which runs here without a display, and
# reads the placed DEF, since it cannot read the router's database.
placement-picture: $(PLACED_DEF)
	QT_QPA_PLATFORM=offscreen openroad -gui -no_init -exit flow/unit_picture.tcl \
	  > $(BUILD_DIR)/place/unit_picture.log 2>&1 \
	  || { tail -20 $(BUILD_DIR)/place/unit_picture.log; exit 1; }
	grep -h 'Unit picture:' $(BUILD_DIR)/place/unit_picture.log

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------
# WORST_PATHS_STAGE=route reports the routed database ahead of the ECO
WORST_PATHS_STAGE ?= eco

worst-paths: export WORST_PATHS_STAGE := $(WORST_PATHS_STAGE)
worst-paths: $(ECO_DONE)
	$(call layout_stage,flow/worst_paths.tcl,,$(BUILD_DIR)/$(WORST_PATHS_STAGE)/worst_paths.log)
	cat $(BUILD_DIR)/$(WORST_PATHS_STAGE)/worst_paths.rpt

# ----------------------------------------------------------------------------
# Hand-off figures
# ----------------------------------------------------------------------------
# Clock insertion delay and port timing of the ECO database, one corner a
# session
HANDOFF_CORNERS := ss ff

.PHONY: handoff-report

handoff-report: $(foreach corner,$(HANDOFF_CORNERS),$(BUILD_DIR)/eco/handoff_$(corner).rpt)
	cat $^

$(BUILD_DIR)/eco/handoff_%.rpt: export HANDOFF_CORNER = $*
$(BUILD_DIR)/eco/handoff_%.rpt: $(ECO_DONE) FORCE
	$(call layout_stage,flow/handoff_report.tcl,,$(BUILD_DIR)/eco/handoff_$*.log)

# ----------------------------------------------------------------------------
# Path classes
# ----------------------------------------------------------------------------
# Worst setup paths by class, failing endpoints and the Vt mix of one
# stage's database (PATH_STAGE: place, stitch, cts, route or eco)
PATH_STAGE ?= place

.PHONY: path-classes

path-classes: export PATH_STAGE := $(PATH_STAGE)
path-classes: $(if $(filter place,$(PATH_STAGE)),$(PLACED_DEF),$(BUILD_DIR)/$(PATH_STAGE)/done)
	$(call layout_stage,flow/path_classes.tcl,,$(BUILD_DIR)/$(PATH_STAGE)/path_classes.log)
