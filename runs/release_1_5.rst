==========================================
Run release-1.5: The INSPECT_STATE Select
==========================================

1 Failure
=========

The top testbench's ``test=csr_reset`` posts a read of ``INSPECT_STATE``
0 to 5 cycles after a write that moves ``INSPECT_QUEUE`` between slice 0
and slice 5 (queues 5 and 700, whose states differ from that of queue 645,
the new slice with the old local queue). With the testbench of commit
5892ad9 on the RTL of release 1.4, the run failed on the top bench of every
revision, base, ECO, metal, ECO and metal, grade and revision ``b``, with
the same line, and every other run passed.

::

  FAIL test=csr_reset,seed=1: [171000] %Error: txr_top_tb.sv:313: Assertion failed in
    txr_top_tb.fail: 171.0 ns, cycle 171: INSPECT_STATE read posted 2 cycles after
    INSPECT_QUEUE was written from 5 to 700 reads 140233, neither 1c0611 nor 0c0c22

2 Cause and mend
================

The CSR block selected the slice of ``INSPECT_STATE`` with the slice bits
of ``inspect_queue_q`` itself, while the local queue reached each slice
through the ``core_clk`` register beside its pins and then the slice's
``inspect_state`` register. For one ``csr_clk`` period after a write that
changed the slice, the select took the new value and the slice still showed
the queue of the old one. The reference model selected the same way, so the
bench's comparison agreed with the RTL, and only the bench's own check of
the value read found it.

Commit fa39f22 adds ``inspect_slice_q``, three ``csr_clk`` flops reset
with the CSR block that load the slice bits of ``INSPECT_QUEUE`` at every
edge and drive the select. A read at the edge that ends cycle c then shows
the queue that ``INSPECT_QUEUE`` held in cycle c−2 in both parts. The
model takes its select from a register of the same timing. The other
paths from one CSR register to a result were read in ``txr_csr.sv``,
``txr_top.sv`` and ``txr_spine.sv``: the release command's slice test and
local queue leave the same spine register, and each counter and ``STATUS``
read has one source register, so no other path of two depths was found.
The metal patch and the test case ``txr_metal.clear_not_reset.patch`` were
regenerated on the mended RTL, their context alone changing.

3 Benches after the mend
========================

On commit fa39f22 every run of each top bench passed, ``test=csr_reset``
in 917 cycles (703 before the new task).

=================== ============== ==============
Top bench           At 5892ad9     At fa39f22
=================== ============== ==============
Base                9 of 10 pass   10 of 10 pass
ECO                 10 of 11 pass  11 of 11 pass
Metal               10 of 11 pass  11 of 11 pass
ECO and metal       11 of 12 pass  12 of 12 pass
Grade g11           9 of 10 pass   10 of 10 pass
Revision b          10 of 11 pass  11 of 11 pass
=================== ============== ==============

4 Layouts
=========

Every layout was made again from an empty build folder. The slice's RTL
did not change, and the base slice's ``6_final`` GDS, DEF, netlist and
database and its synthesized netlist came out equal byte for byte
(``cmp``) to those of a build of release 1.4's commit 516ab91. The ECO,
grade and revision ``b`` slices were not compared with release 1.4's files;
their sign-off figures equal release 1.4's, and sign-off's ``frozen`` check
counted the ECO script's change again as 1 cell added and none moved. The
tops were laid out on the mended RTL. The main
checkout's build and the clean checkout below gave the same ``6_final``
DEF, netlist and GDS of the base, grade and revision ``b`` tops.

Sign-off's ``equiv`` then left some unused spare flops of the ``csr_clk``
islands undecided on every top, as it had on the grade's top since release
1.3.

::

  txr_top          error registers: 5 of 3911 registers' next states are undecided:
                   spare_axil_2_flop0, spare_axil_2_flop1, spare_axil_5_flop1,
                   spare_csr_0_flop0, spare_csr_1_flop0
  txr_top-b        error registers: 8 of 3913 registers' next states are undecided
  txr_top_g11      error registers: 10 of 3916 registers' next states are undecided
  txr_top-metal    error registers: 7 of 3911 registers' next states are undecided

Each tool's ABC run had an empty unproved part (``abc.rest.aig``, 0 AND
gates, 3,853 outputs in the base top's miter), a run with ``patience = 4``
left the same five flops, and the undecided flops are wired like decided
ones (D on the island's tie-low, QN to the next flop's SI, clock on a leaf
of the CSR clock gate). The metal script, which changes only wires, moved
three flops between the two sets, and a flop that it puts to use
(``spare_csr_0_flop0``) is decided. Release 1.4's 1.0 GHz tops had none
undecided. The own proof of each routed top with eqcheck (``make
equiv-top-routed``, ``-g11``, ``-b`` and ``equiv-top-metal-routed``)
decided every register. Each top therefore has a ``tool:`` row in
``signoff/pending`` with its count, and the own proof stands in.

The first sign-off run of the metal top failed ``electrical``:

::

  fail slew/func/SS: 3 pins over; worst spare_axil_7_or2/B 0.4498 ns (at most 0.32),
    rebuffer1412/A 0.4416 ns (at most 0.32)

On the new base layout ``u_csr.read_address_held_q`` stands in the spine
at y = 104.8 um, and the metal script wired the QN of that x1 flop
straight to the read decode's OR2 in an AXI4-Lite island at the north edge
(y = 203.0 um). Commit c5cf388 passes that read through a spare
BUFx2 taken beside the register (``spare_csr_0_buf``), as the script
already does for the block reset. On the rebuilt metal top, ``signoff run
--only electrical,equiv,frozen`` passed ``electrical`` (worst slew 234.2
ps) and ``frozen`` (0 cells added, removed, resized or moved, 148 nets
rerouted) and left the same seven flops undecided.

5 Sign-off of every configuration
=================================

``make signoff SIGNOFF_CORES=10`` ran on 2026-12-23 in a clean clone of
commit abf0d4a (``/work/rel15``), with ``build`` linked to an empty folder
and an empty environment apart from ``HOME`` and ``PATH``. It laid out and
signed off the slice, the top, the ECO slice and the ECO top, with their own
checks, and then the metal top, which failed ``electrical`` as section 4
gives. That run was stopped during the ECO-and-metal top's sign-off, which
would have failed alike, and the checkout was brought to commit c5cf388,
whose only change of a layout input is the metal script. The remaining
steps of ``make signoff`` then ran one after the other in the same build at
14 cores (``signoff-top-metal`` to ``own-checks-b``); the stages whose
inputs had not changed were not redone. The verdicts were the following.

::

  SIGNOFF PASS txr_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF OPEN txr_top (not signed off): 28 passed; open: equiv; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS txr_slice-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF OPEN txr_top-eco (not signed off): 29 passed; open: equiv; not applicable: antenna, rebuilt, faults, record
  SIGNOFF OPEN txr_top-metal (not signed off): 29 passed; open: equiv; not applicable: antenna, rebuilt, faults, record
  SIGNOFF OPEN txr_top-eco-metal (not signed off): 29 passed; open: equiv; not applicable: antenna, rebuilt, faults, record
  SIGNOFF PASS txr_slice_g11: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF OPEN txr_top_g11 (not signed off): 28 passed; open: equiv; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS txr_slice-b: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF OPEN txr_top-b (not signed off): 28 passed; open: equiv; not applicable: frozen, antenna, rebuilt, faults, record

Every own check of every revision and of the grade passed: flat timing,
summed drop, scan shift through the twelve chains against the chain lists,
the four-state reset check, SLVT share, the floorplan rules and the proofs
of the routed tops. The main lines of the tops' recorded runs were the
following.

::

  txr_top slack setup/func/SS: 0.1606 ns (at least 0), u_counters.u_refetch_counter.count_q[1]$_DFFE_PP_/QN
    to u_counters.u_refetch_counter.count_q[31]$_DFFE_PP_/D
  txr_top slack hold/func/FF: 0.007267 ns (at least 0), u_spine.g_side[7].b_fill_tag_q[10]$_DFF_P_/QN
    to u_csr.rdata_q[24]$_DFFE_PP_/SI
  txr_top ir drop/VDD: 1.6111 % (at most 2.5), 11.3 mV at g_slice[0].u_slice (56.238, 156.687)
  txr_top power total: 318.07 mW
  txr_top-metal slack setup/func/SS: 0.15117 ns (at least 0), g_slice[0].u_slice/inspect_state[0]
    to u_csr.rdata_q[0]$_DFFE_PP_/D
  txr_top-metal electrical slew/func/SS: 0 pins over; worst spare_csr_0_oai22/A1 0.2342 ns (at most 0.32)
  txr_top_g11 slack setup/func/SS: 0.063777 ns (at least 0), miss_valid to u_counters.u_miss_counter.count_q[31]$_DFFE_PP_/D
  txr_top_g11 slack hold/shift/FF: 0.005734 ns (at least 0), axil_wdata[8] to u_csr.write_data_q[8]$_DFFE_PP_/D
  txr_top-b slack setup/func/SS: 0.085377 ns (at least 0), miss_data[6] to u_miss_port.entry_q[6]$_DFFE_PP_/D
  txr_top-b slack hold/func/FF: 0.010539 ns (at least 0), spare_merger_2_flop1/QN
    to u_merger.g_slice[3].u_buffer.head_queue_q[1]$_DFFE_PP_/SI
  txr_top-b power total: 188.30 mW

6 Before and after
==================

The tops of release 1.4 and of this run are compared in the following
table. The figures of release 1.4 are those of runs/release_1_4.rst and of
the README of commit 516ab91, the hold buffers come from ``make
hold-classes`` on each run's layout and parasitics.

=========================== ============ ============ ============ ============ ============ ============
Top                         Base 1.4     Base 1.5     Grade 1.4    Grade 1.5    b 1.4        b 1.5
=========================== ============ ============ ============ ============ ============ ============
Setup at SS                 +142.6 ps    +160.6 ps    +80.3 ps     +63.8 ps     +111.9 ps    +85.4 ps
Hold, worst mode and corner +10.7 ps     +7.3 ps      +8.7 ps      +5.7 ps      +9.8 ps      +10.5 ps
Flat setup and hold         +50.7, +9.6  +50.7, +7.3  +46.3, +8.7  +46.3, +10.0 +48.1, +8.3  +48.1, +10.5
core_clk skew (flat)        54.0 ps      68.6 ps      48.2 ps      56.1 ps      87.5 ps      75.0 ps
SLVT share of the top       5.2%         8.0%         5.4%         5.4%         5.4%         4.9%
Power (workload, TT)        318.0 mW     318.1 mW     349.9 mW     349.9 mW     188.2 mW     188.3 mW
Cell area                   3,097.0 um2  3,190.1 um2  3,078.5 um2  3,028.9 um2  2,998.4 um2  3,054.7 um2
Hold buffers                2,253        2,784        2,047        1,812        616          594
Scan-link hold buffers      1,829        2,271        \-           1,586        175          236
Synthesized cells           11,275       11,093       11,059       11,069       11,103       11,293
Undecided spare flops       0            5            15           10           0            8
=========================== ============ ============ ============ ============ ============ ============

The base top's hold buffers grew by 531, of which 442 on scan links: the
top was placed anew, its chains are stitched by location after placement,
and the repair pads each link to its 10 ps margin. Its cell area grew by
3%, its routed wire from 198,514 to 210,294 um, and its SLVT share from
5.2% to 8.0% with the repair's 80 ps setup margin unchanged. The metal
revision's figures follow the base's (setup +151.2 ps on its own read data
path, hold +7.4 ps).

7 Hand-off, CI and what was not run
===================================

In the same build at commit c5cf388, ``make handoff``, ``make
check-handoff-sdc`` and ``make check-handoff-sdc-fail`` (after ``make
hold-classes-b``) took 61 minutes beside CI: 72 of 72 hand-off SDC files
passed, with a largest difference of 0.002 ps against the sign-off runs,
and the fail target failed on each of its seven bad inputs.

CI passed all 30 steps from a clean clone with an empty home folder on
commit abf0d4a in 38.4 minutes (2,305 s), beside the release run's flows,
and on commit 4c1a594 in 39.4 minutes (2,366 s), beside the hand-off. The
metal revision's broken copies (``make bench-top-metal-cases``) were all
caught on the mended RTL, ``clear_not_reset`` by ``metal_csr_reset`` with
its regenerated patch.

The release bars were not run: they allow nothing open, so each top would
fail them on its ``tool:`` row, and the slices, unchanged since release
1.4, passed them there. The flow's XOR2 and XNOR2 hold groups at FF
(runs/review_1_3.rst, section 2) and the top chains' lengths against
release 1.2 were not measured again on the new tops.
