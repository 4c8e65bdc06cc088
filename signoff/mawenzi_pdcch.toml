# ----------------------------------------------------------------------------
# mawenzi_pdcch.toml  -  sign-off configuration of the PDCCH demodulator
# ----------------------------------------------------------------------------
include = ["signoff/mawenzi_pdcch.limits.toml", "signoff/mawenzi_pdcch.common.toml"]
design  = "design.json"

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
synth = "build/synth/mawenzi_pdcch.v"
def   = "build/eco/mawenzi_pdcch.def"
gds   = "build/final/mawenzi_pdcch.gds"

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------
# Each own check must fail on a fault planted in a copy of the project and its
# build. The damage script edits a built file and keeps its dates, so make
# rebuilds no stage. A fault's copy of the project holds only the built files
# that it names, so each check of the layout runs with CHECK_ONLY=1 on those
# files alone. The floorplan check pads its item names, so its messages keep
# the spaces.
[[fault]]
name    = "broken_scan_chain"
build   = "python3 tests/faults/damage_build.py broken_scan_chain"
command = "make scan-check CHECK_ONLY=1"
needs   = ["build/eco/mawenzi_pdcch.v", "build/stitch/scan_chains.txt"]
says    = "chains do not shift their input to their output"
release = true

[[fault]]
patch   = "tests/faults/event_pointer_reset.patch"
command = "make reset-check"
says    = "FAIL reset_four_state"
release = true

[[fault]]
name    = "netlist_reset"
build   = "python3 tests/faults/damage_build.py netlist_reset"
command = "make reset-netlist-check CHECK_ONLY=1"
needs   = ["build/eco/mawenzi_pdcch.v"]
says    = "FAIL reset_netlist"
release = true

[[fault]]
name    = "macro_turned"
build   = "python3 tests/faults/damage_build.py macro_turned"
command = "make check-floorplan CHECK_ONLY=1"
needs   = ["build/place/mawenzi_pdcch.def", "build/floorplan/mawenzi_pdcch.def", "build/stitch/scan_chains.txt"]
says    = 'FAIL     macros         u_packer.g_macro\[0\].u_llr.u_macro MY'
release = true

[[fault]]
name    = "pin_wrong_edge"
build   = "python3 tests/faults/damage_build.py pin_wrong_edge"
command = "make check-floorplan CHECK_ONLY=1"
needs   = ["build/place/mawenzi_pdcch.def", "build/floorplan/mawenzi_pdcch.def", "build/stitch/scan_chains.txt"]
says    = "FAIL     pins           1 off their edge: fft_valid (wants west)"
release = true

[[fault]]
name    = "chains_merged"
build   = "python3 tests/faults/damage_build.py chains_merged"
command = "make check-floorplan CHECK_ONLY=1"
needs   = ["build/place/mawenzi_pdcch.def", "build/floorplan/mawenzi_pdcch.def", "build/stitch/scan_chains.txt"]
says    = "FAIL     chains         chains 0 1 2 3 4 6 7, expected 0 to 7"
release = true

[[fault]]
name    = "slvt_share"
build   = "python3 tests/faults/damage_build.py slvt_share"
command = "make vt-check CHECK_ONLY=1"
needs   = ["build/eco/mawenzi_pdcch.def"]
says    = "FAIL vt_mix: SLVT"
release = true

[[fault]]
patch   = "tests/faults/lane_output_stages.patch"
command = "make latency-check"
says    = "cycles after the read of its last data RE, bound 18"
release = true

[[fault]]
name    = "weak_macro_branch"
build   = "python3 tests/faults/damage_build.py weak_macro_branch"
command = "make clock-report CHECK_ONLY=1"
needs   = ["build/eco/mawenzi_pdcch.odb", "build/eco/mawenzi_pdcch.spef", "build/lib/*.lib"]
says    = "port register skews or macro leads miss their limits"
release = true

[[fault]]
name    = "late_port_register"
build   = "python3 tests/faults/damage_build.py late_port_register"
command = "make clock-report CHECK_ONLY=1"
needs   = ["build/eco/mawenzi_pdcch.odb", "build/eco/mawenzi_pdcch.spef", "build/lib/*.lib"]
says    = "port register skews or macro leads miss their limits"
release = true

[[fault]]
name    = "damaged_view"
build   = "python3 tests/faults/damage_view.py"
command = "make views-check"
needs   = ["build/views/mawenzi_pdcch.v", "build/views/mawenzi_pdcch.spef", "build/views/mawenzi_pdcch_func.sdc",
           "build/views/mawenzi_pdcch_shift.sdc", "build/views/mawenzi_pdcch.lef", "build/views/mawenzi_pdcch_*.lib"]
says    = "FAIL views_check: func:"
release = true

[[fault]]
name    = "pin_opening_filled"
build   = "python3 tests/faults/damage_view.py opening"
command = "make views-check CHECK_ONLY=1"
needs   = ["build/views/*"]
says    = "FAIL views_check: abstract: pins under the M4 obstruction (1): fft_first; pins whose net runs into the obstruction (1): fft_first"
release = true

# Each mend of the release pulse, the status mirror and the packer assertion
# taken back alone
[[fault]]
patch   = "tests/faults/release_before_slot_event.patch"
fails   = "bench"
release = true

[[fault]]
patch   = "tests/faults/status_stale_capture.patch"
fails   = "bench"
release = true

[[fault]]
patch   = "tests/faults/status_load_holdoff.patch"
command = "make unit-check"
says    = "FAIL status_crossing: holding word changed to 000"
release = true

[[fault]]
patch   = "tests/faults/packer_past_across_reset.patch"
fails   = "bench"
release = true
