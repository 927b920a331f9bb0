======================================
Run grade-g11: the 1.1 GHz Speed Grade
======================================

1 Starting point
================

The grade was first laid out by the 1.0 GHz flow unchanged except for the
period (run g11-0): ``CORE_PERIOD_PS`` = 909 in synthesis, layout and
sign-off, repair margins of 10 ps (slice) and 80 ps (top), the platform's
wire values. ``signoff run --only timing`` gave the following figures, and
flat timing on those runs' parasitics passed.

====================================== ==========
Figure of run g11-0                    Value
====================================== ==========
Slice setup at SS                      +45.2 ps
Top setup at SS                        +83.8 ps
Top hold at FF                         +10.5 ps
Flat setup at SS, hold at FF           +20.4, +7.8 ps
====================================== ==========

The plan expected the top's layout to start near +43 ps and flat timing near
-40 ps. Synthesis at 909 ps and a repair that aims at the grade's period
took up the difference. The flat worst path ran from a grant register into
a ring macro's read enable (``u_pick.grant_q[37]`` to
``u_ring_memory.u_bank_0/ren_in``).

2 Runs to closure
=================

Each later run kept the grade's settings of the runs before it, unless the
table says otherwise.

======= ================================================ =============================================
Run     Change                                           Result
======= ================================================ =============================================
g11-1   Estimates from the extraction rules, setup       slice +46.3 ps; top ``min_period`` failed at
        margins 18 and 12 ps (runs/timer_spread_1.rst)   the slice clock pins by 29.7 ps: the slice's
                                                         view claimed a 938.7 ps minimum period
g11-2   The slice's global-route repair held             view 936.3 ps; not kept
        ``scan_en`` low
g11-3   The read clock of each ring bank four delay      view 933.2 ps; not kept
        cells later (useful skew on the read port)
g11-4   Views written with each gate input timed alone   view 870.9 ps; slice +46.3 ps, top +80.3 ps
                                                         (``--only timing``)
======= ================================================ =============================================

The slice's own sign-off found its worst path at +46.3 ps in run g11-1, so
the 938.7 ps of its view was looked for in the view session itself. Timed
alone at the slow corner with the committed constraints, the slice read
-21.9 ps at ``u_ring_memory.u_bank_0/raddr_in[6]``, where the flow's final
report and sign-off read at least +29.7 and +91.4 ps. The same session read
+74.8 ps without the case analysis of ``scan_en``, and so did the flow's
own written constraints, which lose that line. Under case analysis the
layout tool times the inputs of a gate that carry one signal as switching
together, which made an ``AND5x1`` on the path 142 ps where sign-off takes
114 ps. The minimum period of the written model, from the same layout, was
933.2 ps by default, 883.4 ps without the case analysis and 878.6 ps with
each input timed alone, as sign-off times it.

Runs g11-2 and g11-3 followed two guesses that this did not bear out: a
repair that saw the case analysis left the model at 936.3 ps, and a later
read clock left it at 933.2 ps while it stretched the view's clock tree
range to 306.5 ps, which the top's balancing reads. Both were taken out.
Run g11-4 writes the grade's views with each gate input timed alone
(``tools/gate_inputs.tcl``), and the grade's flat timing uses the same
setting. With the default, flat timing on the g11-4 layouts read the
grant-to-read-enable path at -14.5 ps; with it, +41.6 ps.

3 Pick loop
===========

The loop's worst paths on each grade layout are listed in the following
table, from ``make loop-paths-g11`` (the flow's extraction at SS): launch is
the late clock arrival at the start register, capture the early arrival at
the end register.

======= ================= ========= ========= ========= =========
Layout  Group             Slack     Launch    Capture   Apart
======= ================= ========= ========= ========= =========
1.0 GHz pick to pick      +72.9 ps  202.2 ps  167.8 ps  34.4 ps
1.0 GHz pick to table     +57.0 ps  197.6 ps  173.3 ps  24.4 ps
1.0 GHz table to pick     +129.6 ps 197.1 ps  167.8 ps  29.3 ps
g11-4   pick to pick      +64.0 ps  186.6 ps  149.1 ps  37.6 ps
g11-4   pick to table     +29.7 ps  178.4 ps  153.1 ps  25.3 ps
g11-4   table to pick     +74.8 ps  175.7 ps  149.1 ps  26.6 ps
======= ================= ========= ========= ========= =========

The worst path of the grade's loop runs from ``u_pick.hold_q`` to
``u_queue_table.count_q[112][2]``. Sign-off reads the loop's worst path at
+47.0 ps at the grade (``u_pick.hold_q`` to ``u_queue_table.count_q[19][2]``)
and at +72.5 ps at 1.0 GHz (``u_pick.grant_q[64]`` to
``u_queue_table.count_q[25][2]``). The loop lost 25.5 ps of the 91 ps
shorter cycle, and its clock tree was not changed: the tree over the pick
cluster was built as at 1.0 GHz, and no register of the loop is skewed.

4 Top by path class
===================

The worst sign-off slack of each class of the top at SS is listed in the
following table, from ``make timer-spread`` on release 1.2's layout and on
the grade's (g11-4). The loss includes the change of the repair's margin
from 80 to 12 ps, so it is not the period's effect alone.

====================== ========== ========= ========= ==============
Class                  1.0 GHz    ``g11``   Loss      Plan's forecast
====================== ========== ========= ========= ==============
Refetch outputs        +167.0 ps  +106.3 ps 60.7 ps   46 ps
``csr_phase`` output   +189.3 ps  +215.3 ps -26.0 ps  46 ps
``miss_ready`` output  +212.6 ps  +129.9 ps 82.7 ps   50 ps
``inv_ready`` output   +249.6 ps  +183.7 ps 65.9 ps   55 ps
Miss inputs            +174.3 ps  +80.3 ps  94.0 ps   50 ps
Credit inputs          +188.2 ps  +113.5 ps 74.7 ps   50 ps
Completion inputs      +224.1 ps  +188.2 ps 35.9 ps   55 ps
Invalidation inputs    +206.6 ps  +112.8 ps 93.8 ps   55 ps
Register to register   +142.6 ps  +94.9 ps  47.7 ps   91 ps
AXI4-Lite outputs      +524.9 ps  +669.0 ps -144.1 ps 100 ps
====================== ========== ========= ========= ==============

The miss inputs hold the top's worst path at the grade (+80.3 ps). Every
class keeps more than the 12 ps that the repair aimed at.

5 Drop
======

The grade's limits count each ring macro at 2.75 mW, which sign-off adds to
the macros' own power, and the grid was checked again at that current.

================================== ============ ============ ============
Figure                             Limit        1.0 GHz      ``g11``
================================== ============ ============ ============
Ring macro power counted           \-           2.5 mW       2.75 mW
Slice drop, VDD and VSS            0.5%         0.33%, 0.28% 0.27%, 0.26%
Top drop, VDD and VSS              2.5%         1.61%, 1.57% 1.77%, 1.73%
Summed drop (own check)            3%           1.94%        2.04%
================================== ============ ============ ============

The slice's worst points are clock buffers at both grades: the root buffer
``clkbuf_0_clk`` at 1.0 GHz, and a buffer of the read pipe's clock gate
(VDD) and one of the tree (VSS) at the grade, whose placement differs. The
grade's slice draws more current and drops less at its worst point. The
top's worst points are the same slice corners as at 1.0 GHz.

6 Against release 1.2
=====================

The grade's power on the same workload, its SLVT share, cell area and hold
buffers are listed in the following table, from the whole sign-off runs of
run g11-4 in the main build and ``make hold-classes-g11``.

================================== ============== ==============
Figure                             Release 1.2    ``g11``
================================== ============== ==============
Slice power, workload at TT        39.1 mW        43.0 mW
Top power, workload at TT          318.0 mW       349.9 mW
SLVT share, slice and top          1.4%, 5.2%     1.5%, 5.4%
Slice cell area                    3,974.5 um2    3,990.6 um2
Top cell area                      3,097.0 um2    3,078.5 um2
Synthesized cells, slice and top   24,041, 11,275 23,682, 11,059
Top hold buffers                   2,253          2,047
================================== ============== ==============

The top's power is almost all its slices' (8 x 43.0 = 344.2 mW at the
grade), and its own logic draws 5.6 mW. The slice's rise of 3.9 mW splits
as the following table shows (leakage, 0.53 mW at both, is within the
parts). The workload runs the same cycles 10%
faster, and each macro counts 10% more, so every part rises by 6 to 17%,
the clock tree most.

====================== ========= ========= =========
Slice power, mW        1.0 GHz   ``g11``   Rise
====================== ========= ========= =========
Ring macros            32.07     35.20     +9.8%
Clock tree             1.94      2.28      +17%
Registers              3.75      4.13      +10%
Other logic            1.35      1.42      +6%
====================== ========= ========= =========

The top's hold buffers are 1,694 on scan links (1,829 at 1.0 GHz), 9 at
AXI4-Lite inputs (10), 36 at the other inputs (0) and 308 inside the spine
(414). The top's repair ran with a setup margin of 12 ps in place of 80 ps
and with the estimates from the rules. The grade's synthesis mapped both
levels for 909 ps, with 359 and 216 fewer cells than at 1.0 GHz.

7 Open
======

Sign-off's equivalence check leaves 15 of the 22 spare flops of the top's
``csr_clk`` islands undecided at the grade (D tied low, clocked by
``csr_clk``). Its ABC run proves every output of the miter that it builds,
and the same islands of release 1.2's top are decided. The own proof of the
routed grade top (``make equiv-top-routed-g11``) decides every register and
stands in; the item is listed in ``signoff/pending``.
