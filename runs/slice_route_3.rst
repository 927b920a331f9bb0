=====================================================
Run slice-route-3: Supply Drop at the Ring Banks
=====================================================

1 Purpose
=========

The whole sign-off of run slice-route-2 passed every check but two. The
``record`` check wants a row in ``runs/signoff.csv``, which only a run with
``--record`` writes. The ``ir`` check failed on both supplies, at the ring
banks:

.. code-block:: text

   fail drop/VDD: 0.98 % (at most 0.5), 6.86 mV at u_ring_memory.u_bank_2 (75.964, 67.824)
   fail drop/VSS: 0.93857 % (at most 0.5), 6.57 mV at u_ring_memory.u_bank_2 (75.964, 67.44)

This run changed the grid over the banks.

2 Diagnosis
===========

Sign-off put 8.0 mW on each bank, its Liberty power and the 2.5 mW of the
limits together, against 39 mW for the whole slice. A bank's supply
reaches its M4 pins only through the M5 straps above it and their vias to
the M6 straps, which are the slice's supply pins. The core grid, with M5
straps 5.4 um apart, leaves the connections over each bank that are given in
the following table.

===================  ==================  ===============  ==============
Bank                 VDD straps on M5    M4 to M5 vias    M5 to M6 vias
===================  ==================  ===============  ==============
u_bank_0, 1 and 3    2                   88               12
u_bank_2             1, on its edge      44               12
===================  ==================  ===============  ==============

``u_bank_2`` had moved 36 nm west in run slice-route-2, which left one of its
two straps on its edge without vias to the pins. The other three banks still
dropped 4.4 mV against the slice's 3.5 mV (0.5%).

3 Fix
=====

The banks' own grid now has M5 straps 1.08 um apart, joined to the banks' M4
pins and to the M6 straps (``flow/slice_grid.tcl``, which reads the grid of
``flow/slice_pdn.tcl`` and adds to it). Each bank then has 8 VDD straps, 352
vias to its pins and 48 to M6. The core straps stop 2 um short of the bank
grid, so the last rail under each bank lost its vias (PDN-0257). The rows now
stop 2.1 um below the banks, one row lower (``MACRO_ROWS_HALO_Y``).

4 Result
========

The layout was rebuilt from the floorplan, and
``signoff run --only ir,grid,routing,slack,electrical,clocks`` gave the
figures in the following table.

===============================  ===================  ======================
Figure                           Run slice-route-2    This run
===============================  ===================  ======================
Drop on VDD                      6.86 mV, bank        passed, under 3.5 mV
Drop on VSS                      6.57 mV, bank        3.54 mV, clock
                                                      buffer of u_bank_3
Setup slack at SS (sign-off)     +66.8 ps             +52.2 ps
Hold slack at FF (sign-off)      +11.3 ps             +8.6 ps
Detailed route markers           0                    0
===============================  ===================  ======================

VSS still failed, by 0.04 mV, at the clock buffer of ``u_bank_3``:

.. code-block:: text

   fail drop/VSS: 0.50643 % (at most 0.5), 3.54 mV at bank_clock_buffer2546 (89.586, 82.08)

That buffer draws 44 uA, and stood at the end of a channel row 1.8 um east
of the last strap. Its current ran through that length of M1 and M2 rail,
which took about 2.4 mV by the currents that sign-off wrote. Run slice-route-4 cures it.
