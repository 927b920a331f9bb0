===============================================================
Run slice-route-1: Detailed Routing Stopped at the Inner Banks
===============================================================

1 Purpose
=========

The first run of the slice past placement took the placement of run
slice-place-1 through the clock tree (run slice-cts-1), global routing and
detailed routing (``make cts-slice``, ``make grt-slice``,
``make route-slice``).

2 Result
========

Global routing met timing and left a small overflow against the adjusted
capacity, with free tracks on every edge. Detailed routing did not close.
Its count of markers stopped falling, and it ended with 554 markers after 9
rounds:

.. code-block:: text

   Violations left: 287 Metal Spacing on M4, 130 Lef58SpacingEndOfLine on M4,
     60 Lef58EolKeepOut on M4, 50 Corner Spacing on M4, 23 Short on M4,
     2 Lef58EolKeepOut on M5, 1 Cut Spacing on V4, 1 Cut Spacing on V5.
     24 at ( 80.08 56.26 ) - ( 80.15 57.58 ): pins or wires hemmed in by
     obstructions or supply wires

The figures of the run are given in the following table.

==================================  ====================================
Figure                              Value
==================================  ====================================
Setup WNS at global route (SS)      +27.3 ps
Hold WNS at global route            +12.1 ps
Global route overflow               34 tracks on 34 edges over the
                                    adjusted capacity, none over the
                                    tracks themselves
Tightest area                       (46.7, 35.3) to (49.0, 37.6) um, 110%
Detailed route markers              554 after 9 rounds, 58 s
Markers at x = 80.1 um              442
Markers at x = 21.5 um              112
==================================  ====================================

3 Diagnosis
===========

Every marker stood on the pin edge of an inner bank: 80.18 um is the east
edge of ``u_bank_2`` (MY) and 21.49 um the west edge of ``u_bank_1`` (R0).
The outer banks, whose pin edges face the same two channels, had none. The
markers pair a signal wire at the pin with the bank's own M4 supply pins,
which end 0.048 um inside the edge. The floorplan placed the inner banks on
the site grid and the outer banks against the core edges, so their pin edges
stand at different phases of the M3 (0.036 um) and M5 (0.048 um) tracks,
and only the outer banks' phase gives the router clean access.

Scratch sessions from the clock-tree database of this run, with the banks
moved and global and detailed routing run again, confirmed it. The results
are given in the following table.

=======================================  ==========================
Inner banks                              Detailed route markers
=======================================  ==========================
As placed                                558
``u_bank_2`` moved by -0.036 um          76
Both moved, -0.008 and -0.036 um         0 (10 s)
=======================================  ==========================

Each shift is the nearest one that gives the inner bank's pin edge the phase
of the outer bank of its orientation, modulo 0.144 um.

4 Fix
=====

``flow/slice_bank_row.tcl`` now places the row: it runs the row placement
and then moves each inner bank by that shift. Both channels are now 12.04
um, against the least of 10 um. Run slice-route-2 starts from a new
placement with this floorplan.

The overflow at global route lies at the north edge of the pick region,
where the loop's nets leave it towards the queue state. It was left as it
was, because detailed routing cleared it in run slice-route-2.
