..
   ----------------------------------------------------------------------------
   mend-3.rst  -  STATUS FALLBACK ECO on the mended base with its pins
   ----------------------------------------------------------------------------

=============================================================
mend-3: STATUS FALLBACK ECO on the mended base
=============================================================

Run ``mend-3`` ran the metal-only ECO of STATUS FALLBACK on the base of run
``mend-2``, laid out from the mended RTL with release 1.0's pins, at commit
``9858df6``. The scratch routing session ended with markers that its own
mending did not clear, and the stage's check on the spliced database
stopped::

    Violations left: 79 Min Area on M1, 79 Short on M1, 10 Lef58EolKeepOut on M2, 3 Lef58SpacingEndOfLine on M2, ...
      16 at ( 74.92 219.04 ) - ( 76.23 220.21 ): more nets than tracks
      12 at ( 79.56 206.39 ) - ( 80.50 207.22 ): more nets than tracks
      12 at ( 79.67 213.44 ) - ( 80.01 214.00 ): more nets than tracks
      8 at ( 79.29 201.83 ) - ( 80.50 202.43 ): more nets than tracks
      8 at ( 90.47 183.24 ) - ( 90.65 184.30 ): more nets than tracks
    Route mend: 10 markers left
    Check route_violations: fail, 10 violation(s) of design rules

1. Cause
========

Every window lies by the islands that the map had chosen for the ring side
of the mirror (``i34``, ``i35``), the holding bit (``i37``) and the flag
(``i38``), in the north gap by the ring node and the core side of the
status handshake. There the base's held wiring leaves fewer M2 to M4 tracks
than the ECO's new nets need. Two trials that changed only the starting
pins of the tap branches, or asked the router for 40 rounds, still ended with
10 markers.

2. Trials
=========

The map was run with islands passed over, each trial in a scratch folder of
its own, with the rest of the stage unchanged.

=========================== ========================== ================ ===============
Islands passed over         Islands taken              Markers left     Comparison
=========================== ========================== ================ ===============
none                        i38, i41, i37, i34 and i35 10               not reached
i37                         i38, i41, i33, i34 and i35 3                not reached
i34, i35                    i38, i41, i37, i36 and i23 10               not reached
i34, i35, i37, i38          i24, i41, i33, i36 and i23 0                PASS, 36 nets
=========================== ========================== ================ ===============

The last trial was adopted. ``flow/status_fallback_map.tcl`` passes over
the four islands with this reason written beside them, and the ECO rerouted
36 nets against its limit of 40, with M5 to M9 and V4 to V8 unchanged net by
net. Its timing and sign-off are recorded in run ``mend-2``.
