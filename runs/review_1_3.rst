=====================================================
Run review-1.3: Four Findings on the Release 1.3 Run
=====================================================

1 Layouts and runs
==================

Every figure of this record was taken on the layouts and sign-off runs of
run release-1.3, the clean build of commit 672c243 in
``/var/cache/txr-rel13``. The own checks were run from a clone of commit
a82a683 with the changes of this record, whose ``build`` was linked to that
build, each into a folder of its own under ``/var/cache/review13``. No
layout stage was run, and no layout file changed.

2 XOR2 and XNOR2 arcs at FF
===========================

2.1 Cause
---------

The kit's ``asap7sc7p5t_SIMPLE_RVT_FF_nldm_211120.lib.gz`` is a link to a
later file whose library is named ``asap7sc7p5t_SIMPLE_RVT_FF_nldm_250407``.
In it every ``XOR2`` and ``XNOR2`` cell has three timing groups on each
input: the two conditional ones of the slow and typical files (for
``XOR2x1`` on A, positive unate when ``!B`` and negative unate when ``B``)
and an unconditional ``non_unate`` group. The LVT and SLVT fast files have
no such group. The timer links each cell to the first library read, which
is the slow one in the flat check and in the flow (``CORNERS = slow fast``).
The fast cell's extra groups then have no counterpart, and the timer drops
them at FF with the following warning, which names input A only.

.. code-block:: text

   [WARNING STA-1122] asap7sc7p5t_SIMPLE_RVT_FF_nldm_250407/XOR2x2_ASAP7_75t_R A to Y: the linked cell has no such group, so it is passed by.

A test netlist of one ``XOR2x1`` between flops, timed with ``report_edges``
in a session of both corners and in one of the fast libraries alone,
showed what is left. The arc from A is not missing and no path through A
is broken: both conditional groups are timed at FF with the fast file's own
tables (A to Y falling 7.55 ps, as in the fast session alone). What is
dropped is the unconditional group, on B as well as on A. That group gives
each input edge both output edges at the faster of the two conditional
delays, for example A falling to Y falling in 7.54 ps where the conditional
group gives 18.67 ps, so without it a path can read a larger hold delay
through the gate. The group's tables follow no single rule: some equal one
conditional group, others the larger or smaller of the two.

2.2 Count
---------

The ends counted are the timing endpoints in the fan-out of every RVT
``XOR2`` and ``XNOR2`` instance (``x1`` and ``x2``, since the ``xp5`` sizes
are barred), flat over both levels. For each end the worst hold path at FF
was taken from the timer, once in a session of both corners, once with the
fast libraries alone, and once with the fast libraries alone and the
unconditional groups stripped from a run-time copy of the RVT file, so
that the last two differ by the groups only (folder
``/var/cache/review13/explore``). The results are listed in the following
table.

=============================================== ================= =================
Figure                                          1.0 GHz           ``g11``
=============================================== ================= =================
RVT XOR2 and XNOR2 instances, flat              12,250            12,669
Hold ends in their fan-out, slice and top       6,248 and 81      6,584 and 81
Ends left untimed, either session               0                 0
Ends whose worst FF hold path crosses such an   1,640             2,027
arc, groups timed
Ends whose slack the groups lower               320               389
Largest drop, on the end's worst path           0.73 ps           5.78 ps
Largest drop, on its worst path through an arc  0.90 ps           7.37 ps
Least slack of an end that the groups lower     +59.5 ps          +61.0 ps
Flat hold at FF, whole design                   +9.6 ps           +8.7 ps
=============================================== ================= =================

2.3 Fix and what stays
----------------------

The flat check now times each mode in two sessions, SS alone and FF alone,
so that the fast library is the linked one at FF and its groups are timed,
as sign-off times them. Sign-off's own timer does not report the warning,
because its FF step reads the fast libraries alone
(``timing/func/FF/sta.tcl`` of each sign-off run, whose log has no
warning). The flat figures before and after are listed in the following
table (before from run release-1.3's ``flat`` and ``g11/flat`` logs, after
from ``/var/cache/review13/flat`` and ``/var/cache/review13/flat-g11``).

============================================ =========== =========== =========== ===========
Flat figure                                  1.0 GHz     1.0 GHz     ``g11``     ``g11``
                                             before      after       before      after
============================================ =========== =========== =========== ===========
Setup at SS                                  +50.7 ps    +50.7 ps    +41.6 ps    +46.3 ps
Hold at SS                                   +28.9 ps    +28.9 ps    +31.0 ps    +31.0 ps
Hold at FF, functional and shift modes       +9.6 ps     +9.6 ps     +8.7 ps     +8.7 ps
Hold at FF across the slice boundary         +37.5 ps    +37.5 ps    +31.6 ps    +31.6 ps
``core_clk`` insertion and skew at SS        503.8, 54.0 503.8, 54.0 491.2, 48.2 491.2, 48.2
``csr_clk`` insertion at SS                  512.7 ps    512.7 ps    466.7 ps    466.7 ps
STA-1122 warnings in the logs                4 a mode    0           4 a mode    0
============================================ =========== =========== =========== ===========

The grade's setup figure moved for a second reason. The top's constraints
refer each port budget to the register nearest the mean clock arrival,
which is found from the corners loaded. In the session of both corners
``refetch1_data[4]`` was referred to ``g_slice[0].u_slice/u_read_pipe.word_q[0]``
and read +41.65 ps; at SS alone it is referred to a register of the output
FIFO and reads +50.38 ps. The closest end is now the slice's own path into
``u_queue_table.count_q[40][3]``, +46.3 ps, the slice's sign-off setup
slack.

The flow's hold repair at FF reads both corners in one session and drops
the same groups, and STA-1122 stands in every stage log from the
floorplan to the final report at both levels. The release layouts are
not changed by this record. On them the groups lower no end that has less
than +59.5 ps of hold slack at FF, so the repair missed no end, but a later
layout can.

3 Unannotated nets
==================

The flat check allowed 1% of the nets without parasitics, beside the open
outputs of the spare cells. Run release-1.3 found 988 nets at 1.0 GHz and
500 at the grade. Each listed driver was classed by its net and cell, and
every one has a net that no wire leaves. The classes are listed in the
following table.

==================================== ====================== ======= =======
Driver                               Cells                  1.0 GHz ``g11``
==================================== ====================== ======= =======
Open outputs of spare cells          spare islands, no net  1,458   1,458
Carry outputs that nothing reads     ``FAx1`` pin CON       930     442
Tie cells with no load               ``TIELOx1``, 4 a slice 32      32
Input ports that nothing reads       ``axil_wdata[31:10]``, 26      26
                                     ``axil_wstrb``
==================================== ====================== ======= =======

The carry outputs lie 115 in each slice and 10 in the top at 1.0 GHz, and
54 and 10 at the grade. Synthesis drives the slice's ``scan_out[3:0]`` from
one TIELO through four buffers, the flow turns them into four tie cells,
and the scan stitch then moves the ports onto the chain ends, which leaves
the tie cells without a load.

The share is replaced by a rule: a driver may be unannotated only in the
four classes above, each counted, and any other unannotated or partly
annotated driver fails. The check now prints the following line.

.. code-block:: text

   flat func parasitics: 2446 drivers unannotated, of which 1458 open spare outputs, 930 unloaded outputs, 32 unloaded tie cells, 26 unread inputs, 0 loaded and 0 other; 0 partly annotated, PASS

``make flat-timing-annotation-fail`` drops the first loaded net from the
slice's SS parasitics (``tests/cases/spef_net_dropped.awk``, net ``*153``,
``u_out_fifo.out_data_q[0]``'s QN) and fails as it must on the eight
copies, 8 loaded. The old rule read the same input as 996 of 238,052 nets
(0.42%) and passed (``/var/cache/review13/flat-annotation-fail``).
``make flat-timing-fail`` still fails on its missing parasitics.

4 Dry run of make signoff
=========================

``make -n signoff`` ended with status 2 on the main build. Make runs every
recipe line that holds ``$(MAKE)`` under ``-n`` as well, so the loops of
``signoff``, ``own-checks``, ``own-checks-eco``, ``flat-inputs``,
``flat-timing`` and ``scan-shift`` and the file test of ``equiv-top`` ran.
All of them pass ``-n`` on to the sub-makes, and the locks are skipped in a
dry run, except one line: the loop of ``flat-timing`` (``mk/flat.mk``) also
ran ``scripts/check_slvt.py`` on the netlists that ``flat-inputs`` writes,
which a dry run does not write. The main build has no ``flat`` or
``flat-eco`` folder, so the base and ECO own checks failed there, and the
following lines were printed.

.. code-block:: text

   check_slvt /var/cache/review13/clone/build/flat/txr_slice.v: FAIL, cannot read: [Errno 2] No such file or directory: '/var/cache/review13/clone/build/flat/txr_slice.v'
   make signoff: failed: own-checks own-checks-eco

The release build has those folders from its real run, and there the dry
run ended with status 0. The SLVT share is now a target of its own,
``flat-slvt``, called through make from the same loop, so a dry run lists
it and a real run runs the same command on the same netlists. With
``build`` linked to the main build, ``make -n signoff`` then listed every
step, ended with status 0 and wrote nothing: the 20 stamps of
``build/flow/stamps`` and the 14 of ``build/g11/flow/stamps`` kept their
dates, and ``find -L build -newer MARKER`` found no file but those of
revision b's runs, which went on in ``build/b`` and
``build/signoff/txr_slice-b`` at the same time.

5 Spare flops of the grade top's csr_clk islands
================================================

``scripts/spare_flop_links.py`` lists every spare flop of the top whose
clock comes from the CSR clock gate, with the clock net it hangs on, the
cell that ties its D, and the pin that its QN reaches past buffers and
inverters, and marks the verdict of a sign-off run's ``equiv/points.txt``.
It was run on the routed netlists of both grades of run release-1.3. The
results are listed in the following table.

=================================== ============================ ============================
Figure                              ``g11``                      1.0 GHz
=================================== ============================ ============================
Flops behind the CSR clock gate     22, 15 undecided             22, all decided
Clock                               leaves 0 to 5 of the gate's  leaves 0 and 2 to 5 of the
                                    net ``_04407_``              same net
D tie                               own island's TIELO, 22       own island's TIELO, 22
QN to a functional flop's SI        15 undecided, 3 decided      20
QN to another spare flop's SI       4 decided                    2
=================================== ============================ ============================

The expected finding is confirmed. The three decided flops of the grade
that drive functional scan inputs are ``spare_axil_5_flop0``,
``spare_axil_5_flop1`` and ``spare_csr_2_flop0``. Every flop that drives a
spare's scan input is decided, but 20 flops of the 1.0 GHz top and 3 of
the grade drive functional scan inputs and are decided too, so neither the
clock leaf, the tie nor the scan link separates the undecided flops, and
the cause stays open.

6 What was not checked
======================

* No layout stage ran with the fast library linked, so the flow's hold
  repair still drops the groups. Its effect on a new layout is not known.
* The counts of section 2 were made by a script in the run folder, which
  is not committed.
* The one-corner sessions were run on the base revision and the grade;
  the ECO and metal revisions' flat checks were not run again.
* ``make flat-timing-annotation-fail`` was run at 1.0 GHz only.
* The scan link of section 5 was not checked against sign-off's
  equivalence internals, which the sign-off command does not show.
