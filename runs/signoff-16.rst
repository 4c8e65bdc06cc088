..
   ----------------------------------------------------------------------------
   signoff-16.rst  -  make signoff of all six configurations
   ----------------------------------------------------------------------------

==============================================================
signoff-16: make signoff of all six configurations
==============================================================

``make signoff`` runs on a clean clone of commit ``8d68cd1``, with an empty
home folder. It is the first clean run with the power build, so it rebuilds
and signs off all six configurations. The GDS files of its builds carry the
date of that commit.

The run had not finished when this record was written. Its results, the MD5s
of the five earlier ECO DEFs, the comparison of their views with run
``signoff-14``'s and the power build's figures are pending (TBD-1.4).
