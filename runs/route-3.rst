..
   ----------------------------------------------------------------------------
   route-3.rst  -  layout with the scan enable tree of four
   ----------------------------------------------------------------------------

==============================================
route-3: scan enable tree of four
==============================================

Run ``signoff-2`` failed its electrical check on five second-level buffers of
the scan enable tree::

    fail slew/func/SS: 5 pins over; worst scan_en_l2_5_buffer/A 0.3452 ns (at most 0.32)

Each of them drove eight buffers spread over the die, and the tree is
don't-touch, so repair left the slew. Commit ``82434d4`` gives each branch
buffer four loads and uses BUFx12 for the branches.

========================== ============ ============
Figure                     route-2      route-3
========================== ============ ============
Setup WNS, ``func``, SS    +19.2 ps     +15.9 ps
Worst hold, ``func``       +6.1 ps      +5.5 ps
Global-route overflow      0            0
Judged DRC markers         0            0
Standard-cell area         7,529 um^2   7,371 um^2
========================== ============ ============

Sign-off on this layout (run ``signoff-3``) passed every check, with setup at
SS +23.9 ps and hold at FF +1.5 ps. The router's own reports of this run were
not kept.
