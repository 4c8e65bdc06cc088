# ----------------------------------------------------------------------------
# spares.tcl  -  layout settings of the base with spare cells
# ----------------------------------------------------------------------------
# The base is the 1.1 GHz grade laid out again with spare islands, so it
# takes every grade setting first.
source flow/grade_1100mhz.tcl

# ----------------------------------------------------------------------------
# Spare islands
# ----------------------------------------------------------------------------
# Kinds of an island: name, master without its Vt suffix, count. Two scan
# flops hold a new state bit or a retimed one. NAND, NOR and an inverter pair
# make any small function, AOI22 and OAI22 a multiplexer or an enable, AOI21
# and OAI21 a set or clear term, XOR a compare or parity, and the buffer and
# the hold cell mend a new wire's slew or hold.
set spare_prefix  spare_
set spare_kinds {
  flop   SDFHx1     2
  nand2  NAND2xp5   2
  nor2   NOR2xp33   2
  inv    INVx1      2
  aoi22  AOI22xp5   1
  oai22  OAI22xp5   1
  aoi21  AOI21xp5   1
  oai21  OAI21xp5   1
  xor2   XOR2xp5    1
  buf    BUFx2      1
  delay  HB1xp67    1
}
set spare_tie     TIELOx1

# Grid of islands in um. Every placed register gets an island within the
# reach, and the control units get a second grid at half the pitch.
set spare_pitch           32.0
set spare_reach           22.0
set spare_control_min     12
set spare_control_units   {u_ring_node u_cfg_core u_events u_scheduler}
set spare_control_groups  {u_estimator u_ingest}
set spare_control_width   8

# An island's Vt follows the setup slack at SS of the registers within its
# reach, less what an ECO through it adds: about three spare gates and two
# reach lengths of wire, 110 ps in RVT and 80 ps in LVT at SS. The Vt rule
# has brought the worst path of nearly every area to its margin, so the
# slack that counts is the lower quartile, which an ECO on an ordinary
# path of the area meets. RVT where that leaves the placement margin, LVT
# where LVT does, else SLVT.
set spare_eco_delay       {R 110.0 L 80.0}
set spare_vt_margin       20.0
set spare_slack_quantile  0.25

# The Vt rule leaves the spares alone. Repair leaves them alone because
# they are don't-touch, the logic from its creation and the flops from the
# clock tree on.
set vt_rule_keep          [list ${spare_prefix}*]
