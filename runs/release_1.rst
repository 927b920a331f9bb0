=============================================
Run release-1: Clean Checkout, Both Revisions
=============================================

1 Rebuild
=========

A clean clone of commit 4d7c900 with an empty build folder ran ``make
gds-top eco-top eco-views-slice eco-synth-slice`` (4 threads, 6 minutes 15
seconds for both levels and the ECO). Each file listed in the following
table came out equal, byte for byte, to the main build's. The GDS files are equal too, since the flow now
writes their time stamps as zero.

================================================ ============
File (under build/flow)                          sha256
================================================ ============
txr_slice/synth/txr_slice.v                      031dd6d0a029
txr_slice/results/.../base/6_final.def           1272b9541862
txr_slice/results/.../base/6_final.v             5b0385a3cb2d
txr_slice/results/.../base/6_final.gds           337d1dfc7fca
txr_slice/views/txr_slice.lef                    b4dcab67ac95
txr_slice/views/txr_slice_slow.lib               4ce9bb640d54
txr_slice/views/txr_slice_fast.lib               c90e7d6e0979
txr_top/synth/txr_top.v                          7b5f3958fefe
txr_top/results/.../base/6_final.def             88567906ffd3
txr_top/results/.../base/6_final.v               a66a6651a451
txr_top/results/.../base/6_final.gds             3638458893fa
txr_slice/results/.../eco/6_final.def            734782719271
txr_slice/results/.../eco/6_final.v              af1de280e31e
txr_slice/results/.../eco/6_final.gds            c6183ebae81a
txr_slice/views-eco/txr_slice_slow.lib           ca2c1bd13e02
txr_top/results/.../eco/6_final.gds              1c2979bc17e4
================================================ ============

The slice's routed DEF is the one of the earlier whole runs
(runs/signoff_2.rst), and the top's differs from it only in the power grid
of runs/top_ir_closure.rst.

2 make signoff
==============

The same clone, moved on to commit 0a958e8 (the commits between change no
input of the layouts), then ran ``make signoff SIGNOFF_CORES=7``, which runs
the whole sign-off of each level of each revision with ``--record`` and the
project's own checks of each revision.

Two faults were found in that run. The ECO top's configuration froze the
top against its base DEF, which the ECO top's DEF equals byte for byte, and
the sign-off command stops on a start that equals the final layout
(``error run: frozen.start is the final layout itself``). The start became
the base top's routed netlist (commit 724dc6d), and the clone, moved on to
that commit, ran ``make signoff-top-eco own-checks-eco`` again. The reset
check of the ECO revision then failed without simulating: both levels'
layout netlists are named ``6_final.v``, and the script's copy of the slice
replaced that of the top (``no module ... is named txr_top``). The script
now numbers its copies (commit 2556177), and the check passed on the same
netlists in the main build.

The verdicts and the own checks are listed in the following table.

===================== ============================================== ========
Step                  Result                                         Status
===================== ============================================== ========
txr_slice             SIGNOFF PASS, 28 checks                        pass
txr_top               SIGNOFF PASS, 29 checks                        pass
own checks, base      flat timing, summed drop 1.88%, scan shift     pass
                      (4 and 8 chains), reset, SLVT, floorplan
txr_slice-eco         SIGNOFF PASS, 29 checks                        pass
txr_top-eco           SIGNOFF PASS, 30 checks (commit 724dc6d)       pass
own checks, ECO       flat timing, summed drop 1.88%, scan shift,    pass
                      SLVT; reset after the script fix
===================== ============================================== ========

The main figures of the base runs are listed in the following table, with
those of the earlier whole runs (top-signoff-2 and slice-signoff-2, commit
85978cf) for comparison.

================================= ================ ================
Figure                            85978cf          this run
================================= ================ ================
Slice setup / hold slack          +58.5 / +9.5 ps  +58.5 / +9.5 ps
Top setup / hold slack            +104.2 / +10.8   +111.3 / +10.5 ps
Top power                         318.3 mW         318.2 mW
Top drop, VDD / VSS               2.27% / 3.16%    1.61% / 1.57%
Summed drop                       3.43%            1.88%
Flat setup / hold (FF)            +42.6 / +9.0 ps  +42.6 / +9.6 ps
core_clk insertion / skew (flat)  496.3 / 52.5 ps  500.6 / 55.2 ps
csr_clk insertion (flat)          453.5 ps         466.6 ps
================================= ================ ================

3 Release bars
==============

``signoff run CONFIG --release`` ran on the main build, whose inputs are
those of the clean clone, once for each level and revision. Its verdict
lines are listed in the following table.

======================= ======== =====================================================================
Configuration           Commit   Verdict line
======================= ======== =====================================================================
txr_slice.toml          4d7c900  SIGNOFF PASS txr_slice: 29 passed; not applicable: frozen, antenna,
                                 rebuilt, levels, faults
txr_slice-eco.toml      3126b4f  SIGNOFF PASS txr_slice-eco: 30 passed; not applicable: antenna,
                                 rebuilt, levels, faults
txr_top.toml            0188c4c  SIGNOFF PASS txr_top: 30 passed; not applicable: frozen, antenna,
                                 rebuilt, faults
txr_top-eco.toml        69e4477  SIGNOFF PASS txr_top-eco: 31 passed; not applicable: antenna,
                                 rebuilt, faults
======================= ======== =====================================================================

The commits differ only in documents, records and the ECO top's frozen
start, and the layout files that each run read are those of section 1.
``make handoff`` then wrote both revisions from these runs into
``build/handoff/base`` and ``build/handoff/eco``, each with a manifest of
sha256 sums. CI (``.ci/run``, 18 steps) passed on commit 295a211 from a
clean clone with an empty home folder in 10 minutes 46 seconds.
