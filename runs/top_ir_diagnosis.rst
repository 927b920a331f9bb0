=====================================================
Run top-ir-diagnosis: Static Drop of the Top by Layer
=====================================================

1 Purpose
=========

The whole sign-off run of the top on commit 85978cf (run top-signoff-2) failed
its static drop on VSS. Its report gives the following lines.

.. code-block:: text

   fail drop/VSS: 3.163 % (at most 2.5), 22.1 mV at g_slice[5].u_slice (168.654, 48.897)
   pass drop/VDD: 2.267 % (at most 2.5), 15.9 mV at g_slice[3].u_slice (393.534, 156.687)

This record splits both drops along their paths by layer and via level,
splits the slice's power, explains why VDD reads lower, and estimates four
candidate fixes. Nothing was laid out or signed off again. Every figure
comes from the files of that run (``build/signoff/txr_top/ir``, the top's
routed DEF with sha256 e724c433, and the slice's power run), read by
``scripts/ir_path.py`` except where a section says otherwise.

2 Method
========

The voltage file of the run holds one node per instance, 84,330 in all, and
a slice's node stands at the centre of its supply pins. The sign-off's
solver does not write the voltages of the mesh, so the script rebuilds them
from the current file. Resistances are the run's own (0.38 ohm/sq on M6,
0.401 on M7 to M9, 8.2 ohm per V6 and V7 cut, 6.3 per V8 cut), with the
strap widths and the cut counts of the DEF (M6 0.288 um, M7 0.544 um, M8 and
M9 2 um, and 6, 182 and 306 cuts in a V6, V7 and V8 array). The sign-off's
solver meshes each via array into many short resistors, so each array is
lumped into one resistor, and two thirds of a strap's length inside an
array is counted. The network is cut below M6, each slice is tied to the
nodes where the run feeds its pins with the run's pin currents, the feed
boxes of the run are held at zero drop, and the network is solved by
conjugate gradients. From the worst node, each step of the path takes the
resistor with the most current among those that lead to a lower node. The
steepest step alone would run along a thin M6 pin to its far end, away from
the current that makes the drop.

The model against the run is given in the following table. It reads 1.3%
low to 9.9% high on VSS and within 1.8% on VDD.

================  ==========  ==========  ==========  ==========
Slice             VSS run mV  VSS model   VDD run mV  VDD model
================  ==========  ==========  ==========  ==========
g_slice[0]        11.67       12.08       15.09       15.01
g_slice[1]        20.42       20.73       9.70        9.55
g_slice[2]        19.72       19.71       9.83        9.76
g_slice[3]        9.62        9.49        15.87       16.07
g_slice[4]        14.40       15.83       14.15       14.20
g_slice[5]        22.14       23.14       8.96        8.89
g_slice[6]        21.57       22.26       9.09        9.03
g_slice[7]        12.41       13.32       14.98       15.24
================  ==========  ==========  ==========  ==========

Each slice draws 55.94 mA on each rail, which is the 39.16 mW of its own
run at 0.7 V, through 16 pins with 2.5 to 4.7 mA each (VSS, g_slice[5]).
The top's own cells draw 5.0 mW of the 318.3 mW.

3 Where the drop lies
=====================

The path from each rail's worst node to its feed point is split in the
following table. Currents are those of the run, drops those of the model.

==============  ==============================  ==============================
Class           VSS, g_slice[5]                 VDD, g_slice[3]
                mV, share, ohm, um, mA          mV, share, ohm, um, mA
==============  ==============================  ==============================
M6, slice pin   2.62, 11.3%, 0.91, 0.7, 2.8     3.17, 19.7%, 1.36, 1.0, 2.2
V6              2.70, 11.7%, 1.37, -, 1.9       2.23, 13.9%, 1.37, -, 1.5
M7              0                               0
V7              0.16, 0.7%, 0.045, -, 3.5       0.10, 0.6%, 0.045, -, 2.2
M8              14.59, 63.1%, 4.61, 23.0,       10.46, 65.1%, 4.56, 22.8,
                1.7 to 3.8                      1.2 to 3.1
V8              0.10, 0.4%, 0.021, -, 5.9       0.10, 0.7%, 0.021, -, 8.1
M9              2.97, 12.8%, 0.48, 2.4, 6.1     0
Feed point      (194.0, 21.5), pad (200, 25)    (419.0, 181.1), pad (425, 175)
Total           23.14 (run 22.14)               16.07 (run 15.87)
==============  ==============================  ==============================

The 22 mV are held by the VSS M8 straps. Each slice pin lets its current
down to the nearest VSS M7 strap, 0.7 um from the pin's middle, through a
V6 array of only six cuts, and the path starts on the pin that lies under
a VSS M8 strap, so M7 adds nothing. That strap then gathers the current of
the M7 straps it crosses and carries up to 3.8 mA over 23 um of 2 um wide
M8, at 0.2 ohm per um, to the M9 straps of the VSS column at 200 um, which
is 63% of the drop. The pin entry (M6 and V6) takes 23%, and M9 down to the
feed point 13%. The V7 and V8 arrays hold about 1%. The current that turns
west to the column at 150 um ends at the same drop, and the path takes the
larger current at each step.

4 Slice power
=============

The slice's 39.16 mW split by group, as ``scripts/ir_path.py power`` reads
the power of each instance, is given in the following table. While this
record was made, the slice's whole sign-off folder was being written anew,
so the instance file and the activity of a partial sign-off run on the same
layout (``build/signoff/slice_only``, slice DEF sha256 1272b954) were read.
Both give the same figures, to the last digit, as the whole run's own files
did when read earlier, and the four groups agree with the whole run's
report.

=================  ======  ==========  ==========  ========  ======
Group              Cells   Dynamic mW  Leakage mW  Total mW  Share
=================  ======  ==========  ==========  ========  ======
Clock network      439     2.008       0.001       2.008     5.1%
Sequential         4,682   3.698       0.006       3.705     9.5%
Combinational      21,564  1.370       0.005       1.376     3.5%
Macros (4 banks)   4       31.557      0.516       32.073    81.9%
Total              26,689  38.633      0.528       39.161
=================  ======  ==========  ==========  ========  ======

Each bank counts 8.02 mW. Of that, 5.52 mW come from its Liberty, which
charges 1.345 pJ on each edge of ``rclk`` and of ``wclk`` on every cycle,
whether or not the bank is read or written. The other 2.5 mW are added by
the slice's sign-off settings, which the specification's power section
gives each macro. The split by unit, with clock buffers apart and each
clock gate in its unit, is given in the following table. A register counts
as gated when its clock comes from a clock gate through buffers alone.

==============  ======  =========  =====  ========  ============
Unit            Cells   Registers  Gated  Total mW  Registers mW
==============  ======  =========  =====  ========  ============
u_ring_memory   518     0          0      32.103    0
u_queue_table   13,370  3,736      1,536  2.767     2.668
Clock buffers   299     0          0      1.952     0
Slice level     9,472   29         0      1.063     0.035
u_pick          1,642   388        0      0.667     0.583
u_read_pipe     347     87         64     0.264     0.158
u_out_fifo      723     198        181    0.186     0.116
u_log_fifo      318     244        216    0.159     0.144
==============  ======  =========  =====  ========  ============

The registers with an enable on an ungated clock are ``count_q`` and
``guard_q`` of ``u_queue_table`` (768, 0.93 mW), ``mask_q`` of ``u_pick``
(128, 0.26 mW) and 59 others (0.10 mW).

5 Why VDD reads lower
=====================

The slices' pin middles against the bump columns and the M9 straps of each
rail are given in the following table, with the run's drops of the north and
south slice of each column. A VSS column stands at 50 um k and a VDD column
at 25 + 50 um k, each with M9 straps 6 um west and 2 um east of the pad
centre.

=======  ========  =============  ============  =============  ============  ===========  ===========
Slices   Middle    VDD column     VDD strap     VSS column     VSS strap     VDD mV       VSS mV
=======  ========  =============  ============  =============  ============  ===========  ===========
0, 4     56.238    75 (18.76)     69 (12.76)    50 (6.24)      52 (4.24)     15.09 14.15  11.67 14.40
1, 5     168.654   175 (6.35)     169 (0.35)    150 (18.65)    152 (16.65)   9.70 8.96    20.42 22.14
2, 6     281.070   275 (6.07)     277 (4.07)    300 (18.93)    294 (12.93)   9.83 9.09    19.72 21.57
3, 7     393.534   375 (18.53)    377 (16.53)   400 (6.47)     394 (0.47)    15.87 14.98  9.62 12.41
=======  ========  =============  ============  =============  ============  ===========  ===========

The geometry is a mirror image between the rails. For each rail, two of the
four slice columns lie about 6.3 um from one of its bump columns and two
about 18.7 um, and the strap offsets bring the nearest strap of the far
column 2 um closer for both rails (16.65 um for VSS at slices 1 and 5, 16.53
um for VDD at slices 3 and 7). At the same distance VSS still reads 40%
more, which the M8 straps explain. Over the south row the DEF holds 4 VSS M8
straps against 9 of VDD, and over the north row 5 against 8, so each VSS
strap carries about twice the current of a VDD strap (3.8 against 3.1 mA on
the paths of section 3), and VSS has 1,826 V7 arrays against 3,320. The rows
follow the same count, with VSS 1.7 to 2.8 mV higher in the south row and
VDD 0.7 to 0.9 mV lower.

The two extra sets of M8 straps in ``flow/top_pdn.tcl`` (as at 85978cf)
were to give each rail a strap every 6.4 um over the slice rows. The DEF
holds only the VDD straps of the first set and nothing of the second, so
VSS keeps the 19.2 um pitch of the base mesh. Run top-route-1 (section 4)
records M8 at 6.4 um over the slices, which the DEF does not bear out. Why
the grid generator dropped these straps was not examined here.

6 Candidate fixes
=================

Each estimate in the following table is a model run with the named
resistances or the slices' current scaled, whose change at each slice is
applied to that slice's drop in the run. Fix (c) could not be modelled,
since the mesh would move under the slices. It was estimated from the
run's drops, which rise by 0.68 to 0.76 mV on VSS and 0.44 to 0.46 mV on
VDD per um between the pin middle and the nearest column of the rail. With
these rates, channels of 0 to 12 um in steps of 0.27 um and every offset of
the rows were searched by a short calculation outside the project's
scripts.

=======  ====================================  =========================  ==============  =========
Fix      Change                                Model run                  VSS worst       VDD worst
=======  ====================================  =========================  ==============  =========
none     run top-signoff-2 as it is                                       22.1 mV, 3.16%  2.27%
a        four M9 straps under each pad         M9 and V8 x 0.5            20.4 mV, 2.91%  2.17%
b        VSS M8 as VDD, 2 in 19.2 um           M8 x 0.5                   17.6 mV, 2.51%  2.27%
b        VSS M8 every 6.4 um, as intended      M8 x 1/3                   15.6 mV, 2.22%  2.27%
b        twice the V6 cuts                     V6 x 0.5                   21.7 mV, 3.10%  2.20%
b        M7 twice as wide                      M7 x 0.5                   20.8 mV, 2.97%  2.13%
a and b  four M9 straps, VSS M8 as VDD         M8, M9 and V8 x 0.5        16.0 mV, 2.28%  2.17%
a and b  four M9 straps, VSS M8 every 6.4 um   M8 x 1/3, M9 and V8 x 0.5  14.0 mV, 2.01%  2.17%
c        slices abutted, shifted 33.7 um east  none, estimate             15.9 mV, 2.27%  2.29%
c        middle channel kept at 10.8 um        none, estimate             21.0 mV, 3.00%  2.50%
d        bank clocks gated by their enables    slice current x 0.59       13.2 mV, 1.88%  1.34%
=======  ====================================  =========================  ==============  =========

For (a), the trial of run top-grid-4 (run top-route-1, section 4) read 2.86%
on VSS and 2.01% on VDD, close to the estimates. For (b), halving the M8
resistance gives an upper bound on the drop, since the denser straps would
also shorten the M7 runs and add V7 arrays, and VDD, which has that count,
reads 2.27% at mirror-image distances. For (c), with abutted slices the four
middles span 4.9 um of the 50 um column period and can stand 5 to 10 um from
a VSS column (89.96, 191.59, 293.22 and 394.85 um). Any channel moves them
apart by its width, and with the middle channel of the specification's
floorplan section, where the merger sits, no placement reads below 21 mV.
For (d), the workload's activity has ``ren_in`` and ``wen_in`` of each bank
high for 24 to 26% of the time, so gating both bank clocks with their
enables takes 16.2 mW off each slice (39.16 to 22.98 mW). Gating every
enable register of section 4 would save at most its 1.3 mW, under 0.8 mV.

Runs top-grid-5 to top-grid-7 have laid such grids out and run the sign-
off's power and drop checks on them. Four M9 straps read 2.86% on VSS, and
the extra M8 sets given to VSS alone, with the four M9 straps, read 1.95% on
VSS, against estimates of 2.91% and 2.01%.

The fixes rank as follows.

1. (b), the VSS M8 straps at the density that the grid script intended. It
   removes the cause, changes only the top's grid and keeps about 2 mV of
   margin on VSS. More V6 cuts or wider M7 gain 0.4 to 1.4 mV and are not
   worth a change alone.
2. (d), the largest gain, but it changes the frozen RTL of the slice and
   needs the slice signed off again. The gain rests on the stand-in macro's
   Liberty, which charges the clock on every cycle.
3. (a), not enough alone, but it adds 1.6 mV to (b).
4. (c), which needs the merger out of the middle channel and a new
   floorplan of the top for a margin of 0.2 points.

7 Commands
==========

All ran on the files named in section 1, one thread each, about 35 s per
path run. Their logs are in ``build/ir_diagnosis``.

.. code-block:: text

   python3 scripts/ir_path.py path --net VSS --def build/flow/txr_top/results/asap7/txr_top/base/6_final.def --steps
   python3 scripts/ir_path.py path --net VDD --def build/flow/txr_top/results/asap7/txr_top/base/6_final.def --steps
   python3 scripts/ir_path.py path --net VSS --def ... --scale M8=0.5      (and the other rows of section 6)
   python3 scripts/ir_path.py power build/signoff/slice_only/power/instances.tsv \
       --def build/flow/txr_slice/results/asap7/txr_slice/base/6_final.def --macro-mw fakeregfile_128x64=2.5

The script failed as it should on a current file without its ``Current``
column, on a line whose current reads ``6.931e-O3`` and on a missing file
(``tests/cases/ir_path_no_current.csv``, ``tests/cases/ir_path_bad_line.csv``).

.. code-block:: text

   ir_path: FAIL, tests/cases/ir_path_no_current.csv: no column Current
   ir_path: FAIL, tests/cases/ir_path_bad_line.csv:3: cannot read '6.931e-O3' as a number
   ir_path: FAIL, tests/cases/ir_path_absent.csv: no such file

8 Not checked
=============

The breakdown comes from a model of the mesh, not from the solver, and its
two thirds of a strap inside a via array is a choice that the 16 slice
nodes bear out but do not prove. The what-if runs scale resistances and do
not redraw the grid, so none of the fixes was laid out or signed off here.
The estimates of (c) rest on two distance classes per rail and on a
calculation that is not in the repository. Those of (d) take the enables'
share of time as the share of clocked cycles and leave out the clock gates'
own power and the timing of the gated bank clocks. The current below M6
that loads the network (13.4 mA on VSS) counts current that runs down into
M5 and back up, which overstates the spine's 5.0 mW. The slices' figures
hardly depend on it. On VDD the V8 array at the
end of the path overlaps a feed box, so its M9 drop counts as zero.
