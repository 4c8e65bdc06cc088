..
   ----------------------------------------------------------------------------
   fallback-2.rst  -  metal-only ECO, no access at a tapped sink pin
   ----------------------------------------------------------------------------

==================================================
fallback-2: no access point at a tapped pin
==================================================

Run ``fallback-2`` ran on a working tree over commit ``bb130ab``. The plan
passed, with one tie net routed again whole::

    cut    spare_i28_low                            spare_i28_flop_1/D: carries the net through, 92 shapes on M1 to M4 taken off to route again
    whole  spare_i28_low                            19 pins

Each tap started its new branch from the pin of the tapped net nearest the new
sinks, which was often another sink's input pin. The router then found no
access point on one of them::

    [ERROR DRT-0073] No access point for _069345_/C (O2A1O1Ixp33_ASAP7_75t_R). 1 pins have none (O2A1O1Ixp33_ASAP7_75t_R/C FS: 1). Fixed metal, fill, blockages, neighbours or the die's edge shut them in.

The pin belongs to ``net660``, a core reset net tapped for the flag. A small
input pin has room for about one access, and the net's own via already used it,
while held wiring and fill closed the rest. Other taps of the run started from
input pins too (``_061234_/B``, ``_087523_/A2``, ``hold31710/A``).

Every tap now starts from the net's driver, whose output pin is larger and
leaves room for a second access. A net with no driver among its kept pins
falls back to the nearest pin. Run ``fallback-3`` took this change, with the
same mapping.

The router stopped, so no wiring, routing check or timing of this run was
seen.
