# ----------------------------------------------------------------------------
# checks.mk  -  simulator commands of the project's own checks
# ----------------------------------------------------------------------------
# Each command keeps its log and passes only on the simulator's exit 0 and
# the testbench's own verdict line.

# ----------------------------------------------------------------------------
# Scan shift on the routed netlist
# ----------------------------------------------------------------------------
# Gate-level runs leave out the specify blocks, as zero-delay simulation of
# the kit's models needs.
# $(call scan_simulation,DIR,NETLIST)
define scan_simulation
poppy sim --top scan_shift_tb --threads $(TOOL_THREADS) -nospecify \
  $(addprefix -v ,$(CELL_MODELS) $(1)/cell_models.v) tb/fakeram_256x128.sv $(2) \
  tests/scan/scan_shift_tb.sv +chains=$(1)/chains.hex > $(1)/scan_shift.log 2>&1; \
  status=$$?; grep -h '^chain \|^PASS scan_shift\|^FAIL scan_shift' $(1)/scan_shift.log; \
  if [ $$status -ne 0 ] || ! grep -q '^PASS scan_shift' $(1)/scan_shift.log; then \
    grep -h 'error' $(1)/scan_shift.log | head -5; echo "FAIL scan_shift: see $(1)/scan_shift.log"; exit 1; fi
endef

# ----------------------------------------------------------------------------
# Lane latency on the RTL
# ----------------------------------------------------------------------------
# CASES, when given, is the folder of case files that the bench reads
# instead of tests/cases.
# $(call latency_simulation,DIR,RUN[,CASES])
define latency_simulation
poppy sim --top lane_latency_tb --threads $(TOOL_THREADS) -v $(SEQ_MODEL) $(RTL_FILES) \
  tb/fakeram_256x128.sv tests/latency/lane_latency_tb.sv +test=$(2) $(if $(3),+cases=$(3)) \
  > $(1)/lane_latency.log 2>&1; \
  status=$$?; grep -h '^PASS lane_latency\|^FAIL lane_latency' $(1)/lane_latency.log; \
  if [ $$status -ne 0 ] || ! grep -q '^PASS lane_latency' $(1)/lane_latency.log; then \
    grep -h 'error' $(1)/lane_latency.log | head -5; echo "FAIL lane_latency: see $(1)/lane_latency.log"; exit 1; fi
endef

# ----------------------------------------------------------------------------
# Four-state core reset run of the testbench
# ----------------------------------------------------------------------------
# The run passes only when the simulator exits 0 and the log's last line is
# BENCH PASS. BENCH_DIR, when given, is the folder of the testbench instead
# of tb.
# $(call reset_simulation,DIR[,PLUSARGS[,BENCH_DIR]])
define reset_simulation
poppy sim --top mawenzi_pdcch_tb --threads $(TOOL_THREADS) -v $(SEQ_MODEL) $(RTL_FILES) \
  $(or $(3),tb)/fakeram_256x128.sv $(or $(3),tb)/mawenzi_pdcch_tb.sv +test=core_reset $(2) \
  > $(1)/core_reset.log 2>&1; \
  status=$$?; last=$$(tail -n 1 $(1)/core_reset.log); \
  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then \
    echo "PASS reset_four_state: core_reset ends with BENCH PASS, exit 0"; \
  else \
    grep -h 'BENCH FAIL\|error' $(1)/core_reset.log | head -5; \
    echo "FAIL reset_four_state: exit $$status, last line '$$last'"; exit 1; fi
endef

# ----------------------------------------------------------------------------
# Four-state core reset run on the final netlist
# ----------------------------------------------------------------------------
# Registers and the models' tables start at x, the simulator's default, so
# neither -initreg nor --x-initial is given. The design's packages are
# compiled because the testbench prints a size from them. A run that
# outlasts the time-out is killed and fails. CASES, when given, is the folder
# of test vectors that the testbench reads instead of tests/cases.
RESET_NETLIST_TIMEOUT := 900

# $(call reset_netlist_simulation,DIR,NETLIST[,CASES])
define reset_netlist_simulation
timeout $(RESET_NETLIST_TIMEOUT) poppy sim --top mawenzi_pdcch_tb --threads $(TOOL_THREADS) -nospecify \
  $(addprefix -v ,$(CELL_MODELS) $(1)/cell_models.v) $(filter %_pkg.sv,$(RTL_FILES)) \
  tb/fakeram_256x128.sv $(2) tb/mawenzi_pdcch_tb.sv +test=core_reset $(if $(3),+cases=$(3)) \
  > $(1)/core_reset.log 2>&1; \
  status=$$?; last=$$(tail -n 1 $(1)/core_reset.log); \
  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then \
    echo "PASS reset_netlist: core_reset on $(notdir $(2)) ends with BENCH PASS, exit 0"; \
  else \
    grep -h 'BENCH FAIL\|error' $(1)/core_reset.log | head -5; \
    if [ $$status -eq 124 ]; then echo "reset_netlist: killed after $(RESET_NETLIST_TIMEOUT) s"; fi; \
    echo "FAIL reset_netlist: exit $$status, last line '$$last'"; exit 1; fi
endef

# ----------------------------------------------------------------------------
# Unit tests on single modules
# ----------------------------------------------------------------------------
# The test is taken from tests/unit unless TEST_DIR names another folder.
# $(call unit_simulation,DIR,TEST,FILES[,TEST_DIR])
define unit_simulation
poppy sim --top $(2)_tb --threads $(TOOL_THREADS) $(3) $(or $(4),tests/unit)/$(2)_tb.sv > $(1)/$(2).log 2>&1; \
  status=$$?; grep -h '^PASS $(2):\|^FAIL $(2):' $(1)/$(2).log; \
  if [ $$status -ne 0 ] || ! grep -q '^PASS $(2):' $(1)/$(2).log; then \
    grep -h 'error' $(1)/$(2).log | head -5; echo "FAIL $(2): see $(1)/$(2).log"; exit 1; fi
endef

# A mutant counts as caught only when the test ran to its own FAIL line and
# the simulator exited non-zero, so a build error or a crash is never a catch.
# $(call unit_mutant_simulation,DIR,TEST,FILES,MUTANT[,TEST_DIR])
define unit_mutant_simulation
poppy sim --top $(2)_tb --threads $(TOOL_THREADS) $(3) $(or $(5),tests/unit)/$(2)_tb.sv > $(1)/$(2).log 2>&1; \
  status=$$?; verdict=$$(grep -h '^PASS $(2):\|^FAIL $(2):' $(1)/$(2).log | head -n 1); \
  if [ $$status -ne 0 ] && [ "$${verdict%%:*}" = "FAIL $(2)" ]; then \
    echo "PASS unit_mutant $(4): caught by $(2), $$verdict"; \
  else \
    grep -h 'error' $(1)/$(2).log | head -5; \
    echo "FAIL unit_mutant $(4): not caught by $(2), exit $$status, verdict '$$verdict', see $(1)/$(2).log"; exit 1; fi
endef

# ----------------------------------------------------------------------------
# One run of the testbench, whatever its verdict
# ----------------------------------------------------------------------------
# The caller judges the log, which ends with the testbench's verdict line.
# BENCH_DIR, when given, is the folder of the testbench instead of tb.
# $(call bench_simulation,DIR,RUN,RTL,PLUSARGS[,BENCH_DIR])
define bench_simulation
poppy sim --top mawenzi_pdcch_tb --threads $(TOOL_THREADS) -v $(SEQ_MODEL) $(3) \
  $(or $(5),tb)/fakeram_256x128.sv $(or $(5),tb)/mawenzi_pdcch_tb.sv +test=$(2) $(4) \
  > $(1)/$(2).log 2>&1
endef

# ----------------------------------------------------------------------------
# One testbench run on a final netlist
# ----------------------------------------------------------------------------
# As the four-state reset run of the netlist, for any run, testbench folder
# and case folder. The caller judges the log, which ends with the testbench's
# verdict line.
# $(call netlist_simulation,DIR,NETLIST,RUN,BENCH_DIR,CASES)
define netlist_simulation
timeout $(RESET_NETLIST_TIMEOUT) poppy sim --top mawenzi_pdcch_tb --threads $(TOOL_THREADS) -nospecify \
  $(addprefix -v ,$(CELL_MODELS) $(1)/cell_models.v) $(filter %_pkg.sv,$(RTL_FILES)) \
  $(4)/fakeram_256x128.sv $(2) $(4)/mawenzi_pdcch_tb.sv +test=$(3) +cases=$(5) +period_ns=0.909 \
  > $(1)/$(3).log 2>&1
endef

# ----------------------------------------------------------------------------
# One testbench run with the port tracer
# ----------------------------------------------------------------------------
# The tracer is bound into the design's top and writes DIR/NAME.trace. The
# simulator's exit goes to DIR/NAME.status, and the caller judges it with the
# log and the trace. A run that outlasts the time-out is killed, which leaves
# its trace without the end line.
TRACE_TIMEOUT := 600

# $(call trace_simulation,DIR,NAME,RTL,PLUSARGS)
define trace_simulation
rm -f $(1)/$(2).log $(1)/$(2).trace $(1)/$(2).status; \
timeout $(TRACE_TIMEOUT) poppy sim --top mawenzi_pdcch_tb --threads $(TOOL_THREADS) -v $(SEQ_MODEL) $(3) \
  tb/fakeram_256x128.sv tb/mawenzi_pdcch_tb.sv tests/trace/port_trace.sv $(4) +port_trace=$(1)/$(2).trace \
  > $(1)/$(2).log 2>&1; \
echo $$? > $(1)/$(2).status
endef

# ----------------------------------------------------------------------------
# One testbench run with the clock-gate monitor
# ----------------------------------------------------------------------------
# tests/gates/gate_duty.sv is bound to every clock gate wrapper, and each
# instance appends its open cycles to DIR/gate_duty.txt when the run ends.
# The caller judges the log, which ends with the testbench's verdict line.
# $(call gate_duty_simulation,DIR,RUN,RTL,PLUSARGS)
define gate_duty_simulation
rm -f $(1)/gate_duty.txt; \
poppy sim --top mawenzi_pdcch_tb --threads $(TOOL_THREADS) -v $(SEQ_MODEL) $(3) tests/gates/gate_duty.sv \
  tb/fakeram_256x128.sv tb/mawenzi_pdcch_tb.sv +test=$(2) +gate_duty=$(1)/gate_duty.txt $(4) \
  > $(1)/$(2).log 2>&1
endef
