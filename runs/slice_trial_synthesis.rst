===============================================
Run slice-synth-1: Trial Synthesis of the Slice
===============================================

1 Purpose
=========

The first full-size synthesis of ``txr_slice`` counts the cells for the
choice of ``QUEUES``, which may lie between 96 and 128 and is set to come
nearest 24,000 cells per slice. It was run with ``make synth-slice`` on the
RTL at ``QUEUES`` = 128, at the slow corner (0.63 V, 100 C) with every
threshold flavour offered, and with constant and equal registers kept so
that the ECO provision registers survive.

2 Result
========

Synthesis gave 24,045 cells, 4,682 of them registers, and 4,464.5 um2 of
area with the ring banks. By its own estimate of the layout the 1000 ps
clock was met with 13 ps to spare, and the latest path ran from
``u_pick.hold_q`` to the count of one queue in ``u_queue_table``.

The cell count is broken down in the following table.

===============================  ========  ============
Cells                            Count     Area (um2)
===============================  ========  ============
Flops (DFFHQNx1 and x2)          4,682     1,365.5
Clock gates (ICGx1)              140       36.7
Ring banks (fakeregfile_128x64)  4         1,100.8
Other logic                      19,219    1,961.6
Total                            24,045    4,464.5
===============================  ========  ============

The threshold mix is 2.8% LVT, 93.3% RVT and 3.8% SLVT (914 cells),
within the limit of 32% SLVT.

3 Decision
==========

At 128 queues the slice has 24,045 cells, 0.2% over the 24,000 of the plan.
A smaller ``QUEUES`` moves the count away from 24,000 (the queue state and
the 128-wide pick scale with it), so ``QUEUES`` stays at 128. The
standard-cell area of 3,363.7 um2 sizes the slice core in the floorplan
record.

4 Not checked
=============

The netlist was not proved equivalent to the RTL in this run, and the
slack is the synthesis estimate, not a layout's. The RTL was still being
edited, and later runs of ``make synth-slice`` gave the same count.
