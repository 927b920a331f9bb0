===============================================
Runs top-grid-5 to top-grid-7: Top Static Drop
===============================================

1 Starting point
================

The whole sign-off run of the top on commit 85978cf (top-signoff-2) read a
static drop of 3.16% (22.1 mV) on VSS at g_slice[5] and 2.27% on VDD,
against 2.5% per rail at the top. The breakdown of that run by layer, and
the slice's power split, are in runs/top_ir_diagnosis.rst. Each slice draws
55.9 mA (39.16 mW at 0.7 V) and the sign-off command feeds it into the
middle of each of the slice's M6 supply pins, at the slice's centre in x.

Each attempt below changed only ``flow/top_pdn.tcl``, laid the top out again
from the floorplan with the slice views of the base, wrote the bump feed
points with ``scripts/bump_sources.py`` and ran
``signoff run signoff/txr_top.toml --only power,ir`` in a folder of its own.
The ``power`` check is needed in the same run, because without it each
slice counts with no power at all (a first try of attempt A read 0.52%,
with the worst node on a spine clock buffer).

2 Attempts
==========

2.1 Four M9 straps under each pad (top-grid-5)
----------------------------------------------

The grid had two M9 straps of each rail under each column of pads, 6 um west
and 2 um east of the pad centre, so the strap nearest to the centre of the
inner slices lay 16.6 um away on the VSS side and 12.8 um on the VDD side.
Four straps 4.67 um apart, centred on the pads, bring the outer ones to
7 um from the pad centre on both sides and the lateral run on M8 to about
12 um for either rail.

The worst VSS node then lay at g_slice[6] (281.07, 48.90) with 20.0 mV. The
path from it to its feed point, split by ``scripts/ir_path.py`` on a model of
the mesh rebuilt from the run's currents (21.0 mV in the model), is listed in
the following table.

===== ======= ====== ============== ========= ==========
Class Drop mV Share  Resistance Ohm Length um Current mA
===== ======= ====== ============== ========= ==========
M6       3.38  16.1%          1.356       1.0       2.39
V6       2.33  11.1%          1.367         -       1.62
V7       0.14   0.7%          0.045         -       3.15
M8      10.46  49.8%          2.385      11.9 1.56-6.32
V8       0.16   0.8%          0.021         -      11.57
M9       4.53  21.6%          0.482       2.4       9.55
===== ======= ====== ============== ========= ==========

M8 held half of the drop, and VSS was still 0.84 points worse than VDD
although both rails now had the same M9 straps and the same lateral
distances. The routed DEF showed why. Over the south row of slices VDD had
M8 straps at 8.28, 14.68, 27.48, 33.88 um and so on, two in every 19.2 um,
while VSS had only its base straps at 5.08, 24.28, 43.48 um, one in every
19.2 um. The two sets of extra pairs that the script added over the slice
rows had lost every VSS strap and one of the VDD straps: pdngen drops a
strap of a later stripe command that falls between two straps of an
earlier one.

2.2 Extra M8 over the slices for VSS (top-grid-6)
-------------------------------------------------

To confirm that M8 decides the split, the extra sets over the slice rows
were given to VSS alone. VSS fell to 1.95% and VDD rose to 2.82%, the
mirror image of top-grid-5: each rail's drop follows its share of M8 over
the slices.

2.3 One M8 stripe command for both rails (top-grid-7)
-----------------------------------------------------

All M8 straps now come from a single stripe command, 2 um wide and 1.2 um
apart, alternating the rails every 3.2 um over the whole die. Each rail has
three straps in every 19.2 um over the slices, against two (VDD) and one
(VSS) before. The four M9 straps of top-grid-5 stay.

3 Results
=========

The figures of the three attempts and of the starting point are listed in
the following table. All are from the sign-off command's ``ir`` check at the
top (limit 2.5%); the slice's own drop is 0.27% (slice-signoff-2).

=============== ========== =========== ============================ ==========
Run             VDD        VSS         Worst node                   Summed, 3%
=============== ========== =========== ============================ ==========
top-signoff-2   2.27%      3.16%       VSS, g_slice[5]              3.43%
top-grid-5      2.01%      2.86%       VSS, g_slice[6]              3.13%
top-grid-6      2.82%      1.95%       VDD, g_slice[4]              3.09%
top-grid-7      1.61%      1.57%       VDD, g_slice[0] (11.3 mV)    1.88%
=============== ========== =========== ============================ ==========

top-grid-7 is committed. Its routing had no violations, as before, since the
top routes no signal above M7.

4 Not tried
===========

Moving the slices in x cannot bring every slice centre close to both rails'
bump columns. The slice pitch is the slice width (101.628 um) plus the
channel, at most 12 um, so consecutive centres step 1.6 to 13.6 um against
the 25 um alternation of the columns. A search over every channel and
margin on the site grid found no placement whose worst centre lies nearer
than 15 um to the farther rail's column (that with abutted slices), and
with a channel of 2.7 um or more the best is 18.8 um against the present
18.9 um, so it was not run.

Lowering the slice's power by clock gating the queue-state registers would
have changed the frozen RTL and the pick loop for a gain that the grid fix
no longer needs, so it was not tried.
