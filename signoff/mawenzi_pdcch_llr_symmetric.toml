# ----------------------------------------------------------------------------
# mawenzi_pdcch_llr_symmetric.toml  -  sign-off of release 1.1, the LLR ECO
# ----------------------------------------------------------------------------
include = ["signoff/mawenzi_pdcch.limits.toml", "signoff/mawenzi_pdcch.common.toml"]
design  = "build/llr_symmetric/design.json"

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

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 40

# Setup at SS and hold at FF no more than 1 ps worse than release 1.0's
# +40.9 ps and +10.3 ps
[[goal]]
figure = "setup_slack_func_SS_ns"
min    = 0.0399

[[goal]]
figure = "hold_slack_func_FF_ns"
min    = 0.0093
