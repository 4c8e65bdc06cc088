# ----------------------------------------------------------------------------
# grade_1100mhz.mk  -  the 1.1 GHz speed grade: sources, layout and checks
# ----------------------------------------------------------------------------
# The grade's own patches go onto release 1.1's patched copy, so the
# checkout's sources keep their text. Its stages and checks are the
# release's, run by a second make in the grade's build folder.

GRADE_DIR           := $(BUILD_DIR)/grade_1100mhz
GRADE_SRC           := $(GRADE_DIR)/src
GRADE_SRC_DONE      := $(GRADE_SRC)/done
GRADE_DESIGN        := $(GRADE_DIR)/design.json
GRADE_SIGNOFF       := signoff/$(TOP)_1100mhz.toml
GRADE_PATCHES       := $(sort $(wildcard eco/grade_1100mhz/*.patch))
GRADE_SDC           := constraints/func_1100mhz.sdc
GRADE_SETTINGS_FILE := flow/grade_1100mhz.tcl
GRADE_CASES         := $(LLR_SRC)/tests/cases
GRADE_RTL           := $(addprefix $(GRADE_SRC)/,$(RTL_FILES))

# The second make, in the grade's build folder
GRADE_MAKE = $(MAKE) --no-print-directory BUILD_DIR=$(GRADE_DIR) RTL_FILES='$(GRADE_RTL)' \
  FUNC_SDC=$(GRADE_SDC) GRADE_SETTINGS=$(GRADE_SETTINGS_FILE) RELEASE_DEF=$(FINAL_DEF) \
  BENCH_CASES=$(GRADE_CASES) VIEW_SET=grade_1100mhz

# Own checks of the grade that make signoff runs, in the grade's build
GRADE_CHECKS := clock-report check-floorplan scan-check vt-check latency-check reset-check \
                reset-netlist-check views-check
GRADE_SIGNOFF_STEPS := grade-cases-check $(addprefix grade-,$(GRADE_CHECKS))

.PHONY: grade-source grade-signoff-run grade-signoff-ci grade-cases-check
.PHONY: $(addprefix grade-,synth place stitch cts route eco gds views picture path-classes \
          worst-paths handoff-report unit-map $(GRADE_CHECKS))

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
$(STAMPS)/grade_source.sha: $(STAMPS)/llr_source.sha FORCE
	$(call stamp,$@,$< $(GRADE_PATCHES) flow/grade_design_json.py)

grade-source: $(GRADE_SRC_DONE)

$(GRADE_SRC_DONE): $(STAMPS)/grade_source.sha $(LLR_SRC_DONE)
ifndef COPY_LOCKED
	$(copy_under_lock)
else
	rm -rf $(GRADE_SRC).new
	mkdir -p $(GRADE_SRC).new
	cp -r $(LLR_SRC)/rtl $(GRADE_SRC).new/
	for patch in $(GRADE_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -p1 -F 0 --no-backup-if-mismatch -s -d $(GRADE_SRC).new < $$patch || exit 1; \
	done
	$(call replace_folder,$(GRADE_SRC))
	python3 flow/grade_design_json.py $(LLR_DESIGN) $(GRADE_SRC) $(GRADE_CASES) $(GRADE_SDC) $(GRADE_DESIGN).new
	mv $(GRADE_DESIGN).new $(GRADE_DESIGN)
	touch $@
endif

$(GRADE_DESIGN): $(GRADE_SRC_DONE)

# ----------------------------------------------------------------------------
# Layout stages and own checks, in the grade's build
# ----------------------------------------------------------------------------
# The layout needs release 1.0's ECO DEF, whose pins it copies.
grade-synth grade-latency-check grade-reset-check: $(GRADE_SRC_DONE)
	@echo "make $(patsubst grade-%,%,$@) in $(GRADE_DIR)"
	@+$(GRADE_MAKE) $(patsubst grade-%,%,$@)

$(addprefix grade-,place stitch cts route eco gds views picture path-classes worst-paths \
    handoff-report unit-map clock-report check-floorplan scan-check vt-check \
    reset-netlist-check views-check): $(GRADE_SRC_DONE) $(call built,$(ECO_DONE))
	@echo "make $(patsubst grade-%,%,$@) in $(GRADE_DIR)"
	@+$(GRADE_MAKE) $(patsubst grade-%,%,$@)

# ----------------------------------------------------------------------------
# Notes of the hand-off views
# ----------------------------------------------------------------------------
# The second make names the grade's view set, which gives the views' README
# the grade's title and opening paragraph.
GRADE_VIEW_TITLE := $(TOP) hand-off views, 1.1 GHz speed grade (release 1.1 at 909 ps)
GRADE_VIEW_INTRO := The views of the routed block $(TOP) in its 1.1 GHz speed grade, \
  written by make grade-views from the database of the grade's post-route ECO stage. make \
  grade-views-check reads them back. The grade has the function of release 1.1, closed at \
  SS with the core clock at 909 ps, and its signal pins keep release 1.1's places, layers \
  and sizes, so the block is pin-compatible with release 1.1. As in the releases' \
  abstracts, the LEF leaves each signal pin open on its own layer, from the pin to the \
  die's edge, and blocks every layer elsewhere. Release 1.3.1 gave the abstracts of \
  releases 1.0 and 1.1 this open form, in place of their closed form, which blocked every \
  layer over the die with the pins included, because a top router that honours that \
  obstruction may not reach a pin.

ifeq ($(VIEW_SET),grade_1100mhz)
VIEW_README_NOTES = --title "$(GRADE_VIEW_TITLE)" --intro "$(GRADE_VIEW_INTRO)"
endif

# ----------------------------------------------------------------------------
# Case files of the bench
# ----------------------------------------------------------------------------
# Every bench run of the grade must read release 1.1's case files, which
# release 1.1's patched model wrote, and no grade patch may touch the model,
# the vector generator or a case file.
grade-cases-check: $(GRADE_SRC_DONE)
	@python3 flow/grade_cases_check.py $(GRADE_DESIGN) $(GRADE_CASES) tests/cases $(GRADE_PATCHES)

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
grade-signoff-run:
	signoff run $(GRADE_SIGNOFF) -j 4 --out $(GRADE_DIR)/signoff

grade-signoff-ci: $(GRADE_SRC_DONE)
	signoff run $(GRADE_SIGNOFF) --only lock,design,bench -j 8 --out $(GRADE_DIR)/signoff-ci

# Steps of make signoff
SIGNOFF_GROUPS += grade

grade.after  := release
grade.build  := grade-gds grade-views
grade.checks := $(GRADE_SIGNOFF_STEPS)
grade.run    := grade-signoff-run
