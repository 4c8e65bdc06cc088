# ----------------------------------------------------------------------------
# func_1100mhz.sdc  -  functional mode constraints of the 1.1 GHz grade
# ----------------------------------------------------------------------------
# Units are ps and fF, as in the cell libraries. The grade differs from the
# release's functional constraints only in the core clock's 909 ps period and
# in the crossing and rst_n bounds of one period that follow it.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk      -period 909   [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macro has a typical view only, so it gets twice the cells' derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Scan shift is off in functional operation, so the scan multiplexers pass
# functional data and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk ring_clk}]

set_load 4  [all_outputs]
set_load 10 [get_ports ring_out*]

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# clk: FFT stream, west edge
# ----------------------------------------------------------------------------
set core [at_mean_arrival clk]

set fft_inputs [get_ports {fft_valid fft_data* fft_first fft_slot*}]
set_input_delay  {*}$core -max 450 $fft_inputs
set_input_delay  {*}$core -min 0   $fft_inputs
set_output_delay {*}$core -max 450 [get_ports fft_ready]
set_output_delay {*}$core -min 0   [get_ports fft_ready]

# ----------------------------------------------------------------------------
# clk: candidate and LLR ports, east edge
# ----------------------------------------------------------------------------
set east_inputs  [get_ports -filter "direction == input"  {cand_* llr_*}]
set east_outputs [get_ports -filter "direction == output" {cand_* llr_*}]
set_input_delay  {*}$core -max 350 $east_inputs
set_input_delay  {*}$core -min 0   $east_inputs
set_output_delay {*}$core -max 400 $east_outputs
set_output_delay {*}$core -min 0   $east_outputs

# ----------------------------------------------------------------------------
# clk: scan chains 0 to 6, south edge
# ----------------------------------------------------------------------------
# The scan ports are timed in this mode too, with the east edge's budget,
# because with scan_en at 0 the chains still start and end at registers.
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$core -max 350 $core_scan_in
set_input_delay  {*}$core -min 0   $core_scan_in
set_output_delay {*}$core -max 400 $core_scan_out
set_output_delay {*}$core -min 0   $core_scan_out

# ----------------------------------------------------------------------------
# ring_clk: register ring, north edge
# ----------------------------------------------------------------------------
set ring [at_mean_arrival ring_clk]

set ring_inputs [get_ports {ring_in_valid ring_in_data*}]
set_input_delay  {*}$ring -max 4000 $ring_inputs
set_input_delay  {*}$ring -min 0    $ring_inputs
set_output_delay {*}$ring -max 4000 [get_ports ring_out*]
set_output_delay {*}$ring -min 0    [get_ports ring_out*]

# ----------------------------------------------------------------------------
# ring_clk: scan chain 7, south edge
# ----------------------------------------------------------------------------
set_input_delay  {*}$ring -max 4000 [get_ports {scan_in[7]}]
set_input_delay  {*}$ring -min 0    [get_ports {scan_in[7]}]
set_output_delay {*}$ring -max 4000 [get_ports {scan_out[7]}]
set_output_delay {*}$ring -min 0    [get_ports {scan_out[7]}]

# ----------------------------------------------------------------------------
# Crossings between clk and ring_clk
# ----------------------------------------------------------------------------
# The clocks are asynchronous. Every crossing enters a two-flop synchronizer
# or carries data held stable from request to acknowledge, so the path is
# bounded to one clk period, and hold is not checked across the boundary.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk]      -to [get_clocks ring_clk]
set_max_delay 909 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]      -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# Reset ports, each on its own clock
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$ring -max 4000 [get_ports ring_rst_n]
set_input_delay {*}$ring -min 0    [get_ports ring_rst_n]

# Both resets are asynchronous inputs that enter the two-flop synchronizer
# of their own clock, so each path is bounded to one period of that clock
# and has no hold check.
set_max_delay 909   -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
