..
   ----------------------------------------------------------------------------
   signoff-2.rst  -  second whole sign-off run
   ----------------------------------------------------------------------------

==================================
signoff-2: second whole sign-off
==================================

The whole sign-off ran again after the fixes of ``signoff-1`` (layout of commit
``9909429``, run ``route-2``), in 27 minutes with eight jobs, and wrote the first
rows of ``runs/signoff.csv``. Only the electrical check failed, with 27 checks
passed.

::

    PASS  drc          3 of 3 items passed
          note: 79495 markers lie in 15 rules that stock blocks break too
    PASS  rtl          7 of 7 items passed
          note: not a full proof: 721 of 27232 compare points rest on 20000 random cycles
    FAIL  electrical   9 of 13 items passed
          fail slew/func/SS: 5 pins over; worst scan_en_l2_5_buffer/A 0.3452 ns (at most 0.32)
    PASS  ir           2 of 2 items passed
    SIGNOFF FAIL mawenzi_pdcch (not signed off): 27 passed; failed: electrical

The following table compares the main figures with those of ``signoff-1``.

========================== ==================== ====================
Figure                     signoff-1            signoff-2
========================== ==================== ====================
Setup slack, SS func       +28.3 ps             +47.1 ps
Hold slack, FF             +6.3 ps              +5.1 ps
Clock skew, SS             15.5 ps              21.0 ps
Port skew                  8.1 ps               9.1 ps
Judged DRC markers         3,127                0
IR drop, worst rail        1.56 % (all pins)    1.95 % (feed points)
Power, TT workload         81.7 mW              81.6 mW
========================== ==================== ====================

Cause and fix. Each second-level buffer of the scan enable tree drove eight
buffers spread over the die, and the tree is marked dont_touch, so repair left
the 0.345 ns slew at five of them. The tree now gives each branch buffer four
loads and uses BUFx12 for the branches (run ``signoff-3``).
