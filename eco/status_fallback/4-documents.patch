STATUS FALLBACK bit, documents

STATUS bit 3 becomes FALLBACK, part of the core's status mirror. The interface
datasheet gives when the core's flag is set and cleared, what the bit reads in
each case of slot end and reset, and the testbench's STATUS check after each
SLOT event. The specification's crossing section names the new field.

diff --git a/doc/interface.rst b/doc/interface.rst
index 8359c6d..26a4de6 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -507,7 +507,7 @@ checked and must not be committed, and the slot's LLRs are then undefined.
    * - 0x11
      - STATUS
      - read only: committed valid [0], commit pending [1], core busy [2],
-       slot count [15:8]
+       FALLBACK [3], slot count [15:8]
      - 0
 
 Registers 0x00 to 0x0B are the live registers. A write takes effect for the next
@@ -541,11 +541,61 @@ reaches the next slot. Section 5.2 gives the slot that a commit reaches.
 
 STATUS bits 1 and 0 show the ring node's own state. Bit 2 is high from the
 acceptance of a slot's first beat to its SLOT event, and bits 15:8 count the SLOT
-events since the last core reset, modulo 256. These two fields are a mirror of the
-core's state. The core sends it to the ring node over a second handshake that
-repeats without pause, so a STATUS read returns a core state that is at most 12
-``ring_clk`` cycles (120 ns) old. The mirror reads 0 after a ring reset until its
-first transfer, which completes within that time.
+events since the last core reset, modulo 256. Bit 3 (FALLBACK) tells firmware
+whether the estimate of the current or last slot fell back to the composite
+source, which it otherwise sees only through the decoder. Bits 2, 3 and 15:8 are a
+mirror of the core's state. The core sends it to the ring node over a second
+handshake that repeats without pause, so a STATUS read returns a core state that
+is at most 12 ``ring_clk`` cycles (120 ns) old. The mirror reads 0 after a ring
+reset until its first transfer, which completes within that time.
+
+The core's FALLBACK flag is set in the ``clk`` cycle after a BUNDLE or CANDIDATE
+event with the FALLBACK flag is given at the event port. It is cleared in the cycle
+after a slot's first beat is accepted, which is the cycle in which bit 2 rises (with
+an aborting beat, bit 2 stays high). A core reset clears it, and a ring reset does
+not touch it. The flag cannot be set and cleared in one cycle, because every
+BUNDLE and CANDIDATE event of a slot is given before its SLOT event and the next
+slot's first beat is accepted only after that. Once the mirror has carried the
+core's state, STATUS bit 3 reads as the following table gives.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 44 56
+
+   * - Case
+     - STATUS bit 3
+   * - After the SLOT event of a processed slot, until the next slot's first
+       beat
+     - 1 when any BUNDLE or CANDIDATE event of the slot carried FALLBACK,
+       otherwise 0
+   * - Inside a processed slot
+     - 0 from the acceptance of the first beat, and 1 from the first BUNDLE or
+       CANDIDATE event with FALLBACK
+   * - After the SLOT event of a NO_CONFIG slot
+     - 0, because the slot gives no BUNDLE or CANDIDATE event
+   * - After the SLOT event of an aborted slot
+     - 0, because the aborting beat clears the flag as the next slot's first
+       beat, and an aborted slot gives no event with FALLBACK
+   * - During a core reset alone, from ``rst_n`` falling
+     - the mirror's last value, a core state from before the reset
+   * - After a core reset alone in mid-slot
+     - 0 within 120 ns of the end of the reset
+   * - After a ring reset alone
+     - 0 until the mirror's first transfer after the reset, then the core's
+       flag, which the ring reset has kept
+   * - A STATUS READ frame in the first ``ring_clk`` cycle after a core reset
+       ends
+     - the mirror's value from before the reset, because the first transfer
+       after the reset captures at the third ``ring_clk`` edge after the
+       request rises at the earliest
+   * - A STATUS READ frame in the first ``ring_clk`` cycle after a ring reset
+       ends
+     - 0, because the mirror captures no earlier than the edge that takes the
+       frame, and the frame reads the value from before that edge
+
+A reset ends at the first edge of its domain at which the logic is out of reset
+(section 6.2). Bits 2 and 15:8 follow the same rules for the resets and the first
+cycles after them.
 
 Each transfer is a four-phase handshake. The core loads its state into a holding
 register and raises the request in the same ``clk`` cycle, and holds both until it
@@ -699,8 +749,8 @@ time, in either domain alone. The effect of each is given in the following table
        ``cand_ready``, ``llr_req_ready``, ``llr_rsp_valid`` and ``llr_evt_valid``
        are low, and a response or event still in flight is lost. The descriptor
        queue is cleared and the release flag is set. The STATUS mirror keeps its last
-       value during the reset and reads busy 0 and slot count 0 within 120 ns after
-       the reset ends. The ring keeps forwarding, and the
+       value during the reset and reads busy 0, FALLBACK 0 and slot count 0 within
+       120 ns after the reset ends. The ring keeps forwarding, and the
        live, pending and committed sets are kept. A configuration transfer in
        progress is dropped on the core side, and the ring node returns to idle
        when it sees the request fall. After the reset the core raises no new
@@ -756,7 +806,9 @@ A testbench checks each slot as follows.
 2. No other event arrives.
 3. After the SLOT event, reading every expected LLR word through the LLR port
    returns exactly the expected word, three cycles after each accepted request.
-4. The testbench then pulses ``llr_release``.
+4. A STATUS read more than 120 ns after the SLOT event returns bit 2 low and
+   bit 3 as the model gives for the slot (section 4.4).
+5. The testbench then pulses ``llr_release``.
 
 The expected words and events come from the reference model for the configuration
 that the slot receives. Where this datasheet leaves the outcome free, the model
diff --git a/doc/specification.rst b/doc/specification.rst
index e17f81a..16bad0a 100644
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -507,8 +507,8 @@ a four-phase request or acknowledge, with the data held stable from request to
 acknowledge and sampled only when the synchronized handshake says so. There are two
 handshakes. The configuration transfer carries the committed set from the ring node
 to the core at each slot start. The status mirror repeatedly carries the core's busy
-bit and slot count to the ring node's STATUS register (its age is given in the
-interface datasheet). A commit that arrives while the core's request is
+bit, FALLBACK flag and slot count to the ring node's STATUS register (its age is
+given in the interface datasheet). A commit that arrives while the core's request is
 high is copied at once into a pending set and moved to the committed set only when
 the handshake has returned to idle, so the set never changes under a transfer and
 never mixes two commits.
