# ----------------------------------------------------------------------------
# grade_1100mhz.tcl  -  layout settings of the 1.1 GHz speed grade
# ----------------------------------------------------------------------------
# The grade's build reads this file after the release's settings, so every
# setting of the grade stands here and nowhere else.

# Functional constraints at 909 ps
set func_sdc constraints/func_1100mhz.sdc

# Pins at release 1.0's places, layers and sizes, read from its ECO DEF
set pin_source_def $::env(RELEASE_DEF)

# Threshold voltages by the rule in flow/vt_rule.tcl. The margins fall from
# placement to the ECO as the wires' estimate gives way to extraction.
# Placement and the clock tree stage, which have repair after them, also
# take cells with 40 ps of slack back to a slower Vt.
set vt_rule_margin   {place 20.0 cts 15.0 route 15.0 eco 10.0}
set vt_rule_rounds   4
set vt_rule_recover  {place 40.0 cts 40.0}
