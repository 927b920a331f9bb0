=====================================================
Run revision-b: Gated Ring Clocks and Scan Re-stitch
=====================================================

1 Starting point
================

Revision ``b`` is the metal revision's function (credit error flag, ID
0x5458_5203) built from the base RTL with the metal patch and its own patch
``eco/b/rtl/txr_ring_clock_gates.patch``, laid out at 1.0 GHz by the base
scripts with the settings of ``flow/txr_slice/backend-b.mk`` and
``flow/txr_top/backend-b.mk``. Release 1.2's power report gave the reason
for the change. Of each ring macro's 8.02 mW, 5.38 mW is its ``rclk`` and
``wclk`` pins, charged at every edge, while each port is enabled in about
one cycle in four of the workload. Release 1.2's scan links carried most
of the top's hold buffers (runs/scan_hold_causes.rst).

The runs below were made on the main build (``build/b``) at the commits
named. Each figure marked sign-off comes from ``signoff run`` with
``--only`` groups into ``build/signoff-try``, or from a whole run where
the table says so. The release run of both revisions is recorded in
runs/release_1_4.rst.

2 Runs
======

The runs are listed in the following table.

===== ============================================== ================================================
Run   Change                                         Result
===== ============================================== ================================================
b-0   Gates at the macros, each gate's clock pin a   Whole slice run: SIGNOFF PASS, 28 checks,
      tree sink, one bank buffer behind each gate,   22.88 mW. Top run: bench failed on the ID (the
      setup margins 18 and 12 ps, no re-stitch       model returned 0x5458_5202 in metal mode),
                                                     equiv left 6 ``csr_clk`` spare flops undecided,
                                                     cell area 3,114.3 um2 (target 3,097.0)
b-1   Chains stitched again on the tree at both      Top: equiv and rtl failed on 3 registers and 4
      levels, delay cells on the slice's short       slice inputs, and the workload failed on the
      links                                          final netlist (see section 6)
b-2   The re-stitch keeps each chain's last flop,    Slice 22.89 mW, 3,944.3 um2, +48.2/+11.4 ps;
      slice setup margin 4 ps                        top 2,997.7 um2, +103.9/+10.1 ps, equiv passes
b-3   Top setup margin 16 ps                         Top 2,998.4 um2, +111.9/+9.8 ps, equiv passes
===== ============================================== ================================================

The slice of b-0 also broke the slew limit at four hold buffers (470 ps
against 320) before the repair after global routing was extended
(section 3.3). Runs b-2 and b-3 are the layouts of commit 5928b13, which
the release run rebuilt.

3 Gated ring clocks
===================

3.1 Where the gate sits
-----------------------

Each macro pin is behind its own ICG (``u_ring_memory.u_read_gate_N``,
``u_write_gate_N``), enabled by that port's enable. The pre-tree hook
(``flow/slice_cts_pre_b.tcl``) finds the macro pins whose net a clock gate
drives, by query, and takes them off. The tree builder then balances each
gate's clock pin with the registers, and the post-tree hook joins each pin
again through its own BUFx12f bank buffer, with the gate beside it. The
trial placement of run b-0 after the tree gave the paths of the following
table (flow timer, placement estimates, ps, ``make bank-paths-b
BANK_STAGE=4_cts``).

======== ===== ========= ======== ======== ============ ========== ========= ==========
Bank     Port  Gate clk  Pin clk  Pin−gate Enable setup Enable at  Read data Pin hold
               SS        SS       SS       at gate, SS  pin, SS    SS        FF
======== ===== ========= ======== ======== ============ ========== ========= ==========
u_bank_0 read  206.3     285.6    79.3     +109.8       +204.1     +372.2    +23.5
u_bank_0 write 206.3     285.1    78.8     +86.8        +90.8      \-        +31.5
u_bank_1 read  206.0     284.1    78.1     +110.7       +204.3     +373.2    +23.3
u_bank_1 write 205.9     284.1    78.2     +76.7        +108.5     \-        +28.1
u_bank_2 read  199.4     275.6    76.2     +109.6       +200.5     +478.9    +30.9
u_bank_2 write 199.3     275.8    76.5     +99.8        +100.1     \-        +25.5
u_bank_3 read  199.7     276.8    77.1     +120.9       +197.0     +482.0    +31.2
u_bank_3 write 199.7     276.8    77.1     +116.3       +102.6     \-        +13.7
======== ===== ========= ======== ======== ============ ========== ========= ==========

Gate and bank buffer take 76 to 79 ps at SS. With the macro pins balanced
instead, the gate's clock pin would arrive about 78 ps earlier and every
enable would lose that much: the write enable of ``u_bank_1`` would fall
from +76.7 to about −1.5 ps. With the gate balanced, the enables keep
+77 ps or more, the read data path into the read stage keeps +372 ps, and
the write pins' hold is padded by the repair. The gate was therefore left
balanced with the registers, as the trial was built.

On the final layout of run b-3 (extraction of the flow, ``make
bank-paths-b``) the enables at the gates keep +92.9 to +151.3 ps, the read
data +361.5 ps, and the macro pins' hold at FF +28.0 ps or more. Sign-off's
slice slack is +48.2 ps, and its worst path is not a bank path. In flat
timing (run b-3 with the slice of b-2) setup is +48.1 ps and hold +8.3 ps
at FF. The slice's slow view, written with each gate input timed alone,
gives a minimum period of 961.0 ps (release 1.2's 948.9 ps), and the top's ``min_period`` items
passed.

3.2 Bank clocks against the registers
-------------------------------------

The bank pins of run b-3 arrive as the following table shows, against a
mean register clock arrival of 182.6 ps at SS and 105.0 ps at FF.

========== ============== ============== ==============
Bank       Pins at SS, ps Offset, ps     Slew at SS, ps
========== ============== ============== ==============
u_bank_0   285.7, 287.1   +103.1, +104.5 26.6, 26.8
u_bank_1   286.3, 286.4   +103.7, +103.8 26.2, 27.5
u_bank_2   275.9, 277.5   +93.3, +94.9   26.2, 26.5
u_bank_3   276.5, 277.3   +93.9, +94.7   26.6, 27.8
========== ============== ============== ==============

The arrivals are late arrivals with the late derate, as the gate's clock
pin's 200 to 209 ps is. Every bank pin keeps the slew of a BUFx12f driving
one 25 fF pin, well under the macro's 227 ps and the 320 ps limit. Release
1.2's banks were clocked about with the registers. Flat timing counts the
macros as no clock sinks, as the specification defines skew. Its filter
had relied on a macro attribute that the macros' view lacks, so the b-3
bank pins first read as 102.4 ps of skew. With the macros also known by
cell name (commit b81d07e) the flat skew is 87.5 ps, and release 1.2's flat
figures read again the same (50.7/9.6 ps, insertion 503.8 ps, skew
54.0 ps, on release 1.3's sign-off parasitics in ``/var/cache/flatcheck``).

3.3 Slew after hold repair
--------------------------

With the macro pins about 35 ps later at FF, hold repair at global route
padded the shared write data and mask nets of the four banks with BUFx2
cells, each then driving eight macro pins across the slice. Sign-off of
b-0 found four of them at 461 to 470 ps of slew. The post-route hook
``flow/slice_grt_post_b.tcl`` repairs slew once more after hold repair and
hold again after that (4 cells resized, 21 hold buffers), and no slew
violation is left.

4 Power
=======

The power of the slice workload at TT by part is given in the following
table (``scripts/power_parts.py``, release 1.3's slice run and run b-2's).

================================ =========== =========
Part                             Release 1.2 ``b``
================================ =========== =========
Macro clock pins (4 macros)      21.52 mW    5.36 mW
Macro other pins                 0.04 mW     0.04 mW
Macro leakage                    0.52 mW     0.52 mW
Sign-off allowance (4 x 2.5 mW)  10.00 mW    10.00 mW
Clock tree (gates and buffers)   1.94 mW     1.87 mW
Registers                        3.75 mW     3.76 mW
Other logic                      1.35 mW     1.34 mW
Total                            39.11 mW    22.89 mW
================================ =========== =========

Each macro now draws 1.34 mW at its clock pins, a quarter of 5.38 mW, since
each port's clock runs only in its enabled cycles. The eight gates and the
four more bank buffers cost less than the tree saves on the pins' nets. The
top is eight slices and its own logic, about 5.1 mW, so about 188 mW on the
main build's run b-0 (188.2 mW); the release run gives the final figure.

5 Scan links
============

Both levels stitch their chains again once the tree is built
(``flow/scan_restitch.tcl``), and the slice puts HB delay cells on the
short links left (``flow/scan_link_hold.tcl``). The re-stitch of run b-2
reported the following.

::

  slice: scan restitch:          links one leaf    later  earlier  length um
  slice: scan restitch: before    4714     2568     1091     1055     8951.9
  slice: scan restitch: after     4714     4455      134      125    10046.5
  slice: scan link hold: 82 cells, 4.841 um2, on 81 scan links
  top:   scan restitch: before    3907     1361     1265     1281    11428.1
  top:   scan restitch: after     3907     3448      247      212    14375.8

The link length is the sum of the Manhattan distances of each link's pins.
It grew by 12% in the slice and 26% at the top, because a chain now follows
its leaves rather than its shortest path. The routed wire of the slice is
178,355 um against release 1.2's 186,612 um, and the top's 204,870 um
(b-0) against 198,514 um.

The hold buffers of each level by class (``make hold-classes`` and ``make
hold-classes-slice``, functional mode at FF, sign-off parasitics of runs
b-2 and b-3) are given in the following table.

=================== ============= ========= =========== =========
Class               Slice 1.2     Slice b   Top 1.2     Top b
=================== ============= ========= =========== =========
Scan links          407           102       1,829       175
Their area          30.22 um2     6.28 um2  146.72 um2  13.25 um2
Ports               45            23        0           71
AXI4-Lite           \-            \-        10          18
Macros              35            197       \-          \-
Flops or spine      43            47        414         352
All                 530           369       2,253       616
=================== ============= ========= =========== =========

The area of the scan-link buffers is 21% of release 1.2's at the slice and
9% at the top, against the target of at most half. The slice's macro class
grew from 35 to 197 because the macro pins are clocked after the registers
(section 3). The top's port class grew from 0 to 71, mostly at the scan
inputs, whose chains now start at the latest leaf rather than at the flop
nearest the port.

5.1 Routed length of each chain
-------------------------------

``make chain-lengths`` and ``make chain-lengths-b`` (``scripts/chain_lengths.tcl``)
sum, for each chain, the routed wire of the nets that serve only the chain,
and the driver-to-pin distance of each link on a net that also drives
functional loads, whose route cannot be split. A top chain is counted up to
its slice's scan input. The lengths of release 1.2 (release 1.3's layouts)
and of run b-3 are given in the following table, in um.

===== ============ ============ ============= ============= ============= =============
Chain Slice 1.2    Slice b      Slice change  Top 1.2       Top b         Top change
===== ============ ============ ============= ============= ============= =============
0     3,327.6      3,434.2      +3%           1,449.0       3,406.5       +135%
1     6,111.7      2,861.9      −53%          2,152.8       3,571.2       +66%
2     3,486.1      2,963.3      −15%          4,980.4       3,472.9       −30%
3     2,796.1      3,128.8      +12%          1,543.7       2,475.0       +60%
4     \-           \-           \-            1,705.6       2,870.7       +68%
5     \-           \-           \-            3,214.0       3,281.8       +2%
6     \-           \-           \-            2,579.4       3,237.9       +26%
7     \-           \-           \-            2,220.8       2,453.1       +10%
All   15,721.5     12,388.2     −21%          19,845.7      24,769.0      +25%
===== ============ ============ ============= ============= ============= =============

The slice's chains are shorter, because its leaves hold neighbouring flops.
The top's chains are a quarter longer, because its leaves are spread along
the spine and a chain now visits them by arrival. Every scan link is also a
load on a functional output, and the top's setup slack of +111.9 ps carries
it. A chain's flops are those of the stitch after global placement, which
places revision ``b``'s slice differently from the base, so the slice's
chains hold 1,173, 1,193, 1,179 and 1,173 flops in place of 1,174, 1,184,
1,187 and 1,173, and the top's own flops per chain move by up to 15.

6 The re-stitch that broke the top
==================================

In run b-1 sign-off's equiv and rtl found three registers and four slice
inputs different from the RTL, and the power step's workload failed on the
final netlist (``refetch0_valid expected 1 actual 0``). The re-stitch had
moved each chain's end pin to the new last flop's output. At the top, a
chain ends at the slice's ``scan_in[0]`` through a buffer that also drives
the old last flop's functional loads, so those loads followed the new last
flop. The slice's chains end at output buffers of their own, which is why
the slice passed. The re-stitch now keeps each chain's last flop last, so
the end keeps its net. Run b-2 passed equiv and rtl, and the scan shift
check passed on both levels' chain lists.

7 Repair margins from the measured spread
=========================================

The setup margins come from the spread between the flow's timer at global
route (estimates from the extraction rules) and sign-off at 1.0 GHz, taken
on revision b's own layouts (``make timer-spread-level`` and
``scripts/timer_spread.py``, against the ``--only`` sign-off runs).

========= ================================= ===================== =================
Level     Ends within 100 ps of the worst   Flow better by up to  Margin
========= ================================= ===================== =================
Slice     1,549 (b-1), 1,586 (b-2)          3.8 ps, 3.6 ps        4 ps (18 in b-0)
Top       314 (b-2)                         15.1 ps               16 ps (80 in 1.2)
========= ================================= ===================== =================

The endpoints of the top behind these figures are listed below, global
route against sign-off at SS.

::

  endpoint                                       sign-off      flow   spread
  axil_rdata[12]                                    807.3     790.1     17.2
  u_spine.cpl_tag_q[2]$_DFF_P_/D                    187.5     167.9     19.6
  u_merger.g_channel[0].credit_port_q$_DFF_P_/D     196.2     176.3     19.9
  u_spine.inv_queue_q[1]$_DFF_P_/D                  146.8      96.9     49.9
  u_counters.u_miss_counter.count_q[13]$_DFF.../D   103.9      95.3      8.6
  refetch0_data[23]                                 159.3      94.2     65.0
  g_slice[3].u_slice/inspect_queue[2]               109.9      97.5     12.4

Every class reads pessimistic on average at the top. The refetch outputs,
which made release 1.2's top aim 80 ps high, read 51 to 82 ps short of
sign-off, on the safe side. The hold margins stay at 12 ps (slice) and
10 ps (top): the ends within 5 ps of the worst sign-off hold slack read at
most 2.6 ps (slice) and 3.2 ps (top) better at global route than sign-off.

8 ECO script on revision b's slice
==================================

``make eco-slice-b`` ran ``flow/slice_eco.tcl`` unchanged on run b-2's
routed slice. It added one inverter (``u_pick.hold_enable_q`` takes its D
from a NOR2 of the provision, 3.294 um from the flop), moved no cell,
removed two fill cells and rerouted the touched nets with no DRC violation.
The flow's final timing of the ECO slice gave setup +44.8 ps and hold
+11.4 ps at FF. The held grant is not part of revision ``b``, so this ECO
slice has no configuration.

9 Not run
=========

The top of runs b-1 to b-3 was signed off with ``--only`` groups, not as a
whole run, and the top's power by part comes from the release run. The
re-stitch at the top runs ahead of the branch balance, where the trial of
runs/scan_hold_causes.rst had placed it after; there the other hold
classes took about 116 more buffers. The shift mode was not timed by the
cause script.
