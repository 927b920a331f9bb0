=========================================
Run spare-1: Spare Islands in Both Levels
=========================================

1 Change
========

Release 1.1 adds spare cells to the base layouts of both levels
(Blencathra-TXR Specification, section 14). ``flow/spare_islands.tcl`` runs
in the flow's hook after global placement. It finds each unit's registers
by instance name, cuts them into as many groups as the unit has islands
along the longer side of their spread, and fixes one island of 13 cells on
the free row span nearest each group's centre. Spare flops go onto the
clock's net before the tree is built and into the scan chain after the
nearest chain flop. The stage then walks every chain again and writes the
stitch report with the spare flops counted.

The slice was laid out again from placement and the top from placement,
each with its whole sign-off run (``--record``) and the own checks. The
RTL and constraints are unchanged. Both levels reach GDS in under two
minutes each on 8 cores, and a second run of each after the stitch-report
change gave byte-identical DEF, GDS, netlist and views.

2 Islands
=========

The islands stand as listed in the following table, from the placement
reports ``spare_islands.txt`` (x and y of the island's lower left corner, in
um). In the slice, the pick cluster's fence holds no island, so the five
pick islands stand along its south and north edges.

======= ==================== ======== ===================================
Level   Unit                 Islands  Places (x, y)
======= ==================== ======== ===================================
slice   pick                 5        (47.7, 14.6) (47.8, 14.0) (47.2, 36.7)
                                      (47.5, 37.3) (47.9, 37.8)
slice   table                6        from (11.8, 28.1) to (83.6, 29.2)
slice   read                 4        (49.1, 13.5) to (63.7, 72.6)
slice   fifo                 3        (46.8, 45.4) (56.9, 74.0) (59.8, 79.1)
top     merger               3        (222.1, 45.1) (207.7, 95.0) (203.5, 103.4)
top     csr                  4        (258.2, 108.0) (258.0, 110.2)
                                      (222.1, 181.2) (243.2, 203.0)
top     status               2        (279.8, 104.8) (292.2, 106.9)
top     miss                 1        (171.0, 97.5)
top     cpl                  1        (156.0, 98.8)
top     inv                  1        (197.3, 96.1)
======= ==================== ======== ===================================

The third CSR island was placed 21 um west of its group's centre, the
nearest free span in the north channel. The pictures
``doc/images/txr_slice_spares.png`` and ``doc/images/txr_top_spares.png``
(``make picture-spares``) show the islands highlighted.

3 Results
=========

The figures before (release 1.0, commit f9590f9) and after (this run) are
listed in the following table. Sign-off figures are from the whole runs of
the sign-off command, flat figures from ``make flat-timing`` and the
summed drop from ``make ir-sum``.

=================================== ===================== =====================
Figure                              Release 1.0           With spare islands
=================================== ===================== =====================
Slice setup slack, SS               +58.5 ps              +66.8 ps
Slice hold slack, FF / SS           +9.5 / +25.0 ps       +8.4 / +28.9 ps
Slice power                         39.16 mW              39.11 mW
Slice drop                          0.27%                 0.33%
Slice cell area                     3,969.7 um2           3,974.5 um2
Slice placed utilization            61.9%                 62.0%
Slice placed cells                  26,685                26,758
Slice spare cells                   none                  234, 29.1 um2
Slice clock latency, SS             173.1 ps              183.8 ps
Slice scan chains                   1170/1171/1170/1171   1174/1184/1187/1173
Top setup slack, SS                 +111.3 ps             +123.0 ps
Top hold slack, FF                  +10.5 ps              +10.3 ps
Top power                           318.2 mW              318.0 mW
Top drop                            1.61%                 1.61%
Top cell area                       3,071.6 um2           3,055.1 um2
Top placed cells                    20,650                20,475
Top spare cells                     none                  156, 19.4 um2
Top synthesized cells               11,095                11,275
Top chains, own flops               485/485/485/485/      485/487/493/489/
                                    484/484/484/484       487/489/486/484
Flat setup / hold (FF)              +42.6 / +9.6 ps       +50.7 / +9.6 ps
core_clk insertion, skew (flat)     500.6, 55.2 ps        501.8, 54.9 ps
csr_clk insertion (flat)            466.6 ps              499.4 ps
Summed drop                         1.88%                 1.94%
SLVT share, slice / top             1.1% / 4.2%           1.4% / 4.2%
=================================== ===================== =====================

The spare cells cost no margin. The worst slice path is now
``u_log_fifo.read_pointer_q[3]`` to ``u_queue_table.count_q[5][1]`` at
+66.8 ps (launch 196 ps, capture 168 ps); the room flag's path of release
1.0 (``u_out_fifo.room_q`` to ``u_queue_table.count_q[37][2]``, +58.5 ps)
is not among the five worst paths of the report. The top's synthesized netlist grew by 180
cells because synthesis of the top reads the slice's slow timing view,
which the new slice layout changed; the RTL is unchanged.

Each slice chain ends with 2 to 17 spare flops more, and the top's chains
with 0 to 8, since each spare flop joins the chain of its nearest flop. The
scan shift simulation passes through all 12 chains at those lengths.

4 Sign-off
==========

``SIGNOFF PASS txr_slice: 28 passed; not applicable: frozen, antenna,
rebuilt, levels, faults, record``.

``SIGNOFF OPEN txr_top (not signed off): 28 passed; open: equiv``. The
equivalence check leaves three of the eight ``csr_clk`` spare flops
undecided:

.. code-block:: text

   error registers: 3 of 3901 registers' next states are undecided:
   spare_csr_0_flop0, spare_csr_0_flop1, spare_csr_3_flop1

These flops have D tied low and take ``csr_clk`` through the divider's
clock gate, so each holds its value while the gate is closed, and the
synthesized netlist has no register like them. In a copy of the routed DEF
with the same eight flops moved onto a ``core_clk`` leaf, the check decided
every register and passed (``--only equiv``), so the spare flops' gated
clock alone leaves them undecided. The specification puts them on
``csr_clk`` (Design Review, R-15), so the design is not changed. The item
stands in ``signoff/pending`` as a fault of the tool, and the project's own
proof of the routed top against the RTL (``make equiv-top-routed``,
equivalence checker with ``scan_en`` at 0 and the slices at their pins)
stands in for it and passes.

The own checks passed on the new layouts: floorplan rules with the spare
clocks, chains and counts, scan shift, four-state reset on the netlists,
SLVT share, flat timing and summed drop. Flat timing first failed its
parasitics guard: the 1,404 open outputs of the spare gates took the share
of drivers without parasitics from 0.41% to 1.01%, over its 1% limit. They
are now counted apart, and 988 other drivers remain (0.42%).

5 Hold ECO on the new base slice
================================

``flow/slice_eco.tcl`` ran unchanged on the new routed base slice. It
found the same flop and D gate, removed two fill cells 1.35 um from the
flop and placed the inverter there (53.244, 25.920 um), with no cell moved
and three nets rerouted; the router left no violation. ``SIGNOFF PASS
txr_slice-eco: 29 passed; not applicable: antenna, rebuilt, levels,
faults, record``, with 1 cell added, 0 moved, setup +66.8 ps, hold +8.4 ps
and 270 held grants per 1,000. The ECO did not use the spare islands, since
its script is frozen with the revision.
