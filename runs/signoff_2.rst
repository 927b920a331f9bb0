==============================================
Runs signoff-2: Both Levels on the Frozen RTL
==============================================

1 Purpose
=========

The RTL was frozen at commit 7ba7679 after the top's first whole run failed
gatesim (section 2). The slice was signed off again on that RTL with
``signoff run signoff/txr_slice.toml -j 8 --record``, then the top with
``signoff run signoff/txr_top.toml -j 10 --record``, on the layouts of runs
slice-route-4 and top-route-2. A clean checkout of commit 4abaea0, built with
``make signoff-slice`` in a folder of its own, gave the same slice figures to
the last digit. That checkout, brought to commit d094a5f and built with
``make gds-top``, rebuilt the slice and then the top from synthesis to GDS in
about six minutes. The routed DEF and the synthesized netlist of each level
are byte for byte those of the signed-off layouts (top DEF sha256 e724c433,
slice DEF 1272b954). Only the GDS files differ, in their header time stamps.

2 Top gatesim before the fix
============================

The top's first whole run failed gatesim on every run from random and
all-ones starts:

.. code-block:: text

   fail synth/test=workload: fails from seed1, ones: %Error: txr_queue_table.sv:249:
        Assertion failed in txr_top_tb.dut.u_g_slice[0].u_slice.u_queue_table:
        queue 0 holds more than 8 tokens

At the top the slices are simulated as RTL, and their assertions were
enabled whenever ``rst_n`` was high. In the first cycles from a random start
the top's reset pipeline still holds random values, so a slice can see a
one-cycle reset and then take a spurious credit from a spine register that
the top has not yet reset. A first fix (assertions from the first reset
cycle) still failed on seed 1 with ``slice credit counter above 7``. The
assertions now start once ``rst_n`` has been low for four cycles in a row, the
depth of the top's reset pipeline (``rtl/txr_reset_seen.sv``), and gatesim
passed all 20 runs.

3 Results
=========

The verdicts and main figures are given in the following table.

==================================  ========================  ========================
Figure                              txr_slice                 txr_top
==================================  ========================  ========================
Verdict                             SIGNOFF PASS, 28 passed   SIGNOFF OPEN, 28 passed,
                                                              ir open
Setup slack, func at SS             +58.5 ps                  +104.2 ps
Hold slack, func at FF              +9.5 ps                   +10.8 ps
Clock latency, skew at SS           173 ps, 25.6 ps           439 ps, 42.9 ps
Port skew                           14.1 ps                   21.7 ps
Power on the workload (TT)          39.2 mW                   318.3 mW
Static drop, worst rail             0.27%                     VSS 3.16%, VDD 2.27%
Synthesized cells                   24,041                    11,095
Cells over both levels                                        203,378
DRC and router markers judged       0, 0                      0, 0
Coverage, lines and branches        100%, 100%                100%, 100%
Mutants caught, all and control     100%, 100%                100%, 95%
==================================  ========================  ========================

The top's drop line from the report is:

.. code-block:: text

   fail drop/VSS: 3.163 % (at most 2.5), 22.1 mV at g_slice[5].u_slice (168.654, 48.897)

It stands in ``signoff/pending`` with its cause (run top-route-1): each
slice's current enters at the middle of its supply pins, about 18.7 um from
the nearest VSS bump column, and M8 and M9 are already at the deck's largest
width. Four M9 straps under each pad gave 2.86% in a trial that was not
carried to a whole run.

4 Own checks
============

``make flat-timing`` on the two runs' netlists and parasitics gave setup
+42.6 ps and hold +9.0 ps at FF across the hierarchy (151.7 ps and 32.1 ps on
the worst paths across the slice boundary), core_clk insertion 496.3 ps and
skew 52.5 ps over 41,268 registers, and csr_clk insertion 453.5 ps. The scan
shift passed on all four slice chains (1,170 and 1,171 flops) and all eight
top chains (5,166 and 5,167 flops), the four-state reset check passed on both
netlists, and the SLVT share was 1.1% in the slice and 4.0% in the top. The
summed drop fails on VSS, as section 3 says.

5 Not checked
=============

The ECO revision was not started. The sign-off DRC deck ran on a sample of
windows, as it does on every die of this size.
