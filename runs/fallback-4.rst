..
   ----------------------------------------------------------------------------
   fallback-4.rst  -  metal-only ECO, long branches from weak drivers
   ----------------------------------------------------------------------------

====================================================
fallback-4: long branches from weak drivers
====================================================

Run ``fallback-4`` ran on a working tree over commit ``bb130ab``, on the base
of run ``spares-3``. With every cut net on M1 to M4 routed again whole, the
wiring passed the routing stage's checks and the comparison with the base
(28 nets rerouted, M1 to M4 and V1 to V3 changed). The timing then stopped the
ECO::

    ECO timing: func_setup_slow -455.1 ps against the base's 17.3 ps; max_slew violations rose from 0 to 14

The flag and the holding bit shared island ``i28``, about 66 um from the
status word's load logic, and the load signal was tapped there::

    tap    _012059_                                 spare_i28_aoi22_0/B1 from _055506_/Y, 66.07 um
    tap    _012060_                                 spare_i28_aoi22_0/A1 from _055507_/Y, 66.56 um

The load logic beside the configuration core is built of weak cells
(``NAND2xp33`` and ``INVxp67``) that drove a few microns before. Each now
drove a branch of about 66 um, which gave the slew violations and the long
setup paths. The slot start was also tapped at ``net6468``, the output of the
hold delay cell ``rebuffer6468`` (``HB1xp67``), so the flag's set path took a
cell that is slow by design and loaded it with a 46 um branch.

The mapping now puts the holding bit in the core-clock island nearest the
status word's holding register and request (``i32``), 20.5 um and 14.9 um from
the two load taps' drivers. Nets driven by a
hold cell are skipped when a tap is chosen, and the slot start is tapped at
the hold cell's input, ``net1739``. The following table compares this run
with the next.

=============================== =============== ===============
Figure                          fallback-4      fallback-5
=============================== =============== ===============
Setup, ``func``, SS             -455.1 ps       -2.7 ps
Slew violations                 14              0
Holding bit's island            ``i28``         ``i32``
Longest load tap                66.6 um         20.5 um
Slot start tap                  ``net6468``     ``net1739``
Nets rerouted                   28              31
=============================== =============== ===============

The timing stopped the ECO, so its netlist and bench runs were not checked.
