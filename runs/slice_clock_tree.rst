=========================================
Run slice-cts-1: Clock Tree of the Slice
=========================================

1 Design
========

The slice's tree starts at the ``clk`` pin in the middle of the south edge
and reaches 4,682 scan flops, 140 clock gates and the eight clock pins of
the four ring banks. Of the 600 ps insertion budget at SS, about 200 ps lie
inside the slice (Blencathra-TXR Specification, section 10). The tree is
built by the layout tool's tree builder with ``-max_skew 25``, with clock
wires priced on M5, and timing repair follows once the committed functional
constraints have been read again against the built tree
(``flow/slice_cts_pre.tcl``, ``flow/slice_cts_post.tcl``, settings in
``flow/txr_slice/backend.mk``). The scan enable is left free during repair,
so that shift paths get their hold repair too.

2 Buffer threshold voltage
==========================

With the platform's own pick the tree was built of RVT buffers and took
255 ps at SS, over the budget. Trial trees from the same placed database
(the first placement of run slice-place-1) gave the figures in the following
table, as the mean clock arrival at the registers at SS.

======================  ============  ============  ==================
Buffers                 Mean arrival  Tree cells    Setup WNS before
                        at SS, ps                   repair, ps
======================  ============  ============  ==================
Platform pick (RVT)     251.5         236           -14.9
LVT, BUFx4f to BUFx24   155.4         126           +2.4
SLVT, BUFx4f to BUFx24  140.4         126           -0.4
======================  ============  ============  ==================

The trial sessions left out the flow's list of barred cells, so the stage
itself builds a larger tree (269 buffers in run slice-route-2).

The LVT buffers were taken, since SLVT saves only 15 ps for several times
the leakage.

3 Ring bank clock pins
======================

The tree builder puts macros on a tree of their own, so the bank clock pins
are taken off the clock net before the tree is built and joined to the
register tree after it. In the first run each pin was joined to the nearest
register leaf that no clock gate drives. Those leaves stood 30 to 42 um from
the pins, and each pin loads 25 fF, so the banks were clocked late:

.. code-block:: text

   u_ring_memory.u_bank_3/rclk  317.0 ps  (registers: mean 187.5 ps)
   u_ring_memory.u_bank_2/rclk  306.7 ps
   u_ring_memory.u_bank_0/rclk  300.6 ps
   u_ring_memory.u_bank_1/rclk  290.8 ps

Each bank now has a ``BUFx12f`` of its own beside its clock pins, fed from
the net one level above the nearest register leaf. The figures before and
after are given in the following table, from the same placement.

===============================  ===================  ==================
Figure                           Pins on the leaves   Buffer per bank
===============================  ===================  ==================
Bank clock arrival at SS         291 to 317 ps        194 to 195 ps
Mean register arrival at SS      187.5 ps             187.4 ps
Hold buffers after the tree      757                  262
Setup WNS after repair           +10.5 ps             +35.5 ps
Hold WNS after repair, SS / FF   +26.9 / +12.0 ps     +29.6 / +12.0 ps
===============================  ===================  ==================

The bank arrivals are the midpoint of early and late arrival.

4 Result
========

On the placement of run slice-route-2, whose inner banks had moved by 8 and
36 nm, the tree gave the figures in the following table. Repair aims at
10 ps of setup and 12 ps of hold margin.

=====================================  ================
Figure                                 Value
=====================================  ================
Mean register arrival, SS / FF         196.9 / 111.5 ps
Bank clock arrival at SS               197.6 to 200.3 ps
Tree buffers and bank buffers          269 and 4
Setup WNS before and after repair      -24.6 / +40.4 ps
Hold WNS at SS after repair            +13.4 ps
Hold WNS at FF after repair            +12.0 ps
Hold buffers                           274
=====================================  ================

These figures are on placement parasitics. The extracted figures of the
routed slice are in run slice-route-2.
