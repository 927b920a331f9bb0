=========================================
Run release-1.3: Rebuild and Release Bars
=========================================

1 Rebuild and sign-off
======================

A clean clone of commit 672c243, with ``build`` linked to an empty folder,
ran ``make signoff SIGNOFF_CORES=14``. It laid out every level of the four
1.0 GHz revisions and of the 1.1 GHz grade, ran the eight sign-off
configurations with ``--record`` and the own checks of every revision and
of the grade, and ended with every step passed in 6,124 seconds. Its
verdict lines are the following.

.. code-block:: text

   SIGNOFF PASS txr_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS txr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS txr_slice-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS txr_top-eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS txr_top-metal: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS txr_top-eco-metal: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS txr_slice_g11: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN txr_top_g11 (not signed off): 28 passed; open: equiv; not applicable: frozen, antenna, rebuilt, faults, record
   make signoff: every step passed

``txr_top_g11`` is open on the one item of ``signoff/pending``: sign-off's
equivalence check leaves 15 of the 22 spare flops of the ``csr_clk``
islands undecided, as in the main build (runs/grade_g11.rst, section 7).
The own proof of the routed grade top passed.

The own checks of every revision and of the grade passed. Their figures
are listed in the following table.

=============================== ========== ========== ========== ============= ==========
Own check                       Base       ECO        Metal      ECO and metal Grade g11
=============================== ========== ========== ========== ============= ==========
Flat setup at SS                +50.7 ps   +50.7 ps   +50.7 ps   +50.7 ps      +41.6 ps
Flat hold at FF                 +9.6 ps    +9.6 ps    +9.6 ps    +9.6 ps       +8.7 ps
core_clk insertion at SS        503.8 ps   503.8 ps   503.8 ps   503.8 ps      491.2 ps
core_clk skew at SS             54.0 ps    54.0 ps    54.0 ps    54.0 ps       48.2 ps
csr_clk insertion at SS         512.7 ps   512.7 ps   513.0 ps   513.0 ps      466.7 ps
Summed drop                     1.94%      1.94%      1.94%      1.94%         2.04%
Scan chains shifted             12 of 12   12 of 12   12 of 12   12 of 12      12 of 12
=============================== ========== ========== ========== ============= ==========

The reset check, the SLVT share, the floorplan check and the own proofs of
the routed tops passed as well.

The following lines of the grade's two sign-off runs give their closest
paths, their drop and their slew.

.. code-block:: text

   txr_slice_g11 slack setup/func/SS: 0.046305 ns (at least 0), u_log_fifo.read_pointer_q[3]$_SDFFE_PP0P_/QN to u_queue_table.count_q[40][3]$_SDFFE_PP0P_/D
   txr_slice_g11 slack hold/func/FF: 0.011044 ns (at least 0), u_log_fifo.g_entry[2].index_q[11]$_DFF_P_/QN to u_log_fifo.g_entry[0].index_q[11]$_DFF_P_/SI
   txr_slice_g11 ir drop/VDD: 0.26871 % (at most 0.5), 1.88 mV at clkbuf_0_u_read_pipe__0013_ (84.024, 64.53)
   txr_slice_g11 ir drop/VSS: 0.25543 % (at most 0.5), 1.79 mV at clkbuf_3_1__f_clk (32.454, 50.76)
   txr_slice_g11 electrical slew/func/SS: 0 pins over; worst rebuffer2285/Y 0.2436 ns (at most 0.32)
   txr_top_g11 slack setup/func/SS: 0.080311 ns (at least 0), miss_data[24] to u_miss_port.entry_q[64]$_DFFE_PP_/D
   txr_top_g11 slack hold/func/FF: 0.008716 ns (at least 0), u_merger.g_slice[3].u_buffer.read_select_q[2]$_DFFE_PP_/QN to u_merger.g_slice[3].u_buffer.read_select_q[4]$_DFFE_PP_/SI
   txr_top_g11 slack hold/shift/FF: 0.008716 ns (at least 0), same path
   txr_top_g11 ir drop/VDD: 1.7724 % (at most 2.5), 12.4 mV at g_slice[0].u_slice (56.238, 156.687)
   txr_top_g11 ir drop/VSS: 1.7301 % (at most 2.5), 12.1 mV at g_slice[6].u_slice (281.07, 48.897)
   txr_top_g11 electrical slew/func/SS: 0 pins over; worst wire8072/A 0.1742 ns (at most 0.32)
   txr_top_g11 equiv registers: 15 of 3910 registers' next states are undecided: spare_axil_0_flop0, spare_axil_0_flop1, spare_axil_1_flop0, spare_axil_2_flop0, spare_axil_3_flop0 and 10 more

2 Byte identity
===============

The 1.0 GHz layouts were compared with a build of release 1.2 (a clean
clone of commit 5a0e243 laid out with ``make``), and the grade's with the
main build's run g11-4.

Every compared file was equal byte for byte: the ``6_final`` DEF, GDS,
netlist, SPEF, constraints and database of the slice's base and ECO
variants and of the top's base, ECO, metal and ECO-and-metal variants, and
the LEF and three Liberty views of the slice and the top of every revision,
60 files at 1.0 GHz, and the 20 files of the grade's two levels. Adding the
grade therefore changed no layout, netlist or view of release 1.2. The
hand-off constraints of release 1.2 change in their text only, since the
constraints now hold the period and the budgets' shares as parameters: the
generator writes the period as a value and the budgets as they were, and
the check of section 4 holds the 1.0 GHz files' port slacks to this run's
sign-off steps on layouts equal to release 1.2's.

``make -n signoff`` on the main build, with both grades laid out, wrote no
file under ``build``: the 20 stamps of ``build/flow/stamps`` and the 14 of
``build/g11/flow/stamps`` kept their contents and dates. The dry run ended
with status 2, because the recipe lines that call make run under ``-n`` as
well, and two of them also run own-check scripts on files that only a real
run writes.

3 Release bars
==============

``make release-bars SIGNOFF_CORES=14`` then ran ``signoff run ...
--release`` on each configuration in the same checkout, one at a time, each
into a folder of its own under ``build/signoff-release``, so that the
recorded runs stayed in place for the hand-off. The verdicts are the
following.

.. code-block:: text

   SIGNOFF PASS txr_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS txr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS txr_slice-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS txr_top-eco: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS txr_top-metal: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS txr_top-eco-metal: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS txr_slice_g11: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL txr_top_g11 (not signed off): 29 passed; failed: equiv; not applicable: frozen, antenna, rebuilt, faults
   make release-bars: failed: txr_top_g11

The eight runs took 5,485 seconds. Seven configurations pass the release
bars. ``txr_top_g11`` fails them on the same equivalence item, because the
release bars allow no open item; its ``record`` check passed, so its
figures equal those of the recorded run.

4 Hand-off
==========

``make handoff`` in the same checkout, alongside the release bars, wrote the
five hand-off folders: the four revisions at 1.0 GHz and the grade
(``build/handoff/g11``), each with GDS, LEF, Liberty at SS, TT and FF,
netlists and SPEF of the sign-off runs, the SDC of each mode and corner
with its clock arrivals written out, and a manifest. The grade's SDC holds
its own period (``set core_period 909``) and budgets as values.

``make check-handoff-sdc`` passed 60 of 60 files, 12 of them the grade's,
with port slacks within 0.002 ps of the sign-off steps.
``make check-handoff-sdc-fail`` saw the check fail on each of its bad
inputs, among them the grade's SDC of the top with the 1.0 GHz period put
back (230 port slacks differ), and the generator refuse the shift-mode
constraints on a functional step.
