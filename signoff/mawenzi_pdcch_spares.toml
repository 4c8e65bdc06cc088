# ----------------------------------------------------------------------------
# mawenzi_pdcch_spares.toml  -  sign-off of the base with spare cells
# ----------------------------------------------------------------------------
# The base is the 1.1 GHz grade laid out again with islands of spare cells.
# It shares the grade's design description, RTL copy, constraints and case
# files.
include = ["signoff/mawenzi_pdcch_1100mhz.limits.toml", "signoff/mawenzi_pdcch.common.toml"]
design  = "build/grade_1100mhz/design.json"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func_1100mhz.sdc"]

# Scan shift runs at 100 MHz in every build, so the base shares the
# release's shift constraints.
[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------
[files]
synth = "build/spares/synth/mawenzi_pdcch.v"
def   = "build/spares/eco/mawenzi_pdcch.def"
gds   = "build/spares/final/mawenzi_pdcch.gds"

# ----------------------------------------------------------------------------
# Pin compatibility
# ----------------------------------------------------------------------------
# The base is laid out again, so its cells, clock tree and routing are its
# own. Its ports, pins, pin order and outline must be release 1.0's, which
# release 1.1 and the grade keep.
[frozen]
start  = "build/eco/mawenzi_pdcch.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the base is a drop-in replacement for release 1.1, whose pins and outline are release 1.0's"


# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------
# The spare check must fail on a spare input moved off its tie, which the
# damage makes in the final DEF that the check then reads. The grade's own
# checks that run on the base must fail on release 1.0's faults planted in
# the base's build. A fault's copy of the project holds only the built files
# that it names, so each check runs with CHECK_ONLY=1 on those files alone.
[[fault]]
name    = "spare_untied"
build   = "BUILD_DIR=build/spares python3 tests/faults/damage_build.py spare_untied"
command = "make spares-spare-check CHECK_ONLY=1 SPARE_DATABASE=build/spares/eco/mawenzi_pdcch.def"
needs   = ["build/spares/eco/mawenzi_pdcch.def", "build/spares/place/spare_islands.rpt", "build/spares/stitch/scan_chains.txt"]
says    = "FAIL tied      spare_i00_nand2_0/A on scan_en, not spare_i00_low"
release = true

[[fault]]
name    = "broken_scan_chain"
build   = "BUILD_DIR=build/spares python3 tests/faults/damage_build.py broken_scan_chain"
command = "make spares-scan-check CHECK_ONLY=1"
needs   = ["build/spares/eco/mawenzi_pdcch.v", "build/spares/stitch/scan_chains.txt"]
says    = "chains do not shift their input to their output"
release = true

[[fault]]
name    = "netlist_reset"
build   = "BUILD_DIR=build/spares python3 tests/faults/damage_build.py netlist_reset"
command = "make spares-reset-netlist-check CHECK_ONLY=1"
needs   = ["build/spares/eco/mawenzi_pdcch.v"]
says    = "FAIL reset_netlist"
release = true

[[fault]]
name    = "pin_wrong_edge"
build   = "BUILD_DIR=build/spares python3 tests/faults/damage_build.py pin_wrong_edge"
command = "make spares-check-floorplan CHECK_ONLY=1"
needs   = ["build/spares/place/mawenzi_pdcch.def", "build/spares/floorplan/mawenzi_pdcch.def", "build/spares/stitch/scan_chains.txt"]
says    = "FAIL     pins           1 off their edge: fft_valid (wants west)"
release = true

[[fault]]
name    = "pin_opening_filled"
build   = "BUILD_DIR=build/spares python3 tests/faults/damage_view.py opening"
command = "make spares-views-check CHECK_ONLY=1"
needs   = ["build/spares/views/*"]
says    = "FAIL views_check: abstract: pins under the M4 obstruction (1): fft_first"
release = true
