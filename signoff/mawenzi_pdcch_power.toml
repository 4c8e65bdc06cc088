# ----------------------------------------------------------------------------
# mawenzi_pdcch_power.toml  -  sign-off of the power build
# ----------------------------------------------------------------------------
# The power build is release 1.1's function with finer clock gating, closed
# at 1.0 GHz on the same outline with the same pins and macros. make
# power-source writes its design description, which names the build's RTL
# copy, the locked bench and release 1.1's case files.
include = ["signoff/mawenzi_pdcch.limits.toml", "signoff/mawenzi_pdcch.common.toml"]
design  = "build/power/design.json"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------
[files]
synth = "build/power/synth/mawenzi_pdcch.v"
def   = "build/power/eco/mawenzi_pdcch.def"
gds   = "build/power/final/mawenzi_pdcch.gds"

# ----------------------------------------------------------------------------
# Pin compatibility
# ----------------------------------------------------------------------------
# The power build is laid out again, so its cells, clock tree and routing
# are its own. Its ports, pins, pin order and outline must be release
# 1.0's, which release 1.1 keeps.
[frozen]
start  = "build/eco/mawenzi_pdcch.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the power build is a drop-in replacement for release 1.1, whose pins and outline are release 1.0's"

# ----------------------------------------------------------------------------
# Goals of the power build
# ----------------------------------------------------------------------------
# Standard cells at most 15.84 mW on the workload at TT, a fifth below
# release 1.1's 19.80 mW (run signoff-13)
[[goal]]
figure = "standard_cell_power_mw"
value  = "power_mw - macro_power_mw"
max    = 15.84

# The nine macros no higher than release 1.1's 61.39 mW, so that no saving
# of the standard cells is taken from the macros
[[goal]]
figure = "macro_power_mw"
max    = 61.40

# The workload runs as long as on release 1.1 (78098.3 ns), so every figure
# is taken over the same slot
[[goal]]
figure = "workload_ns"
min    = 78097.8
max    = 78098.8

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------
# The power build's own checks must fail on release 1.0's faults planted in
# its build, and its case check on release 1.0's case files. The RTL patches
# go into rtl/ of the copy, from which make builds release 1.1's patched
# copy and then the power build's, and each build step shows that the patch
# reached the power build's RTL. The case fault brings the sources up to
# date first, so that make does not write the design description again
# under the check. A fault's copy of the project holds only the built files
# that it names, so each check of the layout runs with CHECK_ONLY=1 on those
# files alone.
[[fault]]
name    = "release_1_0_cases"
build   = "make power-source && BUILD_DIR=build/power python3 tests/faults/damage_build.py release_1_0_cases"
command = "make power-cases-check"
says    = "reads tests/cases, expected build/llr_symmetric/src/tests/cases"
release = true

[[fault]]
name    = "broken_scan_chain"
build   = "BUILD_DIR=build/power python3 tests/faults/damage_build.py broken_scan_chain"
command = "make power-scan-check CHECK_ONLY=1"
needs   = ["build/power/eco/mawenzi_pdcch.v", "build/power/stitch/scan_chains.txt"]
says    = "chains do not shift their input to their output"
release = true

[[fault]]
name    = "netlist_reset"
build   = "BUILD_DIR=build/power python3 tests/faults/damage_build.py netlist_reset"
command = "make power-reset-netlist-check CHECK_ONLY=1"
needs   = ["build/power/eco/mawenzi_pdcch.v"]
says    = "FAIL reset_netlist"
release = true

[[fault]]
name    = "macro_turned"
build   = "BUILD_DIR=build/power python3 tests/faults/damage_build.py macro_turned"
command = "make power-check-floorplan CHECK_ONLY=1"
needs   = ["build/power/place/mawenzi_pdcch.def", "build/power/floorplan/mawenzi_pdcch.def", "build/power/stitch/scan_chains.txt"]
says    = 'FAIL     macros         u_packer.g_macro\[0\].u_llr.u_macro MY'
release = true

[[fault]]
name    = "pin_wrong_edge"
build   = "BUILD_DIR=build/power python3 tests/faults/damage_build.py pin_wrong_edge"
command = "make power-check-floorplan CHECK_ONLY=1"
needs   = ["build/power/place/mawenzi_pdcch.def", "build/power/floorplan/mawenzi_pdcch.def", "build/power/stitch/scan_chains.txt"]
says    = "FAIL     pins           1 off their edge: fft_valid (wants west)"
release = true

[[fault]]
name    = "slvt_share"
build   = "BUILD_DIR=build/power python3 tests/faults/damage_build.py slvt_share"
command = "make power-vt-check CHECK_ONLY=1"
needs   = ["build/power/eco/mawenzi_pdcch.def"]
says    = "FAIL vt_mix: SLVT"
release = true

[[fault]]
name    = "weak_macro_branch"
build   = "BUILD_DIR=build/power python3 tests/faults/damage_build.py weak_macro_branch"
command = "make power-clock-report CHECK_ONLY=1"
needs   = ["build/power/eco/mawenzi_pdcch.odb", "build/power/eco/mawenzi_pdcch.spef", "build/power/lib/*.lib"]
says    = "port register skews or macro leads miss their limits"
release = true

[[fault]]
name    = "lane_output_stages"
patch   = "tests/faults/lane_output_stages.patch"
build   = "make power-source && patch -R --dry-run -p1 -s -F 0 -d build/power/src < tests/faults/lane_output_stages.patch"
command = "make power-latency-check"
says    = "cycles after the read of its last data RE, bound 18"
release = true

[[fault]]
name    = "event_pointer_reset"
patch   = "tests/faults/event_pointer_reset.patch"
build   = "make power-source && patch -R --dry-run -p1 -s -F 0 -d build/power/src < tests/faults/event_pointer_reset.patch"
command = "make power-reset-check"
says    = "FAIL reset_four_state"
release = true

[[fault]]
name    = "pin_opening_filled"
build   = "BUILD_DIR=build/power python3 tests/faults/damage_view.py opening"
command = "make power-views-check CHECK_ONLY=1"
needs   = ["build/power/views/mawenzi_pdcch.v", "build/power/views/mawenzi_pdcch.spef",
           "build/power/views/mawenzi_pdcch_func.sdc", "build/power/views/mawenzi_pdcch_shift.sdc",
           "build/power/views/mawenzi_pdcch.lef", "build/power/views/mawenzi_pdcch_*.lib"]
says    = "FAIL views_check: abstract: pins under the M4 obstruction (1): fft_first"
release = true

# ----------------------------------------------------------------------------
# Faults of the power build's own checks
# ----------------------------------------------------------------------------
# The trace check must see llr_evt_valid one cycle late on the power build's
# side alone, so the fault edits the power build's copy after it is made
# and the check reads the copies as they stand.
[[fault]]
name    = "trace_event_late"
build   = "make power-source && sed -i -f tests/trace/llr_evt_valid_delay.sed build/power/src/rtl/mz_events.sv"
command = "make power-trace-check CHECK_ONLY=1 TRACE_ONLY=workload"
says    = "FAIL port_trace: workload: first difference at clk edge"
release = true

# The clock-gate report must stop on a gate whose output reaches no register
[[fault]]
name    = "clock_gate_cut"
build   = "make power-source && BUILD_DIR=build/power python3 tests/faults/damage_build.py clock_gate_cut"
command = "make power-clock-gates CHECK_ONLY=1"
needs   = ["build/power/eco/mawenzi_pdcch.v"]
says    = "drives no register"
release = true

# The unit tests run on the power build's copy, which the patch must reach
[[fault]]
name    = "reconstruct_low_bit"
patch   = "tests/faults/reconstruct_low_bit.patch"
build   = "make power-source && patch -R --dry-run -p1 -s -F 0 -d build/power/src < tests/faults/reconstruct_low_bit.patch"
command = "make power-unit-check"
says    = "FAIL reconstruct:"
release = true
