=========================================
Run top-clock-tree: Clock Tree of the Top
=========================================

1 Purpose
=========

These runs build the top's clock tree as the specification's clock tree
section designs it, on the placement of run top-place-2: a trunk from the
southwest pin to the spine centre, a balanced tree of our own to the eight
slice clock pins, trees of the tree builder below the register roots, and
the ``csr_clk`` gate beside the CSR block. Each ran the clock tree stage
(``flow/top_clock_tree.tcl`` before the tree builder,
``flow/top_post_cts.tcl`` after it) and was judged on placement
parasitics at SS.

2 Structure
===========

The trunk and the slice tree are laid out by script from the places of the
pin, the slices and the middle channel, which are read from the database.
Their parts are listed in the following table.

=====================  ============================================  ========
Part                   Cells and places                              Cell
=====================  ============================================  ========
Trunk                  3 um from the pin, then every 108 um along    BUFx12f
                       the south margin (y = 2.7 um) and up the
                       middle channel
Hub                    spine centre (224.9, 102.6) um                BUFx12f
Slice tree             root at the hub, one buffer midway between    BUFx12f
                       each pair of columns (x = 112.4, 337.3 um),
                       one at each column on the spine's centre
                       line
Slice pin drivers      one beside each slice clock pin               BUFx24
Register root          at the hub, 1,764 registers, 3 levels built   BUFx12f
                       by the tree builder
Gate root              at the hub, 57 clock gates, each gate's       BUFx12f
                       output net built by the tree builder
Delay buffers          ahead of the register, gate or slice root     BUFx2
=====================  ============================================  ========

The trunk and slice tree nets carry a rule of double spacing and the trunk
runs on M5 to M7. The ``csr_clk`` gate stands at the centre of its 98
registers, at (224.6, 169.4) um, in the middle channel below the AXI4-Lite
pins, where the placer put the CSR block. After the tree builder, the mean
clock arrival of the top's plain registers, of its gated registers and of
the slice registers (slice pin plus the middle of the slice view's
``min_`` and ``max_clock_tree_path`` at a 40 ps pin slew, 168.8 ps) is
measured at SS, and a delay buffer goes ahead of each branch that is more
than 12 ps early, until all three agree.

3 Runs
======

3.1 Placed slice views (failed)
-------------------------------

The first run used the views of the placed slice, whose clock pin had no
tree: 1,696 fF of pin capacitance and a clock tree path of 0 ps. The slice pin
drivers reached the pins only at 729 ps, so the balance put 20 delay
buffers ahead of the register root without reaching them, and hold repair
then inserted 4,252 buffers and left -142.7 ps at FF. The run decided that
the tree is balanced only against the routed slice's views, which arrived
from run slice-route-2 with a clock pin of 7.8 fF and a clock tree path of
141 to 209 ps at SS.

3.2 One register root
---------------------

With the routed views and one root for all registers and gates, the tree
builder balanced its own sinks to 14.2 ps, but not the trees behind the 56
merger entry gates, which it builds on their own nets:

.. code-block:: text

   u_spine      1,020 registers   366 to 371 ps
   u_counters     130 registers   367 to 370 ps
   merger gated 2,016 registers   468 to 513 ps

The 127 ps between plain and gated registers gave 2,508 hold endpoints and
2,749 hold buffers. The fix is the gate root of section 2, balanced by the
delay buffers like the slice tree.

3.3 Three branches
------------------

The gate root and the three-branch balance put 5 delay buffers ahead of
the register root, 5 ahead of the gate root and 1 ahead of the slice tree.
The first run's trunk had six stages of 65 um. From the second run on it
has four stages of 108 um, which brought the mean top register about 20 ps
earlier before any delay buffer (376 against 397 ps). The figures of the
three runs are given in the following table.

============================  ============  ===========  ===========
Figure at SS                  Placed views  One root     Three
                                                         branches
============================  ============  ===========  ===========
Top registers, first          667.0 ps      365.5 ps     413.7 ps
Top registers, last           823.8 ps      513.0 ps     460.2 ps
Slice clock pins              726 to 741    268 ps       268 ps
Slice registers by the view   --            437 ps       437 ps
core_clk spread               156.8 ps      147.4 ps     46.5 ps
Hold buffers after the tree   4,252         2,749        896
Setup WNS after repair        +6.2 ps       +47.7 ps     +37.0 ps
Hold WNS at FF after repair   -142.7 ps     +10.0 ps     +10.1 ps
============================  ============  ===========  ===========

The rule of double width and spacing that the trunk had at first was
written by the router as tapers of the least width (DRT-9973), because
ASAP7's cuts would have to be as wide. The rule now asks double spacing
alone, which added 30 ps to the slice pins and the top registers alike
(run top-route-1).

4 Result on the routed layout
=============================

The project's flat timing (``make flat-timing``) read both routed levels
with their extracted parasitics, after run top-route-1 and again on its
final layout with the views of run slice-route-4. Its figures are given in
the following table.

==============================  ===========  ===========  ==========
Figure at SS                    First        Final        Budget
                                layout       layout
==============================  ===========  ===========  ==========
core_clk insertion, worst       492.5 ps     496.3 ps     600 ps
core_clk skew across levels     48.5 ps      52.5 ps      100 ps
core_clk latency range          444.0 to     443.8 to
                                492.5 ps     496.3 ps
csr_clk insertion, worst        460.5 ps     453.5 ps     700 ps
Setup WNS, func                 +33.5 ps     +42.6 ps
Hold WNS, func, SS              +22.0 ps     +15.9 ps
Hold WNS, func, FF              +10.4 ps     +9.0 ps
==============================  ===========  ===========  ==========

5 Not checked
=============

The balance reads the slice's latency from its view at one pin slew, so
the slice registers' own spread (about 38 ps at SS) enters only through
flat timing. The balance is judged at SS alone; at FF the flat figures
above were not split by branch.
