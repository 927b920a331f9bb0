===========================================
Run release-1.1: Rebuild and Release Bars
===========================================

1 Rebuild
=========

A clean clone of commit f503e72 with an empty build folder ran ``make
gds-slice views-slice gds-top eco-slice eco-views-slice eco-top metal-top
eco-metal-top`` (4 threads, 4 minutes 16 seconds for all four revisions).
Each file listed in the following table came out equal, byte for byte, to
the main build's, on which the whole sign-off runs of runs/spare_cells_1.rst
and runs/metal_1.rst were made.

================================================ ============
File (under build/flow)                          sha256
================================================ ============
txr_slice/results/.../base/6_final.def           f91208ae7799
txr_slice/results/.../base/6_final.v             15076de200b0
txr_slice/results/.../base/6_final.gds           d0ebb79f48dc
txr_slice/views/txr_slice_slow.lib               a6d8dd31f59b
txr_slice/results/.../eco/6_final.def            cf2f4a860822
txr_slice/results/.../eco/6_final.gds            d2654ece8c3b
txr_top/results/.../base/6_final.def             2dd689de9a4b
txr_top/results/.../base/6_final.v               c671d521587d
txr_top/results/.../base/6_final.gds             010e2d3f82f6
txr_top/results/.../eco/6_final.gds              384b277e7f38
txr_top/results/.../metal/6_final.def            6ac6c47785d7
txr_top/results/.../metal/6_final.v              ac8cff5d0ce6
txr_top/results/.../metal/6_final.gds            fdbbf14a4c6d
txr_top/results/.../eco-metal/6_final.gds        e84fe38a8f36
================================================ ============

``make signoff`` from a clean checkout, which runs the six sign-off
configurations one after the other, was not run for release 1.1; the whole
runs were made one at a time on the main build.

2 Release bars
==============

``signoff run ... --release`` compares the run's main figures with
``runs/signoff.csv`` and allows no open item. It was run on the main build
after the recorded runs, with the following verdicts.

.. code-block:: text

   SIGNOFF PASS txr_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS txr_top-metal: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS txr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The release bars were not run on ``txr_slice-eco``, ``txr_top-eco`` and
``txr_top-eco-metal`` in this release; their recorded whole runs passed.
