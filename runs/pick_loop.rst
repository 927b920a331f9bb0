======================================
Blencathra-TXR Pick Loop Restructuring
======================================

1 Design
========

The pick grants one queue of the slice per cycle, and the grant updates count,
ready bit and round-robin mask of that queue for the next cycle
(Blencathra-TXR Specification, sections 4.5 and 4.6). The loop from the
ready bits through the arbiter back into the queue state must therefore close
in one 1000 ps cycle at the SS corner (0.63 V, 100 C) with 5% OCV, 30 ps of
setup uncertainty, scan flops and clock gates.

The loop registers are held in ``txr_pick`` (instance ``u_pick`` of
``txr_slice``), apart from the room flag in ``txr_out_fifo`` and the counts in
``txr_queue_table``. They are listed in the following table.

================== ====== ====================================================
Register           Bits   Next value
================== ====== ====================================================
ready_q            128    ready_granted or ready_idle of the queue, selected
                          by its grant
mask_q             128    prefix terms of the winning network, loaded on a
                          grant outside a held cycle
grant_q            128    one-hot grant
grant_valid_q      1      any request
grant_held_q       1      any request in a held cycle
hold_q             1      pairable bit of the grant, hold enable, and not
                          held in this cycle
hold_enable_q      1      its own value, zero in reset
room_q             1      room with or without this cycle's grant, selected
                          by grant_any
count_q            4x128  count_granted or count_idle, selected by the grant
================== ====== ====================================================

2 Straightforward structure
===========================

The first version kept the loop in its textbook form. The ready bit was
decoded from count and waiting flag in the cycle of the pick, the room flag
was compared from the FIFO occupancy and the valid bits of the same cycle, and
the round robin held a 7-bit pointer to the last granted queue. The request
vector was rotated by the pointer, priority-encoded, added back to the pointer
and decoded into a one-hot grant, which then incremented or decremented the
count. The pairable bit was taken from the one-hot grant by an AND-OR.

Every step of that chain waits for the one before, so the loop runs through
about 34 levels of two-input logic (decode 3, request 2, rotate 7, priority
encoder 8, adder 7, decoder 3, count update 4). Synthesis mapped the worst path
into 42 cells. The fastest build of this structure came to 958 ps, which
leaves 42 ps of the 1000 ps cycle, and at an 850 ps clock it missed by 132 ps.
The layout needs about 150 ps for wires and the clock tree, so this structure
misses 1.0 GHz after layout.

3 Restructured loop
===================

The restructured loop keeps in the cycle only the work that depends on the
grant. Everything else is prepared from registers beside it:

1. The ready bit is a register. The queue table prepares the next ready bit
   and the next count of every queue for both outcomes (granted and not
   granted) from count, waiting flag, log write, fill and release, and the
   late grant selects one of them with a single mux level.
2. The arbiter is a parallel-prefix round robin with a 128-bit thermometer
   mask. The masked and the unmasked requests each pass a Sklansky prefix OR
   of seven levels, and a queue wins when it requests and nothing below it
   does. The masked OR reduction (``any_masked``) is built apart from the
   prefix network as a shallow tree, because it selects between the two
   grants and the two next masks of all 128 queues.
3. The exclusive prefix terms of the winning network are exactly the next
   mask (every queue above the grant), so no decoder follows the grant.
4. The pairable bit of the granted queue comes from a tree of muxes that
   passes the attribute of the lowest requester. It runs beside the prefix
   network, one tree for each network, and ``any_masked`` selects the result.
5. The room flag is a register. The output FIFO prepares the flag for the
   next cycle with and without a grant in this cycle, and ``grant_any`` (the
   OR of all requests) selects it.
6. The hold masking is one mux level ahead of the request (a held cycle
   requests only the previous grant), and the mask hold is the load enable of
   ``mask_q``. Both are in the base netlist and in its loop timing, because
   ``hold_q`` is a kept register.

The loop now runs through 13 levels of two-input logic: hold mux, room AND,
mask AND, seven prefix levels, AND with the inverted prefix, the
``any_masked`` select and the next-state mux.

4 Synthesis results
===================

Every build used the SS libraries of all three threshold flavours, the cell
set of the flow (no scan flops, clock gates only where the RTL instantiates
them), the kept-register policy and the 5% derate with 30 ps of uncertainty.
Timing is the layout estimate of synthesis, with wires by fanout, the clock
tree and port buffers. At a given clock, synthesis trades spare time for area,
so the margin was measured by building at an 850 ps clock (150 ps inside the
cycle) and by a build for speed, which reports the shortest period it reaches.

The loop was built in four forms: the straightforward structure with its count
registers, the restructured ``txr_pick`` with the count registers and the room
flag of the slice around it (log write and waiting flag arriving 450 ps after
the clock in both), ``txr_pick`` alone, and the whole slice. The results are
listed in the following table.

======================== ======== ======== ==============================
Build                    Clock    Cells    Result
======================== ======== ======== ==============================
straightforward loop     1000 ps  6,243    met, 1 ps to spare
straightforward loop     850 ps   6,429    missed by 132 ps
straightforward loop     speed    6,569    958 ps
restructured loop        1000 ps  6,427    met
restructured loop        850 ps   6,506    met, 4 ps to spare
restructured loop        speed    7,537    469 ps
txr_pick alone           1000 ps  2,437    met
txr_pick alone           850 ps   2,472    met, 16 ps to spare
txr_pick alone           speed    2,973    555 ps
txr_slice                1000 ps  24,045   met
txr_slice                850 ps   23,531   met, 1 ps to spare
txr_slice                speed    26,456   563 ps
======================== ======== ======== ==============================

The worst paths of these builds are listed in the following table. The cell
count includes the launching flop.

======================== ================================ ======= ========
Build                    Worst path                       Cells   Arrival
======================== ================================ ======= ========
straightforward, speed   last_q to hold_q                 42      922 ps
restructured, speed      hold_q to count_q                19      443 ps
txr_pick alone, speed    hold_q to the grant output       14      374 ps
txr_slice, 850 ps        room_q to count_q                21      791 ps
======================== ================================ ======= ========

The worst path of the slice at 850 ps starts at the room flag, fans out to the
128 requests, passes the prefix network and the grant select, and ends in the
count update. Its main steps are listed in the following table.

========== ===== ======================= =============================
Arrival    Fan   Cell                    Step
========== ===== ======================= =============================
67 ps      2     DFFHQNx2_ASAP7_75t_SL   room_q
162 ps     65    INVx8_ASAP7_75t_SL      room fan-out to the requests
504 ps     2     AND2x2_ASAP7_75t_L      end of the prefix network
573 ps     6     AO32x1_ASAP7_75t_R      grant select
791 ps     0     AO32x1_ASAP7_75t_R      count_q D input
========== ===== ======================= =============================

The other paths within 5 ps of it at 850 ps are the log stage (log FIFO head
to the count of the logged queue, and to the ring write mask) and the fill
matcher (fill tag to ``ready_q`` through the wait-tag compare).

5 Limits of these figures
=========================

No layout was run. Wire delays are the estimate of synthesis, and the ring
macro has a typical timing view only, which the constraints derate by 10%.
For the restructured loop and the slice built for speed, a timing of the
netlist without wires missed the reported period by 80 and 91 ps, so those
periods are optimistic, and the 850 ps builds are the margin figures. Hold timing and the shift mode were not
examined. The straightforward structure was built for this comparison only
and is not part of the RTL.
