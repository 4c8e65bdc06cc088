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
