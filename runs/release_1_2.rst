=========================================
Run release-1.2: Rebuild and Release Bars
=========================================

1 Rebuild and sign-off
======================

A clean clone of commit f7d6708, with ``build`` linked to an empty folder,
ran ``make signoff`` twice. The first attempt passed ``SIGNOFF_FLAGS="--record
--release"`` at eight sign-off cores. The sign-off command refused every
configuration at once with the following line, since a release run compares
its figures with the record and may not write it.

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

That attempt laid out every level of every revision from the empty folder,
and its own checks ran without sign-off parasitics, so the summed drop
failed for want of a sign-off report. The second attempt, with the default
``--record`` at 14 sign-off cores, took over those layouts through the
stage stamps and passed every step in 4,959 seconds. Its verdict lines are
the following.

.. code-block:: text

   SIGNOFF PASS txr_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS txr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS txr_slice-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS txr_top-eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS txr_top-metal: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS txr_top-eco-metal: 30 passed; not applicable: antenna, rebuilt, faults, record
   make signoff: every step passed

The own checks of every revision passed. Their figures are listed in the
following table.

=============================== ========== ========== ========== =============
Own check                       Base       ECO        Metal      ECO and metal
=============================== ========== ========== ========== =============
Flat setup at SS                +50.7 ps   +50.7 ps   +50.7 ps   +50.7 ps
Flat hold at FF                 +9.6 ps    +9.6 ps    +9.6 ps    +9.6 ps
core_clk insertion at SS        503.8 ps   503.8 ps   503.8 ps   503.8 ps
core_clk skew at SS             54.0 ps    54.0 ps    54.0 ps    54.0 ps
csr_clk insertion at SS         512.7 ps   512.7 ps   513.0 ps   513.0 ps
Summed drop                     1.94%      1.94%      1.94%      1.94%
SLVT share, slice and top       1.4%, 5.2% 1.4%, 5.2% 1.4%, 5.2% 1.4%, 5.2%
Scan chains shifted             12 of 12   12 of 12   12 of 12   12 of 12
=============================== ========== ========== ========== =============

The reset check, the floorplan check and the own proofs of the routed tops
(EQUIVALENT against the RTL of each revision) passed as well.

2 Byte identity
===============

The slice changed only in assertion lines, which synthesis drops. Laid out
from the empty folder, its 22 result and view files of both revisions (``6_final`` DEF, netlist, GDS, SPEF, SDC and
database, the LEF, the three Liberty views and their SDC) came out equal,
byte for byte, to those of release 1.1. The routed files of every level and
revision also equal those of the main build, on which run hold-mode-1 was
made. The top's files of release 1.2 are listed in the following table.

================================================ ============
File (under build/flow)                          sha256
================================================ ============
txr_top/results/.../base/6_final.def             6db765f8fed8
txr_top/results/.../base/6_final.v               0047549cec90
txr_top/results/.../base/6_final.gds             7dd9626cac24
txr_top/results/.../eco/6_final.gds              1a5d7bc93199
txr_top/results/.../metal/6_final.def            c99f6e4f29cb
txr_top/results/.../metal/6_final.v              bcd7c1cfa202
txr_top/results/.../metal/6_final.gds            9ce0c50363d3
txr_top/results/.../eco-metal/6_final.gds        4e4a2555199c
================================================ ============

3 Release bars
==============

``signoff run ... --release`` compares the run's main figures with
``runs/signoff.csv`` and allows no open item. It was run on each
configuration in the same checkout after the recorded runs, one at a time
at 14 cores, each into a folder of its own (``--out
build/signoff-release/NAME``) so that the recorded runs stayed in place for
the hand-off. By then the checkout had been brought to commit 6d9cc3d,
whose changes since f7d6708 touch the hand-off scripts and documents only.
The verdicts are the following.

.. code-block:: text

   SIGNOFF PASS txr_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS txr_slice-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS txr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS txr_top-eco: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS txr_top-metal: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS txr_top-eco-metal: 31 passed; not applicable: antenna, rebuilt, faults

The runs took 450, 480, 962, 934, 974 and 911 seconds. The following lines
of the top's release run give its closest paths, its drop and its slew.

.. code-block:: text

   slack setup/func/SS: 0.14264 ns (at least 0), u_counters.u_refetch_counter.count_q[3]$_DFFE_PP_/QN to u_counters.u_refetch_counter.count_q[30]$_DFFE_PP_/D
   slack hold/func/FF: 0.010666 ns (at least 0), spare_inv_0_flop1/QN to u_spine.south_inv_valid_q$_SDFF_PP0_/SI
   slack hold/shift/FF: 0.010666 ns (at least 0), spare_inv_0_flop1/QN to u_spine.south_inv_valid_q$_SDFF_PP0_/SI
   ir drop/VDD: 1.6111 % (at most 2.5), 11.3 mV at g_slice[0].u_slice (56.238, 156.687)
   ir drop/VSS: 1.5724 % (at most 2.5), 11 mV at g_slice[6].u_slice (281.07, 48.897)
   electrical slew/func/SS: 0 pins over; worst g_slice[5].u_slice/out_data[21] 0.16 ns (at most 0.32)

Every figure of the README's table was compared with these runs and the
own checks of section 1, and each equals them.

4 Hand-off
==========

``make handoff`` then wrote the hand-off files of all four revisions in the
same checkout, from the sign-off runs of section 1 (1,197 seconds while the
release bars ran). Each hand-off SDC holds the clock arrival of its run,
mode and corner as numbers, as in the following lines of the top's
functional file at SS, and no line sources a file.

.. code-block:: text

   # Arrival of core_clk at the register nearest its mean, at SS:
   #   u_merger.g_slice[5].u_buffer.g_entry[3].entry_word_q[25]$_DFF_P_/CLK
   #   early 409.060 ps, late 480.450 ps
   set miss_inputs [get_ports {miss_valid miss_data[*]}]
   set_input_delay  -clock core_clk -max  930.450 $miss_inputs
   set_input_delay  -clock core_clk -min  409.060 $miss_inputs

``make check-handoff-sdc`` printed ``48 passed, 0 failed``: every port's
worst setup and hold slack of both levels, both modes and three corners of
the four revisions equals the sign-off step's, the largest difference being
0.002 ps for setup and 0.001 ps for hold. ``make check-handoff-sdc-fail``
saw the check fail on each bad input, as in the following lines.

.. code-block:: text

   check_handoff_sdc budget: FAIL, 278 ports, largest difference 0.001 ps setup, 0.001 ps hold, 41 port slacks differ
   check_handoff_sdc port: FAIL, read_sdc: Warning 366: port.sdc line 54, port 'miss_vallid' not found.
   check_handoff_sdc helper: FAIL, line 46 reads the sign-off command's helper: source /opt/signoff/sdc.tcl
   check_handoff_sdc reference: FAIL, short_line.ports line 5 is not a port slack: axil_araddr[2]  input  max
   check-handoff-sdc-fail: the generator case failed as it must

The budget case is the top's functional file at SS with the setup budget
of the miss inputs taken out. Once the generator and the check shared one
port-slack procedure (commit 14c42e3), ``make handoff`` wrote the files
again in the same checkout (556 seconds), and both targets gave the same
results: 48 passed with the same largest differences, and all five bad
inputs failed.

5 Not run
=========

The rebuilds of tags v1.0 and v1.1 were not run in this release. The
``--release`` runs do not lay out again, so they judge the layouts that the
recorded runs judged. ``make handoff`` read the parasitics and netlists of the
recorded runs in ``build/signoff``, not those of the release runs, which
extracted the same layouts again into their own folders.
