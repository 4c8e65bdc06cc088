..
   ----------------------------------------------------------------------------
   specification.rst  -  Mawenzi-PDCCH block specification
   ----------------------------------------------------------------------------

==========================================
Mawenzi-PDCCH demodulator: specification
==========================================

1. Design
=========

Mawenzi-PDCCH demodulates the PDCCH region of one downlink carrier that two
transmission points send jointly (single-frequency network with two TCI states).
It stores the CORESET of a slot, estimates the gain of each transmission point at
each of four receive antennas from the DMRS, reconstructs the channel of every
data resource element (RE), combines the four antennas by maximum-ratio combining
(MRC) and writes 6-bit QPSK log-likelihood ratios (LLRs) for the blind decoder.
The delay and Doppler of each point come from the modem's tracking loops through a
register ring.

The block is a flat ASAP7 design, top module ``mawenzi_pdcch``, with nine
``fakeram_256x128`` macros: seven RE buffers and two LLR buffers. The core clock
``clk`` runs at 1.0 GHz at the slow corner (SS, 0.63 V, 100 C). The register ring
runs on its own clock ``ring_clk`` at 100 MHz, asynchronous to the core. The ports
and registers are specified in the interface datasheet (*Mawenzi-PDCCH interface*),
and this document refers to them by name.

The following table lists the units in data-flow order with their planned sizes.
The sizes are estimates made before synthesis. Section 10 records the measured
figures.

============== ================================================================== ============
Unit           Function                                                           Cells (est.)
============== ================================================================== ============
Ingest         CORESET capture, DMRS Gold sequences, pilot descrambling, writes   2,500
RE buffer      seven macros, word address 0 to 1791, 7:1 read select              2,000
Scheduler      bundle and candidate passes, interleaver, reads, descriptor queue  2,500
Lane (x LANES) phase ramps, reconstruction, MRC, LLR scaling, pilot products      16,000 each
Estimator      sums, 2x2 solve, composite fallback, noise, gain sets              8,000
Packer         LLR word assembly, two LLR macros, read port, events               1,500
Ring node      frame forwarding, live, pending and committed sets, mirror         2,500
============== ================================================================== ============

2. Slot sequence
================

2.1 Normal operation
--------------------

A slot passes through four phases.

1. **Idle.** ``fft_ready`` is high while the core is out of reset and the LLR
   buffers are released (section 2.3). Beats without ``fft_first`` are accepted and
   discarded. The beat with ``fft_first`` is held in a one-beat register together
   with ``fft_slot``, and ``fft_ready`` falls from the next cycle.
2. **Capture.** The core fetches the committed configuration set from the ring node
   through a four-phase handshake (section 8). If the set is not usable (section
   2.2), a SLOT event with NO_CONFIG is given and the core returns to idle. If it
   is usable, the candidate window opens (``cand_ready`` rises), the three Gold
   generators are primed, and the held beat is written as RE 0.
3. **Ingest.** The remaining REs of the CORESET arrive one per beat, symbol by
   symbol and subcarrier by subcarrier. Each is written to word
   ``12 * REG + sc``, where ``REG = rb * n_sym + sym`` numbers the REGs
   time-first. The pilot REs (subcarriers 1, 5 and 9 of each REG) are stored
   descrambled, the data REs as received.
4. **Processing.** From the cycle after the last RE is accepted, the bundle pass
   estimates each REG bundle and writes the main LLR region, and a BUNDLE event is
   given. With wideband precoder granularity the candidate pass then estimates each
   queued candidate over all its pilots and writes the candidate region, with a
   CANDIDATE event for each. A SLOT event ends the slot.

The RE buffers hold exactly one CORESET (at most 1,728 of their 1,792 words), so
only one slot is held at a time. ``fft_ready`` stays low from the last RE until the
slot has ended and its LLRs have been released.

2.2 Configuration check
-----------------------

The captured set is not usable, and the slot is discarded with a NO_CONFIG SLOT
event, when any of the following holds: its valid bit is clear (after a ring reset
and before the next commit), ``n_rb`` is not a multiple of 6 between 6 and 48,
``n_sym`` is 0, ``first_sym + n_sym`` exceeds 14, a non-interleaved mapping has a
bundle size other than 6, an interleaved mapping has a bundle size other than 6 and
the size allowed for its symbol count (2 for one or two symbols, 3 for three), an
interleaved mapping has ``R`` outside 2, 3 and 6, or the REG count is not a
multiple of ``L * R``. A discarded slot writes no LLR and does not open the
candidate window.

2.3 LLR release
---------------

The LLRs of a slot stay valid until the decoder releases them with a one-cycle
``llr_release`` pulse. The block keeps a release flag. It is set by reset and by a
pulse that arrives while no slot is in its processing phase, and cleared when
processing starts. A new slot is accepted only while the flag is set, so the next
slot can never overwrite words that the decoder has not read. Processing ends in
the cycle in which the slot's SLOT event is given at the port, so a pulse in that
cycle sets the flag and a pulse before it is ignored. Slots that end as NO_CONFIG or ABORTED never start processing
and leave the flag as it was.

2.4 Early first beat
--------------------

A beat with ``fft_first`` inside a CORESET (at beat 1 or later) ends that slot with
an ABORTED SLOT event. The descriptor queue is cleared and the candidate window
closes. The beat is then taken as the first beat of a new slot, which starts its
capture at once.

2.5 Candidate descriptors
-------------------------

Descriptors are accepted only between the valid capture of a slot and the beat that
carries ``cand_last``, so every descriptor belongs to exactly one slot and is checked
against that slot's configuration. Each accepted descriptor is checked in this
order, and the first failing condition rejects it with a CANDIDATE event flagged
REJECTED, without any read or write:

1. the aggregation level is 1, 2, 4, 8 or 16,
2. ``first_cce + al`` is at most the CORESET's CCE count ``n_rb * n_sym / 6``,
3. fewer than 36 descriptors have been queued,
4. the queued CCE total plus ``al`` is at most 56.

A descriptor with aggregation level 0 is a null descriptor. It gives no event and
serves to carry ``cand_last`` for an empty list. Queued candidate ``k`` receives the
LLR words from ``144 + 6 * S_k``, where ``S_k`` is the sum of the aggregation levels
queued before it, so the candidate region ends at word 479 at most. The queue is
cleared at the SLOT event, on an abort and in reset.

With narrowband granularity there is no candidate pass. Each queued candidate then
gets a CANDIDATE event that points at its CCEs in the main region (word
``6 * first_cce``), after the BUNDLE event.

3. Read schedule and throughput
===============================

3.1 Units and order
-------------------

The estimation unit is a REG bundle in the bundle pass and a whole candidate in the
candidate pass. The CCE-to-REG mapping follows TS 38.211 section 7.3.2.2. CCE ``j``
holds the bundles ``f(6j/L + i)`` for ``i = 0 .. 6/L - 1``, and bundle ``x`` holds
REGs ``xL`` to ``xL + L - 1``. Without interleaving ``f(x) = x`` and ``L = 6``. With
interleaving, for ``B = n_reg / L`` bundles and ``C = B / R``, the bundle at
``x = cR + r`` maps to ``f(x) = (rC + c + n_shift) mod B``. The REGs of a CCE are
taken in this order, and REG position ``t`` of CCE ``j`` is LLR word ``6j + t`` of
the main region.

The bundle pass takes the bundles in CCE order. The candidate pass takes the
candidates in queue order, each over the REGs of its CCEs in the same order.

The pilots of a unit are read one unit ahead of its data, in the order
P0 P1 D0 P2 D1 and so on, where P is the pilot phase (subcarriers 1, 5 and 9 of
each REG) and D the data phase (the other nine subcarriers of each REG, in
ascending order). The order runs on across the change from bundle to candidate
pass, so the first candidate's pilots are read before the last bundle's data.

3.2 Rate
--------

Every antenna-RE, pilot or data, costs one lane-cycle. The lanes together take
``LANES`` antenna-REs a cycle, so the scheduler issues one RE word every
``4 / LANES`` cycles and lane ``i`` takes every ``LANES``-th word. Each lane works
through the four antennas of its word in four cycles.

The block is built with ``LANES = 1`` (section 10), so one RE word is issued every
four cycles.

The estimator keeps two banks of sums, one for each gain set. The beats of a unit
go to its own bank, so the next unit accumulates at once. At a unit's last pilot
product the bank is handed to the solver, which takes one unit at a time and ends
each solve within 64 cycles of its start. A unit whose pilots complete while the
solver is busy waits in its bank and is solved next. The solve writes the next of
two gain sets while the lanes use the current one. The scheduler holds the first
data read of a unit until its gain set is ready.

At one lane the solve is hidden everywhere except at the first unit of a slot. For
a middle unit ``k`` the data phase of unit ``k - 1`` and the pilot phase of unit
``k + 1`` (at least 9L + 3L = 24 words, 96 cycles) lie between its last pilot and its
first data read. The first unit waits for its solve behind only the second unit's
pilots (3L words, at least 24 cycles), so it stalls for about 50 cycles, once a
slot. A slot of a single bundle, or a last bundle of three REGs' cover, can stall
for up to one solve as well, well within the fill allowance. The last unit of the
bundle pass is covered by the data phase before it, and, with wideband granularity,
the first candidate's pilots are read before the last bundle's data.

The worst-case slot has 48 RBs by three symbols, wideband granularity and 56
candidate CCEs. The bundle pass reads 1,728 x 4 = 6,912 antenna-REs and the
candidate pass 56 x 72 x 4 = 16,128, in all 23,040 against the 24,000 of the
requirements. At one lane that is 23,040 cycles. The pipeline fill (the first two
units' pilots, one solve and the lane pipeline) is allowed 256 cycles. The goal is
``(slot_cycles - 256) * lanes <= 24000``, where ``slot_cycles`` counts from the cycle
in which the last CORESET RE is accepted to the cycle of the SLOT event. The goal
holds when the whole descriptor list, ``cand_last`` included, has been accepted
before the bundle pass reads its last bundle's pilots, as the search-space unit
does when it sends the list during ingest. When the queue is empty at the point
where the next unit's pilots are due, the scheduler reads the current unit's data
first and reads a candidate's pilots once it is queued, so a late list costs up to
one solve (about 74 cycles) for each late candidate. Note that two lanes would
halve the data time but need a solve of at most 32 cycles from the copy, which the
estimator is not sized for.

4. Lane pipeline
================

A data RE's LLRs are written at most 18 cycles after its read. Because one LLR word
holds a whole REG and the macro has no write mask, each word is written once,
complete. The bound is therefore counted from the cycle in which the address of the
last data RE of a word reaches the macro to the cycle in which the word is written.
The earlier REs of a REG wait in assembly, up to 49 cycles at one lane (the last
RE's 17 cycles plus eight words issued four cycles apart). The following table
gives the stages of the path, 17 cycles, which leave one cycle spare.

====== ================================================================
Cycles Stage
====== ================================================================
2      address at the macro, macro read, 7:1 select, read register
1      fan-out register at the lane
3      reconstruction ``h = g0 * r0 + g1 * r1`` (or pilot products)
2      MRC product ``conj(h) * y`` (or pilot energy)
4      accumulation over the four antennas, one per cycle
2      scaling by the unit's noise reciprocal
1      round half up, saturate to 6 bits
2      REG word assembly and LLR buffer write
====== ================================================================

The phase ramps of both sources are computed from the RE's subcarrier and symbol
while the word is read, with one sine and cosine table per lane shared by the two
sources.

5. Estimation
=============

For each unit the estimator accumulates, for each antenna ``a`` and source ``s``,
the correlation ``c[a][s]`` of the descrambled pilots with the conjugate phase ramp,
the pilot energy ``E[a]``, and once per pilot RE the Gram term ``rho``, the
correlation of the two ramps. With ``N`` pilot REs the Gram matrix is
``[[N, rho], [conj(rho), N]]`` and its determinant ``N^2 - |rho|^2``. The two-source
gains are the least-squares solution ``G^-1 c``, and the residual of antenna ``a``
is ``E[a] - Re(g[a]^H c[a])``.

The fit falls back to one composite source on source 0's ramp when the
determinant is below ``THR_DET * N^2``, or when the two-source residual is not below
``THR_RES`` times the composite residual. The noise estimate is the residual summed
over the antennas divided by ``4 * (N - K)``, where ``K`` is the number of sources
fitted (2, or 1 after fallback). This divisor makes the estimate unbiased. Dividing
by ``4N`` would make it 0.67 of the noise at ``N = 6`` with two sources and 0.83 after
fallback. The estimate is floored at ``THR_NOISE``, and its reciprocal scales the
unit's LLRs.

6. Arithmetic
=============

6.1 Conventions
---------------

All arithmetic is two's-complement fixed point. ``rhu(x, n)`` rounds half up:
``floor((x + 2^(n-1)) / 2^n)`` for ``n >= 1``, and ``x`` for ``n = 0``. ``sat6`` and
``sat16`` clamp to the 6-bit and 16-bit signed ranges. The reference model in
``model/`` implements each formula below, and the RTL matches it bit for bit. Every
width below is large enough for its worst case, so no sum wraps.

6.2 Descrambling
----------------

The DMRS sequence of each CORESET symbol is the Gold sequence of TS 38.211 section
5.2.1 with ``c_init = (2^17 (14 n_s + l + 1)(2 n_id + 1) + 2 n_id) mod 2^31``, where
``n_s`` is ``fft_slot`` and ``l = first_sym + sym``. Pilot ``k' = 0, 1, 2`` of CORESET
RB ``rb`` uses sequence element ``m = 3 (rb_start + rb) + k'``, that is bits
``c(2m)`` and ``c(2m + 1)``. With ``a = 1 - 2 c(2m)`` and ``b = 1 - 2 c(2m+1)`` the
stored pilot is

    ``zI = min(rhu(a yI + b yQ, 1), 32767)``, ``zQ = min(rhu(a yQ - b yI, 1), 32767)``.

This is the received pilot times the conjugate of the QPSK pilot, scaled by
``1/sqrt(2)``. The clamp acts only on the single value 32768.

6.3 Phase ramps
---------------

For subcarrier ``k = 12 rb + sc`` and symbol ``l = sym`` of the CORESET, the phase of
source ``s`` is ``theta = (PHASEs + k DELAYs + l DOPPLERs) mod 2^16``, with one turn
equal to 2^16. Its top ten bits form a quadrant ``q`` and an 8-bit index ``f``. The
quarter-wave table ``ST[i] = round(16384 sin(pi (2i + 1) / 1024))`` gives
``S = ST[f]`` and ``C = ST[255 - f]``, and the ramp ``(rc, rs)`` is ``(C, S)``,
``(-S, C)``, ``(-C, -S)`` or ``(S, -C)`` for ``q = 0 .. 3``. The table is generated by
the model into ``rtl/mz_tables_pkg.sv``.

6.4 Pilot products and sums
---------------------------

For each pilot RE and antenna the lane forms

- ``p_s = (rhu(rc_s zI + rs_s zQ, 15), rhu(rc_s zQ - rs_s zI, 15))``, 17 bits each,
- ``e = rhu(zI^2 + zQ^2, 15)``, 17 bits unsigned,

and once per pilot RE ``rho = (rhu(rc0 rc1 + rs0 rs1, 14), rhu(rc0 rs1 - rs0 rc1, 14))``.
The estimator sums them over the unit into ``c[a][s]``, ``E[a]`` and ``rho`` (26 bits
each) and counts ``N``, which is 3L in the bundle pass and 18 AL in the candidate
pass (6 to 288).

6.5 Reciprocal
--------------

``recip(x)`` takes an unsigned ``x`` (0 is read as 1), its leading-one position ``e``
and the 8 bits ``m`` below the leading one, and returns ``(RT[m], e)`` with
``RT[m] = round(2^25 / (2m + 513))`` (32,800 to 65,408), so that
``1/x = RT[m] 2^-(e + 16)`` within the table's precision. The 256-entry table is
generated by the model into ``rtl/mz_tables_pkg.sv``. One table serves every
reciprocal of the solve.

6.6 Solve
---------

The steps below are carried out for each unit.

1. ``D = max(0, N^2 2^12 - rhu(rho_r^2 + rho_i^2, 16))``.
2. The determinant test fails when ``16 D < THR_DET N^2``.
3. With ``(R_D, e_D) = recip(D)``, for each antenna:
   ``n0 = N c0 - rhu(rho c1, 14)`` and ``n1 = N c1 - rhu(conj(rho) c0, 14)``
   (complex, rounded per component), ``g = sat16(rhu(n R_D, e_D + 3))`` per
   component, and
   ``res2_a = E[a] - rhu(Re(conj(g0) c0 + conj(g1) c1), 14)``. Then
   ``res2 = max(0, sum res2_a)``.
4. With ``(R_N, e_N) = recip(N)``, the composite gain is
   ``gc = sat16(rhu(c0 R_N, e_N + 15))`` per component, its residual
   ``res1_a = E[a] - rhu(Re(conj(gc) c0), 14)``, and ``res1 = max(0, sum res1_a)``.
5. The residual test fails when ``res2 2^16 >= THR_RES res1``.
6. If either test fails, the unit falls back: ``g0 = gc``, ``g1 = 0``, ``K = 1`` and
   ``res = res1``. Otherwise ``K = 2`` and ``res = res2``.
7. With ``(R_q, e_q) = recip(4 (N - K))``,
   ``noise = max(rhu(res R_q, e_q + 6), THR_NOISE)`` (28 bits).
8. ``(R_s, e_s) = recip(noise)``.

The gain set of the unit holds ``g0`` and ``g1`` for the four antennas, ``R_s``,
``e_s`` and the fallback bit.

Note that the residual test compares fits with different numbers of free
parameters. With one source absent, ``res2 / res1`` is about ``(N - 2) / (N - 1)``,
so ``THR_RES`` near 0.9 makes 2-REG bundles keep two sources while candidates of
aggregation level 2 or more fall back. ``THR_RES = 0`` (the reset value) makes
every unit fall back. The intermediate widths are ``D`` below 2^29, ``n0`` and
``n1`` below 2^33 in magnitude and ``noise`` below 2^28. The model stops with a
message if any stated width is exceeded.

6.7 Data REs
------------

For each antenna the lane reconstructs
``h = rhu(g0 r0 + g1 r1, 14)`` (19 bits per component) and forms the MRC terms
``mI = hr yI + hi yQ`` and ``mQ = hr yQ - hi yI``. Over the four antennas
``MI = rhu(sum mI, 10)`` and ``MQ = rhu(sum mQ, 10)``, and the LLRs are

    ``LLR_I = sat6(rhu(MI R_s, e_s + 10))``, ``LLR_Q = sat6(rhu(MQ R_s, e_s + 10))``.

A positive LLR means that the bit is more likely 0.

6.8 LLR word
------------

The data REs of a REG, in subcarrier order 0, 2, 3, 4, 6, 7, 8, 10 and 11, are
numbered ``d = 0 .. 8``. LLR ``i = 2d`` is the I part and ``i = 2d + 1`` the Q part,
held in bits ``6i + 5`` to ``6i`` of the 108-bit word. The upper 20 bits of the
macro word are 0.

7. Floorplan
============

7.1 Outline
-----------

The nine macros take 9 x 1,404.5 = 12,640 um^2. With the planned 5,000 um^2 of
standard cells (50,000 cells at 0.10 um^2), 56 % utilization gives a core of about
31,500 um^2, or 140 um by 225 um at 1.6:1 with the long side north-south. The
outline is fixed from the synthesized cell area at RTL freeze and recorded in
section 10.

7.2 Macros and regions
----------------------

The macros stand upright (16.72 um by 84 um, pins on one long edge, on M4) in two
rows. The south row holds RE0 to RE3 and LLR0 along the south edge, flipped about
the x axis so that the read data pins face the centre. The north row holds RE4 and
RE5 west of a central gap of about 45 um, and RE6 and LLR1 east of it. Within each
row the RE buffers face each other in pairs across 12 um channels, which hold the
local read select and hold buffers.

The logic lives in the band of about 60 um between the rows, in the north gap and in
the channels. The plan puts the ingest at the west end of the band, next to the FFT
pins, the read register at its centre, the lane west of the centre, the estimator
east of it, and the packer at the east end between LLR0 and LLR1, next to the
decoder's pins, with the scheduler in the north gap and the ring node at the top
of the gap, below the ring pins. No region binds a unit, and section 7.5 gives
where the placer put each one.

The cell density of every region (band, gap and each channel) at floorplan is held
to at most 65 %, because scan, the clock tree, hold buffers and repair add 8 to
24 % later.

7.3 Pins
--------

The pins are placed by edge as the following table shows.

====== ================================================================
Edge   Ports
====== ================================================================
West   ``fft_*``
East   ``llr_*``, ``cand_*``
North  ``ring_*``
South  ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
====== ================================================================

7.4 Power grid and layers
-------------------------

The grid is the cells' M1 and M2 rails, joined by via stacks to straps on M8 and
M9. No supply strap runs on M3 to M7. M8 runs parallel to the rails, so M8 straps
lie only over the macro rows, where they cover no rail. M9 straps cross the rails
at most 10 um apart for each net, with a via stack from M2 at every crossing and one
VDD and one VSS strap in every channel. The block's supply pins are its M9 straps.
Signals route on M1 to M7, and over the macros on M5 to M7.

For the drop analysis each macro is taken at 4 mW. This exceeds the 3 mW of an LLR
buffer, and sign-off also adds each macro's own Liberty power, so the analysis is
stricter than the requirement.

7.5 Placement by unit
---------------------

The placed layout follows the data flow. The following table gives each unit's
standard cells, their area and their area-weighted centroid in the routed layout
of runs ``signoff-5`` and ``signoff-6``, measured by ``make unit-map``
(``flow/unit_map.tcl``). The register names give each register's unit, and each
flat-named gate takes the unit of most of its nearest registers. The distance is
from the centroid to the mean position of the pins that the unit serves. Fill,
decap and tap cells, the event register, the reset synchronizers and the clock
and scan enable trees are left out.

=========================== ======= =========== ======= ======= ================= ==========
Unit                        Cells   Area (um^2) x (um)  y (um)  Pins served       Distance
=========================== ======= =========== ======= ======= ================= ==========
Ingest                      6,287   794.8       74.8    172.3   ``fft_*``, west   81.8 um
RE buffer logic             1,652   179.5       37.0    99.3    none
Scheduler                   4,273   659.8       118.7   113.4   ``cand_*``, east  28.5 um
Lane                        18,010  2,239.2     64.4    95.2    none
Estimator and solver        18,595  2,508.3     70.5    143.6   none
Packer                      1,595   236.8       130.2   79.3    ``llr_*``, east   42.8 um
Ring node and configuration 2,915   492.7       81.5    220.9   ``ring_*``, north 14.7 um
=========================== ======= =========== ======= ======= ================= ==========

The ring node lies below the ring pins at the top of the north gap, and the packer
at the east end between LLR0 and LLR1. The scheduler sits in the band's east half,
next to the candidate pins that its descriptor queue serves, and the estimator
fills the north gap and the band's centre above the lane. The ingest's centroid
lies far from the FFT pins because the unit is split. Its beat and write data
registers lie at the west edge beside the pins and the west RE buffers' write side,
while its control, the three Gold sequence generators (363 registers) and the slot
configuration register follow their links to the configuration core and to the
units that read them, north-east of the band's centre. A region that bound the
ingest to the band's west end (run ``place-2``) moved its centroid to 38.5 um from
the pins, but pushed the scheduler and the ring node 70 and 40 um from theirs and
cost 36 ps of setup at placement, so no region is used.

The placement picture (``doc/placement.png``, written by ``make
placement-picture``) shows the placed cells coloured by unit.

7.6 The 1.1 GHz grade
---------------------

The 1.1 GHz grade uses this floorplan unchanged: the outline, the macro places
and orientations, the band's density limit, the power grid and the pin
regions. Its pins are not placed again. The floorplan stage copies each signal
pin's place, layer and size from release 1.0's ECO DEF, which release 1.1
keeps. The grade's runs (``grade-1`` to ``grade-3``) showed no path or congestion
that the floorplan caused, so no macro moved and no channel or blockage
changed. Its cells take 6,212 um^2 at the floorplan, against release 1.0's
6,209 um^2, and the utilization is 56.0 %.

7.7 Spare islands
-----------------

Release 1.3's base adds islands of spare cells to the grade's floorplan, so
that a later change can be made on the metal masks alone. Each island holds
16 cells (two scan flops, small logic, a buffer, a hold cell and a tie cell)
in two rows around its place. The islands are placed after global placement,
one for each 32 um square with registers and one more for each 16 um square
with at least 12 control registers, and further islands are added until every
register lies within 22 um of one. Each island takes one Vt, from the setup
slack of the registers within that reach, and its flops take the clock of the
majority of those registers. The islands take about 1.1 % of the
standard-cell area (release 1.3's base: 52 islands, 87.2 um^2; release 1.5's: 51, 85.5 um^2), and need no change to the outline, the macros or the
density limits above. Their kinds, places, Vts and the rules behind them are
given in *Mawenzi-PDCCH release 1.3: spare cells and STATUS FALLBACK*
(section 2).

8. Clocks, resets and test
==========================

8.1 Clocks and crossings
------------------------

``clk`` and ``ring_clk`` are unrelated. Every crossing is a two-flop synchronizer on
a four-phase request or acknowledge, with the data held stable from request to
acknowledge and sampled only when the synchronized handshake says so. There are two
handshakes. The configuration transfer carries the committed set from the ring node
to the core at each slot start. The status mirror repeatedly carries the core's busy
bit and slot count to the ring node's STATUS register (its age is given in the
interface datasheet). A commit that arrives while the core's request is
high is copied at once into a pending set and moved to the committed set only when
the handshake has returned to idle, so the set never changes under a transfer and
never mixes two commits.

Each macro's clock pin is clocked ahead of the registers that feed it. The lead
is the mean clock arrival at those registers less the arrival at the macro's pin,
and it serves hold at the macro's inputs. At FF the macro needs 50 ps of hold (its
typical-only view is not derated for constraints), the clock uncertainty adds
10 ps, and an input register launches about 25 ps after its clock. A lead of
35 ps would need no hold delay, and one of 20 ps needs up to 15 ps (two buffers at
FF) on each input path, which the channels beside the macros hold. The lead must
therefore be at least 20 ps at FF. At SS it costs the inputs' setup and gives the
read path (218 ps from the clock, 240 ps with the view's 10 % derate) the same
time, and both have hundreds of picoseconds to spare.

The tree builds one branch for each macro and sizes it at SS to a lead of 60 ps,
within half a delay buffer, with each arrival taken midway between its early and
late arrival as the clock report takes it. Where a macro's branch alone cannot lead
by 60 ps, the register side gets a buffer below the root first. The branches are
mostly long wire, whose delay does not shrink at FF as the register tree's cells
do, so the lead at FF is 0.55 to 1.0 of that at SS, and 60 ps at SS keeps it above
20 ps at FF. The tree is sized on global routes timed from the extraction rules,
on which the lead lay within 7 ps of the routed lead for every macro of the four
laid-out builds of release 1.5 (run ``lead-1``). After routing the lead must lie
between 40 and 80 ps at SS and be at least 20 ps at FF, which the clock report
checks for every macro.

8.2 Resets
----------

Each reset is synchronized into its own domain by two flops and then acts
synchronously, because ASAP7's scan flops have no asynchronous reset. Both
handshakes return to idle when either side is reset. After a core reset the core
raises neither request for 48 ``clk`` cycles, and the ring node acknowledges
without a capture a status request that was raised before or during its own
reset, so that no word is sampled while it changes or taken from before a reset.

The following table gives what a reset of one domain alone does.

=============== ===================================================================
Reset           Effect
=============== ===================================================================
``rst_n``       The slot in progress is abandoned without events. ``fft_ready``,
                ``cand_ready`` and ``llr_req_ready`` are low. The descriptor queue is
                cleared and the release flag set. The ring keeps forwarding frames,
                and the committed set is kept.
``ring_rst_n``  Forwarding stops (``ring_out_valid`` low). The live, pending and
                committed sets and the valid bit are cleared. A slot in progress
                finishes on the set that it captured. The next slot gives NO_CONFIG
                until the host commits again.
=============== ===================================================================

No port accepts a transfer while the logic behind it is in reset.

8.3 Clock gates
---------------

Clock gates are ``ICGx1`` cells behind a wrapper, on the datapaths only: the
ingest's write path, each lane, the estimator and solver, and the packer's word
assembly, closed outside a slot. The port-facing logic runs on the free clock:
first-beat capture and ``fft_ready``, the descriptor queue, the LLR read port and
the event register. Every gate's enable is ORed with the synchronized reset, so the
gated flops see edges while reset is asserted. The gates' test enable is
``scan_en``.

8.4 Scan
--------

Scan uses ``SDFH`` flops, swapped in after the floorplan and stitched by location
after global placement into eight chains, seven on ``clk`` and one on ``ring_clk``.
No chain crosses a domain or ends on a synchronizer's first stage. The scan ports
exist in the RTL, with ``scan_out`` tied low there. Scan shift runs both clocks at
100 MHz.

9. Verification
===============

The reference model in ``model/`` comes before the RTL and writes the vectors in
``tests/cases/``. The self-checking testbench in ``tb/`` is written from this
specification and the interface datasheet, and compares every LLR word and event
exactly. Its runs are listed in *Testbench of the demodulator*. One of them is a
sustained workload of worst-case slots that prints ``FIGURE slot_cycles`` and
``FIGURE lanes`` and gives the activity for power. Each finding of the design review
names the run or check that covers it in *Mawenzi-PDCCH design review*.

The project's own scripts cover what the sign-off command does not measure:
utilization, aspect ratio, band density and pin sides, port-register skew, the Vt
mix (SLVT at most 35 %, RVT at least 30 %), a scan shift simulation through every
chain, a four-state reset simulation, and the 18-cycle lane latency. The block is
flat, one level, so flat timing across a hierarchy does not apply to it.

10. Sizing and freeze
=====================

``LANES`` is set in ``rtl/mz_pkg.sv`` to the value, 1 or 2, whose cell count comes
nearest 50,000. The first synthesis of the whole block at SS gave the figures in the
following table (synthesis run ``syn-1``, recorded in ``runs/``).

=========== ========= =========== ================== ================================
``LANES``   Cells     Registers   Area (um^2)        Note
=========== ========= =========== ================== ================================
2           88,738    13,025      23,348             macros 12,640 of the area
1           69,494    11,055      21,103             macros 12,640 of the area
=========== ========= =========== ================== ================================

A lane came to about 17,300 cells, near its estimate, but the first estimator came
to about 37,900 against 8,000. It solved every unit within 32 cycles of its copy,
even two copies back to back, with a datapath for each antenna. ``LANES`` is
therefore 1, and the estimator was reworked to one solve at a time within 64 cycles
of its start (section 3.2), which one lane allows. After the rework the block
synthesized to 48,844 cells (8,557 registers, run ``syn-2``).

The RTL is frozen from commit ``3b2a1a2``. Later RTL changes need a reason from a
report, a review or a failing test. The outline is fixed from the measured cell
area at that commit, 6,209.3 um^2 of standard cells after the scan swap and
12,640.3 um^2 of macros. At 56 % utilization the core needs 33,659 um^2, which at
1.6:1 is 145.04 um wide. Rounded up to whole sites and rows, the outline is given
by the following table.

=================== ================== =================== ==================
Item                Width (um)         Height (um)         Area (um^2)
=================== ================== =================== ==================
Core                145.044            232.200             33,679
Die                 147.204            234.360             34,499
=================== ================== =================== ==================

The core margin is 1.08 um on every side. The utilization at floorplan is 56.0 %
and the aspect ratio 1.601:1, long side north-south.

After the freeze the RTL changed once, on the sign-off RTL comparison's report
(run ``syn-3``). The reconstruction stage's pipeline arrays are written element by
element, so that their registers keep names that the comparison can pair, and the
packer's assembly register lost the twelve bits of data RE 8, which were never
read. The synthesized netlist is the same as before.
