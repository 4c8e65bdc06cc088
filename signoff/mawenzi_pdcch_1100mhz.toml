# ----------------------------------------------------------------------------
# mawenzi_pdcch_1100mhz.toml  -  sign-off of the 1.1 GHz speed grade
# ----------------------------------------------------------------------------
# The grade is release 1.1's function closed at 909 ps, on the same outline
# with the same pins and macros. make grade-source writes its design
# description, which names the grade's RTL copy, the locked bench and
# release 1.1's case files.
include = ["signoff/mawenzi_pdcch_1100mhz.limits.toml", "signoff/mawenzi_pdcch.common.toml"]
design  = "build/grade_1100mhz/design.json"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func_1100mhz.sdc"]

# Scan shift runs at 100 MHz in every build, so the grade shares the
# release's shift constraints.
[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------
[files]
synth = "build/grade_1100mhz/synth/mawenzi_pdcch.v"
def   = "build/grade_1100mhz/eco/mawenzi_pdcch.def"
gds   = "build/grade_1100mhz/final/mawenzi_pdcch.gds"

# ----------------------------------------------------------------------------
# Pin compatibility
# ----------------------------------------------------------------------------
# The grade is laid out again, so its cells, clock tree and routing are its
# own. Its ports, pins, pin order and outline must be release 1.0's, which
# release 1.1 keeps.
[frozen]
start  = "build/eco/mawenzi_pdcch.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the grade is a drop-in replacement for release 1.1, whose pins and outline are release 1.0's"

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------
# The grade's own checks must fail on release 1.0's faults planted in the
# grade's build, and its case check on release 1.0's case files. The RTL
# patches go into rtl/ of the copy, from which make builds release 1.1's
# patched copy and then the grade's, and each build step shows that the patch
# reached the grade's RTL. The case fault brings the grade's sources up to
# date first, so that make does not write its design description again under
# the check. A fault's copy of the project holds only the built files that it
# names, so each check of the layout runs with CHECK_ONLY=1 on those files
# alone.
[[fault]]
name    = "release_1_0_cases"
build   = "make grade-source && BUILD_DIR=build/grade_1100mhz python3 tests/faults/damage_build.py release_1_0_cases"
command = "make grade-cases-check"
says    = "reads tests/cases, expected build/llr_symmetric/src/tests/cases"
release = true

[[fault]]
name    = "broken_scan_chain"
build   = "BUILD_DIR=build/grade_1100mhz python3 tests/faults/damage_build.py broken_scan_chain"
command = "make grade-scan-check CHECK_ONLY=1"
needs   = ["build/grade_1100mhz/eco/mawenzi_pdcch.v", "build/grade_1100mhz/stitch/scan_chains.txt"]
says    = "chains do not shift their input to their output"
release = true

[[fault]]
name    = "netlist_reset"
build   = "BUILD_DIR=build/grade_1100mhz python3 tests/faults/damage_build.py netlist_reset"
command = "make grade-reset-netlist-check CHECK_ONLY=1"
needs   = ["build/grade_1100mhz/eco/mawenzi_pdcch.v"]
says    = "FAIL reset_netlist"
release = true

[[fault]]
name    = "macro_turned"
build   = "BUILD_DIR=build/grade_1100mhz python3 tests/faults/damage_build.py macro_turned"
command = "make grade-check-floorplan CHECK_ONLY=1"
needs   = ["build/grade_1100mhz/place/mawenzi_pdcch.def", "build/grade_1100mhz/floorplan/mawenzi_pdcch.def", "build/grade_1100mhz/stitch/scan_chains.txt"]
says    = 'FAIL     macros         u_packer.g_macro\[0\].u_llr.u_macro MY'
release = true

[[fault]]
name    = "pin_wrong_edge"
build   = "BUILD_DIR=build/grade_1100mhz python3 tests/faults/damage_build.py pin_wrong_edge"
command = "make grade-check-floorplan CHECK_ONLY=1"
needs   = ["build/grade_1100mhz/place/mawenzi_pdcch.def", "build/grade_1100mhz/floorplan/mawenzi_pdcch.def", "build/grade_1100mhz/stitch/scan_chains.txt"]
says    = "FAIL     pins           1 off their edge: fft_valid (wants west)"
release = true

[[fault]]
name    = "slvt_share"
build   = "BUILD_DIR=build/grade_1100mhz python3 tests/faults/damage_build.py slvt_share"
command = "make grade-vt-check CHECK_ONLY=1"
needs   = ["build/grade_1100mhz/eco/mawenzi_pdcch.def"]
says    = "FAIL vt_mix: SLVT"
release = true

[[fault]]
name    = "weak_macro_branch"
build   = "BUILD_DIR=build/grade_1100mhz python3 tests/faults/damage_build.py weak_macro_branch"
command = "make grade-clock-report CHECK_ONLY=1"
needs   = ["build/grade_1100mhz/eco/mawenzi_pdcch.odb", "build/grade_1100mhz/eco/mawenzi_pdcch.spef", "build/grade_1100mhz/lib/*.lib"]
says    = "port register skews or macro leads miss their limits"
release = true

[[fault]]
name    = "lane_output_stages"
patch   = "tests/faults/lane_output_stages.patch"
build   = "make grade-source && patch -R --dry-run -p1 -s -F 0 -d build/grade_1100mhz/src < tests/faults/lane_output_stages.patch"
command = "make grade-latency-check"
says    = "cycles after the read of its last data RE, bound 18"
release = true

[[fault]]
name    = "event_pointer_reset"
patch   = "tests/faults/event_pointer_reset.patch"
build   = "make grade-source && patch -R --dry-run -p1 -s -F 0 -d build/grade_1100mhz/src < tests/faults/event_pointer_reset.patch"
command = "make grade-reset-check"
says    = "FAIL reset_four_state"
release = true

[[fault]]
name    = "pin_opening_filled"
build   = "BUILD_DIR=build/grade_1100mhz python3 tests/faults/damage_view.py opening"
command = "make grade-views-check CHECK_ONLY=1"
needs   = ["build/grade_1100mhz/views/mawenzi_pdcch.v", "build/grade_1100mhz/views/mawenzi_pdcch.spef",
           "build/grade_1100mhz/views/mawenzi_pdcch_func.sdc", "build/grade_1100mhz/views/mawenzi_pdcch_shift.sdc",
           "build/grade_1100mhz/views/mawenzi_pdcch.lef", "build/grade_1100mhz/views/mawenzi_pdcch_*.lib"]
says    = "FAIL views_check: abstract: pins under the M4 obstruction (1): fft_first"
release = true
