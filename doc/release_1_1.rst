..
   ----------------------------------------------------------------------------
   release_1_1.rst  -  release 1.1, symmetric LLR saturation
   ----------------------------------------------------------------------------

====================================================
Mawenzi-PDCCH release 1.1: symmetric LLR saturation
====================================================

1. Change
=========

Release 1.1 is release 1.0 with one functional change, made as an ECO on the
routed layout. Both LLRs of every data RE, ``LLR_I`` and ``LLR_Q``, in the bundle
pass and the candidate pass alike, saturate to the symmetric range -31 to +31. A
value that rounds to -32 or below gives -31, and every value from -31 to +31 is
unchanged. Nothing else changes at any port or register.

The blind decoder's check-node update negates LLRs, and the 6-bit code -32
(``100000``) has no 6-bit negation. In release 1.0 an LLR that rounds to -32 or
below is written as -32, which the decoder would have to clamp again.

In the RTL the change is the last stage of ``mz_llr_scale``, which writes the
registers ``llr_re`` and ``llr_im``. The specification (sections 4, 6.1, 6.7 and
6.8) and the interface datasheet (section 3.4) of release 1.1 state the range.

2. Patches
==========

The release 1.0 sources stay in the checkout as they were, so that make still
rebuilds release 1.0's layout. The change is the set of patches in
``eco/llr_symmetric/``, which make applies in name order with ``patch -p1`` and no
fuzz to a copy of the sources in ``build/llr_symmetric/src``. The patches are
given in the following table.

======================= =========================================================
Patch                   Content
======================= =========================================================
``1-rtl.patch``         The saturation stage of ``mz_llr_scale``
``2-model.patch``       The reference model's LLR saturation and its edge tests,
                        for values rounding to -33, -32, -31, +31 and +32 and the
                        largest of both signs
``3-unit-test.patch``   ``tests/unit/llr_scale_tb.sv``, a unit test of the LLR
                        scaling stage
``4-documents.patch``   The LLR range in the specification and the interface
                        datasheet
======================= =========================================================

The copy's model then writes the case files again, as their headers say, and the
copy's design description points the testbench at them. The patched RTL is
synthesized into ``build/llr_symmetric/synth``, which is the reference of the
equivalence check.

3. Layout change
================

The ECO stage (``flow/llr_symmetric.tcl``, ``make llr-eco``) starts from release
1.0's routed database. It finds the twelve LLR registers by name, and changes
only the next value of bit 0, which is set where the old next value is
``100000``. Each LLR takes one NOR4 of the next bits 1 to 4 and one AO21 of bit 5
with the NOR4 and the old bit 0, which drives the flop's D pin. The registers keep
their names. The cells are given in the following table (run ``llr-eco-1``).

============================================== ========================== ================
Cell                                           Master                     Place (um)
============================================== ========================== ================
``g_lane_0_u_lane_u_scale_llr_re_low_nor``     ``NOR4xp25_ASAP7_75t_L``   120.852, 51.030
``g_lane_0_u_lane_u_scale_llr_re_floor_or``    ``AO21x1_ASAP7_75t_L``     120.582, 50.760
``g_lane_0_u_lane_u_scale_llr_im_low_nor``     ``NOR4xp25_ASAP7_75t_L``   118.746, 35.370
``g_lane_0_u_lane_u_scale_llr_im_floor_or``    ``AO21x1_ASAP7_75t_L``     118.746, 35.640
============================================== ========================== ================

The cells stand on free sites beside their registers. Four decap cells were taken
out where the cells go, and three fill cells went into what was left. Every other
cell is locked while the new ones are legalized. The 16 nets whose pins changed
are rerouted incrementally, and the router rewired one more net beside them. The
cells were placed as RVT and taken to LVT, because the touched paths estimated
8.0 ps of setup at global route against the stage's 10 ps margin.

The sign-off command's frozen check compares the ECO's layout with release 1.0's.
Its figures are given in the following table against the ECO's targets (run
``signoff-llr-1``).

=================== ======== ========
Figure              Target   Result
=================== ======== ========
Cells added         20       4
Cells moved         0        0
Cells removed       0        0
Cells resized       -        0
Nets rerouted       40       17
=================== ======== ========

Ports, pin shapes, pin order, outline, clock tree and placement are unchanged.

4. Timing
=========

The following table gives the worst slacks before and after the ECO. The ECO
stage's figures come from the router's extraction (run ``llr-eco-1``), and the
sign-off figures from runs ``signoff-7`` and ``signoff-llr-1``.

=============================== =========== =========== =========== ===========
Slack (ps)                      ECO stage   ECO stage   Sign-off    Sign-off
                                before      after       1.0         1.1
=============================== =========== =========== =========== ===========
Setup, ``func``, SS             +28.5       +28.5       +40.9       +40.9
Hold, ``func``, FF              +10.3       +10.3       +10.3       +10.3
Hold, ``func``, TT              -           -           +17.0       +17.0
Hold, ``func``, SS              +28.5       +28.5       +28.5       +28.5
Setup, ``shift``, SS            -           -           +4,578      +4,578
Setup, ``llr_re[0]``, SS        +114.8      +38.8       -           -
Setup, ``llr_im[0]``, SS        +126.6      +45.2       -           -
Hold, touched paths, FF         +47.9       +51.8       -           -
=============================== =========== =========== =========== ===========

The touched paths are not the block's worst. The longest of them runs from the
exponent register of the scaling stage through the rounding adder and the new
NOR4 and AO21 to ``llr_re[0]``. Slew, capacitance and fanout limits have no
violation before or after.

5. Verification
===============

The following table gives each check of the change with its result on release
1.0 and on release 1.1.

========================================== ======================== ========================
Check                                      Release 1.0              Release 1.1
========================================== ======================== ========================
Model tests of release 1.1                 2 of 16 fail             16 pass
Unit test ``llr_scale_tb``                 fails (``llr_im`` -32,   passes, 24,400 pairs
                                           expected -31)
Testbench, 12 runs, patched case files     every run fails on the   passes on RTL, the
                                           RTL and on the final     synthesized and the
                                           netlist                  final netlist
Equivalence with the patched synthesis     -                        proved
RTL comparison with the patched RTL        -                        passes
========================================== ======================== ========================

``make llr-unpatched-check`` runs the unit test on release 1.0's stage and the
workload with the patched case files on release 1.0's RTL, and passes only when
both fail. The sign-off configuration of release 1.1 plants the same two faults
and release 1.0's netlist, which must fail the gate-level runs, at a release run
(runs ``faults-llr-1`` and ``release-2``).

``make llr-saturation-check`` compares every run's case files with release 1.0's.
Each LLR field differs only where -32 became -31. The workload holds 394 such
LLRs of its 25,920, and every run holds some, from 32 in ``stalls`` to 662 in
``fallback``.

6. Building
===========

``make llr-source``, ``make llr-synth``, ``make llr-eco``, ``make llr-gds`` and
``make llr-views`` build release 1.1 under ``build/llr_symmetric/`` from release
1.0's build, and ``make signoff`` builds and signs off both releases. The
sign-off configuration of release 1.1 is
``signoff/mawenzi_pdcch_llr_symmetric.toml``. It includes the same locked limits
and the same modes, crossings, scan and power as release 1.0's, and adds the
frozen check and the ECO's goals.

``make signoff`` runs release 1.1's own checks beside its sign-off run. They are
its unit test, the failures expected on release 1.0, the case file comparison,
latency and reset on the patched RTL, and the clock report, scan shift, Vt mix,
netlist reset and read-back of its build. Release 1.1 has no floorplan check of
its own (section 8). ``make ci`` runs release 1.1's lock, design and bench
checks on the patched copy with its unit test, the failures expected on release
1.0's RTL and the comparison of the case files.

7. Release history
==================

Release 1.1 is commit ``c5a24e8``. The current checkout rebuilds it unchanged
with ``make llr-gds llr-views``, and a checkout of ``c5a24e8`` rebuilds it as it
was. The change was made as an ECO, as the requirements ask for a change after
the freeze, so the release 1.0 RTL, tests and scripts stay in the checkout as
they were and make still rebuilds release 1.0's layout byte for byte. The
patched RTL is synthesized as the equivalence reference (section 2), and
``flow/llr_symmetric.tcl`` adds one NOR4 and one AO21 for each of the two LLR
registers, beside them, and reroutes only the nets that it touched (section 3).

``make signoff`` on a clean checkout of ``c5a24e8`` with an empty home folder
rebuilt release 1.0, whose ECO DEF equals run ``signoff-7``'s byte for byte, and
then release 1.1. It ran the own checks of both builds and gave SIGNOFF PASS for
both configurations in 48 minutes (run ``signoff-8``). ``signoff run
signoff/mawenzi_pdcch_llr_symmetric.toml --release`` on that build gave SIGNOFF
PASS with nothing open, and its three planted faults were caught (run
``release-2``).

At the LLR port the code ``100000`` (-32) is never read, and nothing else
changes at any port. The integration notes (section 9) say what changed in the
views, which ``make llr-views`` writes into ``build/llr_symmetric/views/``.

The release closed the following items.

- Sign-off's mutant draw catches 30 of 30, and 20 of 20 in control logic, in
  both configurations. The testbench gained a bundle slot whose data REs put a
  reconstruction sum just below a rounding boundary, and a STATUS read timed on
  the status mirror's capture edge (*Testbench of the demodulator*, section 6).
- Release 1.1's unit test and testbench fail on release 1.0's RTL and netlist
  and pass on release 1.1's. Every run's case files differ from release 1.0's
  only where -32 became -31, 394 of the workload's 25,920 LLRs.

Later clean runs rebuilt release 1.1 with the same ECO DEF (MD5 ``7919bb7e``),
in runs ``signoff-9``, ``signoff-11`` and ``signoff-13``. Release 1.3.1 gave it
the open-pin abstract of the grade (release 1.3 datasheet, section 7.4), and a
checkout of ``c5a24e8`` still builds the closed one, which blocks every layer
over the whole die, pins included. The release runs of run ``releases-1``
caught its 3 faults, and those of run ``releases-3`` its 4, a filled pin
opening among them.

8. Open items
=============

- Release 1.1's own checks leave out the floorplan check. It measures the
  placed DEF's density before fill, which the ECO does not change, and on a
  routed DEF every band reads full.
- The functional ECO stage times the shift mode from the functional constraints
  with ``scan_en`` at 1, so its own shift figures are read at the 1 ns period.
  Sign-off times both modes with their own constraints.
- The reconstruction stage's unit mutant sets bit 2 of ``low_q[2]``, while the
  survivor of sign-off's earlier draw was bit 2 of ``low_q[1]``. The testbench
  now catches both.
- The open items of release 1.0 hold for release 1.1 too (release 1.0
  datasheet, section 6).
