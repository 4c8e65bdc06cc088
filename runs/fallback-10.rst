..
   ----------------------------------------------------------------------------
   fallback-10.rst  -  metal-only ECO, event bit off the port's path, adopted
   ----------------------------------------------------------------------------

=====================================================
fallback-10: event bit taken behind the port's buffer
=====================================================

Run ``fallback-10`` (``make fallback-eco``) is the ECO build of release 1.3.
It keeps the RTL and the flag's mapping of run ``fallback-9`` and moves the
taps of the event bit, which slowed the output port ``llr_evt_flags[3]``.

The event port's FALLBACK register drives the port through its QN, a weak
inverter (``_059439_``, ``INVxp67``) and the port's buffer (``output9181``,
``BUFx2``). Run ``fallback-9`` tapped the QN with a 79.4 um branch to the
flag's island and the inverter's output with the delayed bit's flop. Three
forms were tried in the working tree, each timed with the router's
extraction at SS.

=============================================== ============== ===========
Taps of the event bit                           Port slack     Lost
=============================================== ============== ===========
Base                                            278.9 ps       -
QN to ``i41`` (79.4 um), inverter output to     105.7 ps       173.2 ps
the flop (run ``fallback-9``)
Inverter output to the flop and to an inverter  240.3 ps       38.6 ps
of ``i40``, which drives the net to ``i41``
QN to an inverter of ``i40``, whose output      263.6 ps       15.3 ps
feeds the flop and a second inverter
The port's own net, behind its buffer, to the   274.6 ps       4.3 ps
flop and an inverter of ``i40`` (adopted)
=============================================== ============== ===========

The buffer drives the new load of 7.9 um and two pins with little change,
where the register and the weak inverter did not. The flag's logic is that of
run ``fallback-9``, and the AOI21 of the kept flag now takes the event bit's
complement from ``spare_i40_inv_0``. The ECO uses 21 spares and reroutes 36
nets: 16 new nets, 14 taps and 6 nets routed again whole. The comparison
with the base passed::

    untouched nets           61522 byte-identical, 0 differ
    nets rerouted            36 (limit 40)
    layers changed           M1 M2 M3 M4 V1 V2 V3
    M5-M9, V4-V8 by net      0 nets differ
    PASS metal-only ECO against the base

The ECO stage gained a check of every port (``make fallback-port-check``,
``flow/port_slack.tcl``). It times each port's setup slack at SS in the base
and in the ECO, from each one's own SPEF, and fails when a port loses more
than 10 ps, or a tenth of its slack where that is more. On this build it
passes. The ports that changed by more than 3 ps are given in the following
table.

===================== =========== =========== ==========================================
Port                  Base (ps)   ECO (ps)    Cause
===================== =========== =========== ==========================================
``ring_in_data[3]``   5,735.1     5,647.0     The STATUS read's new gates before
                                              ``ring_out_data[3]``
``scan_out[2..4]``    148 to 233  142 to 227  5.7 ps each, through the chains of the
                                              spare flops whose QN nets grew
``llr_evt_flags[3]``  278.9       274.6       The event bit's taps
``fft_slot[5]``       147.4       144.3       Not traced
157 other outputs     -           -           2 to 11 ps more slack, not traced
===================== =========== =========== ==========================================

The check was seen to fail on a base whose ``llr_evt_flags[3]`` slack was
raised by 50 ps::

    Port slack: 1 ports lost more than 10 ps and a tenth of their slack: llr_evt_flags[3] 54.3 ps, from 328.9 to 274.6

The ECO's timing at the router's extraction and sign-off's slack and goals
checks (``--only slack,goals``) gave the following figures.

=================================== =========== =========== ===========
Figure (ps)                         Base        fallback-9  fallback-10
=================================== =========== =========== ===========
Setup, ``func``, SS, router         +17.3       +17.3       +17.3
Hold, ``func``, FF, router          +10.0       +10.0       +10.0
Setup through the ECO, SS, router   -           +138.6      +133.9
Hold through the ECO, FF, router    -           +26.5       +26.5
Setup, ``func``, SS, sign-off       +25.421     +25.133     +25.467
Hold, ``func``, FF, sign-off        +9.667      +9.667      +9.662
=================================== =========== =========== ===========

Setup at SS is 0.05 ps better than the base's at sign-off, and hold at FF
0.005 ps worse, both within the goals. The recorded sign-off of this build is
run ``signoff-fallback-4``.
