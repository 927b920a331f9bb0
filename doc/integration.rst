=====================================
Blencathra-TXR Integration Notes
=====================================

1 Deliverables
==============

The block is delivered as two hardened levels, ``txr_slice`` (eight copies)
and ``txr_top``, each with the views listed in the following table. ``make
handoff`` builds them from a clean checkout into ``build/handoff/``.

=============== ======================================================
View            Contents
=============== ======================================================
GDS             ``txr_top.gds`` with the slices merged, and ``txr_slice.gds``
LEF             abstract of ``txr_top`` and of ``txr_slice``
Liberty         timing views of both levels at the slow and fast corners
netlist         final Verilog netlists of both levels
SPEF            extracted parasitics of both levels at each corner
SDC             constraints of both levels in the ``func`` and ``shift`` modes
=============== ======================================================

The macro ``fakeregfile_128x64`` has no layout in the kit. It is a black box
in the GDS and in the decks, and its timing view is typical only. Figures that
rest on it are estimates.

2 Clocks and resets
===================

``core_clk`` must be a 1.0 GHz clock from the host interface clock generator,
entering at the southwest corner pin. ``csr_clk`` is generated inside the block
and is not a port. The AXI4-Lite master must sample and drive the ``axil_``
ports on the ``core_clk`` edges that end a cycle in which ``csr_phase`` is
high, or run from its own copy of the divided clock aligned to it.

``core_rst_n`` and ``csr_rst_n`` are asynchronous and active low. Each is
synchronized inside the block, so it must be held low for at least four
``core_clk`` cycles. ``core_rst_n`` must also reset the fetcher's refetch
receiver, because the block's refetch credit counters restart full.

3 Sender rules
==============

The fetcher must keep the four sender rules of the Blencathra-TXR
Specification, section 7. The engine does not check them. An entry to a full
queue stalls the miss path and sets ``STATUS.overflow`` rather than losing a
token, and a waiting queue whose completion was lost is recovered by a write
to ``RELEASE``.

4 Test
======

In the ``shift`` mode ``scan_mode`` and ``scan_en`` are 1 and ``core_clk``
runs at 100 MHz. The eight chains run from ``scan_in[k]`` to ``scan_out[k]``.
ASAP7 scan flops have only an inverted output, so a chain may invert. The
chains of the top are 5,166 or 5,167 flops long, and ``make scan-shift`` lists
the length and inversion of each and shifts a pattern through it.

5 Power
=======

The top's supply pins are its M9 mesh. The bump grid that the IR-drop figures
assume is given in the Blencathra-TXR Specification, section 11. Each ring
macro is counted as 2.5 mW.
