..
   ----------------------------------------------------------------------------
   fallback-6.rst  -  metal-only ECO, slot start lost 5.4 ps at sign-off
   ----------------------------------------------------------------------------

====================================================
fallback-6: slot start tap slow at sign-off
====================================================

Run ``fallback-6`` (``make fallback-eco``) built the ECO with the flow of
commit ``314a4d6``, on the base of run ``spares-3``, with the flag by the slot
start's driver. It passed the ECO stage with the router's figures, but sign-off
timing found the setup at SS 5.4 ps below the base's, and it was not adopted.
The mapping used 17 spares of five islands::

    flag island i41 by 95.0 156.2 um, set island i40 by 144.8 124.3 um
    holding island i32 by 94.1 220.2 um
    ring islands i36 and i20 by 87.5 224.2 um

The longest taps are the core reset's at the flag (31.4 um), which changes
only at reset, and the flag's own output to the holding bit (29.5 um), a
path of the core clock with ample slack. The slot start's tap is 4.3 um and
the event flag's 4.3 um. The comparison with the base passed::

    COMPONENTS               identical
    PINS                     identical
    SPECIALNETS              identical
    untouched nets           61523 byte-identical, 0 differ
    nets rerouted            33 (limit 40)
    layers changed           M1 M2 M3 M4 V1 V2 V3
    M5-M9, V4-V8 by net      0 nets differ

The 33 nets are 14 new nets, 13 taps, the D net of ``ring_out_data[3]`` and
the tie nets of the five islands used, and no pin of any is open. The timing,
with the router's extraction, is given in the following table beside the two
runs before.

=============================== =========== =========== =========== ===========
Figure (ps)                     Base        fallback-4  fallback-5  fallback-6
=============================== =========== =========== =========== ===========
Setup, ``func``, SS             +17.3       -455.1      -2.7        +16.3
Hold, ``func``, FF              +10.0       -           -           +10.0
Hold, ``func``, SS              +29.1       -           -           +29.1
Hold, ``shift``, FF             +10.0       -           -           +10.0
Slew violations                 0           14          0           0
Setup through the ECO, SS       -           -           -           +133.2
Hold through the ECO, FF        -           -           -           +16.6
=============================== =========== =========== =========== ===========

The worst setup path lost 1.0 ps at the router's extraction, which is the
ECO stage's allowance, to the slot start's branch. The ECO's own checks all
passed on this build. The unit tests and their six mutants, release 1.1's RTL
failing both unit tests, the latency of 17 cycles and the reset run check the
patched RTL. Scan shift ran through all 8 chains of the ECO's netlist, and the
bench run ``fallback`` failed on the base's netlist and passed on the ECO's::

    PASS fallback_netlist: the base's netlist fails the fallback run, BENCH FAIL STATUS 00000005 after the first event with FALLBACK of slot 0: FALLBACK 0, expected 1 (cycle 3075, 2798.3 ns)
    PASS fallback_netlist: the ECO's netlist passes the fallback run

The comparison stopped both of its bad inputs, a moved M5 shape and a lost
via::

    FAIL 1 nets outside the ECO differ from the base: _000003_
    FAIL M5-M9 or V4-V8 differ on 1 nets
    FAIL net _000003_: open at u_scheduler.sched_evt\[11\]$_SDFF_PP0_/SI
    FAIL net _002422_: open at _059439_/A
    PASS bad inputs: each was stopped

Sign-off's slack and goals checks (``--only slack,goals``) then gave setup at
SS of +20.0 ps against the base's +25.4 ps, 4.4 ps beyond the goal of 1 ps. The
worst path of the base at sign-off starts at the input ``fft_first`` and runs
through ``rebuffer1739`` (``INVx2``) and ``_054865_`` to
``u_ingest.state[0]``. The slot start's new branch from the output of
``rebuffer1739`` raised that net's load from 2.22 fF to 3.53 fF and cost the
path 5.4 ps. The router's extraction and timing have another worst path
(+17.3 ps), and saw the branch cost only 1.0 ps on it. The two figures are
given in the following table.

=============================== =========== =========== ===========
Figure (ps)                     Base        fallback-6  Change
=============================== =========== =========== ===========
Setup, SS, router               +17.3       +16.3       -1.0
Setup, SS, sign-off             +25.4       +20.0       -5.4
=============================== =========== =========== ===========

The ECO stage's own timing reads the router's extraction, which misjudges the
``fft_first`` path, so it cannot stand in for sign-off's timing on a tap of
an input path. Run ``fallback-7`` chooses each tap by the slack of its net's
paths, and runs ``fallback-7`` and ``fallback-8`` were each judged by
sign-off's slack and goals checks.
