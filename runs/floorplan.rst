=============================
Blencathra-TXR Floorplan Plan
=============================

1 Design
========

The slice is a rectangle with its four ring banks in one row along the far
(north) edge and all its signal pins on the spine edge (south). The top
places eight slices in two rows of four around a horizontal spine of top
logic. The north row is placed R0 and the south row MX, so every slice has
its pins on the spine. The sizes below were derived from the first full-size
synthesis of both levels and were met by the first placement
(``make place-slice`` and ``make place-top``). ``scripts/check_floorplan.tcl``
holds the placed databases to them.

2 Slice
=======

2.1 Size
--------

The core is sized for 54% starting utilization from the synthesized cell
area. The inputs and the result are given in the following table.

=====================================  ===============================
Figure                                 Value
=====================================  ===============================
Standard-cell area at synthesis        3,363.7 um2 (24,041 cells)
Ring banks, 4 x 8.36 x 33.6 um         1,123.6 um2
Core for 54%                           8,310 um2
Aspect of the plan (100 by 84 um)      1.19
Core as built, 1,842 sites x 309 rows  99.468 x 83.430 um, 8,298.6 um2
Die, core plus 1.08 um on each side    101.628 x 85.590 um
Starting utilization at the floorplan  54.2%
Utilization after placement            60.5% (cells, taps and banks)
=====================================  ===============================

Both die sides are whole multiples of the site width (0.054 um) and of the
row height (0.27 um), so the slice sits on the top's site and row grid
wherever it is placed. The 6 points between the starting and the placed
utilization are the scan swap (an SDFHx1 is 0.073 um2 larger than a
DFFHQNx1, 340 um2 for 4,682 flops), the tap cells and the port and repair
buffers.

2.2 Ring banks
--------------

The banks carry all their signal pins on their left edge in R0. In each pair
the west bank is flipped (MY), so that the two pin edges face one channel.
The pairs stand at the two ends of the row, which leaves the middle of the
slice to the queue state and the pick loop. Each channel holds the
escape routes of 2 x 209 signal pins, so it was set to 12 um against the
least of 10 um: over its 33.6 um height M3 and M5 give about 580 vertical
tracks for 418 nets, and the cells in it have room for the hold buffers of
the bank inputs. The row's y is rounded down to a multiple of the M4 pitch
(0.048 um), which puts the banks' M4 pins on track. The inner banks' x are
first rounded to the site grid away from the channel, and then moved to the
nearest place where their pin edges have the same phase of the M3 and M5
tracks as the outer banks' edges. On the site grid alone, detailed routing
could not reach their pins cleanly (run slice-route-1). The places are given
in the following table.

======================  ======  ==============  ============================
Bank                    Orient  Lower left, um  Pin edge faces
======================  ======  ==============  ============================
u_ring_memory.u_bank_0  MY      1.080, 50.880   channel of 12.04 um, east
u_ring_memory.u_bank_1  R0      21.484, 50.880  the same channel, west
u_ring_memory.u_bank_2  MY      71.784, 50.880  channel of 12.04 um, east
u_ring_memory.u_bank_3  R0      92.188, 50.880  the same channel, west
======================  ======  ==============  ============================

2.3 Pick loop
-------------

The cells of ``u_pick`` (1,656 cells, 267.5 um2 in the first placement) are
held in a square region at 60% density, centred in x and midway between the
south edge and the bank row in y. In the first placement it was the box
40.23 to 61.40 um by 15.12 to 36.72 um. The remaining queue state lies
around it, between the pins and the banks.

2.4 Pins and layers
-------------------

All signal pins are on M5 on the south edge. The clock pin is fixed at the
middle of that edge (x = 50.814 um). Data inputs take the west half and data
outputs the east half, with 2 um free on each side of the clock, and the
scan pins may go anywhere on the edge, so that each lands beside the end of
its chain. Signals route on M2 to M6. The supply has M1 rails doubled on
M2, M5 straps 2.7 um apart and M6 straps 5.4 um apart. The M6 straps are the
supply pins. Over the banks the M5 straps stand 1.08 um apart and drop onto
the banks' M4 supply pins, and the rows stop 2.1 um below the banks (runs
slice-route-3 and slice-route-4).

2.5 Scan
--------

The 4,682 flops are cut into four vertical strips of equal count, which
gives chains of 1,170 and 1,171 flops. Each chain climbs the west half of
its strip and comes back down the east half, so that both ends lie at the
south edge.

3 Top
=====

3.1 Size
--------

The outline follows from the slice and the channel and margin widths in the
following table.

=========================================  ==============================
Figure                                     Value
=========================================  ==============================
Slice                                      101.628 x 85.590 um
Channel between slices (at most 12 um)     10.8 um
Margin from the die edge to the slices     5.4 um
Width, 2 x 5.4 + 4 x 101.628 + 3 x 10.8    449.712 um (8,328 sites)
Height, 760 rows                           205.200 um
Spine, 205.2 - 2 x 5.4 - 2 x 85.59         23.22 um
Aspect                                     2.19
Standard-cell area of the top              1,835.7 um2 at the floorplan
Free core beside the slices                21,284 um2 (8.6% used)
=========================================  ==============================

The spine is therefore set by the outline, not by the top's cells. Its
23.22 um give about 480 M4 and 360 M6 tracks for the broadcasts along it.

3.2 Slices
----------

Slice k of each row is the k-th from the west. Slices 0 to 3 form the north
row (R0, pins on their south edge) and slices 4 to 7 the south row (MX, pins
on their north edge). The slices block M1 to M6, and the top crosses them on
M7 to reach its north and south pins.

3.3 Pins
--------

The pin places of the top are given in the following table.

===========================  =================================================
Pins                         Place
===========================  =================================================
core_clk, core_rst_n,        west edge on M4, 2, 3 and 4 um above the
csr_rst_n                    southwest corner
cpl_*, inv_*                 west edge within the spine band
miss_*, refetch*             south edge within 30 um of the middle channel
axil_*, csr_phase            north edge within 40 um of the middle channel
scan_*                       east edge within the spine band
===========================  =================================================

3.4 Power
---------

The spine's cells have the slice's rails and M5 and M6 straps. Upright M7
straps of 0.544 um, 5.4 um apart, run over the whole die and drop onto the
slices' M6 supply pins. The mesh is 1.6 um M8 and M9 straps 21.6 um apart,
with the M9 straps as the supply pins. Over the far 40% of each slice row,
where the ring banks stand, M8 has a second set of straps midway, so the M8
pitch there is 10.8 um.

3.5 Scan
--------

The RTL runs top chain k from ``scan_in[k]`` through the four chains of slice
k to ``scan_out[k]``. The top's own 3,820 scan flops are cut into eight
groups of 477 or 478 by location, one beside each slice, and each group is
inserted between ``scan_in[k]`` and the first chain of slice k. The first
stages of the two reset synchronizers stay plain flops and are on no chain.

4 Integration
=============

The figures that the integration notes need are collected here.

=====================  =====================================================
Item                   Value
=====================  =====================================================
Slice outline          101.628 x 85.590 um, signal pins on the south edge
Slice clock pin        middle of the south edge, M5
Slice supply pins      M6 straps, 5.4 um apart
Slice routing          M2 to M6, M7 free for the top
Top outline            449.712 x 205.200 um, slices in two rows of four
Top routing            M2 to M7, M8 and M9 for the supply
Slice views            ``build/flow/txr_slice/views``, LEF and Liberty at
                       the slow, typical and fast corners, written from the
                       routed slice
=====================  =====================================================
