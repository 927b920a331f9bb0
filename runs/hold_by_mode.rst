================================================
Run hold-by-mode: Hold Repair of the Top by Mode
================================================

1 Cause
=======

Release 1.1 met the shift mode's hold at the AXI4-Lite inputs of the top
with a functional hold margin of 40 ps (runs/spare_cells_1.rst, section 6).
The flow's repair read the functional constraints only, in which those
inputs are timed against csr_clk. In the shift mode they are timed against
the mean core_clk arrival at the port registers, so the 41 ends that missed
there (worst -21.2 ps at FF, run spare-2) were reached by padding every hold
path of the top by 30 ps more.

The hold buffers of the routed base top of release 1.1 (commit de62213)
were counted by the class of path that they sit on with ``make
hold-classes`` (``scripts/hold_classes.tcl``). A buffer is classed by the
ends of the buffer chain that holds it, found upward to its driver and
downward to its loads through other buffers. A chain whose loads are all
scan inputs (SI) serves the shift paths alone. A chain that also reaches a
functional load is classed by its source and functional loads: the
AXI4-Lite input ports, the other ports, the slice pins, or flop to flop in
the spine. The count of release 1.0 was taken the same way from the
database of tag v1.0. The following table gives the counts.

=============================== =========== =========== =========== ===========
Class                           Release 1.0 Release 1.1 Control     Release 1.2
=============================== =========== =========== =========== ===========
Scan shift (SI loads only)      2,049       6,714       1,833       1,829
AXI4-Lite inputs                7           28          8           10
Other port inputs and outputs   10          18          9           0
Into and out of the slices      0           0           0           0
Flop to flop in the spine       383         837         334         414
Total                           2,449       7,597       2,184       2,253
=============================== =========== =========== =========== ===========

Most of the buffers sit on scan shift paths. The SI pins of the scan flops
carry a hold check without a condition in the library, so the functional
repair pads every chain link between neighbouring flops to the functional
margin. Raising that margin from 10 to 40 ps therefore cost 4,665 buffers on
the chains, where the shift mode's misses were 41 ends at the AXI4-Lite
inputs.

2 Fix
=====

The top's repair now sees both modes (``flow/top_shift_mode.tcl``). After
the clock tree and again ahead of global routing, the functional
constraints are read into a mode ``func`` and the shift constraints into a
mode ``shift`` with a scene for each corner. The repair of each stage then
times every end in both modes, so a shift-mode hold miss is repaired where
it is, and the stage writes the functional constraints as before.

The hold margin is back to 10 ps and the slew margin is dropped. In a first
layout with these settings (setup margin 0) the setup slack fell to
+62.5 ps at the refetch outputs, whose long port paths the repair read at
global route about 40 ps short of their sign-off slack. The setup margin of
the repair is now 80 ps, which kept the setup slack of release 1.1.

A control layout from the same placement, with the hold margin at 10 ps and
the functional constraints alone, was timed with ``--only slack``. Its
shift mode met hold by only +4.4 ps at FF (``axil_awaddr[7]`` to
``u_csr.write_address_q[7]``), under the 10 ps that the repair aims at and
below the release's own margin. With both modes the AXI4-Lite inputs keep
+36.7 ps in the shift mode at FF. The control layout was not committed.

3 Worst hold path of each class
===============================

The worst hold slack of each class at FF is listed in the following table,
in ps, from ``make hold-classes`` with the parasitics of the sign-off run.

=============================== ======= ======= ======= =======
Class                           1.1     1.1     1.2     1.2
                                func    shift   func    shift
=============================== ======= ======= ======= =======
Scan shift (SI loads only)      31.4    31.4    10.7    10.7
AXI4-Lite inputs                45.6    34.9    48.3    36.7
Other port inputs and outputs   24.4    24.6    12.1    10.9
Into and out of the slices      36.5    36.5    36.5    36.5
Flop to flop in the spine       30.6    30.6    23.8    23.8
=============================== ======= ======= ======= =======

The worst paths of release 1.2 at FF are the following.

=============================== ==================================================================================
Class                           Path
=============================== ==================================================================================
Scan shift                      ``u_merger.g_slice[2].u_buffer.read_select_q[2]`` to ``read_select_q[1]``, SI
AXI4-Lite inputs, func          ``axil_awaddr[8]`` to ``u_csr.write_address_q[8]``
AXI4-Lite inputs, shift         ``axil_awaddr[8]`` to ``u_csr.write_address_q[8]``
Other ports, func               ``miss_data[13]`` to ``u_miss_port.entry_q[53]``
Other ports, shift              ``miss_data[13]`` to ``u_miss_port.entry_q[53]``
Slices                          ``u_spine.g_side[2].b_fill_tag_q[9]`` to ``g_slice[2].u_slice``
Spine                           ``u_spine.g_side[3].out_return_data_q[12]`` to ``u_merger.g_slice[3]...entry_word_q[11]``
=============================== ==================================================================================

At SS every class keeps 29 ps or more in both modes.

4 Results
=========

The routed base top was laid out again from the clock tree (commit
6d2df77), placement being unchanged, and run through the whole sign-off
command on the main build (run hold-mode-1). Every check passed except
``levels``, which failed because the slice's own sign-off report predated
the change of the slice's assertion lines (runs/slice_reset_seen.rst); the
slice's DEF, GDS and views were byte-identical to those of release 1.1. The
figures of the two whole runs are listed in the following table.

=================================== ============= =============
Figure                              Release 1.1   Hold-mode-1
=================================== ============= =============
Hold buffers                        7,597         2,253
Placed cells                        25,264        21,005
Cell area                           3,460.2 um2   3,097.0 um2
Setup slack, func, SS               +125.7 ps     +142.6 ps
Setup slack, func, FF               +310.3 ps     +309.5 ps
Setup slack, shift, SS              +892.6 ps     +830.3 ps
Setup slack, shift, FF              +944.4 ps     +914.5 ps
Hold slack, func, SS                +63.2 ps      +29.4 ps
Hold slack, func, FF                +24.4 ps      +10.7 ps
Hold slack, shift, SS               +63.2 ps      +29.4 ps
Hold slack, shift, FF               +24.7 ps      +10.7 ps
Worst slew, SS                      267.3 ps      160.0 ps
Clock skew (sign-off, top)          55.4 ps       58.3 ps
Power, workload                     318.0 mW      318.0 mW
Drop, VDD and VSS                   1.61%, 1.57%  1.61%, 1.57%
=================================== ============= =============

``equiv`` decided every register, the 22 ``csr_clk`` spare flops among
them, so no item of the tool was listed.

The worst slew of release 1.1 was on a load-slew buffer of the scan
enable's leaf nets, which the extra hold buffers had lengthened. The hold
slack at FF is now the margin of the repair. The sign-off run names the scan
link from ``spare_inv_0_flop1`` to ``u_spine.south_inv_valid_q``, and
``make hold-classes`` a link in the merger buffers at the same slack. The whole sign-off of every revision at the release commit
is recorded in runs/release_1_2.rst.

5 Metal revision
================

The metal script (``flow/top_metal.tcl``) ran unchanged on the new base
top, since the islands stand where they stood: placement was not redone. It
chose the same spare cell for every role except four gates of the
AXI4-Lite slave's decodes, which it took from neighbouring islands of the
slave. The script takes the nearest free cell of each kind, and why these
four distances changed was not traced. 136 nets were rerouted by the script's count, as in release 1.1. The slack at the changed registers from ``make
metal-paths`` (the router's extraction and the functional constraints) is
listed in the following table, in ps, for the base and the metal top of
each release.

================================== ======= ======= ======= ======= ======= ======= ======= =======
Endpoint (D pin)                   1.1     1.1     1.1     1.1     1.2     1.2     1.2     1.2
                                   base SS base FF mtl SS  mtl FF  base SS base FF mtl SS  mtl FF
================================== ======= ======= ======= ======= ======= ======= ======= =======
ch0 credit_q[0]                    536.1   61.8    536.4   73.5    516.0   68.4    515.0   74.3
ch0 credit_q[1]                    463.0   67.3    462.0   72.4    442.2   67.5    441.0   72.8
ch0 credit_q[2]                    391.7   67.0    389.9   69.5    370.8   67.2    369.2   69.4
ch0 credit_q[3]                    316.8   68.8    313.6   73.3    295.3   69.1    292.1   73.8
ch1 credit_q[0]                    484.9   63.9    484.5   75.7    492.7   63.5    492.4   70.4
ch1 credit_q[1]                    419.9   64.0    416.7   74.3    424.9   59.7    422.1   65.7
ch1 credit_q[2]                    352.5   66.4    347.7   70.9    356.8   64.0    352.5   70.1
ch1 credit_q[3]                    273.0   70.3    266.2   75.6    281.2   69.3    274.7   74.9
ch0 credit_nonzero_q               287.3   72.7    284.1   77.3    266.0   72.8    262.8   77.4
ch1 credit_nonzero_q               245.1   78.2    238.4   84.9    252.4   78.2    245.6   84.9
u_csr.rdata_q[0]                   259.8   44.6    223.7   59.8    277.4   40.8    242.1   60.7
u_csr.rdata_q[1]                   218.3   46.6    187.0   37.0    271.2   37.8    240.0   42.7
u_csr.rdata_q[2]                   137.3   95.6    37.7    79.6    227.1   88.7    136.6   77.5
u_csr.status_clear_q[0]            607.5   80.3    595.1   85.1    645.0   63.6    633.2   68.3
u_csr.status_clear_q[1]            605.8   81.1    593.4   85.8    646.3   63.0    634.5   67.7
spare_merger_1_flop0               \-      \-      625.0   51.7    \-      \-      625.5   47.4
spare_status_0_flop0               \-      \-      527.1   54.5    \-      \-      527.3   60.8
spare_csr_0_flop0                  \-      \-      562.5   87.4    \-      \-      538.4   91.2
================================== ======= ======= ======= ======= ======= ======= ======= =======

Read data bit 2 of the metal top, the closest path of release 1.1 at
+37.7 ps, now keeps +136.6 ps, because the base top's read path is faster
with the setup margin of the repair. The hold slack at FF of every changed
register is +37.8 ps or more. The sign-off runs of the metal revisions are
recorded in runs/release_1_2.rst.

6 Not run
=========

The control layout was timed with ``--only slack`` and ``make
hold-classes`` only. ``make hold-classes`` times with the router's timer and
the kit's stock libraries, while sign-off reads its own copies of the
sequential libraries. On the control layout the two gave +5.7 ps and
+4.4 ps for the same shift-mode path. The 1.0 counts come from the tag's
database with the classing alone, since its sign-off parasitics were not
kept.
