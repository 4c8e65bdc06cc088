..
   ----------------------------------------------------------------------------
   fallback-5.rst  -  metal-only ECO, slot start branch too long
   ----------------------------------------------------------------------------

====================================================
fallback-5: slot start branch on the input path
====================================================

Run ``fallback-5`` ran on a working tree over commit ``bb130ab`` with the
holding bit by the load logic and no tap on a hold cell. The wiring passed its
checks and the comparison (31 nets rerouted), and the timing stopped the ECO
by 2.7 ps::

    ECO timing: func_setup_slow -2.7 ps against the base's 17.3 ps

The flag and its set term stood in island ``i44``, and the slot start reached
it from its driver over a long branch::

    tap    net1739                                  spare_i44_oai21_0/A2 from rebuffer1739/Y, 44.92 um

The slot start is formed from ``fft_valid``, ``fft_ready`` and ``fft_first``,
and ``net1739`` lies on the ``fft_first`` input path, which keeps 17 ps in the
base. The branch of about 45 um cost that path about 20 ps.

The mapping now places the flag and its gate on the slot start in the
core-clock island nearest the start's driver (``i41``, 3.8 um from
``rebuffer1739``), so the branch on the input path is a few microns. The set
term, formed from the event port's FALLBACK flag and the core reset, moves to
the island by the event port's register (``i40``), and carries the set into
the flag's island on one new net, off the input path. Run ``fallback-6`` took
this mapping.

The timing stopped the ECO, so its netlist and bench runs were not checked.
