..
   ----------------------------------------------------------------------------
   signoff-llr-2.rst  -  recorded sign-off of release 1.1
   ----------------------------------------------------------------------------

==============================================
signoff-llr-2: recorded sign-off, release 1.1
==============================================

``signoff run signoff/mawenzi_pdcch_llr_symmetric.toml --record -j 8`` ran on
commit ``1c5a911``, on the build of run ``llr-eco-1``, and wrote release 1.1's
rows into ``runs/signoff.csv``. Every check passed, with the figures of run
``signoff-llr-1`` (setup +40.9 ps at SS and hold +10.3 ps at FF in the ``func``
mode, 7,361 um^2 of standard cells, 0 judged DRC markers). Run ``signoff-llr-1``
on the same build had failed only its record check, because the file had no
row for the configuration yet.

The report lines of this run were not kept beyond its verdict, and the faults
were not planted here (run ``faults-llr-1``).
