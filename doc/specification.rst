=========================================
Blencathra-TXR Specification
=========================================

1 Design
========

Blencathra-TXR is the transmit translation-miss replay engine of a 400G
SmartNIC. When the address translation of a transmit descriptor misses, the
descriptor fetcher sends a miss log entry and drops the descriptor. The engine
stores a 32-bit replay token in the ring of that queue, and every later
descriptor of the queue is logged behind it. When the translation completes,
the queue becomes ready and its tokens leave as refetch requests in their
original order, so the fetcher re-reads descriptors and data.

The engine serves 1,024 queues in eight identical slices of ``QUEUES`` = 128
queues. It is built in ASAP7 at 1.0 GHz with two levels of hierarchy, both
signed off separately.

The levels are listed in the following table.

=========== ============ ======== ==========================================================
Level       Module       Copies   Contents
=========== ============ ======== ==========================================================
Slice       txr_slice    8        log FIFO, queue state, fill matcher, epoch filter,
                                  refetch sequencer, ring memory (four macros), output FIFO
Top         txr_top      1        reset synchronizers, clock divider, miss port and
                                  distributor, broadcast spine, refetch merger, CSR block
=========== ============ ======== ==========================================================

Ports and registers as seen from outside are specified in the interface
document (Blencathra-TXR Interface). This document specifies the internal
pipeline exactly enough that the reference model predicts every output in every
cycle.

1.1 Conventions
---------------

Cycle c is the core_clk period that begins at rising edge c. A register "holds
X in cycle c" when its output is X during that period. A value computed in
cycle c is loaded at the end of cycle c and held in cycle c+1. A pin handshake
(valid and ready both high) in cycle c transfers at the edge that ends cycle c.
A data output (``out_data``, ``refetchN_data``, ``axil_rdata``) keeps its last
value while its valid is low, and is zero after reset.

1.2 Parameters
--------------

The parameters are fixed in the package ``txr_pkg`` and listed in the
following table.

================== ======= ======================================================
Name               Value   Meaning
================== ======= ======================================================
QUEUES             128     queues per slice (96 to 128 allowed, macros stay 128)
RING_SLOTS         8       tokens per queue
LOG_CREDITS        6       log FIFO entries per slice, and the top's credits
OUT_DEPTH          4       slice output FIFO entries
OUT_CREDITS        7       merger buffer entries per slice, and the slice's credits
REFETCH_CREDITS    8       credits per refetch channel (equal to the fetcher buffer)
GUARD_LIMIT        5       guard value that forces retranslation
HISTORY            4       invalidation history registers at the merger
SCAN_CHAINS        4       scan chains per slice (8 at the top)
================== ======= ======================================================

2 Fields
========

Every bit of every word has a use. Bit positions are MSB first.

==================== ===== ================================================================
Word                 Bits  Layout
==================== ===== ================================================================
miss_data            40    queue[9:0], tag[11:0], index[15:0], eop, wait
ring token           32    index[15:0], tag[11:0], epoch[2:0], eop
log entry (slice)    38    queue[6:0], tag[11:0], index[15:0], eop, wait, marked
out entry (slice)    37    queue[6:0], index[15:0], tag[11:0], eop, retranslate
refetchN_data        40    queue[9:0], index[15:0], tag[11:0], eop, retranslate
inspect state        23    count[3:0], waiting, epoch[2:0], guard[2:0], wait_tag[11:0]
==================== ===== ================================================================

The queue index selects slice queue[9:7] and local queue queue[6:0]. A local
queue at or above ``QUEUES`` is unmapped. With ``QUEUES`` = 128 no queue is
unmapped.

3 Queue state
=============

Each queue of a slice holds the following state in flip-flops.

================ ====== ==============================================================
Field            Bits   Meaning
================ ====== ==============================================================
head             3      ring slot of the oldest token
tail             3      ring slot of the next token to be written
count            4      tokens in the ring, 0 to 8
waiting          1      the queue waits for its tag
wait_tag         12     tag recorded by the entry that found the queue empty
epoch            3      invalidations of the queue, modulo 8
guard            3      invalidations since the queue last held no token, 0 to 5
ready            1      registered: count is nonzero and the queue is not waiting
mask             1      round-robin priority (one bit per queue, see section 5)
================ ====== ==============================================================

Token slot s of local queue q lies in macro s/2, word q, half s mod 2 (bits
63:32 for odd s). A queue is ready when its count is nonzero and it is not
waiting.

After reset every field is zero.

4 Pipeline
==========

4.1 Register list
-----------------

The following table lists the registers on the path of a completion that
finds a waiting queue and leads to a refetch with no contention. The
completion is on the ``cpl_`` pins in cycle 0.

===== ============================================= =========================== =======
Cycle Register                                      Place                       Stage
===== ============================================= =========================== =======
1     cpl_q, port register                          top, west edge              1
2     broadcast stage A                             top, spine centre           2
3     broadcast stage B (drives the slice pins)     top, beside each slice      3
4     fill register, tag match                      slice input                 4
5     ready register, pick                          slice, pick cluster         5
6     grant register, head select, macro address    slice                       6
7     macro output (read at the end of cycle 6)     macro                       7
8     read register (64 bits), epoch filter         slice                       8
9     slice output register (drives the slice pins) slice                       9
10    return register                               top, beside each slice      10
11    merger buffer, arbitration, credit check      top, south centre           11
12    refetch output register                       top, south edge             12
===== ============================================= =========================== =======

The refetch is valid on the pins in cycle 12, so the uncontended latency from
completion to refetch is 12 cycles, against a limit of 14. The two cycles of
reserve are kept for the spine, which may need a third broadcast stage if the
northeast slices cannot be reached in two.

4.2 Inbound spine
-----------------

Misses, completions, invalidations and release commands take the same number of
stages from the top to a slice, so that they never pass one another in the
spine. A value that leaves the top's miss port or is held in ``cpl_q``,
``inv_q`` or ``release_q`` in cycle n is in the slice's input register in cycle
n+3.

Only the addressed slice sees a miss, an invalidation or a release as valid.
Completions go to every slice.

4.3 Miss port and distributor
-----------------------------

The miss port holds up to two accepted entries (head and second). An entry is
accepted in cycle c when ``miss_valid`` and ``miss_ready`` are high, and is
held from cycle c+1.

In every cycle:

1. Each held entry is compared with ``cpl_q``. A match of the tag clears the
   entry's wait bit. Each held entry is compared with ``inv_q``. A match of the
   10-bit queue sets the entry's marked bit. The comparison also applies to the
   head entry as it leaves.
2. The head entry leaves if it is unmapped (it is dropped and counted) or if
   the log credit counter of its slice is nonzero (the counter is decremented,
   and the entry is in the slice's log FIFO three cycles later).
3. ``miss_ready`` for the next cycle is high when at most one entry is held
   after this cycle and the core reset is not asserted in the next cycle.

So a completion that is on the pins in cycle c acts on every miss accepted in
cycle c or earlier, and an invalidation accepted in cycle a marks every miss
accepted in cycle a or earlier.

Each slice has a log credit counter that starts at ``LOG_CREDITS``. The slice
raises ``log_credit`` in the cycle after an entry leaves its log FIFO. The top
holds that pulse for one cycle in a return register and increments the counter
at the end of that cycle. The round trip is six cycles (leave in n, FIFO in
n+3, logged at the end of n+3, credit pulse n+4, return register n+5, counter
usable in n+6), so six credits keep one slice logging at one entry per cycle.

4.4 Slice log stage
-------------------

Entries from the ``log_`` pins are written into the log FIFO in arrival order.
In every cycle the slice does the following with its fill register (a
completion tag), its invalidation register and its release register, which
hold what the top sent three cycles before:

1. Every log FIFO entry (including the head) whose tag equals the fill tag has
   its wait bit cleared. Every entry whose queue equals the invalidation's
   local queue has its marked bit set.
2. The head entry E of queue q is logged unless ``count[q]`` is 8. If it is 8,
   the log stage stalls, E stays, and ``overflow`` is high in the next cycle.
3. Logging writes the token {index, tag, epoch[q], eop} to slot ``tail[q]``
   (macro tail/2, word q, with the write mask selecting the half), increments
   ``tail[q]`` and counts the token. If ``count[q]`` is 0 the entry records its
   tag in ``wait_tag[q]`` and sets ``waiting[q]`` to its wait bit after step 1
   (a fill of the same cycle already cleared it). An entry to a nonempty queue
   leaves ``waiting`` and ``wait_tag`` unchanged.
4. A logged entry whose marked bit is set (after step 1) sets ``guard[q]`` to
   ``GUARD_LIMIT``.

The token's epoch is the queue's epoch before this cycle's invalidation, so a
token logged in the same cycle as an invalidation of its queue is retranslated.

4.5 Queue state update
----------------------

For each queue q, with ``wr`` = 1 when the log stage writes q, ``gr`` = 1 when
the pick grants q, ``fill`` = 1 when the fill tag is valid and equals
``wait_tag[q]``, ``rel`` = 1 when a release names q, and ``inv`` = 1 when an
invalidation names q:

* count' = count + wr − gr.
* waiting' = 0 if ``rel``. Otherwise, if ``wr`` and count = 0, the entry's
  wait bit after step 1 of section 4.4. Otherwise waiting and not ``fill``.
* epoch' = epoch + inv (modulo 8).
* guard' = ``GUARD_LIMIT`` if ``wr`` with a marked entry. Otherwise, if count =
  0, guard' = inv when ``wr`` and 0 when not. Otherwise guard' = min(guard +
  inv, ``GUARD_LIMIT``).
* ready' = (count' ≠ 0) and not waiting'.
* head' = head + 1 when the grant register (section 4.7) selects q.
* tail' = tail + wr.

Note that the guard is cleared one cycle after the count reaches zero, so the
head select of the last token still sees it.

4.6 Pick
--------

The pick is a round-robin arbiter over the 128 ready bits. The request vector
is ready[q] and ``room``, where ``room`` is a register (section 4.9). The
priority is a thermometer mask with mask[q] = 1 for every q above the last
granted queue.

1. If any request has its mask bit set, the lowest such queue is granted.
   Otherwise, if any request is set, the lowest requesting queue is granted.
2. After a grant of queue g, mask[q] = 1 exactly for q > g. Without a grant the
   mask is unchanged. After reset the mask is all zeros, so the lowest ready
   queue goes first.
3. The grant updates count, ready and mask in the same cycle (section 4.5), so
   a queue granted in cycle n is seen with its new state in cycle n+1. A
   queue with one token is never granted twice for it.

The arbiter is the round-robin arbiter of the Router Microarchitecture
lecture notes (Interconnection Networks for High Performance Systems, section
"Round Robin Arbiter"), built as a parallel prefix so that 128 requests settle
in one cycle. A matrix arbiter would hold 128 x 127 state bits for the same
fairness, so it was not used.

The pick has a grant-hold input ``hold``. When ``hold`` is high the request
vector is the previous grant alone (still qualified by ``room``) and the mask is
unchanged. ``hold`` is a register loaded with the hold condition and a hold
enable. The hold condition is the pairable bit of the granted queue, selected
by the arbiter in parallel with the grant: a queue is pairable when its next
head slot (head, plus one when the grant register holds it) is even and its
count is at least two, and the previous cycle was not itself held. The count
is the one held in the cycle of the pick, before that cycle's log and grant.
"Not itself held" means that ``hold`` is low in the cycle of the pick. The hold
enable is a register that resets to zero and is never set in the base
revision (its next value is its own value). The ECO revision sets it, so that
the second token of a ring word is taken from the word already read (section
13).

4.7 Read pipeline
-----------------

==== ====================== ================================================================
n    pick                   grant of queue q registered at the end of n
n+1  head select            slot = head[q], forced = (guard[q] = GUARD_LIMIT), macro slot/2
                            reads word q unless the grant was held, read info registered
n+2  macro read             the word that the macro read at the edge ending n+1 is loaded
                            into the read register, unless the grant was held (the register
                            keeps its word)
n+3  epoch filter           token = half (slot mod 2) of the read register
==== ====================== ================================================================

In the filter stage the token leaves with retranslate = 1 when it is forced,
when its epoch differs from ``epoch[q]``, or when the invalidation register
names q in the same cycle.

A token written in cycle w is in the word read at the end of cycle r only if
w < r. Because a queue is granted only with its count already updated, a token
is never read in the cycle in which it is written.

4.8 Invalidation rule
---------------------

An invalidation accepted in cycle a marks every token of its queue that was
logged in cycle a or earlier and leaves the engine after cycle a+K, with K = 1.
Tokens that leave on the refetch pins in cycles a and a+1 are not marked. The
rule is met at each place a token can be:

================================= =====================================================
Place of the token                Comparison
================================= =====================================================
miss port                         ``inv_q`` each cycle (section 4.3)
spine stages A and B              none needed: misses and invalidations move in step
log FIFO and log stage            slice invalidation register each cycle (section 4.4)
ring and read pipeline            epoch and guard at the filter (section 4.7)
filter stage                      slice invalidation register in the same cycle
output FIFO                       slice invalidation register each cycle
slice output and return register  merger history at the buffer write
merger buffer                     ``inv_q`` each cycle, and at the pop
================================= =====================================================

The guard keeps the 3-bit epoch from aliasing. The guard read at head select
counts every invalidation of the queue from the token's write up to the pick.
Between the head select and the filter at most two more invalidations move
the epoch (in cycles n+1 and n+2), and one in cycle n+3 is caught by the
filter's own compare. A guard below ``GUARD_LIMIT`` = 5 is at most 4, so a
token that is not forced is at most six invalidations behind at the filter and
its epoch cannot wrap back to the queue's. The largest safe limit is 6, so 5
keeps one invalidation of margin. The pipeline model confirms both figures:
a limit of 6 passes and 7 fails.

The merger compares a token as it is written into its buffer with ``inv_q``
and the ``HISTORY`` = 4 previous values of ``inv_q``. A token held in the
slice output register in cycle t was compared in the slice with the
invalidations that ``inv_q`` held up to cycle t−4, and enters the buffer at the
end of cycle t+1, so ``inv_q`` of cycles t−3 to t+1 are exactly the five values
compared.

4.9 Output FIFO, room flag and slice credits
--------------------------------------------

The filter stage's token enters the output FIFO (``OUT_DEPTH`` entries) unless
the FIFO is empty and the output register is loaded from the filter in the same
cycle (bypass).

The output register is loaded at the end of cycle t with the FIFO head (or the
filter's token when the FIFO is empty) when the slice credit counter is
nonzero, and the counter is decremented. ``out_valid`` is high for exactly one
cycle per token. Every FIFO entry has its retranslate bit set when the slice
invalidation register names its queue, including the head as it moves to the
output register.

The credits follow the credit-based flow control of the same lecture notes
(sections "Credit Timeline" and "Backpressure and Buffer Sizing"): a buffer
needs as many entries as cycles in the credit round trip to run at full rate.

The slice credit counter starts at ``OUT_CREDITS``. It is incremented at the
end of the cycle after ``out_credit`` is high. The top returns one credit for
each token that leaves the slice's merger buffer. The round trip is seven
cycles (output register loaded at the end of L, return register L+2, buffer
L+3, popped at the end of L+3, credit register L+4, spine register L+5, slice
input register L+6, counter usable in L+7), so seven credits let one slice fill
its channel.

The room flag for cycle t+1 is high when the FIFO occupancy in cycle t+1 plus
the tokens picked and not yet filtered in cycle t+1 (valid grant register, read
info and read register) is at most ``OUT_DEPTH`` − 1. A slice therefore never
has more tokens in its FIFO and read pipeline than the FIFO holds, and no token
is dropped. With the FIFO empty and three tokens in the read pipeline the flag
stays high, so one slice alone picks every cycle.

4.10 Merger and refetch channels
--------------------------------

Each slice's return register holds the slice's ``out_`` entry one cycle after
the slice drives it, and writes it into the slice's merger buffer at the end of
that cycle. An entry is visible in the buffer from the next cycle.

Channel 0 serves slices 0 to 3 (north row) and channel 1 slices 4 to 7 (south
row). In each cycle in which a channel's credit counter is nonzero and one of
its four buffers holds an entry, the merger pops the first nonempty buffer in
round-robin order after the last popped one (after reset, slice order 0, 1, 2,
3 within the row), loads the refetch output register with the entry and
decrements the counter. The retranslate bit of the popped entry is also set
when ``inv_q`` names its queue in that cycle. ``refetchN_valid`` is high for
one cycle per refetch.

The channel credit counter starts at ``REFETCH_CREDITS``. A credit on the pins
in cycle c is held in the credit port register in cycle c+1 and increments the
counter at the end of c+1. The counter never exceeds ``REFETCH_CREDITS``
(assertion). Credits on the pins while the core reset is asserted are ignored.
The metal revision drops a credit that finds the counter full (section 15).

A pop in cycle r sends one credit back to the slice: credit register r+1,
spine register r+2, slice ``out_credit`` pin r+2.

5 Reset, clocks and modes
=========================

5.1 Core reset
--------------

``core_rst_n`` passes a two-stage synchronizer and two pipeline registers. The
internal core reset is asserted in cycle c when ``core_rst_n`` was low at
rising edge c−3 (the first synchronizer stage samples it at edge c−3, and the
last pipeline register holds it in cycle c). Every register of the design,
slices included, takes its reset value at the end of each cycle in which the
internal reset is asserted. ``miss_ready`` and ``inv_ready`` are low in every
such cycle, no refetch is valid, and credits on the pins are ignored.

``miss_ready``, ``inv_ready`` and ``refetchN_valid`` are loaded with the
reset of the next cycle, so they are low in the first reset cycle and
``miss_ready`` and ``inv_ready`` are high in the first cycle after it. A pop of
the merger in the cycle before the reset still loads the refetch data register.

``core_rst_n`` is asynchronous. The testbench changes it at the falling edge of
``core_clk`` so that the sampling edge is known.

5.2 Clock divider and csr_clk
-----------------------------

The divider register ``div`` is 0 in cycle c+1 when the core reset was asserted
in cycle c−1 (the divider is held two cycles after the reset), and otherwise
toggles every cycle. ``csr_clk`` rises at the end of every cycle in which
``div`` is 1, because the clock gate passes the core_clk edge that ends that
cycle. ``csr_phase`` is high in cycle c when ``div`` is 1 in cycle c and the
CSR block is not in reset in cycle c.

Because the divider stops two cycles after the core reset asserts, at least
one ``csr_clk`` edge occurs while the CSR block is in reset, so every CSR
register sees a clocked reset.

5.3 CSR block reset
-------------------

``csr_rst_n`` passes its own synchronizer and pipeline with the same timing as
the core reset. The CSR block is in reset in cycle c when the CSR reset is
asserted in cycle c, or the core reset was asserted in any of cycles c−6 to c.
That covers the two ``csr_clk`` edges after the divider restarts. If d is
the first cycle without core reset, ``div`` is 1 in cycles d+2 and d+4, both
edges reset the CSR block, and the first working edge ends cycle d+6.

A CSR register takes its reset value at a ``csr_clk`` edge that ends a cycle
in which the CSR block is in reset. The AXI4-Lite outputs ``axil_awready``,
``axil_wready``, ``axil_arready``, ``axil_bvalid`` and ``axil_rvalid`` are also
cleared at a ``csr_clk`` edge when the CSR block will be in reset in the cycle
that ends the next ``csr_clk`` period (two cycles later), so they are low in
every ``csr_clk`` period that ends in a reset edge. Their reset value is 0,
so ``axil_awready``, ``axil_wready`` and ``axil_arready`` rise at the first
working edge and the first transfer can complete at the edge after it. A CSR
reset alone leaves ``csr_clk`` running and the datapath working.

The CSR registers (``INSPECT_QUEUE``, the read data and the AXI4-Lite state)
are reset by the CSR block reset. The counters and ``STATUS`` flags are core
registers and are reset by the core reset only.

5.4 Modes
---------

In the ``func`` mode ``scan_mode`` and ``scan_en`` are 0. In the ``shift``
mode both are 1 and core_clk runs at 100 MHz. ``scan_mode`` holds both
internal resets inactive (it bypasses the synchronizers) and holds the
``csr_clk`` gate open, so CSR registers shift on core_clk. Every clock gate's
test enable is ``scan_en``.

6 CSR block timing
==================

The CSR block runs on ``csr_clk``. Its AXI4-Lite slave handles one write and
one read at a time.

* A write address is captured at a ``csr_clk`` edge when ``axil_awvalid`` and
  ``axil_awready`` are high, and ``axil_awready`` falls. Write data is captured
  alike with ``axil_wvalid`` and ``axil_wready``.
* At the first edge at which both address and data were already held, the
  register is written and ``axil_bvalid`` rises (``axil_bresp`` = OKAY).
* At an edge with ``axil_bvalid`` and ``axil_bready`` high, ``axil_bvalid``
  falls and ``axil_awready`` and ``axil_wready`` rise.
* After every working edge ``axil_awready`` is high when no write address is
  held and no write response is pending, ``axil_wready`` likewise for write
  data, and ``axil_arready`` when no read address is held and no read data is
  pending. They are therefore high after the first working edge.
* A read address is captured when ``axil_arvalid`` and ``axil_arready`` are
  high, and ``axil_arready`` falls. At the next edge ``axil_rdata`` is loaded
  with the register's value and ``axil_rvalid`` rises (``axil_rresp`` = OKAY).
  At an edge with ``axil_rvalid`` and ``axil_rready`` high, ``axil_rvalid``
  falls and ``axil_arready`` rises.

The full 12-bit address is decoded, so an unaligned address is unused.

A core-domain value read at the ``csr_clk`` edge that ends cycle c is the value
held in cycle c. The counters change at the end of the cycle of their event:
``MISS_COUNT`` at the end of a handshake cycle, ``REFETCH_COUNT`` and
``RETRANSLATE_COUNT`` at the end of each cycle in which a ``refetchN_valid`` is
high, and ``UNMAPPED_COUNT`` and ``STATUS.unmapped`` at the end of the cycle in
which the entry is dropped. A slice's ``overflow`` pin high in cycle t is held
in a return register in cycle t+1 and sets ``STATUS.overflow`` at the end of
t+1.

A read of ``INSPECT_STATE`` at the edge that ends cycle c returns the
``inspect_state`` register of one slice as it stood in cycle c−1, with no
further register in the top, and that register shows the queue that
``INSPECT_QUEUE`` held in cycle c−2. Both parts of the queue number follow
that one value: its local queue reaches the slices through a ``core_clk``
register beside each slice's pins, and its slice number selects the slice
through a ``csr_clk`` register of the CSR block, which loads it at every
edge. So a read whose data is loaded at the edge that writes
``INSPECT_QUEUE``, or at the next ``csr_clk`` edge, returns the state of the
queue named before the write, and a read loaded at a later edge the state of
the queue that the write named; a read never shows another queue.

CONTROL, the ``STATUS`` clear and RELEASE act exactly once, at the end of
cycle c+1, for a write at the edge that ends cycle c. A command written at the edge that ends cycle c acts in the
core domain at the end of cycle c+1. A release written at that edge is held in
``release_q`` in cycle c+2 and reaches the slice as in section 4.2.

7 Sender rules
==============

The interface puts these rules on the fetcher. The engine does not check them,
except that an entry to a full queue stalls the miss path and sets the overflow
flag instead of losing a token.

1. At most eight tokens of a queue are outstanding (accepted on the miss port
   and not yet seen on a refetch channel).
2. A completion for a tag is presented only in a cycle after the miss that
   carries it was accepted.
3. Refetch acceptance and credit return never depend on ``miss_ready``.
4. When a refetched descriptor misses translation again, the fetcher holds it
   and every later descriptor of that queue, including those fetched during
   the hold, until the queue's earlier tokens have all been refetched, then
   logs them in descriptor order. A relogged descriptor that misses again is
   held the same way. Without this rule a relogged descriptor would be
   appended behind younger ones.

8 Verification figures
======================

The testbenches print these figures, which the sign-off limits bound (the
sign-off command names them ``bench_refetch_rate_milli``,
``bench_max_cpl_latency_cycles``, ``bench_log_rate_milli`` and
``bench_replay_rate_milli``).

========================= ========= =========================================================
Figure                    Limit     Measured by
========================= ========= =========================================================
refetch_rate_milli        ≥ 1,990   top workload, refetches per 1,000 cycles, both rows busy
cpl_latency_cycles        ≤ 14      top latency run, worst uncontended completion to refetch
log_rate_milli            ≥ 990     slice workload, log writes per 1,000 cycles
replay_rate_milli         ≥ 990     slice workload, tokens out per 1,000 cycles
========================= ========= =========================================================

9 Floorplan
===========

9.1 Slice
---------

The slice is sized from its cells. The plan of 24,000 cells at an average of
about 0.12 um2 gives about 2,900 um2 of cells, and the four macros of 8.36 by
33.6 um add 1,124 um2. At 54% starting utilization the slice is about 8,300
um2, laid out as a rectangle of 100 um by 84 um. The measured figure replaces
this estimate after the first synthesis (runs/).

The macros stand in one row along the far edge (north in the master
orientation), 33.6 um tall. They form two mirrored pairs whose pin edges face a
shared channel of at least 10 um, so each pair is 26.7 um wide and the write
and read wires of both macros of a pair run down one channel. The pick
cluster (ready, mask and grant registers with the arbiter) sits at the centre
of the logic area between the macro row and the pins, and the bulk queue state
lies around it.

All signal pins lie on the spine edge (south in the master orientation), with
the clock pin at its middle. The pin count is listed in the following table.

==================================== ====== =======
Group                                In     Out
==================================== ====== =======
``clk``, ``rst_n``, ``scan_en``      3
``scan_in``, ``scan_out``            4      4
``log_`` and ``log_credit``          39     1
``fill_``, ``inv_``, ``release_``    29
``inspect_``                         7      23
``out_`` and ``out_credit``          1      38
``overflow``                                1
total                                83     67
==================================== ====== =======

The 150 pins need 0.67 um of edge each on a 100 um edge, well above the M4
and M5 track pitch. The slice routes on M1 to M6, with M6 straps as its supply
pins.

9.2 Top
-------

The top places the slices in two rows of four around a horizontal spine. The
north row is placed R0 and the south row MX, so every slice faces the spine.
Four slices of 100 um with three channels of at most 12 um take 436 um, and two
rows of 84 um with a 37 um spine take 205 um, so the outline is about 450 um by
205 um (2.2:1).

Completion and invalidation pins are on the west edge at spine height,
fetcher pins on the south edge at the middle channel, AXI4-Lite pins and
``csr_phase`` on the north edge at the middle channel, clock and reset pins at
the southwest corner, and scan pins on the east edge. The top routes on M1 to
M7 and uses M7 over the slices to reach its north and south pins. M8 and M9
carry power.

The broadcast spine has stage A at the spine centre and one stage B register
set beside each slice's pins. The merger sits at the south end of the middle
channel, beside the refetch pins, and each slice's return register sits beside
its pins.

10 Clock tree
=============

``core_clk`` enters at the southwest corner. The top's tree is a trunk on
upper layers with a non-default rule from the pin to the spine centre, then a
balanced tree along the spine to the eight slice clock pins and the spine's own
register groups. The ``csr_clk`` gate sits beside the CSR block at the spine
centre.

The insertion budget at SS is 600 ps to every ``core_clk`` register, about 400
ps in the top and 200 ps in the slice, and 700 ps to every ``csr_clk``
register, divider and gate included. Skew within ``core_clk`` is at most 100
ps across the hierarchy. The northeast slice is about 430 um of trunk from the
corner pin, which is the main risk to the insertion budget. The project's own
scripts measure insertion and skew on flat timing, because sign-off counts the
registers of one level only.

11 Power
========

Each slice has M1 rails and M5 and M6 straps, whose M6 straps are its supply
pins, with straps over the macros reaching their M4 pins. The top has M7
straps down to the slice pins, a pair every 2.7 um, and an M8 and M9 mesh. M8
alternates the rails every 3.2 um over the whole die (straps 2 um wide and
1.2 um apart). Under each column of bumps lie four M9 straps of its rail,
2 um wide and 4.67 um apart, centred on the pads. Each macro counts as 2.5 mW.

The supply is 0.7 V, so the 3% static IR-drop limit is 21 mV per rail. It is
split between the levels because their drops add: 0.5% (3.5 mV) in a slice
and 2.5% (17.5 mV) at the top, because most of the drop lies in the top's mesh.

The top is fed from a bump grid that is fixed before the grid is designed.
VDD bumps lie on a 50 um by 50 um grid starting at (25 um, 25 um) from the
southwest corner, and VSS bumps on the same grid shifted by 25 um in x. Each
bump is a 16 um square pad on M9, modelled as four feed points on the M9 straps
under the pad. That gives 36 bumps of each rail over the 450 um by 205 um die.

12 Scan and clock gating
========================

Every functional register is a scan flop (SDFH, QN output) except the first
stage of each synchronizer. Clock gates are ICG cells behind the
``txr_clock_gate`` wrapper with the test enable on ``scan_en``. Each slice has
four chains of about equal length, stitched by location. The top connects
``scan_in[k]`` through its own flops of chain k, then slice k's chains 0 to 3
in series, to ``scan_out[k]``. No chain ends on a synchronizer's first stage.

13 ECO revision
===============

13.1 Change
-----------

The ECO revision holds a grant for a second cycle when the granted queue's
next token lies in the same ring word, and takes that token from the word
already in the read register. The base revision already contains the hold
masking, the mask hold, the pairable selection and the held-read handling
(sections 4.6 and 4.7), so the ECO only sets the hold enable. The hold enable
resets to zero and is loaded with 1 at the end of every cycle without reset.
It is still zero in the first cycle after a reset, but no queue is ready in
that cycle, so every grant after a reset can start a pair.

Pins, registers, sizes and the latencies of section 4.1 are those of the base
revision. A slice still grants at most one token per cycle, so the rates of
section 8 are unchanged. Each pair saves one macro read. The reference model
takes the revision as an option and is otherwise the same for both.

13.2 Pairs
----------

A grant of queue g in cycle n with ``hold`` low starts a pair when g is
pairable in cycle n (section 4.6), and ``hold`` is then high in cycle n+1. The
first token lies in the even slot s and the second in slot s+1 of the same
ring word.

In the cycle with ``hold`` high the request vector is g alone, qualified by
``room``. The ready bit of g is not needed there, because g held at least two
tokens in cycle n and the grant of cycle n took only one. The outcome depends
on ``room`` alone:

* With ``room`` high, g is granted again (the held grant). Count, ready and
  head change as for any grant (section 4.5), the mask is unchanged and the
  grant register is marked held.
* With ``room`` low, nothing is granted and the pair is broken. The mask
  already lies above g, so the token of slot s+1 waits for the next turn of g
  in the round robin and is then read from the ring by an ordinary grant.

The first grant counts against the room of cycle n+1 (section 4.9). A slice
whose output is stalled by credits picks only when the room flag reopens, and
the held cycle then finds it low, so pairs form only while the slice's output
keeps up.

``hold`` is low in cycle n+2 in both cases, so a grant is held at most once.
The pick of cycle n+2 is free, and g can start a new pair with slots s+2 and
s+3 when the round robin reaches it. A queue that is alone in its slice, with
room for its tokens, is therefore granted in every cycle, and every other
grant is held.

The read pipeline of a pair is listed in the following table.

===== ================================ ==============================================
Cycle First token, slot s              Held token, slot s+1
===== ================================ ==============================================
n     pick
n+1   head select, the macro reads the held pick
      word at the end of the cycle
n+2   read register loaded             head select, no macro read
n+3   epoch filter, half 0             read register keeps its word
n+4   output FIFO or output register   epoch filter, half 1
n+5                                    output FIFO or output register
===== ================================ ==============================================

Both tokens leave the slice in log order, and the second follows the first by
one cycle when the output register has credits. Each token is forced by the
guard at its own head select and compared with the epoch and the invalidation
register at its own filter stage. The held token's retranslate bit is
therefore the one that an ordinary grant in cycle n+1 would give it, and the
invalidation rule of section 4.8 holds unchanged. The word read at the end of
cycle n+1 holds the held token, because slot s+1 is free for a log only after
the held grant. The earliest write to it is at the end of cycle n+2, when the
ring held eight tokens in cycle n and a log wrote slot s in cycle n+1, and a
write does not change a word that the macro has already read out. Without the
hold the same token would be read at the end of n+2, and a write at that edge
is not seen by the read (section 4.7), so both revisions give the same token.

A held grant counts in the room flag like any other grant (section 4.9), so
the output FIFO and read pipeline still never hold more than ``OUT_DEPTH``
tokens.

13.3 Events during a pair
-------------------------

The outcome of each event that meets a pair of queue g is listed in the
following table. The first grant is in cycle n and the held cycle is n+1. A
log is placed in the cycle of its log stage, and a fill or invalidation in the
cycle in which the slice's input register holds it.

======================================= =======================================================
Event                                   Outcome
======================================= =======================================================
log to g in cycle n                     The count before the log decides, so a queue with one
                                        token is not paired even when the log writes slot s+1.
                                        The new token is picked later by an ordinary grant.
log to g in cycle n+1                   The token is logged behind the pair. The count before
                                        the log is at least one, so waiting and the wait tag
                                        are unchanged.
log to g with eight tokens in cycle n   The log stalls in cycle n and writes slot s in cycle
                                        n+1, in the word that is read at the end of n+1. The
                                        read returns the old word.
fill in cycle n that releases another   h is ready in n+1 but not requested, so it is picked in
queue h of the slice                    n+2 at the earliest, one cycle later than without the
                                        pair. A fill never acts on g, which does not wait.
invalidation of g in any cycle          Each token of the pair is marked as section 4.8 gives
                                        for its own pick, head select and filter cycles.
``room`` low in cycle n+1               The pair is broken (section 13.2).
slice credit counter at zero            No direct effect. The tokens collect in the output
                                        FIFO, and a pair whose held cycle finds ``room`` low is
                                        broken.
core reset in any cycle from n to n+4   ``hold``, the hold enable, the grant and read pipeline
                                        registers and the queue state take their reset values.
                                        The pair is lost with every other token of the slice.
CSR block reset                         None, because it does not reach the slices.
======================================= =======================================================

14 Spare cells
==============

14.1 Island
-----------

Both levels carry spare cells for later metal changes. They stand in
islands beside the units that such changes are expected to touch. Every
island is the same set of 13 LVT cells (11 logic cells and two tie cells),
covering 1.62 um2. The cells of one island are listed in the following
table.

=========== ==================== ================================= ===================
Role        Cell                 Inputs                            Output
=========== ==================== ================================= ===================
flop0,      SDFHx1_ASAP7_75t_L   D tied low, SE on ``scan_en``, SI QN to the next flop
flop1                            from the scan chain, CLK on the   of the scan chain
                                 island's clock (section 14.4)
nand2       NAND2x1_ASAP7_75t_L  tied high                         open
nor2        NOR2x1_ASAP7_75t_L   tied low                          open
and2        AND2x2_ASAP7_75t_L   tied high                         open
or2         OR2x2_ASAP7_75t_L    tied low                          open
inv0, inv1  INVx1_ASAP7_75t_L    tied low                          open
buf         BUFx2_ASAP7_75t_L    tied low                          open
aoi22       AOI22x1_ASAP7_75t_L  tied high                         open
oai22       OAI22x1_ASAP7_75t_L  tied low                          open
tiehi       TIEHIx1_ASAP7_75t_L                                    high tie net
tielo       TIELOx1_ASAP7_75t_L                                    low tie net
=========== ==================== ================================= ===================

Every instance is named ``spare_<unit>_<n>_<role>``, where ``<unit>`` is the
unit key of section 14.2, ``<n>`` numbers the islands of the unit from 0 and
``<role>`` is the role of the table, for example ``spare_pick_0_flop0``. The
tie nets are ``spare_<unit>_<n>_high`` and ``spare_<unit>_<n>_low``. Every
gate input is tied through the tie cells of its own island, and every gate
output is left without a net. The prefix ``spare_`` is used for no other
instance.

14.2 Count per unit
-------------------

The count of each unit follows from the changes its islands must serve,
and the island's fixed mix of gates sets it as much as the number of gates
does. In the slice the spare cells are about 1% of the synthesized cells,
weighted to the pick cluster and the queue table. A change of the size of
the hold ECO made without its base provision, about 30 gates and 2 flops,
fits in four islands, and the pick cluster has one more.

At the top the count comes from the metal revision of section 15, which
needs three flops and 59 gates once mapped onto island cells: 17 of the
NAND2 kind (a NAND2, or an AOI22 with one pair tied), 13 of the NOR2 kind,
one OAI22, 10 AND2, 9 OR2, 7 inverters and two buffers. The address decodes of
``ID`` and of the ``STATUS`` read and write are rebuilt from the AXI4-Lite
address registers at the north edge and take 14 of the NAND gates there,
two an island, so that unit has eight islands. The credit
logic of each channel fills most of one island beside the merger's credit
counters, and the read data, the STATUS flag and the clear take the
islands in the spine. The miss, completion and invalidation islands are
kept for the inbound paths. The top's islands are therefore 2.1% of its
cells, twice the slice's share.

The islands of each unit are listed in the following table. The Unit column
gives the unit key of the instance names.

======= ======== ============================================================== ======== =======
Level   Unit     Instances                                                      Clock    Islands
======= ======== ============================================================== ======== =======
slice   pick     ``u_pick.*``                                                   core_clk 5
slice   table    ``u_queue_table.*``                                            core_clk 6
slice   read     ``u_read_pipe.*``                                              core_clk 4
slice   fifo     ``u_out_fifo.*``                                               core_clk 3
top     merger   ``u_merger.g_channel*credit*``,                                core_clk 3
                 ``u_merger.g_channel*last_q*``,
                 ``u_merger.g_channel*valid_q*``
top     axil     ``u_csr.write_*``, ``u_csr.read_address*``,                    csr_clk  8
                 ``u_csr.*valid_q*``, ``u_csr.*ready_q*``
top     csr      ``u_csr.rdata_q*``, ``u_csr.status_clear_q*``,                 csr_clk  3
                 ``u_csr.inspect_queue_q*``, ``u_csr.release_*``,
                 ``u_csr.clear_request_q*``
top     status   ``u_counters.*``                                               core_clk 1
top     miss     ``u_miss_port.*``, ``u_spine.a_log*``                          core_clk 1
top     cpl      ``u_spine.cpl_tag_q*``, ``u_spine.south_cpl*``,                core_clk 1
                 ``u_spine.a_fill*``
top     inv      ``u_spine.inv_*``, ``u_spine.south_inv*``, ``u_spine.a_inv*``, core_clk 1
                 ``u_spine.pop_inv*``
======= ======== ============================================================== ======== =======

The slice has 18 islands of 234 cells, 0.97% of its 24,041 synthesized
cells, and the top 18 islands of 234 cells, 2.1% of its 11,093. The islands
add 29.1 um2 of cells to each slice and to the top.

The unit keys stand for the units listed in the following table.

======== ================================================================
Key      Unit
======== ================================================================
pick     pick cluster (ready, mask and grant registers with the arbiter)
table    queue table update logic
read     read stage
fifo     output FIFO
merger   merger's channel credit counters and arbiters
axil     AXI4-Lite slave of the CSR block: address, data and handshake
         registers
csr      CSR block: read data and command registers
status   STATUS flags and event counters
miss     miss port and the miss distribution in the spine
cpl      completion distribution in the spine
inv      invalidation distribution in the spine
======== ================================================================

14.3 Placement
--------------

The islands are placed after global placement, before detailed placement
and the clock tree. The cells of each unit are found by the instance
patterns of section 14.2 and split into as many groups as the unit has
islands, along the longer side of their spread. Each island is fixed on the
free legal sites nearest the centre of its group, so it stands among the
cells it is meant to serve. In the slice no island lies inside the pick
cluster's placement region, so the pick cluster's islands stand around its
edge.

The spare cells are counted apart from the synthesized cells, as taps and
fill are. The starting utilization of section 9.1 (54%) is measured on the
synthesized netlist without them, and both outlines stay as locked.

14.4 Clock and scan
-------------------

A spare flop is clocked from an ungated leaf of its region's clock. In the
CSR island that clock is ``csr_clk``, taken at the output of its gate
``u_csr_clock_gate.u_icg``. Everywhere else it is the free-running
``core_clk``, which the slice receives on its ``clk`` pin. A spare flop is
never placed on a leaf behind a functional clock gate. Its clock pin is
joined to the clock's net before the clock tree is built, so the tree
builder takes it as a sink like any other register.

The clock of a spare flop cannot be changed once the tree is frozen, so it
must be right from the start. A ``csr_clk`` flop would miss one-cycle
``core_clk`` pulses and the core reset, and a flop behind a functional gate
would be clocked only while that bank is enabled. The floorplan check traces
the clock of every spare flop on the placed layout of both levels back to
the clock port, through buffers and inverters and through the ``csr_clk``
gate only where the unit's clock is ``csr_clk``.

Every spare flop is a scan flop with SE on ``scan_en``. It is stitched into
the scan chain of its region after the nearest chain flop, whose QN then
drives its SI, and its QN drives the SI that this flop drove before. Its D
is tied low through the island's low tie net. A change that uses the flop
moves D from the tie net to the new logic and adds a load on QN, so only
its D and Q wiring changes and the chains keep their order and length. The
spare flops add 36 flops to the four chains of each slice and 24 to the
top's own flops of its chains. Like every register of the design the flops
have no reset pin, so a change builds its reset into the D logic from the
island's gates.

15 Metal revision
=================

15.1 Change
-----------

The metal revision drops a refetch credit that finds its channel's counter
full and records it in a new ``STATUS`` flag. Pins, outline, slices, clock
trees and the latencies of section 4.1 are those of the base revision.

A credit on the pins in cycle c is held in its channel's credit port
register (``credit_port_q``) in cycle c+1. It is surplus when the channel's
counter (``credit_q``) equals ``REFETCH_CREDITS`` = 8 in cycle c+1, whether
or not a refetch is popped in that cycle. A surplus credit is dropped, so
the counter's next value is count − pop + (credit and not full). A credit
that finds the counter below 8 counts as in section 4.10. The surplus terms
of both channels are ORed into the merger's credit error register, which
sets the credit error flag, ``STATUS[2]``.

The new logic reads registers only (the credit port registers, the counters,
the two credit error registers, ``status_clear_q`` and the CSR address and
handshake registers), so every new path starts at a register and has the
whole cycle for the wires to and from the islands.

The new registers are listed in the following table.

============================== ======== ===== ==================================================
Register                       Clock    Reset Value
============================== ======== ===== ==================================================
``u_merger.credit_error_q``    core_clk core  a surplus credit on either channel in the cycle
                                              before
``u_counters.credit_error_q``  core_clk core  ``STATUS[2]``, sticky
``u_csr.status_clear_q[2]``    csr_clk  CSR   a write of ``STATUS`` with data bit 2 set
============================== ======== ===== ==================================================

``STATUS`` reads {29'b0, credit error, unmapped, overflow}, and ``ID`` reads
0x5458_5202 (0x5458_5201 in the base and ECO revisions).

15.2 Flag timing
----------------

The cycles of a surplus credit are listed in the following table.

===== ==================================================================
Cycle Event
===== ==================================================================
c     credit on ``refetchN_credit``
c+1   credit port register holds it, the counter is at 8, the credit is
      dropped
c+2   merger ``credit_error_q`` high, ``STATUS[2]`` set at the end of
      the cycle
c+3   ``STATUS[2]`` high
===== ==================================================================

A ``STATUS`` read at the ``csr_clk`` edge that ends cycle c+3 or later
returns the flag (section 6). The flag is sticky and is cleared by writing 1
to ``STATUS`` bit 2, with the timing of the other ``STATUS`` clears: a write
at the ``csr_clk`` edge that ends cycle k acts at the end of cycle k+1. If
the merger's credit error register is high in cycle k+1, the flag stays
set. The flag is reset by the core reset only. A CSR block reset alone
leaves it and resets ``status_clear_q[2]``.

15.3 Meaning
------------

``STATUS[2]`` records that a credit found its counter full. It is not
overrun protection for the fetcher's receive buffer. While refetches are
outstanding, a surplus credit cannot be told from a due one, so it is
counted and the counter stands one above the fetcher's free entries. The
surplus shows only when the channel next goes idle, when the last due credit
finds the counter full, is dropped and sets the flag. If the fetcher drops a
refetch before that, the missing credit makes up for the surplus and the
flag is never set. The fetcher must detect an overflow of its own receive
buffer.

15.4 Requests that meet
-----------------------

The outcome of each request that meets a surplus credit is listed in the
following table. A surplus credit is on the pins in cycle c, so that it is
in the credit port register in cycle c+1.

========================================= =======================================================
Case                                      Outcome
========================================= =======================================================
counter at 8 and a refetch popped on the  The credit is dropped, the counter ends at 7 and
same channel in cycle c+1                 ``STATUS[2]`` is set. The same holds on either channel.
surplus credits on both channels in the   Both are dropped, both counters stay at 8 less any pop,
same cycle                                and the one flag is set.
``STATUS`` clear that acts at the end of  If the merger's ``credit_error_q`` is high in cycle k+1
cycle k+1                                 (c = k−1) the flag stays set. If it is high in cycle k+2
                                          (c = k) the flag is cleared and set again at the end
                                          of k+2, so it is low in cycle k+2 only.
credit in the first cycle after the core  The counter is reloaded to 8, so the credit is surplus,
reset ends                                is dropped and sets the flag. Credits on the pins while
                                          the core reset is asserted are ignored and never set it.
CSR block reset alone during traffic      Counters, the credit drop and ``STATUS[2]`` keep working
                                          and keep their values. ``status_clear_q[2]`` is reset
                                          with the CSR block, and a ``STATUS`` read after the CSR
                                          reset ends returns the flag.
surplus credit while refetches are        The credit is counted. The flag is set only when the last
outstanding                               due credit finds the counter full as the channel next
                                          goes idle, and never if the fetcher drops a refetch
                                          (section 15.3).
========================================= =======================================================

15.5 Construction and delivery
------------------------------

The RTL change is the patch in ``eco/metal``, applied to a copy of the RTL.
The layout change is made by a script on the routed base top of release
1.1, which carries the spare islands. It uses spare cells only and changes
wires and vias only, so no cell is added or moved and the clock trees stay
as built. The slices are
not touched. The revision is delivered as ``txr_top-metal``, with the base
slices, and as ``txr_top-eco-metal``, with the slices of the ECO revision.

16 Speed grade g11
==================

16.1 Clocks and budgets
-----------------------

The grade ``g11`` runs ``core_clk`` at 1.1 GHz. It is a second layout of the
base revision's RTL, macros, outlines, spare islands, scan chains and pins.
Every port budget keeps its share of the cycle, rounded up to the
picosecond, and counts from the mean clock arrival at the registers as at
1.0 GHz. The following table lists the figures that differ.

==================================== =========== ===========
Item                                 1.0 GHz     ``g11``
==================================== =========== ===========
``core_clk`` period                  1000 ps     909 ps
``csr_clk`` period                   2000 ps     1818 ps
``miss_`` in, ``miss_ready`` out     450 ps      410 ps
``cpl_`` in, ``inv_`` in             400 ps      364 ps
``inv_ready`` out                    400 ps      364 ps
``refetch`` out, credits in          500, 450 ps 455, 410 ps
``axil_`` each way                   900 ps      819 ps
``csr_phase`` out                    500 ps      455 ps
Ring macro power                     2.5 mW      2.75 mW
==================================== =========== ===========

The constraints hold the shares, in thousandths of the cycle, and take the
period from the build or the sign-off mode (``CORE_PERIOD_PS``). The slice's
pins keep 300 ps of the cycle outside the slice at either grade, since that
time is the top's register and short wire beside the pin. Uncertainty, OCV,
corners, the shift mode, the insertion and skew budgets and the drop split
are those of the 1.0 GHz design.

16.2 Layout of the grade
------------------------

The grade is synthesized and laid out by the same scripts with the grade's
period. Three settings differ, each for a measured cause.

* Wires are estimated from the extraction rules that the final extraction
  and sign-off use, at both levels. The platform's values read the top's
  double-spaced clock nets about 20% heavier than extraction at global
  route, which put the port registers' clocks about 30 ps late.
* The setup margin of each level's repair covers the largest amount by
  which global route reads an end better than sign-off, among the ends
  within 100 ps of the worst: 18 ps for the slice and 12 ps for the top,
  in place of 10 and 80 ps at 1.0 GHz.
* The timing views and the flat timing of both levels time the inputs of a
  gate one at a time, as sign-off does. Otherwise the view's minimum period assumes that inputs carrying
  one signal switch together wherever the parent might hold a port
  constant, and the slice's view claimed 938.7 ps where sign-off found
  the slice closing at about 863 ps.

No clock is skewed on purpose at the grade, and the pick loop needed no
change of its tree. Its launch and capture clock arrivals and its worst
paths at each layout of the grade are given in the grade's run record.

17 Revision b
=============

17.1 Function and construction
------------------------------

Revision ``b`` is a full-layer revision of both levels at 1.0 GHz. Its
function is that of the metal revision (section 15): the credit error flag
``STATUS[2]``, with ``ID`` reading 0x5458_5203. The held grant of section
13 is not part of it. Its provision stays in the slice's netlist, so the
ECO script of section 13 still applies to the routed slice of revision
``b``. The RTL is the base RTL with the metal revision's patch and the
patch ``eco/b/rtl/txr_ring_clock_gates.patch``, and the testbenches are the
base testbenches with the metal revision's bench patch and
``eco/b/tb/txr_top_tb.patch``, which sets the expected ID. Pins, outlines,
macros, layers, the drop split, the spare islands and the floorplan rules
are those of release 1.2.

17.2 Ring macro clocks
----------------------

Each ring macro's ``rclk`` and ``wclk`` pass through a clock gate of their
own (``u_ring_memory.u_read_gate_N`` and ``u_write_gate_N``, behind the
``txr_clock_gate`` wrapper), enabled by that port's enable and held open by
``scan_en`` in shift mode. A macro holds its read data while no read is
enabled, so the logic sees no change, and the pipeline of section 4.1 is
unchanged. Each gate drives a BUFx12f bank buffer beside the macro, which
drives the 25 fF pin.

The gate's clock pin is a sink of the register tree, balanced with the
registers, so the macro pins are clocked later by the gate and buffer, 76
to 79 ps at SS and about 35 ps at FF. The alternative, balancing the macro
pins, would take the same amount from every enable path and leave the
tightest write enable about 1.5 ps short. With the gate balanced, the
enables keep at least +77 ps at the gate, the read data path into the read
stage keeps more than +350 ps, and the hold of the write pins is padded by
the repair. Skew is measured over the registers, so the bank pins'
offset of about +100 ps at SS is not skew. The figures of each layout are
in the run record of revision ``b``.

17.3 Scan chains
----------------

The chains of section 12 are stitched by location after global placement
and stitched again once the clock tree is built. Each chain keeps its flops,
its first and its last flop, and the flops between are ordered by clock
leaf, the latest leaf first in bands of 4 ps and the nearest leaf and flop
next, so that most links stay on one leaf and a link between leaves runs
from the later to the earlier arrival. A spare flop stays in its region's
chain but no longer follows its nearest chain flop (section 14.4). In the
slice, a scan input still short of the hold margin after that gets the
smallest HB delay cell that covers it, ahead of the repair. The chains of
each routed level are delivered as ordered lists with the inversion at
each flop (Blencathra-TXR Integration Notes, section 9.1).

17.4 Repair margins
-------------------

Wires are estimated from the extraction rules, and the views and flat
timing time each gate input alone, as for the grade (section 16.2). The
setup margin of each level's repair is the largest amount by which global
route reads an end better than sign-off, among the ends within 100 ps of
the worst, measured on revision ``b``'s own layouts: 3.8 ps for the slice
and 15.1 ps for the top, so 4 and 16 ps. The hold margins stay at 12 and
10 ps.

18 Revision status
==================

The RTL of the base revision is frozen at commit 7ba7679, the last RTL change
(the start of the slice assertions after a reset), on which both levels were
laid out and signed off. Any later RTL change needs a reason from a sign-off
report, a review or a failing test, stated in its commit message. Three such
changes followed. The top's own assertions start once their reset has been
held for the depth of the reset pipeline (commit 7a25049), because they
fired in runs from random register contents. The slice's assertions take an
unknown reset as released, as the top's do (commit 91c79bf), listed as a
weakness of release 1.0, because in four-state runs of the top they never
started. Both touch assertions only, and the synthesized netlists are
unchanged. The CSR block selects the slice of ``INSPECT_STATE`` through a
register of its own (commit fa39f22, section 6), because a failing test
read a queue that ``INSPECT_QUEUE`` never named. It changes the top's
netlist alone, and every top is laid out on it. The ECO revision and the
metal revision change the RTL only through patches applied to a copy, and
the spare cells of both levels are added in the layout, not in the RTL.
The 1.1 GHz grade uses the base RTL unchanged. Revision ``b`` of release 1.4 is also a patched
copy (section 17.1). Its patch adds the macro clock gates and the new ID.
