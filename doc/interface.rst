..
   ----------------------------------------------------------------------------
   interface.rst  -  ports and ring registers datasheet
   ----------------------------------------------------------------------------

==============================
Mawenzi-PDCCH interface
==============================

1. Design
=========

``mawenzi_pdcch`` takes the CORESET of one slot at a time from the FFT stream on
its west edge, together with the slot number. From the same slot it takes a list of
candidate descriptors from the search-space unit on its east edge. It then writes
6-bit QPSK LLRs into two LLR buffers, which the blind decoder reads through a
request and response port on the east edge, and it announces every finished region
with an event. The decoder releases the LLRs with a pulse when it has read them,
and the block accepts no new slot before that.

The configuration (CORESET geometry, REG mapping, scrambling identity, the phase
ramps of both transmission points and the estimator thresholds) arrives over a
register ring on the north edge, on its own clock ``ring_clk``. The host writes live
registers and commits them as one set. At the start of each slot the core takes the
committed set through a handshake between the two clock domains.

How the LLRs are computed, and the LLR values themselves, are defined in
*Mawenzi-PDCCH demodulator: specification*. This datasheet gives what is seen at
the ports and the ring registers.

2. Ports
========

2.1 Port list
-------------

The following table lists the ports in the order of the module header. The clock
column gives the clock on whose rising edge a port is sampled or driven.

.. list-table::
   :header-rows: 1
   :widths: 18 6 7 10 59

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - none
     - core reset, active low, asynchronous (section 6)
   * - ``fft_valid``
     - in
     - 1
     - ``clk``
     - FFT beat valid
   * - ``fft_ready``
     - out
     - 1
     - ``clk``
     - FFT beat ready
   * - ``fft_data``
     - in
     - 128
     - ``clk``
     - one RE of four antennas, with I of antenna ``a`` at ``[32a+15:32a]`` and
       Q at ``[32a+31:32a+16]``, signed 16 bits each
   * - ``fft_first``
     - in
     - 1
     - ``clk``
     - the beat is the first RE of a slot's CORESET
   * - ``fft_slot``
     - in
     - 8
     - ``clk``
     - slot number ``n_s``, read only with ``fft_first``
   * - ``cand_valid``
     - in
     - 1
     - ``clk``
     - descriptor valid
   * - ``cand_ready``
     - out
     - 1
     - ``clk``
     - descriptor ready
   * - ``cand_data``
     - in
     - 17
     - ``clk``
     - descriptor: aggregation level ``al`` at ``[16:12]``, ``first_cce`` at
       ``[11:6]``, ``id`` at ``[5:0]``
   * - ``cand_last``
     - in
     - 1
     - ``clk``
     - the descriptor is the last of the slot's list
   * - ``llr_req_valid``
     - in
     - 1
     - ``clk``
     - LLR read request valid
   * - ``llr_req_ready``
     - out
     - 1
     - ``clk``
     - LLR read request ready
   * - ``llr_req_addr``
     - in
     - 9
     - ``clk``
     - LLR word address 0 to 511 (bit 8 selects the second buffer)
   * - ``llr_rsp_valid``
     - out
     - 1
     - ``clk``
     - response valid, exactly three cycles after the request is accepted
   * - ``llr_rsp_data``
     - out
     - 108
     - ``clk``
     - LLR word
   * - ``llr_release``
     - in
     - 1
     - ``clk``
     - one-cycle pulse when the decoder has finished with the LLRs
   * - ``llr_evt_valid``
     - out
     - 1
     - ``clk``
     - one-cycle pulse for each event, without back-pressure
   * - ``llr_evt_kind``
     - out
     - 2
     - ``clk``
     - 0 BUNDLE, 1 CANDIDATE, 2 SLOT
   * - ``llr_evt_id``
     - out
     - 8
     - ``clk``
     - descriptor id (CANDIDATE) or slot number (BUNDLE, SLOT)
   * - ``llr_evt_addr``
     - out
     - 9
     - ``clk``
     - first LLR word of an accepted candidate, else 0
   * - ``llr_evt_flags``
     - out
     - 4
     - ``clk``
     - bit 0 REJECTED, bit 1 NO_CONFIG, bit 2 ABORTED, bit 3 FALLBACK
   * - ``ring_clk``
     - in
     - 1
     -
     - ring clock, 100 MHz, unrelated to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - none
     - ring reset, active low, asynchronous (section 6)
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - incoming frame valid
   * - ``ring_in_data``
     - in
     - 48
     - ``ring_clk``
     - incoming frame
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - forwarded frame valid
   * - ``ring_out_data``
     - out
     - 48
     - ``ring_clk``
     - forwarded frame
   * - ``scan_en``
     - in
     - 1
     - both
     - scan shift enable, also the test enable of the clock gates
   * - ``scan_in``
     - in
     - 8
     - both
     - scan chain inputs, chains 0 to 6 on ``clk`` and chain 7 on ``ring_clk``
   * - ``scan_out``
     - out
     - 8
     - both
     - scan chain outputs

Every output is driven directly by a register.

2.2 Transfers
-------------

The FFT, descriptor and LLR request ports are valid and ready pairs. A transfer
takes place at a rising edge of ``clk`` at which both are high. The source holds
its data and valid until the transfer, and may raise valid at any time. The one
exception is a descriptor of a slot that has ended. Once the SLOT event of its slot
has been given (normal, ABORTED or NO_CONFIG), or a core reset has abandoned the
slot, the search-space unit lowers ``cand_valid`` without a transfer and drops the
rest of that slot's list. The block may lower ready in any cycle, so a source must
not rely on ready staying high. No ready is high while the logic behind it is in
reset.

The LLR response, the events and the ring output have no back-pressure. The ring
input has no ready, and the node takes every valid frame.

3. Slot sequence at the ports
=============================

3.1 Normal slot
---------------

A slot shows the following sequence at the ports.

1. While the core is idle and the LLRs of the previous slot are released,
   ``fft_ready`` is high. Beats without ``fft_first`` are accepted and discarded.
2. The beat with ``fft_first`` is accepted as RE 0 of the slot, and ``fft_slot`` is
   taken with it. ``fft_ready`` is low from the next cycle.
3. The core fetches the committed configuration from the ring node (section 4.3).
   If the set is usable (section 5.5), ``cand_ready`` rises and, once the DMRS
   sequences are prepared, ``fft_ready`` rises again at most 128 cycles after
   ``cand_ready``.
4. The remaining REs of the CORESET are accepted. After the last one,
   ``fft_ready`` stays low.
5. The block processes the slot and gives its events (section 3.5), ending with a
   SLOT event.
6. The decoder reads the LLR words and pulses ``llr_release``. ``fft_ready`` rises
   in the cycle after the pulse, and the next slot can start.

3.2 FFT stream
--------------

The CORESET has ``n_re = 12 * n_rb * n_sym`` REs, which arrive symbol by symbol.
Beat ``b`` (0 to ``n_re - 1``, beat 0 being the one with ``fft_first``) carries
symbol ``b / (12 n_rb)``, resource block ``(b mod 12 n_rb) / 12`` and subcarrier
``b mod 12`` of the CORESET. ``fft_first`` is high on beat 0 only. ``fft_slot`` is
read only on the beat with ``fft_first``, and its value is the slot number used for
the DMRS sequence and reported in the slot's events.

The stream may pause at any beat by lowering ``fft_valid``. A beat with
``fft_first`` that arrives while a slot is still being ingested is the special case
of section 5.4.

3.3 Candidate descriptors
-------------------------

``cand_ready`` is high from the valid capture of a slot's configuration until the
descriptor with ``cand_last`` has been accepted. It is low at every other time, in
reset, and while the events of two rejected descriptors wait for the event port.
Descriptors can be accepted in consecutive cycles. Every descriptor accepted in the
window belongs to that slot.

A descriptor with ``al = 0`` is a null descriptor. It gives no event and no
candidate, and its other fields are ignored. It serves to carry ``cand_last`` for
an empty list. Every slot whose configuration is usable must receive a list that
ends with ``cand_last``, because the slot does not end before the descriptor with
``cand_last`` has been accepted.

Every other descriptor is checked when it is accepted, against the conditions of
the following table in this order. The first condition that fails rejects it, with
a CANDIDATE event flagged REJECTED and no read or write. A descriptor that passes
is queued.

===== =======================================================================
Order Condition to be queued
===== =======================================================================
1     ``al`` is 1, 2, 4, 8 or 16
2     ``first_cce + al <= n_cce``, where ``n_cce = n_rb * n_sym / 6``
3     fewer than 36 descriptors of the slot have been queued
4     the CCE total of the queued descriptors, plus ``al``, is at most 56
===== =======================================================================

Candidate ``k`` of the queue gets the LLR words from ``base_k = 144 + 6 * S_k``,
where ``S_k`` is the sum of ``al`` over the candidates queued before it, so the
candidate region ends at word 479 at most. The queue is cleared at the SLOT
event, on an abort and in reset.

3.4 LLR read port
-----------------

The LLR address space has 512 words of 108 bits. Words 0 to 255 are in the first
buffer and 256 to 511 in the second. The regions are given in the following
table.

============ ===========================================================
Words        Contents
============ ===========================================================
0 to 143     main region: REG position ``t`` (0 to 5) of CCE ``j`` at word
             ``6j + t``
144 to 479   candidate region (wideband only): REG position ``t`` of CCE
             ``c`` of candidate ``k`` at word
             ``base_k + 6 * (c - first_cce) + t``
480 to 511   never written
============ ===========================================================

A word holds the 18 LLRs of one REG. LLR ``i`` occupies bits ``6i + 5`` to ``6i``,
where ``i = 2d`` is the I part and ``i = 2d + 1`` the Q part of data RE ``d``, and
the data REs are the subcarriers 0, 2, 3, 4, 6, 7, 8, 10 and 11 of the REG in that
order. A positive LLR means that the bit is more likely 0.

A request whose valid and ready are high in cycle ``n``, and which the edge that
ends cycle ``n`` takes, is answered in cycle ``n + 3``, with ``llr_rsp_valid`` high
for that one cycle and the word on ``llr_rsp_data``. Requests may be accepted in
consecutive cycles, and the responses then follow in the same order in consecutive
cycles. Any address can be read at any time outside reset. The buffers are not
cleared by either reset, so a word that the current slot has not yet written
returns what it held before.

3.5 Events
----------

Events leave on ``llr_evt_*``, at most one per cycle, each as a one-cycle pulse of
``llr_evt_valid``. The fields of each event are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 32 18 26 24

   * - Event
     - ``llr_evt_id``
     - ``llr_evt_addr``
     - ``llr_evt_flags``
   * - BUNDLE, main region written
     - slot number
     - 0
     - FALLBACK if any bundle of the pass fell back
   * - CANDIDATE, queued, wideband
     - descriptor id
     - ``base_k``
     - FALLBACK if the candidate's estimate fell back
   * - CANDIDATE, queued, narrowband
     - descriptor id
     - ``6 * first_cce``
     - 0
   * - CANDIDATE, rejected
     - descriptor id
     - 0
     - REJECTED
   * - SLOT, slot complete
     - slot number
     - 0
     - 0
   * - SLOT, configuration not usable
     - slot number
     - 0
     - NO_CONFIG
   * - SLOT, slot aborted
     - slot number
     - 0
     - ABORTED

The 6-bit descriptor id is given in bits 5 to 0 of ``llr_evt_id``, with bits 7 and
6 at 0.

The events of a complete slot come in the following order.

1. A REJECTED event follows each rejected descriptor within 8 cycles of the later
   of the descriptor's acceptance and the last processing event given before it.
   Its position among the other events of the slot is free.
2. The BUNDLE event follows the write of the last word of the main region.
3. With wideband granularity, the CANDIDATE events of the queued candidates follow
   in queue order, each after the write of the candidate's last word.
4. With narrowband granularity there is no candidate pass. Each queued descriptor
   gets its CANDIDATE event after the BUNDLE event. Those queued before the BUNDLE
   event follow it in queue order, and later ones follow within 16 cycles of the
   later of their acceptance and the event before them.
5. The SLOT event comes last, once ``cand_last`` has been accepted and every
   CANDIDATE event of the slot has been given.

A read request accepted in the cycle of an event, or later, returns the words that
the event announces.

3.6 LLR release
---------------

The block keeps a release flag, which reset sets. An ``llr_release`` pulse sets it
when no slot is in processing, and the start of processing clears it. Processing
runs from the cycle after the last RE of a slot is accepted to the slot's SLOT
event. ``fft_ready`` can be high in idle only while the flag is set, so a slot can
never overwrite LLR words that the decoder has not released.

A pulse in the cycle of a SLOT event or later releases the slot's LLRs, and
``fft_ready`` rises in the next cycle. A pulse while the flag is already set has no
effect. Slots that end with NO_CONFIG or ABORTED never start processing and leave
the flag as it was.

4. Register ring
================

4.1 Frames
----------

A frame is one 48-bit beat with the fields of the following table.

====== ======== =================================================
Bits   Field    Meaning
====== ======== =================================================
47:46  ``op``   0 NOP, 1 WRITE, 2 READ, 3 RESPONSE
45:40  ``hop``  hop count
39:32  ``addr`` register address
31:0   ``data`` write data, or read data in a RESPONSE
====== ======== =================================================

Every frame taken with ``ring_in_valid`` high leaves on ``ring_out_data`` in the
next ``ring_clk`` cycle with ``ring_out_valid`` high and ``hop`` decremented by one
(modulo 64). A frame that arrives with ``hop = 0`` is addressed to this node. A
WRITE then writes the register and is forwarded unchanged apart from the hop
count. A READ is forwarded as a RESPONSE with the register's value in ``data`` and
``addr`` kept. NOP and RESPONSE frames are never acted on. A frame with
``hop`` above 0 passes the node without effect, so the host addresses the first
node after it with ``hop = 0``, the second with ``hop = 1``, and so on.
``ring_out_valid`` is low in the cycle after a cycle without a valid input, and
``ring_out_data`` is then undefined.

4.2 Registers
-------------

The registers are listed in the following table. Bits that no field covers read
as 0 and ignore writes. Writes to STATUS or to an address that is not listed are
ignored, and reads of an unlisted address return 0. A field holds whatever is
written to it. The ranges in brackets are those that the core accepts when it
captures the set (section 5.5). ``rb_start`` and ``n_shift`` above 274 are not
checked and must not be committed, and the slot's LLRs are then undefined.

.. list-table::
   :header-rows: 1
   :widths: 8 14 62 16

   * - Addr
     - Name
     - Fields (bits)
     - Reset
   * - 0x00
     - CORESET
     - ``n_rb`` [5:0] (6 to 48, a multiple of 6), ``n_sym`` [9:8] (1 to 3),
       ``first_sym`` [15:12] (0 to 13), ``rb_start`` [24:16] (0 to 274)
     - 0
   * - 0x01
     - MAPPING
     - ``interleaved`` [0], bundle size ``L`` [3:1] (2, 3 or 6), ``R`` [6:4]
       (2, 3 or 6), ``wideband`` [8], ``n_shift`` [24:16] (0 to 274)
     - 0
   * - 0x02
     - NID
     - ``n_id`` [15:0]
     - 0
   * - 0x03
     - PHASE0
     - phase of source 0 [15:0], one turn = 2^16
     - 0
   * - 0x04
     - DELAY0
     - phase step per subcarrier of source 0 [15:0]
     - 0
   * - 0x05
     - DOPPLER0
     - phase step per symbol of source 0 [15:0]
     - 0
   * - 0x06
     - PHASE1
     - phase of source 1 [15:0]
     - 0
   * - 0x07
     - DELAY1
     - phase step per subcarrier of source 1 [15:0]
     - 0
   * - 0x08
     - DOPPLER1
     - phase step per symbol of source 1 [15:0]
     - 0
   * - 0x09
     - THR_DET
     - determinant threshold [15:0], unsigned Q0.16
     - 0
   * - 0x0A
     - THR_RES
     - residual threshold [15:0], unsigned Q0.16
     - 0
   * - 0x0B
     - THR_NOISE
     - noise floor [27:0], in the units of the noise estimate
     - 0
   * - 0x10
     - COMMIT
     - a write of any data commits the live registers, and a read returns 0
     - none
   * - 0x11
     - STATUS
     - read only: committed valid [0], commit pending [1], core busy [2],
       slot count [15:8]
     - 0

Registers 0x00 to 0x0B are the live registers. A write takes effect for the next
frame, and a READ returns the live value. The core never uses the live registers
directly. It uses the committed set, which only a commit changes and which cannot
be read back, apart from its valid bit in STATUS.

4.3 Commit and configuration transfer
-------------------------------------

A WRITE to COMMIT copies the live registers at once into a pending set and marks
the commit pending. The pending set moves to the committed set, and sets the
committed valid bit, in the first ``ring_clk`` cycle in which the configuration
transfer is idle. When no transfer is in progress this is the cycle of the COMMIT
write itself, so the commit takes effect at once. A second commit while one is
pending replaces the pending set. A live register written after a COMMIT frame
never reaches that commit's set, even while it is still pending.

The core fetches the committed set once per slot, two ``clk`` cycles after it
accepts the beat with ``fft_first``. It raises a request, which reaches the ring
node through a two-flop synchronizer. The ring node acknowledges, holding the
committed set still while it sees the request or its own acknowledge high. The core
captures the set when it sees the acknowledge, drops the request, and waits for the
acknowledge to fall before the slot goes on. The transfer takes five to eight
``ring_clk`` cycles. A commit that becomes pending during it is applied in the
first idle cycle after it, before any later request can be seen, so it always
reaches the next slot. Section 5.2 gives the slot that a commit reaches.

4.4 Status
----------

STATUS bits 1 and 0 show the ring node's own state. Bit 2 is high from the
acceptance of a slot's first beat to its SLOT event, and bits 15:8 count the SLOT
events since the last core reset, modulo 256. These two fields are a mirror of the
core's state. The core sends it to the ring node over a second handshake that
repeats without pause, so a STATUS read returns a core state that is at most 12
``ring_clk`` cycles (120 ns) old. The mirror reads 0 after a ring reset until its
first transfer, which completes within that time.

Each transfer is a four-phase handshake. The core loads its state into a holding
register and raises the request in the same ``clk`` cycle, and holds both until it
sees the acknowledge through its own two-flop synchronizer. The ring node takes the
request through a two-flop synchronizer and captures the state once per transfer,
at the first edge at which the synchronized request is high while its acknowledge
is still low. The following table gives the ring node's side of one transfer,
counted in rising ``ring_clk`` edges from the rise of the request. When the first
edge samples the request while it changes, each step comes one edge later.

==== ===========================================================================
Edge Ring node
==== ===========================================================================
1    The first synchronizer flop takes the request.
2    The synchronized request is high.
3    The mirror captures the core's state and the acknowledge rises. A STATUS
     READ frame taken at this edge still returns the previous state.
4    A STATUS READ frame taken at this edge or later returns the new state.
==== ===========================================================================

The acknowledge falls at the third edge after the request falls.

5. Special cases
================

5.1 Decoder read against an LLR write
-------------------------------------

The packer's LLR word writes take precedence over decoder reads, because the
processing has no back-pressure. ``llr_req_ready`` is low for one cycle ahead of
every word write, whichever buffer the word goes to, so no accepted request reaches
a buffer in the cycle of a write. The request waits and is accepted in a later
cycle. A read accepted before the write of a word returns the word's old contents,
and a read accepted in the cycle of the event that announces the word, or later,
returns the new contents. Between the two the order is free.

5.2 Commit against the configuration transfer
---------------------------------------------

A commit reaches the slot whose transfer is the first to start after the commit is
applied. A commit applied before the ring node sees the slot's request reaches that
slot, and one that the node takes after it is held pending and reaches the next
slot. Because the request passes a two-flop synchronizer, the outcome for a commit
near the request is given in the following table, counted in rising ``ring_clk``
edges at which the COMMIT frame is taken, from the rise of the request.

===================================== ==========================================
COMMIT frame taken at                 Reaches
===================================== ==========================================
the first or second edge or earlier   this slot
the third edge                        this slot or the next slot
the fourth edge or later              the next slot
===================================== ==========================================

In every case a slot receives exactly one committed set, never a mix of two. After
a core reset in mid-transfer the next request waits until the ring node's
acknowledge has fallen, and the table counts from that request.

5.3 Descriptors against the limits
----------------------------------

A descriptor is checked against the limits at the moment it is accepted, in the
order of section 3.3, and the count and CCE total include only queued
descriptors. A rejected descriptor therefore leaves room for later ones. After 36
queued descriptors every further one is rejected, but a descriptor that would
exceed 56 CCEs is rejected while a later, smaller one can still be queued. A
rejected descriptor with ``cand_last`` still ends the slot's list.

Descriptors are taken only while ``cand_ready`` is high. A slot that ends with
NO_CONFIG never opens the window, and an aborted slot closes it, so the source must
drop the rest of that slot's list when it sees the SLOT event. The next window
belongs to the next slot.

An abort discards the whole list of the aborted slot. This includes a descriptor
accepted in the cycle of the aborting beat or in the cycle after it, and a REJECTED
event that has not been given by then. The ABORTED SLOT event is the only answer to
those descriptors, and the bench accepts either outcome for a REJECTED event due
within two cycles of the aborting beat. When given, such a REJECTED event can
follow the ABORTED SLOT event by up to four cycles, and it precedes every event of
the next slot.

5.4 First beat inside a CORESET
-------------------------------

A beat with ``fft_first`` at beat 1 or later of a CORESET aborts that slot. A SLOT
event flagged ABORTED is given within 8 cycles of the aborting beat, with the
aborted slot's number, the candidate queue is cleared and the window closes. The
beat is taken as beat 0 of a new slot, with its own ``fft_slot``, and that slot's
configuration fetch starts at once. An aborted slot never starts processing and
leaves the release flag alone. Words that it wrote into the RE buffers are
overwritten by the new slot and are not visible at the ports.

5.5 Slot before the first commit
--------------------------------

The captured set is not usable when any of the following holds:

- its valid bit is 0 (after reset and before the first commit, or after a ring
  reset and before the next commit),
- ``n_rb`` is not one of 6, 12, 18, 24, 30, 36, 42 and 48,
- ``n_sym`` is 0, or ``first_sym + n_sym`` exceeds 14,
- the mapping is not interleaved and ``L`` is not 6,
- the mapping is interleaved and ``L`` is neither 6 nor the size allowed for the
  symbol count (2 for one or two symbols, 3 for three),
- the mapping is interleaved and ``R`` is not 2, 3 or 6,
- the mapping is interleaved and ``n_rb * n_sym`` is not a multiple of ``L * R``.

Such a slot ends with a SLOT event flagged NO_CONFIG, carrying its slot number, and
the core returns to idle. No LLR word is written, the candidate window does not
open and the release flag is left as it was. The flag was set when the slot
started, so ``fft_ready`` rises again, two cycles before the event appears at the
port. The remaining beats of the CORESET are then accepted and discarded as beats
without ``fft_first``.

5.6 Release during processing
-----------------------------

An ``llr_release`` pulse during processing is ignored, because the LLRs of the slot
being processed are not yet complete. The decoder must pulse again after the SLOT
event. A pulse in the cycle in which the last RE of a slot is accepted is likewise
without lasting effect, because processing starts in the next cycle and clears the
flag.

5.7 Events in one cycle
-----------------------

The event port gives one event per cycle and holds the others in order. Where a
REJECTED event and a processing event (BUNDLE, a queued CANDIDATE or SLOT) arise
in the same cycle, the processing event is given first. Otherwise the relative
order of REJECTED events and processing events is free, and a testbench must not
depend on it.

6. Resets
=========

6.1 Reset of each domain
------------------------

``rst_n`` and ``ring_rst_n`` are each taken through two flops in their own clock
domain and then act synchronously. A reset can be asserted and released at any
time, in either domain alone. The effect of each is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Reset
     - Effect
   * - ``rst_n``
     - The slot in progress is abandoned and no event is given. ``fft_ready``,
       ``cand_ready``, ``llr_req_ready``, ``llr_rsp_valid`` and ``llr_evt_valid``
       are low, and a response or event still in flight is lost. The descriptor
       queue is cleared and the release flag is set. The STATUS mirror keeps its last
       value during the reset and reads busy 0 and slot count 0 within 120 ns after
       the reset ends. The ring keeps forwarding, and the
       live, pending and committed sets are kept. A configuration transfer in
       progress is dropped on the core side, and the ring node returns to idle
       when it sees the request fall. After the reset the core raises no new
       request for 48 ``clk`` cycles (more than four ``ring_clk`` cycles), on
       either handshake, so that the ring node never acknowledges a request that
       the reset has ended and never captures a status word while it changes.
   * - ``ring_rst_n``
     - Forwarding stops (``ring_out_valid`` low) and incoming frames are lost. The
       live, pending and committed sets, the valid bit and the STATUS mirror are
       cleared. A status request that the core raised before or during the ring
       reset is acknowledged without a capture, so the mirror's first transfer
       after the reset carries a core state loaded after it. A slot that has
       captured its set finishes on it. A slot whose
       transfer has not yet captured the set waits, with ``fft_ready`` low, until
       the ring reset ends, and then takes the cleared set and ends with
       NO_CONFIG. Every slot after that ends with NO_CONFIG until the host commits
       again.

6.2 First cycles after a reset
------------------------------

The first rising edge of a clock at which the logic of its domain is out of reset
is the third edge after the reset input rises, or the fourth when the first edge
samples the input while it changes. At that edge the registered outputs leave
their reset values. In the cycles before it every ready output is low, so an FFT
beat, a descriptor or an LLR request offered in the first cycle after ``rst_n``
rises is held by its source and accepted once ready is high. ``fft_ready`` and
``llr_req_ready`` rise together, in the cycle after that edge, and ``cand_ready``
stays low until the next valid capture. When ``rst_n`` falls, the logic enters
reset at the third or fourth ``clk`` edge in the same way, and every transfer
accepted before that edge is abandoned with the slot.

The ring input has no ready. A frame taken at the first or second ``ring_clk`` edge
after ``ring_rst_n`` rises is lost, one at the third edge is either lost or handled
whole, and frames from the fourth edge on are forwarded and acted on. The same
count applies when ``ring_rst_n`` falls, with handled and lost exchanged. The host
should therefore leave three ``ring_clk`` cycles without frames after each edge of
``ring_rst_n``.

7. Test ports
=============

``scan_en`` enables scan shift and also opens every clock gate, and must be low in
functional operation. In shift both clocks run at 100 MHz. The eight chains are
stitched after placement, chains 0 to 6 on ``clk`` and chain 7 on ``ring_clk``, and
none crosses a clock domain. In the RTL ``scan_in`` is not read and ``scan_out`` is
tied low, so an RTL testbench holds ``scan_en`` and ``scan_in`` low and ignores
``scan_out``.

8. Verification at the ports
============================

A testbench checks each slot as follows.

1. Every expected event arrives. REJECTED events may arrive in any position, and
   the others in the order of section 3.5.
2. No other event arrives.
3. After the SLOT event, reading every expected LLR word through the LLR port
   returns exactly the expected word, three cycles after each accepted request.
4. The testbench then pulses ``llr_release``.

The expected words and events come from the reference model for the configuration
that the slot receives. Where this datasheet leaves the outcome free, the model
gives both results and the testbench accepts either. This applies to a commit taken
at the third ``ring_clk`` edge after the request rises (section 5.2), and to a ring
reset that takes effect within a few ``ring_clk`` cycles of the slot's request,
where the slot either runs on the set that it captured or ends with NO_CONFIG.
