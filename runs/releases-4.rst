..
   ----------------------------------------------------------------------------
   releases-4.rst  -  release runs of all six configurations
   ----------------------------------------------------------------------------

==============================================================
releases-4: release runs of all six configurations
==============================================================

``signoff run ... --release`` runs on the build of run ``signoff-16``, commit
``8d68cd1``, for each of the six configurations, with every planted fault.
The power build plants 13, the ten of release 1.0's checks and the three of
its own checks (``trace_event_late``, ``clock_gate_cut`` and
``reconstruct_low_bit``).

The runs had not been made when this record was written. Their verdicts and
the faults caught are pending (TBD-1.4).
