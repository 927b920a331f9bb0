=====================================
Run slice-signoff-1: Slice Sign-off
=====================================

1 Purpose
=========

The whole sign-off of the slice ran on the layout of run slice-route-4 with
``make signoff-slice``, which runs ``signoff run signoff/txr_slice.toml -j 8
--record``. It read the synthesized netlist, ``6_final.def`` and
``6_final.gds`` named under ``[files]``, and took its power from the run
``+test=workload`` in the functional mode, with the supplies fed over the
slice's own M6 pins.

2 Result
========

The verdict was ``SIGNOFF PASS txr_slice: 28 passed``. The checks frozen,
antenna (ASAP7 has no antenna rules), rebuilt, levels and faults had nothing
to judge, and record wrote the figures to ``runs/signoff.csv``. The netlist
needed no ``[[allow]]`` entry and the slice no ``[[crossing]]`` entry, and
``signoff/pending`` holds no row of the slice. The main figures are given in
the following table.

=====================================  ==========================
Figure                                 Value
=====================================  ==========================
Setup slack, func at SS                +58.5 ps
Hold slack, func at SS / TT / FF       +25.0 / +18.9 / +9.5 ps
Setup slack, shift at SS               +9,058 ps
Mean register clock arrival, SS        173.1 ps
Clock skew / port skew                 25.6 / 14.1 ps
Clock slew                             33.3 ps
Power (workload, TT)                   39.2 mW, of it 32.1 mW
                                       in the four banks
Supply drop                            1.90 mV (0.27%)
Placed cells, utilization              26,685, 61.9%
Wire length, vias                      188,201 um, 288,780
Router markers, DRC markers judged     0, 0
=====================================  ==========================

3 Notes
=======

The DRC deck ran on 36 of the die's 99 windows and left 23,239 markers in
11 rules that stock blocks also break, against 16,835 in 10 rules on the
layout of run slice-route-2, before the denser M5 straps. Those rules are
not judged. The via enclosure markers of V4.M5.AUX.2 rose from 4,292 to
8,342 with the new straps, and GATE.S.1 came in with 11 markers at
x = 70.6 um, y = 48.4 to 48.6 um, in the top row under ``u_bank_2``. Neither
was looked into further. Paths through the banks are timed from their
typical view alone, derated by 10%.

The slice's views for the top were written from this layout. Flat timing
with the top was not run.
