# ----------------------------------------------------------------------------
# tools.mk  -  commands of synthesis, layout and equivalence tools
# ----------------------------------------------------------------------------

TOOL_THREADS := 4

comma := ,
empty :=
space := $(empty) $(empty)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# $(call synthesize,OUT_DIR,SDC)
define synthesize
mkdir -p $(1)
gatesyn tools/synth.tcl $(1) $(2) $(RTL_FILES) > $(1)/synth.log 2>&1 \
  || { tail -20 $(1)/synth.log; exit 1; }
grep -h 'FLOW-040\|PROOF-001' $(1)/synth.log
endef

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# The router runs each stage in its strict mode, which stops at a constraint
# that matches nothing, and ends with the checks that the stage names.
# $(call layout_stage,SCRIPT,CHECKS,LOG[,ALLOWED])
define layout_stage
printf 'check_run {%s}\nsource %s\n' '$(2)' '$(1)' > $(3).tcl
laypnr --no-guess $(if $(4),--allow $(4)) -threads $(TOOL_THREADS) -exit $(3).tcl > $(3) 2>&1 \
  || { grep -h 'ERROR\|Error\|run ends' $(3) | tail -20; exit 1; }
grep -h 'run ends' $(3)
endef

# One stage as a single command that reports failure to its caller's shell
# instead of ending the recipe, for a stage that is tried again.
# $(call layout_try,SCRIPT,CHECKS,LOG[,ALLOWED])
layout_try = printf 'check_run {%s}\nsource %s\n' '$(2)' '$(1)' > $(3).tcl \
  && laypnr --no-guess $(if $(4),--allow $(4)) -threads $(TOOL_THREADS) -exit $(3).tcl > $(3) 2>&1

# The pins that the detailed router found without an access point, one a line
# $(call shut_pins,LOG)
shut_pins = sed -n 's/.*No access point for \([^ ]*\) (.*/\1/p' $(1)

# The clock tree stage estimates wires from the kit's extraction rules, which
# the router reads with a command of its own.
ESTIMATE_HOOK := tools/extraction_estimates.tcl

# Detailed routing notes the technology LEF's M5 and pad density rules, which
# no routing step applies (DRT-9890), so the strict mode lets that one pass.
ROUTE_ALLOWED := DRT-9890

# The metal-only ECO routes its scratch session without timing, which global
# routing notes (GRT-0300, GRT-0301), so that session lets those pass too.
METAL_ECO_ALLOWED := $(ROUTE_ALLOWED),GRT-0300,GRT-0301

# The router mends the markers of the ECO's scratch session with a command
# of its own, kept in a hook.
ROUTE_MEND_HOOK := tools/route_mend.tcl
export ROUTE_MEND_HOOK

# A timing model cannot hold the constraints' clock to clock exceptions,
# which it notes and leaves out (LPN-0006), so the view stages let that pass.
VIEW_ALLOWED := LPN-0006

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
# The checker refuses paths through links and inputs in its own folder, so
# it runs in the real build folder with its inputs one level below. Scan
# is held off, and the scan outputs, which the RTL ties low, are taken off
# both designs. An x of the RTL may take either value, as in sign-off's own
# equivalence check.
# $(call equivalence,DIR,NETLIST,STAGES)
define equivalence
rm -rf $(1)
mkdir -p $(1)/in
gatesyn ref --top $(TOP) $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out \
  -o $(1)/in/ref.v $(RTL_FILES) > $(1)/ref.log 2>&1 || { tail -20 $(1)/ref.log; exit 1; }
perl -0pe 's/,\s*scan_out\s*\)/)/; s/\boutput\s+(\[7:0\]\s+)?scan_out;/wire $$1scan_out;/' $(2) > $(1)/in/net.v
cp -r $(3) $(1)/in/stages
printf '%s\n' \
  "input_paths:" \
  "  - ['in/ref.v', 'in/ref.v.boxes']" \
  "  - ['in/net.v', 'in/ref.v.boxes']" \
  "verilog_design1_top: '$(TOP)'" \
  "verilog_design2_top: '$(TOP)'" \
  "liberty_files: [$(subst $(space),$(comma) ,$(strip $(SLOW_LIBS)))]" \
  "mode: replace" \
  "golden_x: dont_care" \
  "coarse_cells: true" \
  "clock: ['clk', 'ring_clk']" \
  "control_rule: off" \
  "constants: {scan_en: 0}" \
  "hints: ['in/stages']" \
  "report_json: equiv.json" \
  "budget_wall_s: 1800" \
  "threads: $(TOOL_THREADS)" > $(1)/job.yaml
cd $(1) && eqcheck --config job.yaml > equiv.log 2>&1 || { tail -30 equiv.log; exit 1; }
tail -3 $(1)/equiv.log
endef
