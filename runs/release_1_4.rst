====================================
Run release-1.4: Ten Configurations
====================================

1 Sign-off of every configuration
=================================

``make signoff SIGNOFF_CORES=14 FLOW_CORES=8`` ran in a clean clone of
commit 5928b13 (``/work/rel14``), with ``build`` linked to an empty folder
and an empty environment apart from ``HOME`` and ``PATH``. It laid out and
signed off the six configurations at 1.0 GHz, the grade's two and revision
``b``'s two, one whole sign-off run at a time with ``--record``, and ran
the own checks of every revision and of the grade. It took 138 minutes
(8,283 s). The verdict lines were the following.

::

  SIGNOFF PASS txr_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS txr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS txr_slice-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS txr_top-eco: 30 passed; not applicable: antenna, rebuilt, faults, record
  SIGNOFF PASS txr_top-metal: 30 passed; not applicable: antenna, rebuilt, faults, record
  SIGNOFF PASS txr_top-eco-metal: 30 passed; not applicable: antenna, rebuilt, faults, record
  SIGNOFF PASS txr_slice_g11: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF OPEN txr_top_g11 (not signed off): 28 passed; open: equiv; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS txr_slice-b: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS txr_top-b: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  make signoff: failed: own-checks-b

Every own check of the four 1.0 GHz revisions and of the grade passed. Of
revision ``b``'s own checks, flat timing failed and the rest passed.

::

  flat skew core_clk slow: 102.4 ps (latency 455.3 to 557.7 ps), limit 100 ps, FAIL
  flat insertion core_clk slow: 41572 registers (37776 in slices), worst 557.7 ps at
    g_slice[1].u_slice/u_ring_memory.u_bank_0/rclk, limit 600 ps, PASS

The check counted the ring macros' clock pins as register sinks, because
the macros' view carries no macro attribute. Revision ``b`` clocks them
about 100 ps after the register mean on purpose (runs/revision_b.rst,
section 3.2). Commit b81d07e also knows the macros by cell name, and left
release 1.2's flat figures as they were. The checkout was then brought to
commit d774eca, whose commits after 5928b13 change no input of a layout
stage (``git diff 5928b13 d774eca`` touches no file under ``flow/`` but
the report script ``flow/bank_gate_paths.tcl``, and none under
``constraints/``, ``rtl/`` or ``eco/``), and ``make own-checks-b`` ran again
on the same build in 3 minutes. Every check passed.

::

  flat func setup slow: WNS 48.1 ps, TNS 0.0 ps, PASS
  flat func hold fast: WNS 8.3 ps, TNS 0.0 ps, PASS
  flat shift hold slow: WNS 4.4 ps, TNS 0.0 ps, PASS
  flat shift hold fast: WNS 9.8 ps, TNS 0.0 ps, PASS
  flat insertion core_clk slow: 41540 registers (37744 in slices), worst 542.8 ps, limit 600 ps, PASS
  flat skew core_clk slow: 87.5 ps (latency 455.3 to 542.8 ps), limit 100 ps, PASS
  flat insertion csr_clk slow: 121 registers, worst 511.1 ps, limit 700 ps, PASS
  ir_sum: PASS, 0.26% + 0.94% = 1.21% (limit 3.0%)
  scan_shift txr_slice: PASS, 4 of 4 chains shift (lengths 1173/1193/1179/1173), 4718 flops checked against the list
  scan_shift txr_top: PASS, 8 of 8 chains shift (lengths 5203/5206/5212/5203/5204/5218/5210/5203), 41659 flops checked against the list
  check_slvt txr_slice-b/layout/final.v: PASS, 413 of 26222 standard cells SLVT (1.6%, limit 32%)
  check_slvt txr_top-b/layout/final.v: PASS, 1042 of 19475 standard cells SLVT (5.4%, limit 32%)
  own check check-reset-netlist: PASS
  own check check-floorplan: PASS
  own check equiv-top-routed: PASS

The main lines of revision ``b``'s two recorded runs were the following.

::

  txr_slice-b slack setup/func/SS: 0.048184 ns (at least 0), u_log_fifo.read_pointer_q[1]$_SDFFE_PP0P_/QN to u_ring_memory.u_bank_3/wmask_in[0]
  txr_slice-b slack hold/func/FF: 0.011403 ns (at least 0), spare_table_1_flop0/QN to u_queue_table.count_q[24][1]$_SDFFE_PP0P_/SI
  txr_slice-b electrical slew/func/SS: 0 pins over; worst rebuffer1281/Y 0.2604 ns (at most 0.32)
  txr_slice-b ir drop/VDD: 0.26171 % (at most 0.5), 1.83 mV at clkbuf_4_0__f_clk (32.454, 73.71)
  txr_slice-b ir drop/VSS: 0.25443 % (at most 0.5), 1.78 mV at clkbuf_leaf_100_clk (32.562, 73.98)
  txr_slice-b power total: 22.89 mW on the run test=workload, mode func, corner TT
  txr_top-b slack setup/func/SS: 0.11185 ns (at least 0), miss_valid to u_counters.u_miss_counter.count_q[13]$_DFFE_PP_/D
  txr_top-b slack hold/func/FF: 0.009784 ns (at least 0), spare_axil_4_flop0/QN to spare_axil_5_flop0/SI
  txr_top-b electrical slew/func/SS: 0 pins over; worst u_spine.g_side[0].b_fill_tag_q[6]$_DFF_P_/SE 0.1801 ns (at most 0.32)
  txr_top-b ir drop/VDD: 0.94371 % (at most 2.5), 6.61 mV at g_slice[0].u_slice (56.238, 156.687)
  txr_top-b ir drop/VSS: 0.92271 % (at most 2.5), 6.46 mV at g_slice[6].u_slice (281.07, 48.897)
  txr_top-b power total: 188.2 mW on the run test=workload, mode func, corner TT

The slice's worst setup path is the log stage's write into a ring macro's
mask, whose capture clock now comes after the gate and bank buffer. The
worst hold of both levels is a scan link at the repair's margin.

The grade's top is open on its ``tool:`` row, as in release 1.3: sign-off
leaves the same 15 ``csr_clk`` spare flops undecided, and the own proof of
the routed grade top decides them. Revision ``b``'s top was decided whole
by sign-off's equiv, so it needs no row.

2 Byte identity
===============

The layout files of the six 1.0 GHz configurations and of the grade were
compared with the clean build of release 1.3 (commit 672c243,
``/var/cache/txr-rel13``), whose 1.0 GHz files equal release 1.2's: the
``6_final`` DEF, GDS, netlist, SPEF, constraints and database of the
slice's base and ECO variants and of the top's base, ECO, metal and
ECO-and-metal variants, and the LEF and three Liberty views of the slice
and of the top of every revision, 60 files at 1.0 GHz and the 20 of the
grade's two levels. All 80 were equal byte for byte
(``cmp`` of each path in both build folders). Adding revision ``b``
therefore changed no layout, netlist or view of the earlier releases. Of
the hand-off folders of the five earlier revisions, 150 files, only the
six sign-off SPEF files of each differ, in their ``*DATE`` line alone.

3 Release bars
==============

``make release-bars SIGNOFF_CORES=12`` then ran in the same checkout,
revision ``b``'s two configurations first, each into a folder of its own
under ``build/signoff-release``.

::

  SIGNOFF PASS txr_slice-b: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS txr_top-b: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS txr_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS txr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS txr_slice-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS txr_top-eco: 31 passed; not applicable: antenna, rebuilt, faults

The bars of the other four configurations (txr_top-metal,
txr_top-eco-metal, txr_slice_g11, txr_top_g11) were still running when the
machine of that run was shut down, and its build folder was lost with it.
The first attempt at txr_slice_g11 had stopped on a full disk, printing no
verdict. They were therefore run again on 2026-12-23 in the main checkout
at commit d20c2ae, whose changes since d774eca touch records and the bank
path report only, with ``build`` linked to an empty folder. The layouts
were built again (``make gds-slice gds-top``, the ECO and metal targets
and ``make gds-top-g11``), and the seven top files whose sha256 release 1.2
lists (runs/release_1_2.rst, section 2: the base top's DEF, netlist and
GDS, the ECO top's GDS, the metal top's DEF, netlist and GDS and the ECO
and metal top's GDS) came out with the same digests. ``make signoff-slice
signoff-slice-eco signoff-slice-g11 SIGNOFF_CORES=10`` then gave the
three slice runs that the tops' ``levels`` check reads (SIGNOFF PASS with
28, 29 and 28 checks), and ``runs/signoff.csv`` came out unchanged. The
release bars of the four configurations followed, one at a time at 12
cores, in 29 minutes (the three slice runs before them took 13).

::

  SIGNOFF PASS txr_top-metal: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS txr_top-eco-metal: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS txr_slice_g11: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF FAIL txr_top_g11 (not signed off): 29 passed; failed: equiv; not applicable: frozen, antenna, rebuilt, faults
  make release-bars: failed: txr_top_g11

Nine of the ten configurations pass the release bars. The grade's top
fails them on its open ``tool:`` row alone, since the bars allow nothing
open, as in release 1.3:

::

  ERROR equiv        5 of 6 items passed, 28 s
        error registers: 15 of 3910 registers' next states are undecided:
        spare_axil_0_flop0, spare_axil_0_flop1, spare_axil_1_flop0,
        spare_axil_2_flop0, spare_axil_3_flop0 and 10 more

The row was tried again first with the installed sign-off command, version
1.6d, alone (``signoff run signoff/txr_top_g11.toml --only equiv --out
build/so-equiv-g11``) on the same layout: the same 15 flops were undecided,
and the tool's ABC run (``&fraig -x -C 1000; &sat -a -z -C 1000``) was
given no other point and proved every miter output it built. The row
therefore stays, and the own proof of the routed grade top stands in.

4 Hand-off and CI
=================

``make handoff`` in the same checkout wrote the six revisions, revision
``b`` with its views, its self-contained SDC of each mode and corner and
its chain lists (``build/handoff/b``). ``make check-handoff-sdc`` passed
72 of 72 files, revision ``b``'s 12 among them, with a largest difference
of 0.002 ps, and ``make check-handoff-sdc-fail`` failed on each of its bad
inputs as it must, among them revision ``b``'s top SDC without the miss
inputs' setup budget. The three steps took 33 minutes beside the bars.

CI (``.ci/run``) passed all 30 steps on commit 5ec75a9 from a clean clone
with an empty home folder, in 22.5 minutes while the release run used 14
cores. On commit d20c2ae, from a clean clone with an empty home folder, it
passed all 30 steps in 9.0 minutes (538 s) while the slice sign-off runs
above used 10 cores beside it, and on commit 96dcf67, in the same way on an
idle machine, in 8.2 minutes (494 s). Revision ``b``'s steps are its sources, the sign-off function groups
of both its levels, its slice through placement with the flow and
floorplan checks, and the early checks of both its levels.

5 Revision b against release 1.2
================================

The figures of revision ``b`` in this run are those of the main build's runs
b-2 and b-3, file for file the same layouts. They are set against release
1.2 (this run's base revision, equal to release 1.2) in the following
table.

==================================== ============= ============= =================================
Figure                               Release 1.2   Revision b    Class of the change
==================================== ============= ============= =================================
Slice power, workload at TT          39.11 mW      22.89 mW      macro clock pins 21.52 -> 5.36 mW
Top power, same workload             317.96 mW     188.21 mW     eight slices; own logic 5.05 ->
                                                                 5.13 mW
Slice cell area                      3,974.5 um2   3,944.3 um2   scan-link buffers -24 um2, gates
                                                                 and bank buffers, macro pin hold
Top cell area                        3,097.0 um2   2,998.4 um2   scan-link buffers -133 um2
Slice hold buffers, all classes      530           369           scan 407 -> 102, macros 35 -> 197
Top hold buffers, all classes        2,253         616           scan 1,829 -> 175, ports 0 -> 71
SLVT share, slice and top            1.4%, 5.2%    1.6%, 5.4%    repair with smaller margins
Synthesized cells, slice and top     24,041,       23,781,       eight gates; the metal function
                                     11,275        11,103
Setup at SS, slice and top           +66.8,        +48.2,        margins 10 and 80 -> 4 and 16 ps
                                     +142.6 ps     +111.9 ps
Hold at FF, slice and top            +8.4, +10.7   +11.4, +9.8   margins unchanged
Static drop, slice and top           0.33%, 1.61%  0.26%, 0.94%  lower power
==================================== ============= ============= =================================

The top's own logic draws clock tree 1.55 mW (1.62), registers 2.43 mW
(2.43) and other logic 1.15 mW (0.99), the last for the credit error
logic of the metal function.

6 Second release run, in one checkout
=====================================

Since the first run's build folder was lost before its last four release
bars had been recorded, the whole release was run again in one checkout on
2026-12-23: a clean clone of commit f487d1b (``/work/rel14b``), whose
changes since 5928b13 touch no input of a layout stage (they add the flat
check's macro filter of commit b81d07e, the hand-off's ``b`` targets, the
chain length and bank path reports and records), with ``build``
linked to an empty folder and an empty home folder. Three steps ran one
after the other in one script.

``make signoff SIGNOFF_CORES=14 FLOW_CORES=8`` laid out and signed off all
ten configurations with ``--record`` and ran the own checks of every
revision and of the grade in 6,057 s (101 minutes), and ended with
``make signoff: every step passed``. Its ten verdict lines equal those of
section 1 (the grade's top OPEN on its ``tool:`` row), every own check
passed, revision ``b``'s among them with the figures of section 1 (flat
+48.1/+8.3 ps, skew 87.5 ps, summed drop 1.21%, all twelve chains against
their lists), and ``runs/signoff.csv`` came out unchanged.

``make release-bars SIGNOFF_CORES=14`` then took 3,861 s (64 minutes):

::

  SIGNOFF PASS txr_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS txr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS txr_slice-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS txr_top-eco: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS txr_top-metal: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS txr_top-eco-metal: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS txr_slice_g11: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF FAIL txr_top_g11 (not signed off): 29 passed; failed: equiv; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS txr_slice-b: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS txr_top-b: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  make release-bars: failed: txr_top_g11

``make handoff``, ``make check-handoff-sdc`` and ``make
check-handoff-sdc-fail`` took 812 s: 72 of 72 hand-off SDC files passed,
and the fail target failed on each of its seven bad inputs, revision
``b``'s among them.

The 54 result files and views that both builds of this session hold (the
``6_final`` files of the slice's base and ECO variants, of the top's four
1.0 GHz variants and of the grade's two levels, with the slice views) are
equal byte for byte (``cmp``), and the four top files of release 1.2's
digest table that were checked (the base top's DEF and GDS, the metal and
ECO-and-metal tops' GDS) carry the same sha256. This run thus gives every
verdict of the release from one checkout: nine configurations pass the
release bars, and the grade's top fails them on its ``tool:`` row alone.
