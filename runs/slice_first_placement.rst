===============================================
Run slice-place-1: First Placement of the Slice
===============================================

1 Purpose
=========

The first placement of the full-size slice checks the floorplan and the
timing of the pick loop before the clock tree. It ran ``make place-slice``:
floorplan with the ring banks, power grid, taps, scan swap, a first global
placement, chain stitching, pin placement, timing-driven global placement,
repair of slew and load, and detailed placement, with a database saved
after each stage.

2 Result
========

Timing was read on placement parasitics with ideal clocks, at the slow
corner for setup and at both corners for hold. The report's summary is:

.. code-block:: text

   setup wns slow (ps)         13.4
   setup tns slow (ps)          0.0
   hold wns slow (ps)          14.6
   hold wns fast (ps)           0.6

The figures of the placed slice are given in the following table.

==============================  ======================================
Figure                          Value
==============================  ======================================
Setup WNS, TNS at SS            +13.4 ps, 0 ps (target at least -50 ps)
Hold WNS at SS, FF              +14.6 ps, +0.6 ps
Cells after placement           25,893 standard cells and 4 banks
SLVT share                      5.9%
Utilization                     54.2% at the floorplan, 60.5% placed
Scan                            4,682 flops in 4 chains of 1,170 and 1,171
Pick region                     1,656 cells in 21.2 x 21.6 um
==============================  ======================================

3 Worst paths
=============

Every one of the 20 worst endpoints lies on the pick loop or on the ring
write. The worst runs from the grant-hold register through the grant into
the count update of one queue:

.. code-block:: text

   u_pick.hold_q$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_SL)          60.3    60.3
   _11571_/Y (INVx5_ASAP7_75t_SL, fanout 42)                   26.7   128.9
   _13593_/Y (INVx1_ASAP7_75t_R)                               68.1   528.1
   _14557_/Y (OA33x2_ASAP7_75t_R)                             132.7   660.8
   u_queue_table.count_q[64][3]$_SDFFE_PP0P_/D                        926.1
   data required time                                                 939.5
   slack (MET)                                                         13.4

The next endpoints are the counts of other queues (25 to 40 ps) and the
write data and mask pins of the banks (35 to 40 ps), which the log FIFO
drives from across the slice.

4 Notes
=======

The loop closes with 13 ps before the clock tree, its buffers on the
grant-hold net (fanout 42) and the SLVT cells already on the path. The clock
tree, hold repair at the bank inputs and extracted parasitics are still to
come, so the RTL owners were given the path above. Clock tree, routing and
sign-off timing were not run.
