# ----------------------------------------------------------------------------
# Makefile  -  synthesis, layout stages and checks of the demodulator
# ----------------------------------------------------------------------------

TOP       := mawenzi_pdcch
BUILD_DIR ?= build
ifndef RTL_FILES
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
endif
SIGNOFF   := signoff/$(TOP).toml
FUNC_SDC  ?= constraints/func.sdc
PYTHON_EXE ?= python3

LIB_DIR   := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SLOW_LIBS := $(foreach vt,RVT LVT SLVT, \
               $(foreach group,INVBUF SIMPLE AO OA,$(firstword $(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz)))) \
               $(wildcard $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_*.lib)) \
             $(LIB_DIR)/fakeram_256x128.lib

# The kit's cell and macro LEFs, which give each master's size
KIT_LEFS := $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
            $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef

# The kit's Verilog cell models, RVT only, and the empty fill and tap cells
MODEL_DIR   := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SEQ_MODEL   := $(MODEL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v
CELL_MODELS := $(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(MODEL_DIR)/asap7sc7p5t_$(group)_RVT_TT_*.v)) \
               $(SEQ_MODEL) $(MODEL_DIR)/empty.v

export BUILD_DIR

# A speed grade's build names its layout settings file, which the layout
# stages read after the release's settings.
ifdef GRADE_SETTINGS
export GRADE_SETTINGS RELEASE_DEF
endif

include tools/tools.mk
include tools/checks.mk

STAMPS        := $(BUILD_DIR)/stamps
SYNTH_NETLIST := $(BUILD_DIR)/synth/$(TOP).v
FLOORPLAN_DB  := $(BUILD_DIR)/floorplan/$(TOP)_pdn.odb
PLACED_DEF    := $(BUILD_DIR)/place/$(TOP).def
REAL_BUILD    := $(shell realpath -m $(BUILD_DIR))

# CHECK_ONLY=1 leaves out a check's build prerequisites, so that the check
# reads the built files as they stand. The planted faults use it, because
# their copies of the project hold only the built files that they name.
built = $(if $(CHECK_ONLY),,$(1))

# A recipe that fails takes its target with it, so that a check whose report
# was written before it failed runs again next time instead of passing.
.DELETE_ON_ERROR:

.PHONY: all synth floorplan place early check-floorplan equiv signoff-ci ci clean runs-check
.PHONY: signoff FORCE

all: place

# ----------------------------------------------------------------------------
# Input hashes
# ----------------------------------------------------------------------------
# Each stage depends on a file of its inputs' hashes, which is rewritten only
# when they change, so a stage reruns on content and not on dates. Each hash
# file includes the one of the stage before. The hashes are written to a
# file named by the shell's process number and renamed under the folder's
# lock, so two make processes in one build folder never share a file.
define stamp
@mkdir -p $(dir $(1))
@sha256sum $(2) > $(1).$$$$ || { rm -f $(1).$$$$; exit 1; }; \
  flock $(dir $(1)).lock sh -c 'if cmp -s "$$1" "$$2"; then rm "$$1"; else mv "$$1" "$$2"; fi' stamp $(1).$$$$ $(1)
endef

# ----------------------------------------------------------------------------
# Patched copies
# ----------------------------------------------------------------------------
# Two make processes in one build folder can both find a copy out of date.
# The recipe of a copy therefore runs make again under the folder's copy
# lock, and that make rebuilds the copy only if it is still out of date. The
# copy is built in FOLDER.new and renamed into place.
COPY_LOCK := $(BUILD_DIR)/copies.lock

define copy_under_lock
+@mkdir -p $(BUILD_DIR)
+@flock $(COPY_LOCK) $(MAKE) --no-print-directory COPY_LOCKED=1 $@
endef

# $(call replace_folder,FOLDER)
define replace_folder
rm -rf $(1).old
if [ -d $(1) ]; then mv $(1) $(1).old; fi
mv $(1).new $(1)
rm -rf $(1).old
endef

$(STAMPS)/synth.sha: FORCE
	$(call stamp,$@,$(RTL_FILES) tools/synth.tcl tools/tools.mk $(FUNC_SDC))

$(STAMPS)/floorplan.sha: $(STAMPS)/synth.sha FORCE
	$(call stamp,$@,$< flow/settings.tcl flow/pins.def flow/vt_rule.tcl $(GRADE_SETTINGS) flow/floorplan.tcl flow/scan_swap.tcl flow/pdn.tcl)

$(STAMPS)/place.sha: $(STAMPS)/floorplan.sha FORCE
	$(call stamp,$@,$< flow/settings.tcl flow/place.tcl $(FUNC_SDC) $(SPARE_PLAN))

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(STAMPS)/synth.sha
	$(call synthesize,$(BUILD_DIR)/synth,$(FUNC_SDC))

# ----------------------------------------------------------------------------
# Floorplan, scan swap and power grid
# ----------------------------------------------------------------------------
floorplan: $(FLOORPLAN_DB)

$(FLOORPLAN_DB): $(STAMPS)/floorplan.sha $(SYNTH_NETLIST)
	@mkdir -p $(BUILD_DIR)/floorplan
	$(call layout_stage,flow/floorplan.tcl,,$(BUILD_DIR)/floorplan/floorplan.log)
	$(call layout_stage,flow/scan_swap.tcl,,$(BUILD_DIR)/floorplan/scan_swap.log)
	$(call layout_stage,flow/pdn.tcl,,$(BUILD_DIR)/floorplan/pdn.log)

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
place: $(PLACED_DEF)

$(PLACED_DEF): $(STAMPS)/place.sha $(FLOORPLAN_DB)
	@mkdir -p $(BUILD_DIR)/place
	$(call layout_stage,flow/place.tcl,placement power_grid clocked timed,$(BUILD_DIR)/place/place.log)
	$(if $(SPARE_PLAN),$(call layout_stage,$(SPARE_PLAN),placement power_grid,$(BUILD_DIR)/place/spare_plan.log))

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
early: $(PLACED_DEF)
	signoff run $(SIGNOFF) --early $(BUILD_DIR)/stitch/$(TOP).def --out $(BUILD_DIR)/signoff-early

check-floorplan: $(call built,$(PLACED_DEF))
	openroad -exit flow/check_floorplan.tcl > $(BUILD_DIR)/place/check_floorplan.log 2>&1; \
	  status=$$?; grep -h '^PASS\|^FAIL\|^PENDING\|^Error\|check_floorplan:' $(BUILD_DIR)/place/check_floorplan.log; \
	  exit $$status

equiv: $(PLACED_DEF)
	$(call equivalence,$(REAL_BUILD)/equiv,$(REAL_BUILD)/place/$(TOP).v,$(REAL_BUILD)/synth/stages)

signoff-ci:
	signoff run $(SIGNOFF) --only lock,design,bench,coverage,mutants -j 8 --out $(BUILD_DIR)/signoff-ci

# Every run that the documents cite needs a row in the runs table and a record
runs-check:
	@python3 tests/runs/runs_check.py

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
CI_STEPS := signoff-ci unit-check unit-mutants llr-signoff-ci llr-unit-check llr-unpatched-check \
            llr-saturation-check grade-signoff-ci grade-cases-check spares-signoff-ci \
            fallback-signoff-ci fallback-unit-check fallback-unit-mutants fallback-unpatched-check \
            power-signoff-ci power-cases-check power-unit-check power-unit-mutants \
            place stitch equiv early check-floorplan runs-check

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); result=passed; \
	  else \
	    failed=$$((failed + 1)); result=FAILED; \
	  fi; \
	  echo "=== $$step $$result in $$(( $$(date +%s) - start )) s"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# Scan stitching, clock trees, routing and GDS
# ----------------------------------------------------------------------------
# Configurations of make signoff, release 1.0 first. The make file of every
# further build adds its own.
SIGNOFF_GROUPS := release

include flow/backend.mk
include flow/views.mk
include flow/analysis.mk
include flow/llr_symmetric.mk
include flow/power_trace.mk
include flow/llr_layout.mk
include flow/llr_views.mk
include flow/metal_eco.mk
include flow/grade_1100mhz.mk
include flow/spares.mk
include flow/spare_check.mk
include flow/status_fallback.mk
include flow/status_fallback_layout.mk
include flow/fallback_reports.mk
include flow/fallback_views.mk
include flow/fallback_port_models.mk
include flow/power.mk
include flow/power_report.mk

# ----------------------------------------------------------------------------
# Checks of the routed block and of the RTL
# ----------------------------------------------------------------------------
# Each prints one verdict line and fails on a miss or on an input that it
# cannot read. The scan and Vt checks take the routed block, the latency and
# reset checks the RTL, and the netlist reset check the final netlist.
CHECK_DIR      := $(BUILD_DIR)/checks
ROUTED_NETLIST := $(FINAL_DIR)/$(TOP).v
FINAL_NETLIST  := $(ROUTED_NETLIST)
SCAN_CHAINS    := $(BUILD_DIR)/stitch/scan_chains.txt
VT_REPORT      := $(FINAL_DIR)/vt_mix.rpt
LATENCY_RUN    ?= workload

# The folder of case files that the bench runs read, where it is not
# tests/cases (the 1.1 GHz grade reads release 1.1's)
BENCH_CASES    ?=

.PHONY: scan-check vt-check latency-check reset-check reset-netlist-check

scan-check: $(call built,$(ECO_DONE))
	@mkdir -p $(CHECK_DIR)/scan
	@python3 tests/scan/prepare_scan.py $(ROUTED_NETLIST) $(SCAN_CHAINS) $(CHECK_DIR)/scan $(CELL_MODELS)
	@$(call scan_simulation,$(CHECK_DIR)/scan,$(ROUTED_NETLIST))

vt-check: $(call built,$(ECO_DONE))
	@python3 flow/vt_mix.py $(FINAL_DEF) $(VT_REPORT) $(KIT_LEFS)

latency-check:
	@mkdir -p $(CHECK_DIR)
	@$(call latency_simulation,$(CHECK_DIR),$(LATENCY_RUN),$(BENCH_CASES))

reset-check:
	@mkdir -p $(CHECK_DIR)
	@$(call reset_simulation,$(CHECK_DIR),$(if $(BENCH_CASES),+cases=$(BENCH_CASES)))

reset-netlist-check: $(call built,$(ECO_DONE))
	@mkdir -p $(CHECK_DIR)/reset_netlist
	@python3 tests/reset/prepare_reset.py $(FINAL_NETLIST) $(CHECK_DIR)/reset_netlist/cell_models.v $(CELL_MODELS)
	@$(call reset_netlist_simulation,$(CHECK_DIR)/reset_netlist,$(FINAL_NETLIST),$(BENCH_CASES))

# ----------------------------------------------------------------------------
# Unit tests and their mutants
# ----------------------------------------------------------------------------
# Each unit test runs on its module alone. unit-mutants applies each mutant's
# sed script to a copy of one RTL file and passes only if the matching test
# fails on the copy. UNIT_RTL_DIR is the folder of the RTL files under test,
# which a build on a patched copy names.
UNIT_RTL_DIR         ?= rtl
UNIT_DIR             := $(CHECK_DIR)/unit
CLOCK_GATE_UNIT      := -v $(SEQ_MODEL) $(UNIT_RTL_DIR)/mz_clock_gate.sv
RING_NODE_UNIT       := $(addprefix $(UNIT_RTL_DIR)/,mz_pkg.sv mz_sync.sv mz_ring_node.sv)
RECONSTRUCT_UNIT     := $(UNIT_RTL_DIR)/mz_reconstruct.sv
STATUS_CROSSING_UNIT := -v $(SEQ_MODEL) $(addprefix $(UNIT_RTL_DIR)/,mz_pkg.sv mz_sync.sv mz_clock_gate.sv mz_cfg_core.sv mz_ring_node.sv)

# The script must change exactly one line, so that a script that no longer
# matches the RTL fails here instead of testing the unchanged file.
# $(call unit_mutant,MUTANT,TEST,RTL_FILE,FILES)
define unit_mutant
rm -rf $(UNIT_DIR)/$(1); mkdir -p $(UNIT_DIR)/$(1); \
  sed -f tests/unit/$(1).sed $(3) > $(UNIT_DIR)/$(1)/$(notdir $(3)) || exit 1; \
  changed=$$(diff $(3) $(UNIT_DIR)/$(1)/$(notdir $(3)) | grep -c '^>'); \
  if [ "$$changed" -ne 1 ]; then \
    echo "FAIL unit_mutant $(1): $$changed lines of $(3) changed, expected 1"; exit 1; fi; \
  $(call unit_mutant_simulation,$(UNIT_DIR)/$(1),$(2),$(patsubst $(3),$(UNIT_DIR)/$(1)/$(notdir $(3)),$(4)),$(1))
endef

.PHONY: unit-check unit-mutants

unit-check:
	@mkdir -p $(UNIT_DIR)
	@$(call unit_simulation,$(UNIT_DIR),clock_gate,$(CLOCK_GATE_UNIT))
	@$(call unit_simulation,$(UNIT_DIR),ring_node,$(RING_NODE_UNIT))
	@$(call unit_simulation,$(UNIT_DIR),reconstruct,$(RECONSTRUCT_UNIT))
	@$(call unit_simulation,$(UNIT_DIR),status_crossing,$(STATUS_CROSSING_UNIT))

unit-mutants:
	@$(call unit_mutant,clock_gate_test_enable,clock_gate,$(UNIT_RTL_DIR)/mz_clock_gate.sv,$(CLOCK_GATE_UNIT))
	@$(call unit_mutant,ring_node_status_ack,ring_node,$(UNIT_RTL_DIR)/mz_ring_node.sv,$(RING_NODE_UNIT))
	@$(call unit_mutant,reconstruct_low_bit,reconstruct,$(UNIT_RTL_DIR)/mz_reconstruct.sv,$(RECONSTRUCT_UNIT))

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# Every configuration is built as its inputs require, and its own checks and
# sign-off run follow its build. Each step is a make of its own with its log
# in build/signoff_logs, and the steps of the configurations run side by
# side, SIGNOFF_JOBS at a time, each tool on four threads. A step whose build
# failed is not run and counts as failed, so that two makes never rebuild one
# stage. Every other step runs whatever failed before it.
SIGNOFF_STEPS := clock-report check-floorplan scan-check vt-check latency-check reset-check \
                 reset-netlist-check views-check
SIGNOFF_JOBS  ?= 3
SIGNOFF_LOGS  := $(BUILD_DIR)/signoff_logs

.PHONY: signoff-run llr-signoff-run

# Steps of a configuration NAME:
#   NAME.layout  targets of the database that other configurations start from
#   NAME.build   targets of the rest of the build, made after NAME.layout
#   NAME.checks  own checks, each one step
#   NAME.run     the sign-off run
#   NAME.after   configurations whose layout must be built first
release.layout := eco
release.build  := gds views
release.checks := $(SIGNOFF_STEPS)
release.run    := signoff-run

# The targets of one step are made one after another, because two grade-*
# targets would start two makes in one build folder.
# $(call signoff_step,STEP,TARGETS,NEEDS)
define signoff_step
mkdir -p $(dir $(SIGNOFF_LOGS)/$(1)); log=$(SIGNOFF_LOGS)/$(1).log; : > $$log; \
for need in $(3); do \
  grep -qx passed $(SIGNOFF_LOGS)/$$need.result || echo "not run: $$need did not pass" >> $$log; \
done; \
start=$$(date +%s); result=failed; \
if [ ! -s $$log ]; then \
  result=passed; \
  for target in $(2); do \
    $(MAKE) --no-print-directory $$target >> $$log 2>&1 || { result=failed; break; }; \
  done; \
fi; \
echo $$result > $@; \
echo "=== $(1) $$result in $$(( $$(date +%s) - start )) s: $$(tail -n 1 $$log)"
endef

# $(call signoff_step_rule,STEP,TARGETS,NEEDS)
define signoff_step_rule
$(SIGNOFF_LOGS)/$(1).result: $(foreach need,$(3),$(SIGNOFF_LOGS)/$(need).result)
	+@$$(call signoff_step,$(1),$(2),$(3))
SIGNOFF_RESULTS += $(SIGNOFF_LOGS)/$(1).result
endef

# The step that a configuration's dependants wait for
base_step = $(1)/$(if $($(1).layout),layout,build)

$(foreach group,$(SIGNOFF_GROUPS),$(if $($(group).layout), \
  $(eval $(call signoff_step_rule,$(group)/layout,$($(group).layout), \
    $(foreach after,$($(group).after),$(call base_step,$(after)))))))

$(foreach group,$(SIGNOFF_GROUPS), \
  $(eval $(call signoff_step_rule,$(group)/build,$($(group).build), \
    $(if $($(group).layout),$(group)/layout,$(foreach after,$($(group).after),$(call base_step,$(after)))))))

$(foreach group,$(SIGNOFF_GROUPS),$(foreach step,$($(group).checks) $($(group).run), \
  $(eval $(call signoff_step_rule,$(group)/$(step),$(step),$(group)/build))))

# Sign-off runs go in SIGNOFF_RUNS lanes, each after the run that stands
# SIGNOFF_RUNS places before it in SIGNOFF_GROUPS, because one run of this
# block takes several gigabytes.
SIGNOFF_RUNS ?= 2

RUN_RESULTS := $(foreach group,$(SIGNOFF_GROUPS),$(if $($(group).run),$(SIGNOFF_LOGS)/$(group)/$($(group).run).result))
LATER_RUNS  := $(wordlist $(shell expr $(SIGNOFF_RUNS) + 1),$(words $(RUN_RESULTS)),$(RUN_RESULTS))
$(foreach pair,$(join $(addsuffix :,$(LATER_RUNS)),$(wordlist 1,$(words $(LATER_RUNS)),$(RUN_RESULTS))), \
  $(eval $(pair)))

signoff:
	+@rm -rf $(SIGNOFF_LOGS); mkdir -p $(SIGNOFF_LOGS); start=$$(date +%s); \
	$(MAKE) --no-print-directory -j $(SIGNOFF_JOBS) $(SIGNOFF_RESULTS); \
	passed=$$(cat $(SIGNOFF_RESULTS) 2>/dev/null | grep -cx passed); \
	failed=$$(( $(words $(SIGNOFF_RESULTS)) - passed )); \
	seconds=$$(( $$(date +%s) - start )); \
	echo "$$passed passed, $$failed failed"; \
	echo "make signoff took $$((seconds / 3600)) h $$((seconds / 60 % 60)) min ($$seconds s)"; \
	test $$failed -eq 0

signoff-run:
	signoff run $(SIGNOFF) -j 4 --out $(BUILD_DIR)/signoff/$(TOP)

llr-signoff-run:
	signoff run $(LLR_SIGNOFF) -j 4 --out $(LLR_DIR)/signoff

clean:
	rm -rf $(addprefix $(BUILD_DIR)/,stamps synth floorplan place equiv signoff-early signoff-ci stitch cts route eco final lib checks views view_work signoff signoff_logs llr_symmetric grade_1100mhz spares status_fallback power copies.lock $(TOP).png)
