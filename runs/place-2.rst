..
   ----------------------------------------------------------------------------
   place-2.rst  -  ingest region trial at placement
   ----------------------------------------------------------------------------

=======================================
place-2: ingest region trial
=======================================

The unit map of the placed layout (``make unit-map``) put the ingest's centroid
85 um from the FFT pins. Its beat and write data registers lie at the west edge
beside the pins, at about (10, 139) and (15, 139) um, but its control, the three
Gold sequence generators and the slot configuration register lie north-east,
near the configuration core and the units that read them. The trial bound every
ingest register to the band's west end, one RE buffer pair wide, with an
inclusive region in the floorplan script. The scan swap replaces each flop, so
the swapped flops had to be added to the region again. The trial ran on commit
``6a3d85f`` with that change uncommitted, and was judged at global placement.

The following table gives each unit's distance from the pins it serves and the
placement timing, with seed 1 (the flow's seed).

=========================== ============================ ============================
Unit                        Without region               With region
=========================== ============================ ============================
Ingest                      (77.9, 173.8), 85.3 um       (38.5, 120.7), 38.5 um
Scheduler                   (118.7, 113.0), 28.5 um      (67.7, 209.7), 100.9 um
Ring node                   (81.4, 220.7), 14.8 um       (48.2, 177.5), 57.2 um
Packer                      (129.7, 77.8), 44.4 um       (123.6, 83.9), 32.9 um
Setup WNS / TNS             +6.6 ps / 0                  -29.6 ps / -138.9 ps
Band density, largest gap   33.9 %, 50.6 %               25.5 %, 58.2 %
=========================== ============================ ============================

With seeds 2 and 3 the run without the region gave -54.8 and -31.6 ps, and the
run with it -24.4 and -32.6 ps, so on average the region is neutral for timing,
but it is worse at the flow's seed and moves two other units away from their
pins. A second trial that also bound the ring node failed timing at every seed
(-86, -178 and -315 ps). No region is used. The pin-facing part of the ingest
already lies at its pins, and the rest follows its connections. Every region's
density stayed within 65 % in every trial. The trials were not routed.
