===================================
Run eco-1: Hold-Enable ECO of Slice
===================================

1 Change
========

The ECO revision sets the hold enable of the pick, so that a grant is held
for a second cycle when the granted queue's next token lies in the same ring
word (Blencathra-TXR Specification, section 13). The RTL change is one line
in ``eco/rtl/txr_pick.patch``: the enable loads 1 instead of its own value
in every cycle out of reset. ``make eco-sources`` applies it to a copy of
``rtl/`` under ``build/eco``.

In the routed base slice the enable's flop
``u_pick.hold_enable_q$_SDFFE_PP0P_`` took its D from a NOR2 gate of its own
QN and the active-high reset net ``net1891`` (D = Q and rst_n). The same
gate output also feeds the hold logic, so it stays. The ECO needs D =
rst_n, which one inverter on ``net1891`` gives.

2 Script
========

``flow/slice_eco.tcl`` runs as its own stage (``make eco-slice``) on the
base's routed database ``6_final.odb`` and writes the flow variant ``eco``.
It finds the flop by its register name, its D gate as the driver of the D
net, and the reset net as that gate's input that is not the flop's output.
It then

1. takes the run of fill cells in the flop's row that leaves the fewest
   sites over and lies nearest, within 10 um (one DECAPx1 cell 3.7 um from
   the flop),
2. places an INVx1 on those sites and one FILLERxp5 cell on the site left
   over, with no other cell moved,
3. connects the inverter from ``net1891`` to the flop's D, and
4. routes the three touched nets again from scratch, incrementally in the
   global router, and runs the detailed router, which left no violation.

The flow's final report and GDS stages then write the database, DEF,
netlist, parasitics and GDS of the ECO revision. The whole stage took about
20 seconds. The top of the ECO revision is the base top's database with the
ECO slice's GDS merged (``make eco-top``).

3 Size and equivalence
======================

The frozen comparison of the sign-off command, against the base's routed
DEF, gave the following figures (run eco_slice_frozen, confirmed by the
whole run of section 4). Fill cells are not counted.

================ ======
Figure           Value
================ ======
cells_added      1
cells_moved      0
cells_removed    0
cells_resized    0
nets_rerouted    3
================ ======

No flop was added, so no clock leaf or scan chain changed. Clock tree,
placement, ports, pins, pin order and outline are unchanged in the check.
The ECO netlist is proved equal to the patched RTL synthesized again
(``equiv``, 6 of 6 items) and matches the patched RTL (``rtl``, 6 of 6
items), both with scan_en held at 0.

4 Timing and sign-off
=====================

The flow's own timing of both modes on the extracted parasitics is the same
before and after the ECO, because the new path from the reset through the
inverter is short and far from critical. The figures are listed in the
following table.

==================================== ========== ==========
Figure                               Base       ECO
==================================== ========== ==========
Flow setup slack, SS, func           26.7 ps    26.7 ps
Flow hold slack, FF, func            10.2 ps    10.2 ps
Sign-off setup slack, whole run      +58.5 ps   +58.5 ps
Sign-off hold slack, whole run       +9.5 ps    +9.5 ps
==================================== ========== ==========

The base figures are from the whole run with release bars on commit
4d7c900 (SIGNOFF PASS, 29 checks), the ECO figures from the whole run of
``signoff/txr_slice-eco.toml`` with ``--record`` on commit c1eeb64 (SIGNOFF
PASS, 29 checks, with ``frozen`` among them). The slice's sources and
layout are the same in both commits. The slice's power
fell from 39.16 to 39.06 mW, since a held grant reads no macro. The scan
shift simulation passes on the ECO netlist through all four chains
(lengths 1170, 1171, 1170 and 1171).

5 Hold rate
===========

In the slice testbench's workload the hold completes on 270 of every 1,000
grants. In the top testbench's workload it completes on none in the
measured window: the slices are held back by refetch credits there, so each
first grant of a pair takes the room that the held cycle needs, and the
pair breaks (Blencathra-TXR Specification, section 13.2). The ECO therefore
saves macro reads only while a slice keeps up with its output.
