==========================================================
Runs top-route-1 and top-route-2: Routed Top and Sign-off
==========================================================

1 Purpose
=========

This run takes the top from the clock tree of run top-clock-tree through
global and detailed routing, fill, the final database and DEF, and the GDS
with the routed slice merged in, then through a whole sign-off run. It ran
the stages behind ``make cts-top``, ``make grt-top``, ``make route-top``
and ``make gds-top``, each from the database of the one before, with the
placed database held by ``make -o`` so that the slice's own run was not
followed, against the views and GDS of the routed slice. Sign-off failed on the static IR drop,
so the grid was changed and the layout built again (section 4).

2 Stages
========

The figures of each stage of the first layout are given in the following
table. The clock tree is timed on placement parasitics, global routing on
its routes and the final row on extracted parasitics.

================  =========  ========  ==========  ========================
Stage             Setup WNS  TNS (ps)  Hold WNS    Routing
                  at SS                at FF (ps)
================  =========  ========  ==========  ========================
Clock tree        +63.9      0         +10.0
Global route      +96.5      0         +10.4       17 tracks over the
                                                   adjusted capacity, free
                                                   tracks on every edge
Detailed route                                     0 markers
Final, extracted  +112.2     0         +10.4       198,986 um of wire
================  =========  ========  ==========  ========================

Repair at global route put 5,039 buffers on 4,606 nets, most of them on
wires that cross the slices on M7 (RSZ-9972), and 1,248 hold buffers.
Routing stayed clean, so the buffers were kept. The top's own cells grew
from 2,515 to 3,086 um2 (without slices, taps and fill). The router wrote
the trunk's rule of double width as tapers of the least width, which led
to the rule of double spacing alone (run top-clock-tree).

3 First sign-off
================

The whole run passed timing, clocks, electrical rules, routing, DRC on 189
windows, LVS, crossings, structure, power and the port budgets. Its setup
slack was +113.5 ps and its hold slack +10.7 ps, with 316.2 mW, of which
311.8 mW are the eight slices at 38.98 mW each from their own run. The
failed checks are listed in the following table.

=============  ============================================================
Check          Cause
=============  ============================================================
ir             3.48% on VDD (24.4 mV) and 3.74% on VSS (26.2 mV), at the
               slices, against 2.5%
equiv, rtl     the eight slice ``scan_in[0]`` pins, which the top's chains
               now feed through the top's own flops
levels         the slice's run says FAIL
gatesim        slice assertions from a random start state
mutants        entries for modules inside the slice, and 80% caught
=============  ============================================================

The slice pins are ignored by the slice while ``scan_en`` is 0, so the
sign-off configuration holds them at 0 for the comparison, beside
``scan_en`` and ``scan_mode``. A run of ``equiv`` alone then passed all six
items.

4 Power grid
============

Sign-off feeds each slice's current into the centre of each of its M6
supply pins, so the drop is largest where a slice's centre lies far from
the bump columns of a rail. The outer slices lie 18.5 um from the nearest
VDD column and the inner ones 18.7 um from the nearest VSS column, and the
current reaches them laterally on M8. The first layout's grid and the
three that followed it (runs top-grid-1 to top-grid-3) are given in the
following table.

=======================================  ===========  ===========
Grid                                     VDD drop     VSS drop
=======================================  ===========  ===========
M9 1.6 um pairs, M8 1.6 um at 21.6 and   3.48%        3.74%
10.8 um, M7 at 5.4 um
M9 2 um straps under each pad column,    2.95%        3.73%
M8 2 um at 7.2 um over the slices
As above, M7 pairs at 2.7 um             2.51%        3.34%
As above, M7 offset so that a strap of   2.26%        3.15%
either rail lies within 1.03 um of each
slice centre, M8 at 6.4 um over the
slices (slice views of run
slice-route-4)
As above, four M9 straps under each      2.01%        2.86%
pad column, 4.67 um apart (trial,
not committed)
=======================================  ===========  ===========

The first three rows were read on one netlist, the last two on the
netlist synthesised against the new slice views, with each slice counted
at its own run's power (38.98 and 39.16 mW). Four M9 straps were asked for
under each pad column from the second row on, 4 um apart, but the grid
generator drops a strap within about 4 um of another of its rail, so two
were drawn, 6 um west and 2 um east of the pad centre. The script now asks
for those two, and the fourth row is the grid committed. Four straps with
centres 4.67 um apart are all drawn (run top-grid-4, the last row), which
came too late for a whole sign-off run.

M8 and M9 straps are at the deck's largest width of 2 um, and M8 over the
slices is at the densest pitch that the 1 um spacing of wide metal leaves,
so the top's mesh has little left to give. The VSS drop stays over the
limit at the four inner slices, whose centres lie 18.7 to 18.9 um from the
nearest VSS column, and the VDD drop is largest at the outer ones, which
lie as far from a VDD column. Bump columns over the slice centres, or a
slice whose supply enters nearer its edges, would shorten that path.

5 Final layout
==============

The final layout (run top-route-2) has the fourth grid of section 4 and
the views and GDS of run slice-route-4, on a netlist synthesised against
those views (11,095 cells). The figures of its stages are given in the
following table, timed as in section 2.

================  =========  ========  ==========  ========================
Stage             Setup WNS  TNS (ps)  Hold WNS    Routing
                  at SS                at FF (ps)
================  =========  ========  ==========  ========================
Placement, ideal  +49.1      0         +15.3
Clock tree        +43.2      0         +10.0
Global route      +95.4      0         +11.3       10 tracks over the
                                                   adjusted capacity, free
                                                   tracks on every edge
Detailed route                                     0 markers
Final, extracted  +97.4      0         +9.8        197,413 um of wire
================  =========  ========  ==========  ========================

The tree took 9 delay buffers and 1,211 hold buffers, and repair at global
route 4,739 buffers on nets over the slices and 1,663 hold buffers. The
top's own cells cover 3,122 um2 (without slices, taps and fill).

The whole sign-off run on this layout passed 27 checks, among them timing,
clocks, electrical rules, routing, DRC on 189 windows, LVS, equivalence
with the synthesised netlist and the RTL, crossings, power and levels. Its
figures are given in the following table.

==============================  ====================================
Figure                          Value
==============================  ====================================
Setup slack                     +104.2 ps
Hold slack                      +10.8 ps
Power                           318.3 mW (8 slices at 39.16 mW)
Static drop, VDD                2.27% (15.9 mV), limit 2.5%
Static drop, VSS                3.16% (22.1 mV), limit 2.5%, failed
Verdict                         FAIL on ir and gatesim
==============================  ====================================

Both remaining failures stand in the pending list. The VSS drop is the
layout's and section 4 gives its cause. The gate-level runs fail in the
synthesised netlist as much as in the final one: the slice's assertions
fire in the first cycle from a random start state, because the slice's
``rst_n`` comes from a top register without reset that can start high.
That belongs to the RTL or the testbench.

6 Not checked
=============

DRC ran on 189 of the 945 windows of the die, as sign-off draws them. Flat
timing of both levels is recorded in run top-clock-tree.
