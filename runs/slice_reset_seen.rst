==================================================================
Run slice-reset-seen: Slice Assertion Start under an Unknown Reset
==================================================================

1 Cause
=======

Four slice modules hold immediate assertions, which are listed in the
following table. Each is checked only while ``rst_n`` is high and the flag
of the module's own ``txr_reset_seen`` instance is set.

================= ==================================================
Module            Checks
================= ==================================================
txr_pick          at most one grant, and no grant of a queue that is
                  not ready
txr_queue_table   no queue above RING_SLOTS tokens, no grant of an
                  empty queue
txr_log_fifo      no write while full, no pop while empty
txr_out_fifo      no push while full, credit counter at most
                  OUT_CREDITS, FIFO and read pipeline within DEPTH
================= ==================================================

The slice instances fed ``rst_n`` straight into ``txr_reset_seen``. In a
four-state run an unknown ``rst_n`` takes the ``else`` branch of
``if (rst_n)``, so the cycle counter advanced, while the condition that sets
the flag was unknown and left it clear. Four unknown edges therefore took
the counter to its end without setting the flag, and the assertions stayed
off until the reset was released and asserted again. With one to three
unknown edges the flag would be set after fewer than four known reset
cycles.

The slice testbench drives ``rst_n`` low from time 0, so it never shows
this. In the top the slice reset comes from the top's reset pipeline
(Blencathra-TXR Specification, section 5.1), whose registers start unknown
in four states. A throw-away copy of ``txr_reset_seen`` that prints the
edges with an unknown reset and the rise of the flag was run in the top
testbench in four states (``+test=random +seed=1``). The 32 slice
instances (four modules in each of eight slices) saw an unknown reset at
the edges of 1, 2, 3 and 4 ns and never set the flag in the whole run. The
ten instances of the top's own modules, which already take an unknown reset
as released, set it at 8 ns.

2 Fix
=====

The four slice instances now feed ``rst_n !== 1'b0``, so an unknown reset
counts as released. This is the convention of the top's modules, which feed
``reset !== 1'b1`` for their active-high reset. ``txr_reset_seen`` itself is
unchanged, so the top behaves as before. Only assertions read the flag, and
no synthesizable line was changed.

3 Runs
======

The RTL before the fix is that of commit 207bcb0, copied to
``build/assert_slice/rtl_before``. Each target takes
``ASSERT_RTL=build/assert_slice/rtl_before ASSERT_LABEL=before`` for the old
RTL. The runs are listed in the following table.

=============================== ====================================================
Run                             Command
=============================== ====================================================
Synthesis of both levels        the project's synthesis function, called from a
                                temporary makefile outside the repository for each
                                RTL folder, the top with a copy of the slice's slow
                                view taken at the start
Slice bench, four states        ``make assert-slice-four-state``
Top bench, four states          ``make assert-top-four-state``
Slice bench, random starts      ``make assert-slice-random-start``
Top bench, random starts        ``make assert-random-start``, new RTL only, with
                                ``ASSERT_BUILD=build/assert_slice/top_check``
Planted fault, slice bench      ``make assert-slice-planted``
Planted fault, top bench        ``make assert-slice-planted-top``
Function checks of sign-off     ``signoff run`` of each level with
                                ``--only lock,design,bench,mutants,coverage``, new
                                RTL only
=============================== ====================================================

The four-state targets run the benches in the simulator's four states, in
which every register without an initial value in the source starts
unknown. The slice target runs the seven tests of the slice bench
(workload, backpressure, pick, epoch, release, eco_hold and random) and the
top target the eight tests of the top bench, each with seeds 1 to 8. The
seed there only changes the stimulus of the bench. The random-start targets
run the same tests in Verilator with ``+verilator+rand+reset+2`` and the
run's seed, as ``assert-random-start`` does for the top. A run passes when
it exits 0, ends with ``BENCH PASS`` and printed no error.

4 Results
=========

The results before and after the fix are given in the following table.

=============================== ============================ ============================
Run                             Before (commit 207bcb0)      After
=============================== ============================ ============================
Synthesized slice               24,045 cells, 4,682          netlist identical
                                registers
Synthesized top                 11,283 cells, 3,878          netlist identical
                                registers
Slice bench, four states        56 pass                      56 pass
Top bench, four states          64 pass                      64 pass
Slice bench, random starts      56 pass                      56 pass
Top bench, random starts        not run                      64 pass
Flags set in the four-state     10 of 42, the slices' never  42 of 42, at 8 ns
top run
Planted fault, slice bench      fired first in both runs     fired first in both runs
Planted fault, top bench        never fired, target fails    fired first, target passes
Function checks of sign-off     not run                      5 of 5 pass at each level
=============================== ============================ ============================

The SHA-256 sums of the netlists are given in the following table. Each
run's netlist equals the one in ``build/flow`` that the layouts were built
from (``synth/`` and ``results/asap7/LEVEL/base/1_2_yosys.v``). The register
records and the cell, threshold, estimate and check reports are equal as
well, and the results report differs only in its CPU time. The slice's
register record lists the 16 registers of its four ``txr_reset_seen``
instances as removed because nothing uses them.

========== ==================================================================
Level      SHA-256 before and after
========== ==================================================================
txr_slice  031dd6d0a02966655a9a10d7929b89922e3b63a9f903c2817ff72eaff703ecb2
txr_top    c75c6929a67ff198e8b136c3454d0f4d76090b3aed2fc485618d37f0994f738f
========== ==================================================================

The slice of the ECO revision, with ``eco/rtl/txr_pick.patch`` applied to
each RTL folder, also gave the same netlist before and after (23,966
cells, SHA-256 beginning 5f15123e816a), equal to that of
``build/eco/flow/txr_slice/synth``.

The four-state runs of either bench pass before the fix too. The slice
bench never has an unknown reset. In the top the old flags stayed clear
through the probed run, and the planted fault below shows the same for the
random test, so the slice assertions were off there. After the fix they run
from 8 ns in the top, and no run failed.

5 Planted fault
===============

The case ``tests/cases/txr_pick.double_grant.patch`` drops the prefix term
from the masked grant of the pick, so every requesting queue above the
mask is granted at once. Each planted target applies it to a copy of the
RTL folder under ``build/assert_slice/planted/LABEL`` and runs the random
test with seed 1. The first error of each run must be the pick's one-hot
check (``pick granted more than one queue``), or the target fails.

``make assert-slice-planted`` runs the slice bench from a Verilator random
start and in four states. Both runs stopped first on the check, before and
after the fix, the Verilator run at 37 ns:

.. code-block:: text

   FAIL random seed 1: [37.0 ns] %Error: txr_pick.sv:170: Assertion failed in
        txr_slice_tb.dut.u_pick: pick granted more than one queue
   FAIL random seed 1: ERROR: build/assert_slice/planted/after/rtl/txr_pick.sv:170:
        pick granted more than one queue
   assert-slice-planted: the pick's one-hot check fired first in both slice runs

``make assert-slice-planted-top`` runs the top bench in four states. On the
old RTL the check never fired, the bench's model comparison stopped first
at cycle 242 and the target failed:

.. code-block:: text

   FAIL random seed 1: ERROR: tb/txr_top_tb.sv:313: 242.5 ns, cycle 242: design
        and model differ: refetch0_data expected 0e4e8fc000 actual 1fXxxxxxxx;
   assert-slice-planted-top: the four-state run of the top did not stop first on
        the pick's one-hot check

On the new RTL the check fired first, 14 times in the run, ahead of the
same 4,229 errors of the bench, and the target passed.

Each check was also seen to fail on a wrong input. ``assert-slice-planted``
with ``ASSERT_SLICE_CASE=tests/cases/txr_log_fifo.no_used_reset.patch``
failed, because the Verilator run stopped first on the bench's comparison of
``log_credit`` at cycle 9229. ``assert-slice-four-state``,
``assert-slice-random-start`` and ``assert-top-four-state`` each failed on
the planted RTL with seed 1 and the random test.

6 Not checked and open
======================

* Layout, the equivalence check and the other sign-off checks were not run
  again, because both netlists are unchanged. The metal revision was not
  synthesized again, and its function checks were not run.
* ``make bench-slice`` and ``make bench-top`` were not run. The random-start
  targets ran the same tests with the new RTL.
* The four-state runs of the top used the simulator's four states with the
  top bench's own reset sequence only. No run started with the reset
  unknown for fewer than four edges, which the fix also covers.
* The flag probe was one test and one seed of the top bench.
