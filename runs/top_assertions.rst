=========================================================
Run top-assertions: Top Assertions from a Random Start
=========================================================

1 Cause
=======

The top's own modules hold five concurrent assertions, which are listed in
the following table.

==================== ================== =======================================
Assertion            Module             Property
==================== ================== =======================================
a_credit_bound       txr_merger         channel credit counter at most
                                        REFETCH_CREDITS (8)
a_log_credit_bound   txr_miss_port      log credit counter of a slice at most
                                        LOG_CREDITS (6)
a_no_overrun         txr_merger_buffer  no write to a full buffer without a pop
a_no_underrun        txr_merger_buffer  no pop of an empty buffer
a_head_copy          txr_merger_buffer  the head queue copy equals the queue of
                                        the head entry while the buffer is not
                                        empty
==================== ================== =======================================

Each was disabled only while the reset of its module was asserted. In a run
of the RTL from random register contents the four registers of the reset
pipeline (Blencathra-TXR Specification, section 5.1) also start random, so
the internal reset can be low at the first clock edge while the counters,
occupancy flags and head copies still hold random values. Every such run
stopped at the first edge on one of these assertions.

2 Fix
=====

Each of the three modules now holds an instance of ``txr_reset_seen`` fed
by its own reset, so each of the eight merger buffers has one. A module's
assertions are disabled until its reset has been asserted for four cycles in
a row, the depth of the reset pipeline, as in the slice. The top's pipeline
is no deeper, so ``txr_reset_seen`` keeps its fixed count and gained no
parameter. An unknown reset counts as released at the input of
``txr_reset_seen``. Otherwise a four-state run whose reset pipeline starts
unknown would count the unknown cycles as reset cycles, reach the end of
the count without setting the flag and never start the assertions. Only
assertions read the flag, and no synthesizable line was changed.

3 Runs
======

The RTL before the fix is that of commit 4adf474, copied to
``build/assert_check/rtl_before``. The runs are listed in the following
table.

====================================== ====================================================
Run                                    Command
====================================== ====================================================
Random starts                          ``make assert-random-start``, with
                                       ``ASSERT_RTL=build/assert_check/rtl_before
                                       ASSERT_LABEL=before`` for the old RTL
Planted fault                          ``make assert-planted``
Planted fault, flag never set          ``make assert-planted`` with a temporary patch that
                                       also keeps the flag of ``txr_reset_seen`` low
Four-state runs                        the top testbench in the simulator's four states,
                                       ``+test=random +seed=1``, registers starting unknown,
                                       from a temporary makefile outside the repository
Synthesis of the top                   the project's synthesis function of the top, called
                                       from a temporary makefile outside the repository
                                       for each RTL folder, with a copy of the slice's slow
                                       view taken at the start
Testbenches                            ``make bench-top`` and ``make bench-slice``
====================================== ====================================================

The random-start target builds the top testbench in Verilator from the RTL
folder and runs each of the bench's eight tests (workload, latency,
core_reset, csr_reset, overflow, invalidate, backpressure and random) with
seeds 1 to 8. Each run takes ``+verilator+rand+reset+2`` and
``+verilator+seed+N`` with the run's seed, so every register without an
initial value in the source starts random. The
start state depends on the seed alone, so the 64 runs cover eight start
states, each under every test. Verilator stops a run at its first error, so
a failing run names only the first assertion that fired.

4 Results
=========

The results before and after the fix are given in the following table.

================================ ============================== ============================
Run                              Before (commit 4adf474)        After
================================ ============================== ============================
Random starts, 64 runs           64 fail at 1 ns, the first     64 pass
                                 edge: a_head_copy 32,
                                 a_credit_bound 24,
                                 a_log_credit_bound 8
Synthesized top                  11,103 cells, 3,878 registers  netlist identical
Top testbench, 10 runs                                          10 pass
Slice testbench, 9 runs                                         9 pass
================================ ============================== ============================

Three lines of the random starts before the fix were these:

.. code-block:: text

   FAIL random seed 1: [1000] %Error: txr_merger.sv:190: Assertion failed in
        txr_top_tb.dut.u_merger.g_channel[0].a_credit_bound: 'assert' failed.
   FAIL random seed 2: [1000] %Error: txr_miss_port.sv:186: Assertion failed in
        txr_top_tb.dut.u_miss_port.g_credit[1].a_log_credit_bound: 'assert' failed.
   FAIL random seed 3: [1000] %Error: txr_merger_buffer.sv:174: Assertion failed in
        txr_top_tb.dut.u_merger.g_slice[0].u_buffer.a_head_copy: 'assert' failed.

Seeds 1, 4 and 5 stopped on a_credit_bound, seed 2 on a_log_credit_bound
and seeds 3, 6, 7 and 8 on a_head_copy, in every test. After the fix every
run ended with ``BENCH PASS`` and printed no error.

The netlists of both synthesis runs are equal byte for byte (``diff``
prints nothing, and the file has no time stamp). The cell and threshold
reports are equal as well, and the results report differs only in its CPU
time. The register record of the new run lists the 40
registers of the ten new ``txr_reset_seen`` instances as removed because
nothing uses them, as the slice's record already does for its own. The
synthesis tool also warns that their initial values are not held by cells.

The figures of ``make bench-top`` are those of the README (refetch rate
2,000 per 1,000 cycles, completion to refetch 12 cycles), and
``make bench-slice`` gave log and replay rates of 1,000.

5 Planted fault
===============

The case ``tests/cases/txr_merger.double_credit.patch`` makes every refetch
credit add two to the counter of its channel. ``make assert-planted``
applies it to a copy of ``rtl/`` under ``build/assert_check/planted``,
builds the testbench from it and runs the random test from the random start
of seed 1. The run must stop first on a_credit_bound, or the target fails.
It printed the following lines:

.. code-block:: text

   FAIL random seed 1: [70000] %Error: txr_merger.sv:203: Assertion failed in
        txr_top_tb.dut.u_merger.g_channel[1].a_credit_bound: 'assert' failed.
   assert-planted: a_credit_bound fired as it must

The assertion fired at 70 ns (cycle 70), about 50 cycles after the
power-up reset ended. With
the same case and the flag of ``txr_reset_seen`` held low, the assertion
stayed silent, the bench's own model comparison stopped the run at cycle 88,
and the target failed:

.. code-block:: text

   FAIL random seed 1: [89000] %Error: txr_top_tb.sv:313: Assertion failed in
        txr_top_tb.fail: 88.5 ns, cycle 88: design and model differ: ...
   assert-planted: the run failed, but not on a_credit_bound

In the simulator's four states, with every register starting unknown, the
planted copy failed on a_credit_bound at 71 ns, and the fixed RTL passed
the same run.

6 Not checked and open
======================

* The random starts use Verilator's two-state random values only. The
  four-state runs were one test and one seed each.
* The netlist comparison covers synthesis of the top alone. Layout, the
  equivalence check and sign-off were not run again. The RTL of the slice
  was not changed.
* The slice's instances of ``txr_reset_seen`` take ``rst_n`` directly, so
  an unknown ``rst_n`` counts as a reset cycle. A throw-away four-state
  bench of ``txr_reset_seen`` alone, with the reset unknown for its first
  four edges and then asserted for eight, never set the flag with the
  reset inverted plainly and set it with the unknown reset counted as
  released. In a four-state run of the top from unknown registers the
  slices' ``rst_n`` is unknown for the first four edges, so the slice
  assertions are expected never to start there. The top testbench was not
  run to confirm this.
