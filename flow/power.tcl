# ----------------------------------------------------------------------------
# power.tcl  -  layout settings of the power build
# ----------------------------------------------------------------------------
# The power build's layout reads this file after the release's settings.
# Its constraints, pins, clock trees and Vt handling are all set here, also
# where they still equal the release's.

# ----------------------------------------------------------------------------
# Constraints and pins
# ----------------------------------------------------------------------------
# Functional constraints at 1.0 GHz
set func_sdc  constraints/func.sdc

# Pins at release 1.0's places, layers and sizes, read from its ECO DEF
set pin_source_def  $::env(RELEASE_DEF)

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
# Root buffer of the register trees
set cts_root_buffer       BUFx12_ASAP7_75t_L

# Buffer masters
set cts_buffers           {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

# Skew target in ps
set cts_max_skew          30

# Sinks per cluster
set cts_cluster_size      24

# Cluster diameter in um
set cts_cluster_diameter  40

# ----------------------------------------------------------------------------
# Threshold voltages
# ----------------------------------------------------------------------------
# Synthesis and repair choose the Vt, as in release 1.0, with no rule
set vt_rule_margin   {}
set vt_rule_rounds   4
set vt_rule_recover  {}
