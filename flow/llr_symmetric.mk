# ----------------------------------------------------------------------------
# llr_symmetric.mk  -  release 1.1 sources, synthesis and RTL checks
# ----------------------------------------------------------------------------
# Release 1.1 is release 1.0 with symmetric LLR saturation. Its RTL and test
# changes are the patches in eco/llr_symmetric, which are applied in name
# order to a copy of the sources, never to the checkout.

LLR_DIR      := $(BUILD_DIR)/llr_symmetric
LLR_SRC      := $(LLR_DIR)/src
LLR_SRC_DONE := $(LLR_SRC)/done
LLR_DESIGN   := $(LLR_DIR)/design.json
LLR_SYNTH    := $(LLR_DIR)/synth/$(TOP).v
LLR_LAYOUT   := $(LLR_DIR)/layout
LLR_DONE     := $(LLR_LAYOUT)/done
LLR_DEF      := $(LLR_LAYOUT)/$(TOP).def
LLR_GDS      := $(LLR_DIR)/final/$(TOP).gds
LLR_CHECKS   := $(LLR_DIR)/checks
LLR_SIGNOFF  := signoff/$(TOP)_llr_symmetric.toml
LLR_PATCHES  := $(sort $(wildcard eco/llr_symmetric/*.patch))
LLR_COPIED   := rtl tb model tests doc design.json
LLR_RTL      := $(addprefix $(LLR_SRC)/,$(RTL_FILES))

# Own checks of release 1.1 that make signoff runs. The layout's are added
# where their rules stand.
LLR_SIGNOFF_STEPS := llr-unit-check llr-unpatched-check llr-saturation-check llr-latency-check \
                     llr-reset-check

.PHONY: llr-source llr-synth llr-unit-check llr-unpatched-check llr-saturation-check
.PHONY: llr-latency-check llr-reset-check

# ----------------------------------------------------------------------------
# Input hashes
# ----------------------------------------------------------------------------
$(STAMPS)/llr_source.sha: FORCE
	$(call stamp,$@,$(LLR_PATCHES) eco/llr_symmetric/design_json.py \
	  $(shell find $(LLR_COPIED) -type f -not -name '*.hex' | LC_ALL=C sort))

$(STAMPS)/llr_synth.sha: $(STAMPS)/llr_source.sha FORCE
	$(call stamp,$@,$< tools/synth.tcl tools/tools.mk constraints/func.sdc)

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------
# The copy's case files are written again by the patched model, as their
# headers say, and the design description points the bench at them.
llr-source: $(LLR_SRC_DONE)

$(LLR_SRC_DONE): $(STAMPS)/llr_source.sha
ifndef COPY_LOCKED
	$(copy_under_lock)
else
	rm -rf $(LLR_SRC).new $(LLR_DIR)/model
	mkdir -p $(LLR_SRC).new
	tar -cf - $(LLR_COPIED) | tar -xf - -C $(LLR_SRC).new
	for patch in $(LLR_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -p1 -F 0 --no-backup-if-mismatch -s -d $(LLR_SRC).new < $$patch || exit 1; \
	done
	$(MAKE) --no-print-directory -s -C $(LLR_SRC).new/model test cases BUILD=$(REAL_BUILD)/llr_symmetric/model \
	  > $(LLR_DIR)/model.log 2>&1 || { tail -20 $(LLR_DIR)/model.log; exit 1; }
	tail -n 1 $(LLR_DIR)/model.log
	$(call replace_folder,$(LLR_SRC))
	python3 eco/llr_symmetric/design_json.py design.json $(LLR_SRC) $(LLR_DESIGN).new
	mv $(LLR_DESIGN).new $(LLR_DESIGN)
	touch $@
endif

$(LLR_DESIGN): $(LLR_SRC_DONE)

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------
# The netlist is the equivalence reference of the functional ECO.
llr-synth: $(LLR_SYNTH)

$(LLR_SYNTH): RTL_FILES := $(LLR_RTL)
$(LLR_SYNTH): $(STAMPS)/llr_synth.sha $(LLR_SRC_DONE)
	$(call synthesize,$(LLR_DIR)/synth,constraints/func.sdc)

# ----------------------------------------------------------------------------
# Checks of the patched RTL
# ----------------------------------------------------------------------------
# The unit test and the workload's patched case files must pass on the
# patched RTL and fail on release 1.0's. The failing runs count only when the
# test reached its own FAIL line, so a build error is never taken for one.
LLR_SCALE_UNIT := $(LLR_SRC)/rtl/mz_llr_scale.sv
LLR_RUN        := workload

llr-unit-check: $(LLR_SRC_DONE)
	@mkdir -p $(LLR_CHECKS)/unit
	@$(call unit_simulation,$(LLR_CHECKS)/unit,llr_scale,$(LLR_SCALE_UNIT),$(LLR_SRC)/tests/unit)

llr-unpatched-check: $(LLR_SRC_DONE)
	@mkdir -p $(LLR_CHECKS)/unpatched
	@$(call unit_mutant_simulation,$(LLR_CHECKS)/unpatched,llr_scale,rtl/mz_llr_scale.sv,release_1.0_rtl,$(LLR_SRC)/tests/unit)
	@$(call bench_simulation,$(LLR_CHECKS)/unpatched,$(LLR_RUN),$(RTL_FILES),+cases=$(LLR_SRC)/tests/cases); \
	  failure=$$(grep -h -m 1 '^BENCH FAIL LLR word' $(LLR_CHECKS)/unpatched/$(LLR_RUN).log); \
	  if [ -n "$$failure" ]; then \
	    echo "PASS llr_unpatched: release 1.0 RTL fails the patched $(LLR_RUN) run, $$failure"; \
	  else \
	    echo "FAIL llr_unpatched: release 1.0 RTL shows no LLR miss in the patched $(LLR_RUN) run," \
	      "last line '$$(tail -n 1 $(LLR_CHECKS)/unpatched/$(LLR_RUN).log)'"; exit 1; fi

# Every run's case files are compared with release 1.0's.
llr-saturation-check: $(LLR_SRC_DONE)
	@failed=0; \
	for run in $$(ls tests/cases); do \
	  [ -d tests/cases/$$run ] || continue; \
	  python3 eco/llr_symmetric/count_saturated.py tests/cases/$$run $(LLR_SRC)/tests/cases/$$run || failed=1; \
	done; \
	test $$failed -eq 0

llr-latency-check: RTL_FILES := $(LLR_RTL)
llr-latency-check: $(LLR_SRC_DONE)
	@mkdir -p $(LLR_CHECKS)
	@$(call latency_simulation,$(LLR_CHECKS),$(LATENCY_RUN),$(LLR_SRC)/tests/cases)

llr-reset-check: RTL_FILES := $(LLR_RTL)
llr-reset-check: $(LLR_SRC_DONE)
	@mkdir -p $(LLR_CHECKS)
	@$(call reset_simulation,$(LLR_CHECKS),+cases=$(LLR_SRC)/tests/cases)

# ----------------------------------------------------------------------------
# Continuous integration of release 1.1
# ----------------------------------------------------------------------------
.PHONY: llr-signoff-ci

llr-signoff-ci: $(LLR_SRC_DONE)
	signoff run $(LLR_SIGNOFF) --only lock,design,bench -j 8 --out $(LLR_DIR)/signoff-ci
