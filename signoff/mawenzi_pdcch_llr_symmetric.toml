# ----------------------------------------------------------------------------
# mawenzi_pdcch_llr_symmetric.toml  -  sign-off of release 1.1, the LLR ECO
# ----------------------------------------------------------------------------
include = ["signoff/mawenzi_pdcch.limits.toml", "signoff/mawenzi_pdcch.common.toml"]
design  = "build/llr_symmetric/design.json"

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
synth = "build/llr_symmetric/synth/mawenzi_pdcch.v"
def   = "build/llr_symmetric/layout/mawenzi_pdcch.def"
gds   = "build/llr_symmetric/final/mawenzi_pdcch.gds"

# ----------------------------------------------------------------------------
# Frozen layout
# ----------------------------------------------------------------------------
[frozen]
start  = "build/eco/mawenzi_pdcch.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "release 1.1 is a functional ECO on the routed layout of release 1.0"

# ----------------------------------------------------------------------------
# Goals of the ECO
# ----------------------------------------------------------------------------
[[goal]]
figure = "cells_added"
max    = 20

# The check counts no fill, so no cell may go
[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 40

# Setup at SS and hold at FF no more than 1 ps worse than release 1.0's
# (run lead-2: +27.6 ps and +9.3 ps)
[[goal]]
figure = "setup_slack_func_SS_ns"
min    = 0.0266

[[goal]]
figure = "hold_slack_func_FF_ns"
min    = 0.0083

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------
# Release 1.0's RTL and layout must fail release 1.1's bench, whose case
# files the patched model wrote. The unit test must fail on release 1.0's
# stage. The copy is brought up to date before its RTL patch is taken back,
# so that make does not build it again under the test. A fault's copy of the
# project holds only the built files that it names, so the netlist fault
# names both DEFs and the synthesized netlist that the gate-level runs read.
[[fault]]
name    = "release_1_0_rtl"
build   = "make llr-source && patch -R -p1 -s -d build/llr_symmetric/src < eco/llr_symmetric/1-rtl.patch"
fails   = "bench"
release = true

[[fault]]
name    = "release_1_0_stage"
build   = "make llr-source && patch -R -p1 -s -d build/llr_symmetric/src < eco/llr_symmetric/1-rtl.patch"
command = "make llr-unit-check"
says    = "FAIL llr_scale: llr_im -32, expected -31"
release = true

[[fault]]
name    = "release_1_0_netlist"
build   = "cp build/eco/mawenzi_pdcch.def build/llr_symmetric/layout/mawenzi_pdcch.def"
fails   = "gatesim"
needs   = ["build/eco/mawenzi_pdcch.def", "build/llr_symmetric/layout/mawenzi_pdcch.def", "build/llr_symmetric/synth/mawenzi_pdcch.v"]
release = true

# The damage script finds the views under BUILD_DIR, which is release 1.1's
# build folder here.
[[fault]]
name    = "pin_opening_filled"
build   = "BUILD_DIR=build/llr_symmetric python3 tests/faults/damage_view.py opening"
command = "make llr-views-check CHECK_ONLY=1"
needs   = ["build/llr_symmetric/views/*"]
says    = "FAIL views_check: abstract: pins under the M4 obstruction (1): fft_first; pins whose net runs into the obstruction (1): fft_first"
release = true
