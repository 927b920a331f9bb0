=================================================
Run top-place-2: Placement with the Inspect Stage
=================================================

1 Purpose
=========

This run places the top again after the RTL change that registers the
inspect selection beside each slice (run top-place-1). It ran synthesis and
placement of the top as ``make place-top`` does, first against the views of
the placed slice and then, once they existed, against the views of the
routed slice (run slice-route-2), which changed the slice's Liberty only.
The same run moved the M9 straps of the grid under the bumps (section 4).

2 Result
========

Timing was read on placement parasitics with ideal clocks. The figures of
both placements are given in the following table, beside those of run
top-place-1.

==========================  ==============  ==============  ==============
Figure                      top-place-1     Placed views    Routed views
==========================  ==============  ==============  ==============
Cells (8 slices)            10,926          11,073          11,073
Registers                   3,822           3,878           3,878
Setup WNS at SS             -78.3 ps        +55.8 ps        +61.1 ps
Setup TNS at SS             -228.7 ps       0               0
Hold WNS at FF              +15.4 ps        +15.5 ps        +15.5 ps
==========================  ==============  ==============  ==============

The 56 new registers are the eight copies of ``inspect_queue_q``. No
``inspect_queue`` pin of a slice is among the worst paths any more.

3 Worst paths
=============

The worst path now runs from the ``miss_valid`` pin into the miss counter:

.. code-block:: text

   miss_valid (in), input delay 450.0                          464.8
   input110/Y (BUFx3_L)                               49.9     514.7
   _14384_/Y (AO21x1_L), the accept term              26.0     597.5
   rebuffer2374/Y (BUFx6f_R, fanout 29)               56.7     697.3
   _14506_/Y (XOR2x2_R), increment of bit 31          51.4     839.1
   u_counters.u_miss_counter.count_q[31]/D                     868.4
   slack (MET)                                                  61.1

The counter adds the same cycle's accepted miss, which the miss port
derives from ``miss_valid`` and ``miss_ready``, so the 450 ps input budget
and a 32-bit increment share one cycle. The path meets timing, but it is
the one that the layout can least improve: a register on the accept term
ahead of the counter would give it a whole cycle. That change belongs in
the RTL and was passed on to its owners. The other paths near the top of
the list are the 32-bit increments of the four event counters (+62 to
+79 ps).

4 Power grid
============

The M9 straps were moved under the bump columns of the specification's
bump grid, so that every bump pad has supply metal of its own rail under
it. In this run each VDD column (x = 25 um + 50 um k) had two VDD straps,
4 um either side of the pad centre, and each VSS column 25 um further east
two VSS straps, which kept about one M9 strap of each rail in 25 um, as
the earlier mesh of 21.6 um pairs had. Runs top-route-1 and top-route-2
widened the grid further against the drop at the slices.
``scripts/bump_sources.py`` reads the straps back from the DEF and writes
four feed points under each of the 36 pads of each rail into the sign-off
configuration. Given a DEF without M9 straps it failed with ``VDD has 0
bumps on M9 straps, 36 expected``.

5 Not checked
=============

Placement had ideal clocks. The clock tree, routing and sign-off follow in
runs top-clock-tree and top-route-1.
