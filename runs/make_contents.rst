=================================================
Run make-contents: Layout Stages Follow Contents
=================================================

1 Purpose
=========

The flow's targets followed file dates. A fresh checkout dates every
committed file after the build, so every stage was redone, and a change that
left a stage's inputs equal still redid it. A plain ``make gds-top`` also
followed the placed top's dependency on the slice's views into the slice's
own flow, whose placement empties its results folder, so the top was
restarted with ``make -o``.

Each stage's output now depends on a stamp in ``build/flow/stamps`` that
holds the sha256 of the stage's inputs and is rewritten only when they
change. A synthesized netlist or a slice view that comes out equal keeps
its file and date. The top's stages hash the slice's LEF, its three Liberty
views and its GDS without following the slice's rules, and every top target
from placement on brings the slice up to date first. ``make record-stamps``
takes over a build that matches the checkout. The GDS of both levels has
its time stamps set to zero after the flow writes it
(``scripts/gds_fixed_time.py``), because the GDS writer has no setting for
them.

2 Build
=======

The runs were made in a second checkout of commit 4adf474 with these
changes, whose build is a copy of the main build (both levels synthesized
and laid out to GDS, with the slice's views), with 4 threads. The copy's
routed DEFs are the signed-off ones (top e724c433, slice 1272b954), and its
top GDS was written at 11:35 and its slice views at 13:32. The logs are in
``build/make_contents``.

3 Takeover
==========

With every committed file dated before the build, ``make -n gds-top`` took
the stamps of the slice's synthesis to routing and of its views, because no
input was newer than their outputs. It left the slice's GDS stage, whose
new time-stamp script is newer than the GDS, and every top stage, because the
slice's views are newer than the top's placement. By dates both would have
been redone. ``make record-stamps`` then took all 13 stamps in 1.6 s and
ran no stage:

.. code-block:: text

   synth-slice: stamp taken for the existing txr_slice.v
   ...
   views-slice: stamp taken for the existing txr_slice.lef
   synth-top: stamp taken for the existing txr_top.v
   ...
   gds-top: stamp taken for the existing 6_final.gds

The stamps hold paths relative to the checkout. A copy of the checkout with
an empty build ran ``make place-slice`` (synthesis and placement) in 57 s,
and its synth-slice and place-slice stamps were byte for byte those of the
copied build, as was its ``3_place.odb`` (d6544658). A second
``make place-slice`` took 0.5 s.

4 Results
=========

The runs are given in the following table. Each of the first four changes
was put back after its run, and the run that followed redid the same stages
once more. The RTL change was first synthesized with ``make synth-top``
(3.0 s) and ``make synth-slice`` (7.0 s), and its time is that of the run
after it was taken out.

=================================  ======================================  =========
Change before ``make gds-top``     Stages redone                           Time
=================================  ======================================  =========
every committed file touched       none (``make -q gds-top`` exit 0)       1.5 s
comment line in                    top clock tree, global route, route,    1 m 13 s
``flow/top_post_cts.tcl``          finish and GDS
the same line taken out            the same four                           1 m 12 s
comment line at the end of         both syntheses, netlists kept with      10.7 s
``rtl/txr_top.sv``                 their dates, nothing after them
comment line in                    slice views, all five kept,             31 s
``flow/level_views.tcl``           nothing of the top
top placement stamp removed and    top placement to GDS                    1 m 47 s
``flow/txr_top/config.mk``
touched
comments of                        slice finish and GDS, slice views       1 m 26 s
``scripts/gds_fixed_time.py``      (all kept), top GDS
=================================  ======================================  =========

For the clock-tree change, ``make -q gds-top`` printed
``cts-top: changed flow/top_post_cts.tcl`` and exited 1, and the run printed
the same line for grt-top, route-top and gds-top. Up to the placement row,
no layout stage of the slice ran, and its netlist, results folder and views
kept every file and date. Both clock-tree runs gave the same ``4_cts.odb``,
``6_final.odb``, ``6_final.v`` and ``6_final.spef`` as the copied build,
every rebuild of the top gave the final DEF e724c433, the signed-off one,
and the new placement was byte for byte the old one (4caee2cb). With every
committed file touched again after the placement row, ``make gds-top`` took
1.4 s and ran nothing, and after the last row it took 1.7 s.

5 GDS
=====

The top GDS files of the five rebuilds (cc6d09cc) are equal byte for byte,
and equal to the copied top GDS of 11:35 once its time stamps are set to
zero, so the time stamps were the only difference. The slice's rebuilt GDS
(337d1dfc) is likewise the copied one with zeroed time stamps, and the top
GDS merged from it stayed cc6d09cc. KLayout 0.30.12 (``$PYTHON_EXE``) read
the zeroed GDS of both levels and found them equal to the originals in a
layout comparison (top 251 cells, slice 213 cells). On a GDS cut short at
30 MB the script exits 1 with
``not a readable GDS file: no ENDLIB record before byte 29999998`` and
leaves the file alone.

6 Failure and fix
=================

The first run after the top's placement stamp was removed stopped with:

.. code-block:: text

   sha256sum: build/flow/txr_top/results/asap7/txr_top/base/4_cts.odb: No such file or directory
   make[1]: *** [mk/flow.mk:270: /work/wt-make/build/flow/stamps/grt-top] Error 1

The placement came out equal, so the clock-tree stamp did not change, but
the placement had emptied the results folder after make had found
``4_cts.odb`` present. A stamp is now rewritten whenever its output is
missing, and the run of the placement row went through.

7 Not checked
=============

The slice's layout stages before its finish were not rerun in this build,
and its timing stage (``6_timing_func.rpt``, which the copied build lacks)
was not run. The files of the ORFS installation and the tools themselves
are not hashed, and neither is ``mk/flow.mk``. ``tools/flow.mk`` is hashed
into every stage, so any edit of it redoes both levels. ``make -n`` shows
only the first stage that a change redoes, because whether the later ones
follow depends on that stage's output.
