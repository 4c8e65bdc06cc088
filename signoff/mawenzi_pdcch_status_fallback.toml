# ----------------------------------------------------------------------------
# mawenzi_pdcch_status_fallback.toml  -  sign-off of the metal-only ECO
# ----------------------------------------------------------------------------
# STATUS bit 3 (FALLBACK) made on the base's routed database by rewiring
# spare cells. make fallback-source writes the design description, which
# names the patched RTL copy, its bench and its case files.
include = ["signoff/mawenzi_pdcch_1100mhz.limits.toml", "signoff/mawenzi_pdcch.common.toml"]
design  = "build/status_fallback/design.json"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func_1100mhz.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------
# The equivalence reference is the patched RTL's netlist.
[files]
synth = "build/status_fallback/synth/mawenzi_pdcch.v"
def   = "build/status_fallback/layout/mawenzi_pdcch.def"
gds   = "build/status_fallback/final/mawenzi_pdcch.gds"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
# The new bit of the status word is held in a spare flop of the core's
# island, and crosses in the status mirror's transfer.
[[crossing]]
scheme = "qualified"
from   = ["spare_i33_flop_0"]
reason = "bit 9 of the status mirror's held word, held stable from request to acknowledge and taken on the synchronized request"

# ----------------------------------------------------------------------------
# Metal-only change
# ----------------------------------------------------------------------------
# The same cells in the same places, fill included, and every shape from M5
# up unchanged, so only the masks of M1 to M4 and V0 to V3 may differ.
[frozen]
start  = "build/spares/eco/mawenzi_pdcch.def"
keep   = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["M5", "M6", "M7", "M8", "M9", "V4", "V5", "V6", "V7", "V8"]
reason = "a metal-only ECO on the base: the base's cells, places and fill, and its masks above M4, stay as they are"

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 40

# Setup at SS and hold at FF no more than 1 ps worse than the base's
# (run lead-2: +22.3 ps and +9.2 ps)
[[goal]]
figure = "setup_slack_func_SS_ns"
min    = 0.0213

[[goal]]
figure = "hold_slack_func_FF_ns"
min    = 0.0082

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------
# A spare input left on its tie must fail the ECO's netlist run, a wire on
# M5 or a used spare of another Vt the comparison with the base, and a
# filled pin opening the read-back of the views. The faults damage the ECO's
# final netlist, DEF or LEF. A fault's copy of the project holds only the
# built files that it names, so each check runs with CHECK_ONLY=1 on those
# files alone.
[[fault]]
name    = "spare_input_on_tie"
build   = "make fallback-source && BUILD_DIR=build/status_fallback python3 tests/faults/damage_build.py spare_input_on_tie"
command = "make fallback-netlist-check CHECK_ONLY=1"
needs   = ["build/status_fallback/layout/mawenzi_pdcch.v", "build/spares/eco/mawenzi_pdcch.v"]
says    = "FAIL fallback_netlist: the ECO's netlist"
release = true

[[fault]]
name    = "eco_wire_m5"
build   = "BUILD_DIR=build/status_fallback python3 tests/faults/damage_build.py eco_wire_m5"
command = "make fallback-compare CHECK_ONLY=1"
needs   = ["build/status_fallback/layout/mawenzi_pdcch.def", "build/spares/eco/mawenzi_pdcch.def"]
says    = "FAIL M5-M9 or V4-V8 differ on 1 nets"
release = true

[[fault]]
name    = "spare_vt_swapped"
build   = "BUILD_DIR=build/status_fallback python3 tests/faults/damage_build.py spare_vt_swapped"
command = "make fallback-compare CHECK_ONLY=1"
needs   = ["build/status_fallback/layout/mawenzi_pdcch.def", "build/spares/eco/mawenzi_pdcch.def"]
says    = "FAIL COMPONENTS differs from the base"
release = true

[[fault]]
name    = "pin_opening_filled"
build   = "BUILD_DIR=build/status_fallback python3 tests/faults/damage_view.py opening"
command = "make fallback-views-check CHECK_ONLY=1"
needs   = ["build/status_fallback/views/*"]
says    = "FAIL views_check: abstract: pins under the M4 obstruction (1): fft_first; pins whose net runs into the obstruction (1): fft_first"
release = true
