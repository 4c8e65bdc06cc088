# ----------------------------------------------------------------------------
# spares.mk  -  the 1.1 GHz grade laid out again with spare islands
# ----------------------------------------------------------------------------
# The base takes the grade's RTL copy, constraints and case files. Its
# stages and checks are the release's, run by a second make in its own
# build folder, with the spare stage after placement.

SPARES_DIR      := $(BUILD_DIR)/spares
SPARES_SIGNOFF  := signoff/$(TOP)_spares.toml
SPARES_SETTINGS := flow/spares.tcl

SPARES_MAKE = $(MAKE) --no-print-directory BUILD_DIR=$(SPARES_DIR) RTL_FILES='$(GRADE_RTL)' \
  FUNC_SDC=$(GRADE_SDC) GRADE_SETTINGS=$(SPARES_SETTINGS) RELEASE_DEF=$(FINAL_DEF) \
  BENCH_CASES=$(GRADE_CASES) SPARE_PLAN=flow/spare_plan.tcl VIEW_SET=spares

SPARES_CHECKS := clock-report check-floorplan scan-check vt-check latency-check reset-check \
                 reset-netlist-check views-check spare-check
SPARES_SIGNOFF_STEPS := $(addprefix spares-,$(SPARES_CHECKS))

.PHONY: spares-signoff-run spares-signoff-ci
.PHONY: $(addprefix spares-,synth place stitch cts route eco gds views picture path-classes \
          worst-paths handoff-report unit-map $(SPARES_CHECKS))

# ----------------------------------------------------------------------------
# Layout stages and own checks, in the base's build
# ----------------------------------------------------------------------------
spares-synth spares-latency-check spares-reset-check: $(GRADE_SRC_DONE)
	@echo "make $(patsubst spares-%,%,$@) in $(SPARES_DIR)"
	@+$(SPARES_MAKE) $(patsubst spares-%,%,$@)

$(addprefix spares-,place stitch cts route eco gds views picture path-classes worst-paths \
    handoff-report unit-map clock-report check-floorplan scan-check vt-check \
    reset-netlist-check views-check spare-check): $(GRADE_SRC_DONE) $(call built,$(ECO_DONE))
	@echo "make $(patsubst spares-%,%,$@) in $(SPARES_DIR)"
	@+$(SPARES_MAKE) $(patsubst spares-%,%,$@)

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
# The routed base with its islands marked, committed as doc/layout_spares.png
SPARE_PICTURE ?= doc/layout_spares.png

.PHONY: spare-picture spares-spare-picture

spare-picture: $(ECO_DONE)
	SPARE_PICTURE=$(SPARE_PICTURE) QT_QPA_PLATFORM=offscreen openroad -gui -no_init -exit flow/spare_picture.tcl \
	  > $(FINAL_DIR)/spare_picture.log 2>&1 || { tail -20 $(FINAL_DIR)/spare_picture.log; exit 1; }
	grep -h 'Spare picture:' $(FINAL_DIR)/spare_picture.log

spares-spare-picture: $(GRADE_SRC_DONE) $(ECO_DONE)
	@+$(SPARES_MAKE) spare-picture SPARE_PICTURE=$(abspath $(SPARE_PICTURE))

# ----------------------------------------------------------------------------
# Notes of the hand-off views
# ----------------------------------------------------------------------------
SPARES_VIEW_TITLE := $(TOP) hand-off views, base with spare cells (1.1 GHz grade)
SPARES_VIEW_INTRO := The views of the routed block $(TOP) laid out with islands of spare \
  cells, written by make spares-views from the database of the base's post-route ECO \
  stage. make spares-views-check reads them back. The base has the function of release \
  1.1, closed at SS with the core clock at 909 ps, and its signal pins keep release 1.1's \
  places, layers and sizes, so the block is pin-compatible with release 1.1. The spare \
  cells are named spare_<island>_<kind>_<n>; their logic is tied off and drives nothing, \
  and their flops are clocked and in the scan chains. As in the grade's views, the LEF \
  leaves each signal pin open on its own layer, from the pin to the die's edge. Release \
  1.3.1 gave the abstracts of releases 1.0 and 1.1 this open form, in place of their \
  closed form, which blocked every layer over the die with the pins included, because a \
  top router that honours that obstruction may not reach a pin.

ifeq ($(VIEW_SET),spares)
VIEW_README_NOTES = --title "$(SPARES_VIEW_TITLE)" --intro "$(SPARES_VIEW_INTRO)"
endif

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
spares-signoff-run: $(GRADE_SRC_DONE)
	signoff run $(SPARES_SIGNOFF) -j 4 --out $(SPARES_DIR)/signoff

spares-signoff-ci: $(GRADE_SRC_DONE)
	signoff run $(SPARES_SIGNOFF) --only lock,design,bench -j 8 --out $(SPARES_DIR)/signoff-ci

# Steps of make signoff
SIGNOFF_GROUPS += spares

spares.after  := release
spares.layout := spares-eco
spares.build  := spares-gds spares-views
spares.checks := $(SPARES_SIGNOFF_STEPS)
spares.run    := spares-signoff-run
