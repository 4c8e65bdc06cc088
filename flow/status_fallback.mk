# ----------------------------------------------------------------------------
# status_fallback.mk  -  STATUS FALLBACK bit: sources, synthesis and RTL checks
# ----------------------------------------------------------------------------
# The FALLBACK bit's patches in eco/status_fallback go onto a copy of release
# 1.1's patched sources, in name order, so neither the checkout nor release
# 1.1's copy changes.

FALLBACK_DIR      := $(BUILD_DIR)/status_fallback
FALLBACK_SRC      := $(FALLBACK_DIR)/src
FALLBACK_SRC_DONE := $(FALLBACK_SRC)/done
FALLBACK_DESIGN   := $(FALLBACK_DIR)/design.json
FALLBACK_SYNTH    := $(FALLBACK_DIR)/synth/$(TOP).v
FALLBACK_CHECKS   := $(FALLBACK_DIR)/checks
FALLBACK_PATCHES  := $(sort $(wildcard eco/status_fallback/*.patch))
FALLBACK_SDC      := constraints/func_1100mhz.sdc
FALLBACK_RTL      := $(addprefix $(FALLBACK_SRC)/,$(RTL_FILES))
FALLBACK_CASES    := $(FALLBACK_SRC)/tests/cases
FALLBACK_UNIT     := $(FALLBACK_SRC)/tests/unit

.PHONY: fallback-source fallback-synth fallback-unit-check fallback-unit-mutants
.PHONY: fallback-unpatched-check fallback-latency-check fallback-reset-check fallback-bench-check

# ----------------------------------------------------------------------------
# Input hashes
# ----------------------------------------------------------------------------
$(STAMPS)/fallback_source.sha: $(STAMPS)/llr_source.sha FORCE
	$(call stamp,$@,$< $(FALLBACK_PATCHES) eco/status_fallback/design_json.py $(FALLBACK_SDC))

$(STAMPS)/fallback_synth.sha: $(STAMPS)/fallback_source.sha FORCE
	$(call stamp,$@,$< tools/synth.tcl tools/tools.mk $(FALLBACK_SDC))

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------
# The copy's case files are written again by its own model, which gives each
# slot's FALLBACK bit, and the design description points the bench at them.
fallback-source: $(FALLBACK_SRC_DONE)

$(FALLBACK_SRC_DONE): $(STAMPS)/fallback_source.sha $(LLR_SRC_DONE)
ifndef COPY_LOCKED
	$(copy_under_lock)
else
	rm -rf $(FALLBACK_SRC).new $(FALLBACK_DIR)/model
	mkdir -p $(FALLBACK_SRC).new
	tar -cf - -C $(LLR_SRC) $(LLR_COPIED) | tar -xf - -C $(FALLBACK_SRC).new
	for patch in $(FALLBACK_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -p1 -F 0 --no-backup-if-mismatch -s -d $(FALLBACK_SRC).new < $$patch || exit 1; \
	done
	$(MAKE) --no-print-directory -s -C $(FALLBACK_SRC).new/model test cases BUILD=$(REAL_BUILD)/status_fallback/model \
	  > $(FALLBACK_DIR)/model.log 2>&1 || { tail -20 $(FALLBACK_DIR)/model.log; exit 1; }
	grep -h 'passed,' $(FALLBACK_DIR)/model.log
	$(call replace_folder,$(FALLBACK_SRC))
	python3 eco/status_fallback/design_json.py $(FALLBACK_SRC) $(FALLBACK_SDC) $(FALLBACK_DESIGN).new
	mv $(FALLBACK_DESIGN).new $(FALLBACK_DESIGN)
	touch $@
endif

$(FALLBACK_DESIGN): $(FALLBACK_SRC_DONE)

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------
# The netlist is the equivalence reference of the metal-only ECO.
fallback-synth: $(FALLBACK_SYNTH)

$(FALLBACK_SYNTH): RTL_FILES := $(FALLBACK_RTL)
$(FALLBACK_SYNTH): $(STAMPS)/fallback_synth.sha $(FALLBACK_SRC_DONE)
	$(call synthesize,$(FALLBACK_DIR)/synth,$(FALLBACK_SDC))

# ----------------------------------------------------------------------------
# Unit tests and their mutants
# ----------------------------------------------------------------------------
FALLBACK_EVENTS_UNIT   := $(addprefix $(FALLBACK_SRC)/rtl/,mz_pkg.sv mz_events.sv)
FALLBACK_RING_UNIT     := $(addprefix $(FALLBACK_SRC)/rtl/,mz_pkg.sv mz_sync.sv mz_ring_node.sv)
FALLBACK_CROSSING_UNIT := $(addprefix $(FALLBACK_SRC)/rtl/,mz_pkg.sv mz_sync.sv mz_cfg_core.sv mz_ring_node.sv)

fallback-unit-check: $(FALLBACK_SRC_DONE)
	@mkdir -p $(FALLBACK_CHECKS)/unit
	@$(call unit_simulation,$(FALLBACK_CHECKS)/unit,ring_node,$(FALLBACK_RING_UNIT),$(FALLBACK_UNIT))
	@$(call unit_simulation,$(FALLBACK_CHECKS)/unit,events_fallback,$(FALLBACK_EVENTS_UNIT),$(FALLBACK_UNIT))
	@$(call unit_simulation,$(FALLBACK_CHECKS)/unit,status_crossing,$(FALLBACK_CROSSING_UNIT),$(FALLBACK_UNIT))

# Each script must change exactly one line, as for the release's mutants.
# $(call fallback_mutant,MUTANT,TEST,RTL_FILE,FILES)
define fallback_mutant
rm -rf $(FALLBACK_CHECKS)/mutants/$(1); mkdir -p $(FALLBACK_CHECKS)/mutants/$(1); \
  sed -f $(FALLBACK_UNIT)/$(1).sed $(3) > $(FALLBACK_CHECKS)/mutants/$(1)/$(notdir $(3)) || exit 1; \
  changed=$$(diff $(3) $(FALLBACK_CHECKS)/mutants/$(1)/$(notdir $(3)) | grep -c '^>'); \
  if [ "$$changed" -ne 1 ]; then \
    echo "FAIL unit_mutant $(1): $$changed lines of $(3) changed, expected 1"; exit 1; fi; \
  $(call unit_mutant_simulation,$(FALLBACK_CHECKS)/mutants/$(1),$(2),$(patsubst $(3),$(FALLBACK_CHECKS)/mutants/$(1)/$(notdir $(3)),$(4)),$(1),$(FALLBACK_UNIT))
endef

FALLBACK_EVENTS_MUTANTS := events_fallback_never_cleared events_fallback_no_reset \
                           events_fallback_clear_wins events_fallback_aborted_flag \
                           events_fallback_kept_unread
FALLBACK_RING_MUTANTS   := ring_node_status_fallback ring_node_mirror_fallback

# The flag's clear is the fetch request's rise, which mz_ingest asserts to
# come exactly one cycle after each accepted first beat. A mutant that takes
# the fetch request's level for its rise must stop the bench's workload run
# on that assertion (started_after_start).
FALLBACK_INGEST_MUTANT := $(FALLBACK_CHECKS)/mutants/ingest_started_level

fallback-unit-mutants: $(FALLBACK_SRC_DONE)
	@$(foreach mutant,$(FALLBACK_EVENTS_MUTANTS),$(call fallback_mutant,$(mutant),events_fallback,$(FALLBACK_SRC)/rtl/mz_events.sv,$(FALLBACK_EVENTS_UNIT)) &&) true
	@$(foreach mutant,$(FALLBACK_RING_MUTANTS),$(call fallback_mutant,$(mutant),ring_node,$(FALLBACK_SRC)/rtl/mz_ring_node.sv,$(FALLBACK_RING_UNIT)) &&) true
	@rm -rf $(FALLBACK_INGEST_MUTANT); mkdir -p $(FALLBACK_INGEST_MUTANT); \
	  sed -f $(FALLBACK_UNIT)/ingest_started_level.sed $(FALLBACK_SRC)/rtl/mz_ingest.sv \
	    > $(FALLBACK_INGEST_MUTANT)/mz_ingest.sv || exit 1; \
	  changed=$$(diff $(FALLBACK_SRC)/rtl/mz_ingest.sv $(FALLBACK_INGEST_MUTANT)/mz_ingest.sv | grep -c '^>'); \
	  if [ "$$changed" -ne 1 ]; then \
	    echo "FAIL unit_mutant ingest_started_level: $$changed lines of mz_ingest.sv changed, expected 1"; exit 1; fi; \
	  $(call bench_simulation,$(FALLBACK_INGEST_MUTANT),workload,$(patsubst $(FALLBACK_SRC)/rtl/mz_ingest.sv,$(FALLBACK_INGEST_MUTANT)/mz_ingest.sv,$(FALLBACK_RTL)),+cases=$(FALLBACK_CASES),$(FALLBACK_SRC)/tb); \
	  status=$$?; \
	  if [ $$status -ne 0 ] && grep -q 'started_after_start' $(FALLBACK_INGEST_MUTANT)/workload.log; then \
	    echo "PASS unit_mutant ingest_started_level: caught by the workload run's assertion started_after_start"; \
	  else \
	    echo "FAIL unit_mutant ingest_started_level: not caught, exit $$status, see $(FALLBACK_INGEST_MUTANT)/workload.log"; exit 1; fi

# Both unit tests must reach their own FAIL line on release 1.1's RTL. The
# release's event queue has neither of the flag's ports, so it is given the
# two port declarations and nothing else, which leaves the flag undriven.
FALLBACK_OLD_EVENTS := $(FALLBACK_CHECKS)/unpatched/mz_events.sv

fallback-unpatched-check: $(FALLBACK_SRC_DONE)
	@mkdir -p $(FALLBACK_CHECKS)/unpatched
	@$(call unit_mutant_simulation,$(FALLBACK_CHECKS)/unpatched,ring_node,$(addprefix $(LLR_SRC)/rtl/,mz_pkg.sv mz_sync.sv mz_ring_node.sv),release_1.1_rtl,$(FALLBACK_UNIT))
	@sed -f eco/status_fallback/release_1_1_ports.sed $(LLR_SRC)/rtl/mz_events.sv > $(FALLBACK_OLD_EVENTS)
	@added=$$(diff $(LLR_SRC)/rtl/mz_events.sv $(FALLBACK_OLD_EVENTS) | grep -c '^>'); \
	  removed=$$(diff $(LLR_SRC)/rtl/mz_events.sv $(FALLBACK_OLD_EVENTS) | grep -c '^<'); \
	  if [ "$$added" -ne 2 ] || [ "$$removed" -ne 0 ]; then \
	    echo "FAIL unit_mutant release_1.1_rtl: port script added $$added and removed $$removed lines, expected 2 and 0"; exit 1; fi
	@$(call unit_mutant_simulation,$(FALLBACK_CHECKS)/unpatched,events_fallback,$(LLR_SRC)/rtl/mz_pkg.sv $(FALLBACK_OLD_EVENTS),release_1.1_rtl,$(FALLBACK_UNIT))

# ----------------------------------------------------------------------------
# Bench runs on the patched RTL
# ----------------------------------------------------------------------------
# The copy's bench and case files, never the checkout's
fallback-latency-check: RTL_FILES := $(FALLBACK_RTL)
fallback-latency-check: $(FALLBACK_SRC_DONE)
	@mkdir -p $(FALLBACK_CHECKS)
	@$(call latency_simulation,$(FALLBACK_CHECKS),$(LATENCY_RUN),$(FALLBACK_CASES))

fallback-reset-check: RTL_FILES := $(FALLBACK_RTL)
fallback-reset-check: $(FALLBACK_SRC_DONE)
	@mkdir -p $(FALLBACK_CHECKS)
	@$(call reset_simulation,$(FALLBACK_CHECKS),+cases=$(FALLBACK_CASES),$(FALLBACK_SRC)/tb)

# Every run of the design description, each with its own log
fallback-bench-check: $(FALLBACK_SRC_DONE)
	@mkdir -p $(FALLBACK_CHECKS)/bench
	@python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
	  $(FALLBACK_DESIGN) > $(FALLBACK_CHECKS)/bench/runs.txt
	@failed=0; \
	while read -r test plusargs <&3; do \
	  run=$${test#+test=}; \
	  $(call bench_simulation,$(FALLBACK_CHECKS)/bench,$$run,$(FALLBACK_RTL),$$plusargs,$(FALLBACK_SRC)/tb); \
	  status=$$?; last=$$(tail -n 1 $(FALLBACK_CHECKS)/bench/$$run.log); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then \
	    echo "PASS fallback_bench: $$run ends with BENCH PASS"; \
	  else \
	    grep -h 'BENCH FAIL\|error' $(FALLBACK_CHECKS)/bench/$$run.log | head -3; \
	    echo "FAIL fallback_bench: $$run, exit $$status, last line '$$last'"; failed=1; fi; \
	done 3< $(FALLBACK_CHECKS)/bench/runs.txt; \
	test $$failed -eq 0
