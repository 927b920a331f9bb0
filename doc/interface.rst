==============================
Blencathra-TXR Interface
==============================

1 Overview
==========

This document specifies what is seen at the ports and registers of
``txr_top``, fully enough to verify the block from outside. The internal
pipeline that fixes the cycle of every output is given in the Blencathra-TXR
Specification, sections 4 to 6.

2 Ports
=======

Every port is registered directly behind its pin. Budgets are in the ``func``
mode and count from the mean clock arrival at the registers.

The ports of ``txr_top`` are listed in the following table.

======================== ===== ===== ============ ========== ==========================
Port                     Dir   Width Clock        Edge       Budget
======================== ===== ===== ============ ========== ==========================
core_clk                 in    1                  southwest
core_rst_n               in    1     async        southwest  asynchronous reset
csr_rst_n                in    1     async        southwest  asynchronous reset
miss_valid               in    1     core_clk     south      in 450 ps
miss_ready               out   1     core_clk     south      out 450 ps
miss_data                in    40    core_clk     south      in 450 ps
cpl_valid                in    1     core_clk     west       in 400 ps
cpl_tag                  in    12    core_clk     west       in 400 ps
inv_valid                in    1     core_clk     west       in 400 ps
inv_ready                out   1     core_clk     west       out 400 ps
inv_queue                in    10    core_clk     west       in 400 ps
refetch0_valid           out   1     core_clk     south      out 500 ps
refetch0_data            out   40    core_clk     south      out 500 ps
refetch0_credit          in    1     core_clk     south      in 450 ps
refetch1_valid           out   1     core_clk     south      out 500 ps
refetch1_data            out   40    core_clk     south      out 500 ps
refetch1_credit          in    1     core_clk     south      in 450 ps
axil_awvalid             in    1     csr_clk      north      in 900 ps
axil_awready             out   1     csr_clk      north      out 900 ps
axil_awaddr              in    12    csr_clk      north      in 900 ps
axil_wvalid              in    1     csr_clk      north      in 900 ps
axil_wready              out   1     csr_clk      north      out 900 ps
axil_wdata               in    32    csr_clk      north      in 900 ps
axil_wstrb               in    4     csr_clk      north      in 900 ps
axil_bvalid              out   1     csr_clk      north      out 900 ps
axil_bready              in    1     csr_clk      north      in 900 ps
axil_bresp               out   2     csr_clk      north      out 900 ps
axil_arvalid             in    1     csr_clk      north      in 900 ps
axil_arready             out   1     csr_clk      north      out 900 ps
axil_araddr              in    12    csr_clk      north      in 900 ps
axil_rvalid              out   1     csr_clk      north      out 900 ps
axil_rready              in    1     csr_clk      north      in 900 ps
axil_rdata               out   32    csr_clk      north      out 900 ps
axil_rresp               out   2     csr_clk      north      out 900 ps
csr_phase                out   1     core_clk     north      out 500 ps
scan_en                  in    1     core_clk     east       shift mode only
scan_mode                in    1     core_clk     east       shift mode only
scan_in                  in    8     core_clk     east       shift mode only
scan_out                 out   8     core_clk     east       shift mode only
======================== ===== ===== ============ ========== ==========================

``csr_clk`` is ``core_clk`` divided by two inside the block. Its rising edges
are the ``core_clk`` rising edges that end a cycle in which ``csr_phase`` is
high. An AXI4-Lite master samples and drives the ``axil_`` ports on those
edges only.

3 Transfers
===========

3.1 Miss log
------------

A miss entry is transferred in a cycle in which ``miss_valid`` and
``miss_ready`` are high. ``miss_ready`` comes from a register and is high when
the port holds at most one entry. The port accepts one entry per cycle as long
as the target slices have log credits.

A miss to an unmapped queue is accepted, dropped and counted in
``UNMAPPED_COUNT``, and sets ``STATUS.unmapped``.

A miss to a queue that already holds eight tokens breaks sender rule 1. It
waits at the head of the slice's log FIFO until the queue has room, so the log
FIFO and then the miss port fill and ``miss_ready`` falls. ``STATUS.overflow``
is set. No token is lost.

3.2 Completions
---------------

A completion is one cycle of ``cpl_valid`` with its tag. It has no
backpressure. It clears the waiting flag of every queue whose wait tag equals
it, in every slice, and of every accepted miss entry that is not yet written
to a ring. With the completion on the pins in cycle 0, a queue that it
releases can be picked in cycle 5, and its first refetch is on the pins in
cycle 12 when nothing contends.

3.3 Invalidations
-----------------

An invalidation is transferred when ``inv_valid`` and ``inv_ready`` are high.
``inv_ready`` is low only while the core reset is asserted. It advances the
queue's epoch, and every token of the queue logged in the same cycle or
earlier leaves with ``retranslate`` = 1 if it leaves more than one cycle after
the invalidation was accepted.

3.4 Refetch channels
--------------------

Channel 0 carries queues 0 to 511 (slices 0 to 3) and channel 1 queues 512 to
1023 (slices 4 to 7). A refetch is one cycle of ``refetchN_valid`` with its
data, and consumes one credit. The fetcher returns one credit per refetch as a
one-cycle pulse on ``refetchN_credit``. It may return a refetch's credit from
the cycle in which that refetch is valid. The block holds ``REFETCH_CREDITS`` = 8
credits per channel after reset. A credit returned while the core reset is
asserted is ignored, because the fetcher's refetch receiver is reset by the
same reset.

Refetches of one queue leave in log order, always on the same channel.

4 Registers
===========

The registers are 32 bits wide at 4-byte aligned addresses of the 12-bit
AXI4-Lite space. ``axil_wstrb`` is ignored, so every write writes the whole
register. Reads of unused addresses return 0 and writes to them have no
effect. Bits outside the fields of the table read 0 and are ignored on a
write. Every response is OKAY.

The register map is listed in the following table.

======= ==================== ====== ========================================================
Offset  Name                 Access Fields
======= ==================== ====== ========================================================
0x000   ID                   RO     0x5458_5201, 0x5458_5202 in the metal revision and
                                    0x5458_5203 in revision b
0x004   CONTROL              WO     [0] clear counters (write 1)
0x008   STATUS               RW1C   [0] overflow, [1] unmapped, [2] credit error (metal
                                    revision and revision b, section 8)
0x00C   MISS_COUNT           RO     accepted miss entries
0x010   REFETCH_COUNT        RO     refetches on both channels
0x014   RETRANSLATE_COUNT    RO     refetches with retranslate = 1
0x018   UNMAPPED_COUNT       RO     miss entries dropped as unmapped
0x01C   INSPECT_QUEUE        RW     [9:0] queue whose state INSPECT_STATE shows
0x020   INSPECT_STATE        RO     [22:19] count, [18] waiting, [17:15] epoch,
                                    [14:12] guard, [11:0] wait tag
0x024   RELEASE              WO     [9:0] queue to release
======= ==================== ====== ========================================================

The counters are 32 bits, count in the core domain and wrap. They and the
``STATUS`` flags are reset by the core reset only. CONTROL and RELEASE read as
0.

The ``STATUS`` flags are sticky. Writing 1 to a bit clears it, unless the same
event sets it in the cycle of the clear. Bit 2 reads 0 in the base and ECO
revisions.

A write to ``RELEASE`` clears the waiting flag of the named queue when it
reaches the slice, which recovers a queue whose completion was lost. It does
not act on miss entries not yet written to a ring, so a queue that still waits
after the release needs a second one.

``INSPECT_STATE`` shows the state of a queue that ``INSPECT_QUEUE`` named:
which value of ``INSPECT_QUEUE`` a read follows, and from which cycle its
state is taken, are given in the Blencathra-TXR Specification, section 6.

5 Requests that meet
====================

The outcome of requests that meet on one queue, word or register is listed in
the following table. Where the order is free, the table says so.

============================================== ==================================================
Case                                           Outcome
============================================== ==================================================
log and pick of one queue in one cycle         the pick sees the count before the log; the new
                                               token is picked in a later cycle
log to a full queue and pick of it in one      the log stalls this cycle, since the decision uses
cycle                                          the count before the pick; it logs next cycle
read and write of one ring word in one cycle   the read returns the old word; the written token
                                               cannot be the one read (section 4.7 of the
                                               Specification)
completion and miss of one queue, miss first   the completion clears the miss entry's wait bit
                                               wherever the entry is
completion and miss in the same cycle          the completion acts on the miss (sender rule 2
                                               forbids this for the miss's own tag)
completion and log of the entry in one cycle   the entry is written not waiting
invalidation and miss in the same cycle        the miss counts as logged before the invalidation
invalidation against a token in any stage      marked unless it leaves within one cycle of the
                                               acceptance (Specification, section 4.8)
eight or more invalidations of one queue       guard reaches 5 and every token of that ring is
                                               retranslated until the ring empties
CSR release and completion of one queue        both clear the waiting flag; order free
CSR release and log to the empty queue         the queue is left not waiting
two channels and one queue                     never: a queue uses one channel
counter clear and counted event in one cycle   the clear wins
STATUS clear and event in one cycle            the event wins
AXI4-Lite read and write at once               independent; a read of a register written at the
                                               same edge returns the old value
read of ``INSPECT_STATE`` beside a write of    the state of the queue named before the write or
``INSPECT_QUEUE``                              of the one that it names, by the read's edge
                                               (Specification, section 6), never another queue
============================================== ==================================================

6 Resets
========

The resets are listed in the following table.

============ ==================================== ============================================
Reset        Resets                               Meanwhile
============ ==================================== ============================================
core_rst_n   everything: slices, spine, credit    ``miss_ready`` and ``inv_ready`` are low, no
             counters, divider, CSR registers     refetch is valid, ``csr_clk`` stops, credits
                                                  on the pins are ignored
csr_rst_n    CSR registers only                   ``csr_clk`` runs, the datapath works
============ ==================================== ============================================

Each reset pin must stay low for at least four rising edges of ``core_clk``,
the depth of its synchronizer and pipeline. A shorter pulse may be lost.

While the CSR block is in reset, ``csr_phase`` and the AXI4-Lite ready and
valid outputs are low, so no AXI4-Lite transfer can complete. The exact cycles
are given in the Specification, section 5. The refetch receiver in the fetcher
must be reset by the same ``core_rst_n``. The AXI4-Lite master must be reset
by both ``core_rst_n`` and ``csr_rst_n``.

7 ECO revision
==============

In the ECO revision a slice grants a queue twice in a row when its next two
tokens share a ring word (Specification, section 13). Ports, registers,
transfers and the rules of the sections above are unchanged, and so is the
order of the refetches of each queue. Only the order of refetches of
different queues of one slice changes.

7.1 Back-to-back refetches
--------------------------

A queue's ring holds its tokens in slots 0 to 7 in log order, two slots to a
word, and a queue starts at slot 0 after a reset. When the pick grants a queue
that holds at least two tokens and whose next token lies in an even slot, the
slice sends that token and the next one in consecutive cycles. Ready queues of
one slice therefore leave in pairs (q, q, r, r, q, q) where the base revision
alternates (q, r, q, r). The older token of a pair leaves first. While a
slice's output is held back by credits, the second grant of a pair finds no
room and pairs seldom form, so the slice's refetches then leave as in the base
revision.

The two refetches are back to back on the channel unless the merger sends a
token of another slice of the row between them. The completion-to-refetch
latency of a queue's first token is unchanged, 12 cycles without contention. A
queue whose completion releases it while another queue of its slice is in the
middle of a pair is picked one cycle later.

7.2 Requests that meet a pair
-----------------------------

The outcome of each request that meets a pair is listed in the following
table.

=========================================== ====================================================
Case                                        Outcome
=========================================== ====================================================
completion                                  As in section 3.2. A queue of the pair's slice that
                                            it releases waits for the second grant of the pair,
                                            which can add one cycle to its latency.
invalidation of the paired queue            Each token is marked by the rule of section 3.3 for
                                            its own refetch cycle. An invalidation accepted one
                                            cycle before the first refetch marks the second
                                            token only.
full output FIFO of the slice               The pair is broken. The second token leaves later,
                                            when the round robin comes back to the queue, and
                                            still after the first.
credit stall on the channel                 The merger buffers and then the slice output FIFOs
                                            fill, and pairs break as above. No token is lost or
                                            reordered within its queue.
``core_rst_n`` during a pair                As any core reset (section 6). Both tokens are lost
                                            with every other token, and pairs start again after
                                            the reset.
``csr_rst_n`` during a pair                 None. Both refetches leave as without the reset.
log to the paired queue in the same cycle   The new token leaves after both tokens of the pair.
                                            A log in the cycle of a queue's first grant does
                                            not make a one-token queue a pair, because the count
                                            before the log decides.
=========================================== ====================================================

8 Metal revision
================

The metal revision drops a refetch credit that the block cannot hold and
records it in ``STATUS[2]`` (Blencathra-TXR Specification, section 15). It
is delivered with the base slices and with the slices of the ECO revision.
Ports, transfers, latencies and the rules of the sections above are
unchanged, except that the ``ID`` register reads 0x5458_5202. Revision b
(Blencathra-TXR Specification, section 17) has the same function with ``ID``
0x5458_5203.

8.1 Surplus credits
-------------------

The block holds 8 credits per channel after reset, and the fetcher returns
one credit per refetch. A credit on ``refetchN_credit`` in cycle c is surplus
when the block holds all 8 credits of its channel in cycle c+1, counting the
credit of a refetch that is then on the pins in cycle c+2 as held. A surplus
credit is dropped and sets ``STATUS[2]`` at the end of cycle c+2, so a read
at the ``csr_clk`` edge that ends cycle c+3 or later returns 1. The flag is
sticky, is cleared by writing 1 to bit 2 and is reset by ``core_rst_n`` only.

``STATUS[2]`` records that a credit found the block's count full. It does not
protect the fetcher's receive buffer. While refetches are outstanding, a
surplus credit cannot be told from a due one and is counted, so the block
may send one refetch more than the buffer has room for. The fetcher must
detect an overflow of its own receive buffer.

8.2 Requests that meet
----------------------

The outcome of each request that meets a surplus credit is listed in the
following table. The surplus credit is on the pins in cycle c, and a
``STATUS`` clear is written at the ``csr_clk`` edge that ends cycle k.

=========================================== ====================================================
Case                                        Outcome
=========================================== ====================================================
surplus credit and a refetch of its channel The credit is dropped, the channel holds 7 credits
on the pins in cycle c+2                    after the refetch, and ``STATUS[2]`` is set. The same
                                            holds on either channel.
surplus credits on both channels in one     Both are dropped, each channel keeps its 8 credits
cycle                                       less any refetch, and ``STATUS[2]`` is set once.
surplus credit and a ``STATUS`` clear       With c = k−1 the flag stays set. With c = k it reads
                                            0 in cycle k+2 only and is set again at the end of
                                            that cycle.
credit in the first cycle after the core    The block already holds 8 credits, so the credit is
reset                                       dropped and sets the flag. Credits while the core
                                            reset is asserted are ignored and never set it.
``csr_rst_n`` alone during traffic          Credits are counted and dropped as before and
                                            ``STATUS[2]`` keeps its value. A ``STATUS`` read after
                                            the CSR reset returns it.
surplus credit while refetches are          The credit is counted. The flag is set only when the
outstanding                                 channel next goes idle, since the last due credit then
                                            finds the count full, and never if the fetcher drops a
                                            refetch.
=========================================== ====================================================
