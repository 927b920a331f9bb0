==================================================
Run spread-1: Flow Timer against Sign-off
==================================================

1 Layouts and runs
==================

Release 1.2's repair of the top aims 80 ps above zero, because at global
route the flow's timer read the refetch output paths about 40 ps short of
their sign-off slack (runs/hold_by_mode.rst). The cause was looked for on
release 1.2's own layouts. A clean clone of commit 5a0e243 laid out both
levels again, and its slice and top came out byte-identical to release 1.2.
``signoff run --only timing`` timed each level in a folder of its own. The
flow's timer read the same databases twice with ``flow/timer_spread.tcl``:
the global-route database with the estimates that the global-route repair
uses, and the final database with the flow's own extraction.
``scripts/timer_spread.py`` set each endpoint's setup slack at SS against
that of sign-off (``make timer-spread`` runs both steps on a level's current
layout and sign-off run).

A positive spread means that sign-off finds more slack than the flow.

2 One refetch output
====================

The closest refetch output at sign-off is ``refetch0_data[38]``, +167.0 ps.
The flow read it at +137.7 ps at global route and +152.6 ps on the final
layout. Its path splits as the following table shows (ps, SS).

=============================================== ============ ========= ==========
Part of the path                                Global route Final     Sign-off
=============================================== ============ ========= ==========
Launch clock at ``refetch_data_q[38]``          520.3        480.1     487.7
Clock to output and wire to the port            304.0        295.0     295.8
Capture edge at the reference register          1492.0       1457.7    1480.4
Slack                                           +137.7       +152.6    +167.0
=============================================== ============ ========= ==========

Two causes account for the 29 ps at global route.

* The launch clock was read 33 ps late. Every stage of the clock tree
  carried more load than extraction finds: the trunk net
  ``clock_trunk_0_out``, 104 um on M6 under the tree's double-spacing rule,
  was estimated at 14.02 fF of wire against 11.57 fF extracted, and
  ``clock_registers_out`` at 21.98 fF against 16.30 fF. The platform's layer
  values were fitted on other designs and take no account of a net's width
  and spacing.
* The capture edge is the clock at the register nearest the mean arrival,
  which the constraints name as the reference of every port budget. The
  flow's timer takes that register's early arrival and adds back the
  reconvergence credit of the part of the tree that it shares with the
  launch register. Sign-off takes the late arrival at its own reference
  register. On the final layout, where both timers see the same wires,
  the flow's capture edge stood 23 ps earlier than sign-off's, which keeps
  the flow on the safe side. At global route the estimated tree delayed
  it by 34 ps, so it stood 12 ps later. This is a difference between the
  two timers, and no setting of the flow moves it.

Port load and driver are the same in both: 5 fF, and ``BUFx2_ASAP7_75t_L``
at the inputs.

3 Fix
=====

``flow/estimate_rules.tcl`` has every estimate of the flow made from the
extraction rules that the final extraction and sign-off use. With it the
global-route estimate of ``clock_trunk_0_out`` is 11.80 fF and that of
``clock_registers_out`` 15.93 fF. It is applied to the 1.1 GHz grade at both
levels; release 1.2's layouts keep the platform's values.

The spread by class at global route, before and after the fix, and on the
final layout, is given in the following table for the top (mean spread in
ps, over the ends within 150 ps of the worst sign-off slack of each class).

====================== ====== ============= ============= =========
Class                  Ends   Platform      Rules         Final
====================== ====== ============= ============= =========
Refetch outputs        82     39.4          27.6          23.2
``csr_phase`` output   1      40.3          36.6          26.2
``miss_ready`` output  1      47.6          35.5          21.4
``inv_ready`` output   1      56.4          29.2          18.8
AXI4-Lite outputs      24     35.9          14.5          16.8
Miss inputs            113    21.9          10.0          3.6
Credit inputs          2      26.4          16.4          5.2
Completion inputs      26     36.7          13.7          5.2
Invalidation inputs    33     30.4          11.0          5.2
Register to register   340    23.2          17.2          10.7
====================== ====== ============= ============= =========

What remains on the outputs after the fix is the capture edge of section 2.

4 Margins
=========

A repair margin must cover the ends that the flow reads better than
sign-off, among those that sign-off finds close to the worst. Over the ends
within 100 ps of each level's worst sign-off slack, the figures are the
following (ps).

================ ======= ============ ============ ========================
Level            Ends    Mean spread  Flow better  Margin at the grade
                                      by up to
================ ======= ============ ============ ========================
Top, platform    414     28.0         0.0
Top, rules       414     18.3         11.5         12
Slice, platform  1,396   38.3         0.7
Slice, rules     1,396   26.1         17.1         18
================ ======= ============ ============ ========================

The estimates from the rules are nearer sign-off on average but scatter
more, so a few ends read better than sign-off. The largest such ends are
the read address of a ring macro in the slice
(``u_ring_memory.u_bank_2/raddr_in[6]``) and an invalidation register of
the spine in the top (``u_spine.inv_queue_q[2]``). The grade's repair margins are 18 ps for the slice and 12 ps for
the top (``flow/txr_slice/backend.mk``, ``flow/txr_top/backend.mk``). The
hold margins stay at 12 and 10 ps: sign-off found +8.4 and +10.7 ps of hold
on release 1.2 with them.

5 On release 1.2
================

Release 1.2's layouts are not laid out again, and the 80 ps margin stays
listed in the README as a weakness of that release. To show what the fix
would change there, release 1.2's top was taken from its placement through
the clock tree, global route and detailed route with the grade's settings
(estimates from the rules, setup margin 12 ps, hold margin 10 ps), outside
the repository's build, and timed with ``signoff run --only timing``. It
was not signed off whole, and the following table compares it with release
1.2's top.

=================================== ============== =====================
Figure                              Release 1.2    Grade's settings
=================================== ============== =====================
Setup slack at SS                   +142.6 ps      +112.0 ps
Hold slack at FF, ``func``          +10.7 ps       +8.1 ps
Hold slack at FF, ``shift``         +10.7 ps       +3.6 ps
Hold buffers                        2,253          1,762
SLVT cells                          1,082          985
=================================== ============== =====================

The repair stops about 30 ps sooner on setup and places 491 fewer hold
buffers. The shift-mode hold at the AXI4-Lite address inputs
(``axil_awaddr[8]`` into ``u_csr.write_address_q[8]``) falls to +3.6 ps,
under the 10 ps that the repair aims at, because the estimates from the
rules read those ends better than sign-off. Neither figure breaks a limit.

6 On the grade
==============

``make timer-spread-g11`` measured the spread again on the grade's own
layouts and sign-off runs (run release-1.3's layouts, equal to the main
build's). Over the ends within 100 ps of the worst sign-off slack, global
route read the slice up to 17.3 ps better than sign-off and the top up to
16.3 ps better, against the margins of 18 and 12 ps. Sign-off still found
the slice at +46.3 ps and the top at +80.3 ps, because the ends that the
top's repair read too well were not the closest ones. The refetch outputs
kept a mean spread of 41.1 ps at global route on the grade, which was not
split into its parts as in section 2.
