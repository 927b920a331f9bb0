=====================================================
Run scan-hold-1: Scan Link Hold Buffers by Cause
=====================================================

1 Layouts and runs
==================

Most hold buffers of release 1.2 sit on scan links, the nets from a scan
flop's QN to the SI of the next flop in its chain. The SI hold check has no
condition in the library, so the repair pads these links in both modes. The
chains are stitched by location after the first global placement
(``flow/scan_stitch.tcl``, ``flow/top_scan_stitch.tcl``), before the clock
tree exists, so neighbouring flops often hang on different clock leaves.

The layouts are those of release 1.2, taken from the clean build of release
1.3 in ``/var/cache/txr-rel13``, whose 1.0 GHz layouts are byte-identical to
release 1.2's. Every figure below comes from the working tree of commit
a82a683 with the scripts of this record. The hold buffers were classed with
``make hold-classes`` and the new ``make hold-classes-slice``, which runs
``scripts/hold_classes.tcl`` on the slice in the same way, pointed at that
build (``FLAT_FLOW``) and at the parasitics of its sign-off runs
(``HOLD_SIGNOFF``, ``HOLD_SLICE_SIGNOFF``). The top's output of the class script is unchanged by
the extension. With ``HOLD_LINKS`` set, the script also lists each scan
buffer with the flop or port that drives its link and the SI that the link
reaches.

``scripts/scan_link_causes.tcl`` then times every listed link in the layout
tool with the flow's settings of the level, at FF and SS, against the
level's ``HOLD_SLACK_MARGIN``. ``make scan-link-causes`` runs it on both
routed levels from the lists of the class targets. It was run twice on each
level.

* On the database after the clock tree (``4_cts.odb``) with its hold
  buffers taken out again and the placement estimates that the first repair
  uses. A copy of the clock tree stage run from ``3_place.odb`` in
  ``/var/cache/scan-hold/pre_slice`` and ``/var/cache/scan-hold/pre_top`` rebuilt both
  levels' ``4_cts.odb`` byte for byte, and wrote the database just before
  repair. Timed there, the slice's links gave the same split within one
  link.
* On the routed database (``6_final.odb``) with the sign-off parasitics.
  The buffers stay, and a link's own delay is read up to the input of its
  first hold buffer. This view also covers the buffers that the repair
  after global routing added (236 of the slice's 530 and 1,305 of the top's
  2,253).

2 Causes
========

The padding that a link needs is the repair margin (slice 12 ps, top 10 ps)
less its hold slack without buffers. The slack is the link's own delay
(clock to QN and wire) less the capture clock's late arrival, the
reconvergence credit, the 8 ps uncertainty and the SI hold time, all counted
from the launch clock's early arrival. Moving the capture clock onto the
launch clock leaves the part of the padding that the link's own delay
causes (cause 2, short link). The rest is due to the capture leaf being
clocked later than the launch leaf (cause 1, skew). A link of both causes
has its buffer area split in proportion to the two parts.

The split at FF with the sign-off parasitics is given in the following
table, with the area of the buffers from the LEF (equal to the Liberty
area, BUFx2 0.0729 um2 and BUFx4 0.1021 um2).

============================== =========== ============= ============== ========= =========== ============
Cause                          Slice links Slice buffers Slice area um2 Top links Top buffers Top area um2
============================== =========== ============= ============== ========= =========== ============
Skew alone                     229         231           17.13          1,011     1,454       118.74
Skew and short link            108         118           8.87           2         7           0.54
Short link alone               8           8             0.58           0         0           0.00
Met at sign-off without buffer 50          50            3.65           349       368         27.44
All scan links                 395         407           30.22          1,362     1,829       146.72
============================== =========== ============= ============== ========= =========== ============

With the mixed links split, skew accounts for 21.35 um2 of the slice's
scan buffers and short links for 5.23 um2. At the top skew accounts for
119.25 um2 and short links for 0.03 um2. In ps of padding, the slice's links
needed 1,356 ps for skew and 321 ps for short links.

Every link that meets at sign-off without its buffer has an equal-arrival
slack above the margin (19.7 ps or more on the slice, 12.1 ps or more at
the top) and, but for four, a skew of 5 ps or more. These buffers were asked
for by the flow's own estimates, at the tree or after global routing, so
they belong to the skew cause as well. Two of the top's links start at ``csr_clk`` spare flops with a
negative skew and were padded for the shift mode, which this count does not
time.

Every short link starts at an LVT or SLVT scan flop (``SDFHx1_ASAP7_75t_L``
or ``_SL``), whose clock to QN at FF is 25 to 28 ps against the 30 ps that
hold time, uncertainty and margin ask for. No RVT launch is short. Skew
links have a median skew of 13.8 ps on the slice (2.0 to 19.8 ps) and
15.6 ps at the top (6.8 to 49.7 ps).

At the tree, with placement estimates, the split was as the following table
shows. The links that met there were padded after global routing.

=================== =========== ============= ========= ===========
Cause at the tree   Slice links Slice buffers Top links Top buffers
=================== =========== ============= ========= ===========
Skew alone          125         128           697       1,144
Skew and short link 86          95            0         0
Short link alone    7           7             0         0
Met at the tree     177         177           665       685
=================== =========== ============= ========= ===========

3 Example links
===============

The following table lists a few links at FF from the sign-off parasitics,
in ps, with the clock arrivals (launch early, capture late less the credit),
the link's own delay, the SI hold time and the slack without the link's
hold buffers.

============================================================ ========================================== ====== ======= ===== ==== ===== =====
Launch QN                                                    Capture SI                                 Launch Capture Delay Hold Slack Cause
============================================================ ========================================== ====== ======= ===== ==== ===== =====
``u_log_fifo.g_entry[4].queue_q[0]``                         ``u_log_fifo.g_entry[2].queue_q[1]``       95.5   111.3   28.3  7.8  -3.3  skew
``u_merger.g_slice[2].u_buffer.g_entry[2].entry_word_q[24]`` ``u_spine.g_side[2].out_return_data_q[2]`` 228.9  275.4   35.3  9.1  -28.4 skew
``u_queue_table.tail_q[88][0]``                              ``u_queue_table.tail_q[87][2]``            94.9   94.8    24.8  9.8  +7.1  short
port ``scan_in[2]``                                          ``u_queue_table.head_q[50][2]``            103.6  118.2   11.4  9.8  -21.0 both
============================================================ ========================================== ====== ======= ===== ==== ===== =====

The first three are a slice skew link padded with two buffers, the worst
top link (five buffers), and a slice link between flops of one leaf that
launches from an SLVT flop. The last is the slice's scan input, whose
budget counts from the mean clock arrival while its first flop sits on a
late leaf (its delay at SS sets its three buffers).

4 Cheapest hold cell
====================

The delay of each candidate into one SI (1.5 fF with the wire, 10 ps input
slew) was read from the kit's NLDM tables at FF. The delay cells HB1xp67 to
HB4xp67 are barred for the flow by ``*xp*`` in ``DONT_USE_CELLS``, and the
kit has no other delay cell. The following table gives the RVT cells.

============== ========= =============== ===============
Cell           Area um2  Delay at FF, ps ps per um2
============== ========= =============== ===============
BUFx2          0.0729    14.5            198
BUFx4          0.1021    18.2            178
HB1xp67        0.0583    18.2            311
HB2xp67        0.0729    25.5            350
HB3xp67        0.0875    33.6            384
HB4xp67        0.1021    42.5            416
============== ========= =============== ===============

HB4xp67 gives the most delay per um2, twice that of BUFx2, and HB1xp67 is
the smallest cell of all. Of the padded links, 337 of 345 on the slice and
899 of 1,013 at the top were short of their margin by less than 15 ps (the
median was 3.6 and 4.0 ps), so one HB1xp67 in place of one BUFx2 saves 20%
of the area. The weak drive of these cells matters little on a scan link,
which has a single SI load. At SS an HB4xp67 adds about 100 ps, and with
the HB cells in place the worst setup slack at any SI of the slice was
+453.6 ps at SS, at the first flop of chain 3 behind its port budget.

5 Fix for revision b
====================

5.1 Re-stitch by clock leaf
---------------------------

``flow/scan_restitch.tcl`` orders each chain's flops again once the tree
is built. Each chain keeps its flops, spare flops included, so the slice's
four chains stay balanced, top chain k still passes its own flops and then
slice k, and every spare flop stays in the chain of its region. A chain
also keeps its two ends, the net that fed its first SI and the pin that its
last QN fed (``scan_out``, its output buffer, or ``scan_in[0]`` of the
slice). Synchronizer first stages are plain flops, so no chain can end on
one, and the script stops if a chain would.

The flops are grouped by the leaf net at their CLK pin. The leaves are taken
from the latest mean clock arrival at FF to the earliest, in bands of 4 ps.
Within a band the nearest leaf comes next, and within a leaf the nearest
flop. A link between leaves therefore launches on the later leaf unless both
lie in one band. Repeaters left without a load are removed, the chains are
traced again and must hold the same flops, and ``scan_chains.txt`` is
rewritten in the format of the stitch scripts. The floorplan check traces
the chains on ``3_place.odb``, which the re-stitch does not change, and the
scan shift check holds the latest database to that report. A spare flop no
longer sits directly after its nearest chain flop (Specification, section
14.4).

The script reads the following variables.

========================= ======= =====================================================
Variable                  Default Use
========================= ======= =====================================================
``SCAN_CHAIN_COUNT``      \-      Chains of the level, checked against the ports
``REPORTS_DIR``           \-      Folder of ``scan_chains.txt``
``SCAN_RESTITCH_BAND_PS`` 4       Arrival band in ps within which leaves count as equal
``SCAN_RESTITCH_SCENE``   fast    Scene of the clock arrivals
========================= ======= =====================================================

It is sourced in the post-tree hook after the bank clocks are joined
(``global_connect`` and ``estimate_parasitics -placement``) and before the
constraints are read again. At the top it was tried after the branch
balance and its ``detailed_placement``, before ``top_shift_mode.tcl``, and
at the start of the hook, ahead of the balance (``/var/cache/scan-hold/rse_top``,
to global routing only). The scan links then took 221 buffers (17.25 um2)
after global routing, against 213 (16.37 um2), since the balance delays
whole branches and most links stay within one. The other classes took 550
buffers there against 434, and the setup WNS at global route was +112.4 ps
against +125.3 ps. Why was not traced.

5.2 Hold cells on short links
-----------------------------

``flow/scan_link_hold.tcl`` puts HB cells in front of every SI whose hold
slack is below ``HOLD_SLACK_MARGIN``, the smallest that covers the
shortfall, in two passes. It reads ``HOLD_SLACK_MARGIN``,
``SCAN_LINK_HOLD_CELLS`` (cell and delay pairs, default HB1xp67 to HB4xp67
RVT at 16, 23, 30 and 38 ps) and ``SCAN_LINK_HOLD_EXTRA_PS`` (default 0).
It is sourced after the constraints are read again and estimated, directly
before ``repair_timing_helper``. The cells are named ``scan_hold_N`` and
the class script counts them with the repair's buffers. With 4 ps of extra
margin the slice took cells on 215 links in place of 104, and 229 cells
after global routing against 125 without the extra, so the extra stays 0.

6 Results
=========

Both scripts were tried on copies of release 1.2's placed databases, by
the flow's stages from the clock tree to the final report with the released
settings and a copy of each post-tree hook that sources them
(``/var/cache/scan-hold/rs4_slice``, ``rsh0_slice``, ``rs4_top``, ``rsh0_top``).
The same stages without the scripts (``pre_slice``, ``pre_top``) rebuilt
release 1.2's ``4_cts.odb``, ``5_1_grt.odb`` and ``6_final.odb`` of both
levels byte for byte. The top used the release slice's views. The hold
classes were counted with the flow's extraction of each final layout at
both corners. The re-stitch reported the following on the slice.

::

  scan restitch: 4 chains, band 4.0 ps, 12 repeaters left without a load removed
  scan restitch:          links one leaf    later  earlier  length um
  scan restitch: before    4714     2383     1177     1154    11570.9
  scan restitch: after     4714     4450      147      117    10392.3

The figures of the final layouts are given in the following table, for
release 1.2 as rebuilt, the re-stitch alone (A) and the re-stitch with the
HB cells (B).

=========================== ========= ======= ======= ======= ======= =======
Figure                      Slice 1.2 Slice A Slice B Top 1.2 Top A   Top B
=========================== ========= ======= ======= ======= ======= =======
Hold buffers on scan links  407       131     125     1,829   213     217
Their area, um2             30.22     9.58    7.66    146.72  16.37   15.35
Hold buffers, all classes   530       245     244     2,253   647     722
Links within one leaf       2,383     4,450   4,450   1,428   3,480   3,480
Links later to earlier leaf 1,177     147     147     1,223   237     237
Links earlier to later leaf 1,154     117     117     1,253   187     187
Link length estimate, um    11,571    10,392  10,392  10,334  13,046  13,046
Standard cell area, um2     4,017.7   4,013.5 3,994.7 3,319.0 3,205.0 3,248.4
Setup WNS, slow, ps         +51.5     +45.0   +47.9   +137.3  +139.7  +146.6
Hold WNS, ps                +10.5     +11.8   +11.7   +10.8   +10.7   +10.4
Routed wire length, um      186,611   188,309 187,620 198,514 202,878 203,834
Router DRC errors           0         0       0       0       0       0
=========================== ========= ======= ======= ======= ======= =======

The re-stitch removes 68% of the slice's and 88% of the top's scan link
buffers. On the slice the links left are mostly short ones, every one from
an LVT or SLVT flop (247 ps of the padding of flop links, against 123 ps
for skew), which is where the HB cells save another 1.9 um2. At the top the HB cells saved
1.0 um2 on scan links while the flop-to-flop class took 71 more buffers,
so they do not pay there, and revision b should source
``scan_link_hold.tcl`` in the slice's hook only. The top's AXI4-Lite
class took 29 buffers against 10 after the re-stitch, and why was not
traced. The slice's setup WNS fell by 6.6 ps on the pick loop
(``u_pick.grant_q[32]`` to ``u_queue_table.count_q[109][2]``), whose
launch QN carries ten loads. Outside the hold buffers the slice's cell
area moved by up to 17 um2 between these runs, as the repair sized other
cells differently, so the slice's area figures lie within that spread.

The scan shift check (``scripts/scan_shift.py``) passed on all four final
layouts against their rewritten stitch reports, the top with the release
slice's netlist, and ``scripts/check_floorplan.tcl`` passed on the final
re-stitched slice and top (``CHECK_DATABASE=6_final.odb``). With
``tests/cases/scan_chain_fork.tcl`` applied to the slice's ``4_cts.odb``,
the re-stitch stopped with ``chain 0 forks or stops at net scan_in[0]``.
With the link list ``tests/cases/scan_links_unknown_load.tsv``, whose one
link ends on no pin of the slice, the cause script ended with ``FAIL, 1
links without a hold check``.

7 Not run
=========

No sign-off run timed the trial layouts, so their hold figures rest on the
flow's extraction at both corners, and the SS column of the class script
read the same parasitics as FF. The top was not laid out against a
re-stitched slice, and the shift mode was not timed by the cause script.
Freeing the HB cells for the whole repair was not tried, because it would
reach the functional paths as well.
