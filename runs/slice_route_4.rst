===================================================
Run slice-route-4: Denser Core Straps, Final Layout
===================================================

1 Purpose
=========

Run slice-route-3 missed the slice's drop limit on VSS by 0.04 mV, at the
clock buffer of ``u_bank_3``, whose current ran 1.8 um along the M1 and M2
rails to the nearest M5 strap. This run is the layout that the views and the
whole sign-off of the slice are made from.

2 Changes
=========

The changes against run slice-route-3 are listed in the following table.

==============================  ===============================================
Item                            Change
==============================  ===============================================
Core M5 straps                  A second set halves their pitch from 5.4 to
                                2.7 um (``flow/slice_grid.tcl``)
Bank clock buffers              Placed under the nearest full-height M5 strap
                                pair on the channel side of the bank
                                (``flow/slice_cts_post.tcl``)
==============================  ===============================================

The new straps take about 6% of the M5 tracks. The layout was rebuilt from the
floorplan.

3 Stages
========

The figures of each stage are given in the following table, timed as in run
slice-route-2.

================  =========  ========  ==========  ====================  =========
Stage             Setup WNS  TNS (ps)  Hold WNS    Routing               Area with
                  at SS                at FF (ps)                        banks, um2
================  =========  ========  ==========  ====================  =========
Placement, ideal  +1.6       0         +0.7                              5,017
Clock tree        +36.5      0         +12.1                             5,108
Global route      +30.2      0         +12.1       10 tracks over the    5,137
                                                   adjusted capacity
Detailed route                                     0 markers, 16 s       5,137
Final, extracted  +26.7      0         +10.2       188,201 um of wire    5,137
================  =========  ========  ==========  ====================  =========

The mean register clock arrival after the tree was 178.8 ps at SS, and the
banks were clocked at 185 to 192 ps (midpoint of early and late). The four
bank buffers stand at x = 12.15, 17.55, 82.35 and 87.75 um, each over a strap
pair.

On the extracted final layout the worst setup path runs from a grant
register into the read pipe, and the pick loop itself keeps more:

.. code-block:: text

   u_pick.grant_q[108]$_SDFF_PP0_ -> u_read_pipe.read_queue_q[6]$_DFFE_PP_   +26.7 ps
   u_out_fifo.room_q$_SDFF_PP1_   -> u_queue_table.count_q[108][1]$_SDFFE_PP0P_  +44.6 ps

The first path still carries weak RVT cells (a ``BUFx2`` at fanout 10 with
118 ps of slew, then two ``AND4x1`` of 151 and 96 ps), since repair stops
at its 10 ps margin. In the loop the launch clock arrives at 193.5 ps and
the capture clock at 155.5 ps. The 38 ps between them hold the late and early
derates of the tree and the skew between the two registers, and the repair
behind the tree made up for them.

4 Sign-off
==========

``signoff run --only ir,slack,electrical,clocks`` passed all four checks.
Its figures are given in the following table.

=====================================  =====================================
Figure                                 Value
=====================================  =====================================
Worst supply drop                      1.90 mV (0.27%), against 3.5 mV
Setup slack, SS                        +58.5 ps
Hold slack, FF                         +9.5 ps
Mean register clock arrival, SS        173.1 ps
Mean register clock arrival, TT / FF   128.4 / 103.5 ps
Clock skew                             25.6 ps
Port skew                              14.1 ps
Clock slew                             33.3 ps
=====================================  =====================================

The whole sign-off of this layout is in run slice-signoff-1.

5 Picture
=========

``doc/images/txr_slice.png`` shows this layout, drawn by OpenROAD from
``6_final.def`` with ``save_image`` at 0.12 um a pixel and reduced to 64
colours.
