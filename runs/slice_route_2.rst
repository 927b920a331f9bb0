=========================================
Run slice-route-2: Routed Slice and Views
=========================================

1 Purpose
=========

This run takes the slice from a new placement, with the inner banks on the
outer banks' track phase (run slice-route-1), through the clock tree, global
and detailed routing, fill, the final database, DEF and GDS, and the views
for the top. It ran ``make place-slice``, then ``make cts-slice``,
``make grt-slice``, ``make route-slice``, ``make gds-slice`` and
``make views-slice``, each stage from the database of the one before.

2 Stages
========

The figures of each stage are given in the following table. Placement and
the clock tree are timed on placement parasitics, global routing on its
routes, and the final row on extracted parasitics with the committed
functional constraints, each corner's parasitics read on their own
(``flow/slice_timing.tcl``).

================  =========  ========  ==========  ====================  =========
Stage             Setup WNS  TNS (ps)  Hold WNS    Routing               Area with
                  at SS                at FF (ps)                        banks, um2
================  =========  ========  ==========  ====================  =========
Placement, ideal  -2.6       -4.6      +0.6                              5,018
Clock tree        +40.4      0         +12.0                             5,080
Global route      +29.8      0         +12.0       20 tracks over the    5,113
                                                   adjusted capacity
Detailed route                                     0 markers, 11 s       5,113
Final, extracted  +49.4      0         +11.8       187,931 um of wire    5,113
================  =========  ========  ==========  ====================  =========

Hold at SS on the final layout is +22.0 ps. The shift constraints give the
same hold figures and 9,049 ps of setup slack. At global route the tightest
area was (45.6, 35.3) to (47.9, 37.6) um at 108%, 0.3% of the die over 100%,
at the north edge of the pick region, and every edge over the adjusted
capacity still had free tracks. Detailed routing ended with no marker.

The final layout holds 26,539 standard cells: 4,682 flops, 140 clock gates,
273 clock buffers (269 of the tree and 4 bank buffers), 2,399 repair buffers
and inverters, and 1,480 taps, with 27,289 filler and decap cells filling
every row.

3 Pick loop
===========

The worst setup path of the pick loop on the final layout runs from the
grant-hold register through the grant into a queue count:

.. code-block:: text

   u_pick.hold_q$_SDFF_PP0_/CLK                 clock network   195.8
   u_pick.hold_q$_SDFF_PP0_/QN (SDFHx1_SL)            64.2      260.0
   _13638_/Y (AND2x6_SL, fanout 8)                    36.3      674.4
   _14549_/Y (AO33x2_L, fanout 10)                    69.6      836.8
   u_queue_table.count_q[62][2]$_SDFFE_PP0P_/D                 1081.0
   capture clock 169.9, uncertainty -30.0, CRPR +8.2, setup -16.8
   slack (MET)                                                   50.3

Its data path takes 885 ps. The tree costs it 17.7 ps, the difference of
late launch and early capture latency after the pessimism removal, and the
repair behind the tree recovered more than that.

4 Sign-off timing
=================

``signoff run signoff/txr_slice.toml --only slack,electrical,clocks`` passed
all three checks on this layout. Its figures are given in the following
table.

=====================================  ==========
Figure                                 Value
=====================================  ==========
Setup slack, func at SS                +66.8 ps
Hold slack, func at SS / TT / FF       +21.6 / +18.5 / +11.3 ps
Mean register clock arrival, SS        186.9 ps
Mean register clock arrival, FF        106.8 ps
Clock skew                             21.9 ps
Port skew                              12.5 ps
Clock slew                             35.4 ps
=====================================  ==========

5 Views
=======

The LEF and the Liberty views at slow, typical and fast were written from
the final database and its extracted parasitics, one corner in each
session, from the functional constraints without ``set_driving_cell``
(``flow/level_views.tcl``). Without the driving cell on ``clk`` the mean
register clock arrival is 159.0 ps at slow, 117.8 ps at typical and 95.1 ps
at fast. The views lie in ``build/flow/txr_slice/views``.

6 Not checked
=============

Flat timing with the top, and the whole sign-off of the slice, are not part
of this run.
