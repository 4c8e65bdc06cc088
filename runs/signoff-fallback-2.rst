..
   ----------------------------------------------------------------------------
   signoff-fallback-2.rst  -  DRC and LVS of the ECO on its own GDS
   ----------------------------------------------------------------------------

==============================================
signoff-fallback-2: DRC and LVS of the ECO
==============================================

Run ``signoff-fallback-1`` read a GDS that had been written before the layout
of run ``fallback-7``. After ``make fallback-gds`` had written the GDS from that
layout, ``signoff run signoff/mawenzi_pdcch_status_fallback.toml --only drc,lvs``
on the same build (commit ``467f888``) passed both checks in 12 minutes::

    PASS  lvs          7 of 7 items passed, 106 s
    PASS  drc          3 of 3 items passed, 698 s

No other check ran. The clean ``make signoff`` of release 1.3 (run
``signoff-10``) builds the GDS in its own step before the sign-off run.
