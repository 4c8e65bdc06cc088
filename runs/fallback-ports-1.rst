..
   ----------------------------------------------------------------------------
   fallback-ports-1.rst  -  ECO's port check and its timing models' ports
   ----------------------------------------------------------------------------

==================================================================
fallback-ports-1: port check on one reference, models' port slacks
==================================================================

Run ``fallback-ports-1`` worked on the ECO build of run ``fallback-10``, with
the working tree on ``9a61ab6``. The layout was not rebuilt. ``make
fallback-port-check`` and ``make fallback-port-bad-input`` ran on the ECO
stage's database and SPEF, and ``make fallback-port-models`` on the base's
hand-off views and on timing models of the ECO written by ``flow/views.tcl``
into a scratch folder. The experiments of section 1 were router sessions on
the same files.

1. Cause of the output shift
============================

The port check of run ``fallback-10`` gave 157 of the outputs 1.7 to 11.4 ps
more slack in the ECO. The committed constraints count every port delay from
the register whose clock arrival lies nearest the mean (``-reference_pin``),
and each side chose its own register. The ECO's new wires add coupling to
2,158 untouched nets, 51 of them clock nets (at most 0.19 fF), which moved
the mean arrival by 0.003 ps on ``clk`` and 0.025 ps on ``ring_clk``. That
chose ``u_scheduler.prep_unit[6]`` in place of
``g_lane[0].u_lane.rho_im_q[10]`` on ``clk`` and
``u_ring_node.ring_out_data[29]`` in place of ``u_ring_node.live_fields[100]``
on ``ring_clk``. The pessimism removed between a port register and the
reference follows their shared clock path, so every port of a clock moved by
the change in it, with no change on its own path.

The output ``llr_evt_addr[0]``, whose path the ECO does not touch, shows it.
The following table compares its setup path at SS stage by stage.

================================= ================= ================= ========
Stage (ps)                        Base              ECO               Change
================================= ================= ================= ========
Launch clock arrival              301.52            301.62            +0.10
Data arrival at the port          467.50            467.69            +0.19
Reference register's arrival      259.14            258.63            -0.51
Clock reconvergence pessimism     17.88             24.61             +6.73
Required time                     756.02            762.24            +6.22
Slack                             288.52            294.56            +6.04
================================= ================= ================= ========

The sessions below separate the three suspects: the database, the
extraction and the constraints. Each timed every port's setup slack at SS as
``flow/port_slack.tcl`` does and is compared with the base's own session.

============================ ============= =================== ============== ===============
Database                     SPEF          Constraints         Reference      Ports moved
                                                               (``clk``)      1 ps or more
============================ ============= =================== ============== ===============
Base                         extracted     committed           rho_im_q[10]   0
                             again
Base                         base's        base's, resolved    rho_im_q[10]   0
ECO                          ECO's         committed           prep_unit[6]   164
ECO                          base's        committed           rho_im_q[10]   1
ECO                          ECO's         base's, resolved    rho_im_q[10]   7
============================ ============= =================== ============== ===============

The base's database extracted again, as ``flow/status_fallback_timing.tcl``
extracts the ECO's, gives the base's SPEF on all 61,486 nets. With the base's
SPEF, which lacks the coupling of the new wires, the ECO chooses the base's
register, and only ``llr_evt_flags[3]`` moves. An extraction in a session that
has read no library gives another network (1,036,249 pieces of metal against
752,169), so such a session cannot stand in for the flow's.

The check run alone also read other constraints. ``make fallback-port-check``
from the top make, outside ``make fallback-eco``, had no grade settings and
timed both sides with ``constraints/func.sdc`` at 1000 ps.

2. Fix
======

The base's run of ``flow/port_slack.tcl`` now writes its constraints as read,
the reference registers resolved (``base_ports.sdc``), and the ECO's run
reads them, so both count from the base's registers, which the hand-off SDC
also names. Both targets set the base's settings themselves. The following
table gives the ports that changed by 1 ps or more.

===================== ============ ============ ============ ========================================
Port                  Base (ps)    ECO before   ECO after    Cause
                                   (ps)         (ps)
===================== ============ ============ ============ ========================================
``ring_in_data[3]``   5,735.1      5,647.0      5,647.0      The STATUS read's spares before
                                                             ``ring_out_data[3]``
``llr_evt_flags[3]``  278.9        274.6        268.3        The event bit's taps, 4.11 to 7.17 fF on
                                                             the port buffer's output
``llr_rsp_data[85]``  269.1        270.8        264.6        Coupling to the register's QN net,
                                                             3.59 to 4.03 fF
``llr_rsp_data[55]``  267.9        269.8        263.6        The same, 3.56 to 3.98 fF
``fft_slot[5]``       147.4        144.3        144.9        Coupling to the net of ``_057270_``
``llr_evt_addr[2]``   268.4        273.4        267.2        Coupling to the register's QN net
``ring_in_data[8]``   5,734.8      5,733.7      5,733.7      Coupling to the net of ``_076861_``
``scan_out[2..4]``    148 to 233   142 to 227   148 to 233   The reference register alone
154 other outputs     -            +4.4 to      -0.9 to 0    The reference register alone
                                   +11.4 more                before it, coupling after it
===================== ============ ============ ============ ========================================

The check passes with 7 ports changed, none over its limit::

    Port slack: 7 ports changed, none lost more than 10 ps or a tenth of its slack

It was seen to fail again on a base whose ``llr_evt_flags[3]`` slack was
raised by 50 ps (``make fallback-port-bad-input``)::

    Port slack: 1 ports lost more than 10 ps and a tenth of their slack: llr_evt_flags[3] 60.6 ps, from 328.9 to 268.3

``llr_evt_flags[3]`` loses 10.6 ps, not the 4.3 ps that run ``fallback-10``
gave. It stays within its limit, a tenth of its 278.9 ps.

3. Port slacks of the timing models
===================================

``make fallback-port-models`` holds each SS and FF model in a top whose ports
meet the model's pins and times it with the base's hand-off SDC. The model
holds no register, so each port delay counts from the reference register's
arrival on the base's netlist and SPEF (``clk`` 259.140 to 300.371 ps at SS
and 156.613 to 180.948 ps at FF, ``ring_clk`` 92.599 to 108.510 ps and 54.016
to 62.554 ps). The base's models written again this way equal
``build/spares/views`` byte for byte. The following table gives every port
whose setup slack at SS or hold slack at FF changed by 0.5 ps or more.

======================== =============== =============== ============== ========== ========== ==============
Port                     SS setup        SS setup        Change         FF hold    FF hold    Change
                         base (ps)       ECO (ps)        (ps)           base (ps)  ECO (ps)   (ps)
======================== =============== =============== ============== ========== ========== ==============
``ring_in_data[3]``      5,735.211       5,647.091       -88.120        18.917     42.217     +23.300
``llr_evt_flags[3]``     260.264         249.969         -10.295        35.112     38.296     +3.184
``llr_rsp_data[85]``     250.456         245.990         -4.466         38.516     40.266     +1.750
``llr_rsp_data[55]``     249.298         244.977         -4.321         39.205     40.910     +1.705
``fft_slot[5]``          147.627         145.099         -2.528         40.884     42.084     +1.200
``llr_evt_addr[2]``      249.826         248.563         -1.263         39.026     39.513     +0.487
``ring_in_data[8]``      5,734.927       5,733.825       -1.102         21.593     21.583     -0.010
``llr_rsp_data[54]``     231.087         230.257         -0.830         46.954     47.304     +0.350
``ring_in_data`` 0, 6,   4,501.0 to      4,500.3 to      -0.920 to      11.3 to    11.3 to    -0.091 to
13, 32 to 47 and         5,750.8         5,750.1         -0.540         30.3       30.3       +0.110
``ring_in_valid`` (20)
======================== =============== =============== ============== ========== ========== ==============

The report lists 66 ports that changed by 0.1 ps or more, 38 of them by less
than 0.5 ps, and 354 unchanged::

    PASS port models: 421 ports in both models, 66 changed by 0.1 ps or more, 354 unchanged

The models' changes equal the router's of section 2 within 0.3 ps. Their
slacks differ from the router's by what a model cannot hold. Inputs read
-0.2 to +0.4 ps apart, and outputs 18.5 to 18.7 ps less on ``clk``, 5.0 to
5.2 ps on ``ring_clk`` and 5.2 to 23.9 ps on ``scan_out``, the pessimism that
the block removes between the port register and the reference register. The resets read 260 ps
(``rst_n``) and 88 ps (``ring_rst_n``) more, because their bound ignores clock
latency, which the model's setup arcs already take off.

The comparison failed on each of three bad inputs (``make
fallback-port-models-bad-inputs``): the ECO's slacks with
``llr_evt_flags[3]`` untimed, an ECO model whose ``llr_evt_flags[3]`` had no
timing, which the router stops at reading, and a model cut after its first
line. With no ECO models in ``build/status_fallback/views`` the target stops
at reading the first one and leaves no report.

::

    FAIL port models: llr_evt_flags[3] is timed in the base model only (setup, SS), 1 in all

4. Not run
==========

``make fallback-eco`` was not run. The change to ``flow/port_slack.tcl`` alters
the ECO stage's input hash, so the next ``make fallback-eco`` rebuilds the ECO
stage. The ECO's models came from the scratch folder, not from ``make
fallback-views``. Hold at FF was compared on the models only, not at the
router's extraction.
