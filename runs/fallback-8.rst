..
   ----------------------------------------------------------------------------
   fallback-8.rst  -  metal-only ECO, slot start on a smaller pin
   ----------------------------------------------------------------------------

====================================================
fallback-8: slot start on a smaller pin
====================================================

Run ``fallback-8`` ran on a working tree over commit ``467f888`` to win back
the 1.44 ps that the slot start's branch cost at sign-off in run
``fallback-7``. The slot start entered the ``A2`` pin of an ``OAI21xp5`` there,
0.58 fF. In this run it entered a pin of a ``NOR2xp33`` (0.34 fF), and the flag's
next value was built from a ``NOR2``, an ``INV`` and a ``NAND2`` of island
``i41`` instead of the ``OAI21``. The plan rerouted 35 nets, with two new nets
more than run ``fallback-7``, and the comparison passed. The slot start's tap
came out longer::

    tap    net6468                                  spare_i41_nor2_0/B from rebuffer6468/Y, 4.54 um

The following table compares the run with run ``fallback-7``.

=================================== =============== ===============
Figure                              fallback-7      fallback-8
=================================== =============== ===============
Slot start pin                      ``OAI21xp5``    ``NOR2xp33``
                                    0.58 fF         0.34 fF
Slot start tap                      3.13 um         4.54 um
Load on ``rebuffer6468``            2.98 fF         3.09 fF
Nets rerouted                       33              35
Setup, ``func``, SS, router         +17.3 ps        +17.0 ps
Setup, ``func``, SS, sign-off       +23.985 ps      +22.2 ps
=================================== =============== ===============

Sign-off's slack and goals checks (``--only slack,goals``) read::

    fail setup_slack_func_SS_ns: 0.0222 (at least 0.024421)

The smaller pin saved less than the longer branch added, and the run is
1.8 ps worse than run ``fallback-7`` at sign-off. It was not adopted, and the
mapping went back to that of run ``fallback-7``, whose build was made again.
Only the ECO stage and sign-off's slack and goals checks ran on this build.
