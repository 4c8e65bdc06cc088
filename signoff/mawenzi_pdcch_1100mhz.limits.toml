# ----------------------------------------------------------------------------
# mawenzi_pdcch_1100mhz.limits.toml  -  specification limits of the 1.1 GHz
# speed grade of the PDCCH demodulator
# ----------------------------------------------------------------------------
# The grade differs from the 1.0 GHz block only in its core clock period
# and in the macro power that follows the clock. Outline, budgets in
# picoseconds, uncertainty, layers, drop and the slot goal are the same.
kind  = "block"
kit   = "asap7"
cells = 100000                  # twice the planned 50,000 placed cells

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# Functional mode: core clock 1.1 GHz at SS (909 ps), ring clock 100 MHz,
# asynchronous.
[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 0.909
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = ["ring_clk"]
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.030]

# Scan shift runs both clocks at 100 MHz.
[[timing.clock]]
name           = ["clk", "ring_clk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.030]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# The neighbours' delays stay in picoseconds, as the requirements give them,
# so the block keeps less of the shorter period at its ports.
# FFT stream, west edge.
[[timing.port]]
name      = ["fft_*"]
modes     = ["func"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]

# LLR read port and candidate interface, east edge.
[[timing.port]]
name      = ["llr_*", "cand_*"]
modes     = ["func"]
input_ns  = [0.0, 0.35]
output_ns = [0.0, 0.40]

# Register ring, north edge.
[[timing.port]]
name      = ["ring_*"]
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Scan ports in functional operation. With scan_en low the chains still
# start and end at registers, so they carry the east edge's budget.
[[timing.port]]
name      = ["scan_*"]
modes     = ["func"]
input_ns  = [0.0, 0.35]
output_ns = [0.0, 0.40]

# Every port in scan shift, against the 10 ns shift clock.
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Drivers and loads in every mode. The ring runs between blocks, so its
# outputs see a longer wire.
[[timing.port]]
name   = ["clk", "ring_clk"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name    = ["ring_*"]
load_ff = 10.0

[[timing.port]]
name    = ["*"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# ----------------------------------------------------------------------------
# Power, drop and layers
# ----------------------------------------------------------------------------
# The RE and LLR buffers share one macro master, so all nine are held to the
# RE buffer's figure. The requirements give 4 mW at 1.0 GHz; a macro's power
# follows its clock, so the grade assumes 4.4 mW at 1.1 GHz.
[power]
macro_mw = { fakeram_256x128 = 4.4 }

[limits]
ir_drop_pct = 3.0

# Signals on M1 to M7, supply straps on M8 and M9.
[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------
# Worst-case slot: 24,000 antenna-RE cycles shared by the lanes, plus at most
# 256 cycles of pipeline fill, counted from the last CORESET RE accepted.
[[goal]]
figure = "slot_lane_cycles"
value  = "(bench_slot_cycles - 256) * bench_lanes"
max    = 24000

# Outline, fixed at RTL freeze: 56 % utilization of the frozen design's cells
# and macros, 1.6:1 with the long side north-south, die 147.204 x 234.360 um.
[[goal]]
figure = "die_area_um2"
min    = 34450
max    = 34550
