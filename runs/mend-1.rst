..
   ----------------------------------------------------------------------------
   mend-1.rst  -  first layouts of the mended RTL
   ----------------------------------------------------------------------------

==============================================
mend-1: first layouts of the mended RTL
==============================================

Run ``mend-1`` laid out every build again from commit ``cdee5f5``, whose RTL
mends four faults: the release flag and ``fft_ready`` now wait for the SLOT
event at the port, the ring node acknowledges a status request raised before
or during its reset without a capture, the status word waits out the core's
48-cycle hold-off after a reset, and the gated-clock assertions of the packer
and lanes no longer look back across a reset. The changed RTL adds two
registers and a few gates, so every build was synthesized and laid out again
by its own flow with unchanged settings, in an empty build folder.

Releases 1.0 and 1.4 and release 1.1's ECO on release 1.0 passed. The grade and
the base stopped in the post-route ECO stage on its own hold floor of 9.2 ps,
and the STATUS FALLBACK ECO, which starts from the base, did not run::

    grade:  Error: eco.log.tcl, 2 ECO: func_hold_fast 9.0 ps is under 9.2 ps; shift_hold_fast 9.0 ps is under 9.2 ps
    base:   Error: eco.log.tcl, 2 ECO: func_hold_fast 8.3 ps is under 9.2 ps; shift_hold_fast 8.3 ps is under 9.2 ps; max_slew violations rose from 0 to 2

1. Cause
========

The worst hold paths of both builds are scan hops, a flop's QN wired straight
to the next flop's SI, where the capturing flop's clock arrives 22 to 24 ps
later. In the base::

    Startpoint: u_scheduler.tag[41]$_DFF_P_
    Endpoint: u_scheduler.tag[44]$_DFF_P_
     153.6  153.6   clock network delay (propagated)
      29.7  183.3 v u_scheduler.tag[41]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
       0.1  183.3 v u_scheduler.tag[44]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
     176.0  176.0   clock network delay (propagated)
              8.3   slack (MET)

The same three paths read 8.3, 8.5 and 8.6 ps on the routed database before
the ECO, so the ECO's hold repair had left them alone. It reported::

    [INFO RSZ-0046] Found 56 endpoints with hold violations.
        final |      44 |      80 |  ...  |   8.296 |   0.000 | u_scheduler.tag\[44\]$_DFF_P_/SI
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The launching flops also drive functional paths with 10 to 13 ps of setup
slack, and the repair judges setup at the driver, so it would not add delay
on the SI load alone, although a hold buffer there takes nothing from those
paths. Once the repair was let to judge setup after the ECO instead, the base
kept two slew violations. One of the new hold buffers, an ``HB1xp67``, was
legalized 69 um from its load, ``spare_i00_flop_1/SI``, and drove the routed
wire to 333 ps against the 320 ps limit.

2. Fix
======

``flow/eco.tcl`` now repairs hold with ``-allow_setup_violations`` and leaves
``HB1xp67`` out, as it already leaves out SLVT cells. The stage's closing
check still holds setup at SS to 10 ps and forbids any new slew, capacitance
or fanout violation, so setup is judged on the repaired layout. The change
applies to every build, and every build was laid out again with it.

=============================== ============ ============ ============ ============
ECO stage, router's extraction  Grade before Grade after  Base before  Base after
=============================== ============ ============ ============ ============
Hold at FF                      9.0 ps       10.2 ps      8.3 ps       10.1 ps
Setup at SS                     10.6 ps      10.6 ps      13.1 ps      13.0 ps
Hold buffers added              59           52           80           78
Slew violations                 0            0            2            0
=============================== ============ ============ ============ ============

Releases 1.0 and 1.4 ended their ECO stages at 10.3 and 9.9 ps of hold and
12.9 and 17.7 ps of setup with the changed stage. Release 1.1's ECO on the new
release 1.0 added 4 cells and rewired 16 nets, with one other net rerouted and
no start cell moved.

3. STATUS FALLBACK ECO
======================

On the new base the metal-only ECO stopped in its scratch routing session::

    [ERROR DRT-0073] No access point for _060680_/Y (INVx2_ASAP7_75t_R). 1 pins have none (INVx2_ASAP7_75t_R/Y FS: 1).

The branch of the mirror's hold tap started from the driver of its net, an
``INVx2`` output that the net's own held wiring had shut in. The plan now
passes over a starting pin that the router finds shut in and starts from the
net's nearest other pin, at most twice (``flow/metal_eco.mk`` and
``flow/def_wiring.py``). With that, the ECO on this base routed clean and
passed its comparison with the base.

4. Pins
=======

Release 1.0's pins are placed by the pin placer, which chooses slots from the
netlist's connectivity. With the mended netlist it moved 400 of the 423
signal pins against the hand-off of every earlier release, and the grade, the
base and the power build copy release 1.0's pins. The pins are therefore read
from ``flow/pins.def``, which ``flow/pin_file.py`` wrote from release 1.0's
floorplan, and every layout of this run was made again with them (run
``mend-2``).
