=================================
Blencathra-TXR Verification
=================================

1 Testbenches
=============

Each of the two levels of Blencathra-TXR has its own self-checking testbench.
A testbench drives every input pin at the falling edge of the clock and
compares every output pin with the cycle-exact reference model of
``model/txr_model_pkg.sv`` in every cycle after reset, whether the output is
valid or not. Any difference fails the run. The model takes none of the
values that the documents fix from the RTL package (section 6.3). Each
testbench also keeps its own scoreboard of the tokens of every queue, which
checks order, the invalidation rule of the Blencathra-TXR Specification
(section 4.8) and the credits independently of the model.

The testbenches are listed in the following table.

=========== ====================== =============== ===== ==========================================
Level       Testbench              Model           Runs  Own checks besides the model
=========== ====================== =============== ===== ==========================================
txr_top     ``tb/txr_top_tb.sv``   txr_top_model   10    token order per queue, invalidation rule,
                                                         sender rules 1, 2 and 4, channel credits,
                                                         reset and ``csr_phase`` timing, registers
txr_slice   ``tb/txr_slice_tb.sv`` txr_slice_model 9     token order per queue, invalidation
                                                         marking, slice credits, room flag, pick
                                                         latency and rotation, queue state
=========== ====================== =============== ===== ==========================================

The runs are the ``plusargs`` entries of ``designs/txr_top.json`` and
``designs/txr_slice.json``. ``make bench-top`` and ``make bench-slice`` run
them in Verilator, as the sign-off command does. A run passes when its last
line is ``BENCH PASS``, and each run has a cycle watchdog.

The ECO and metal revisions run the same testbenches, patched by
``eco/tb`` and ``eco/metal/tb`` (sections 7 and 8), with the reference
model's options for those revisions.

Every counterexample of the protocol models is driven by a run of these
testbenches, as listed in the Blencathra-TXR Protocol Check (section 5.3).
Each run prints the scenarios that it counts on lines beginning with
``scenario:``.

2 Runs
======

2.1 Top
-------

The runs of the top testbench are listed in the following table. The cycles
are from the logs of ``make bench-top``, and the seconds are the wall time of
each run of its Verilator build, one run at a time. All ten runs take 16.8 s
against the limit of 40 s.

========================== ====== ======= ===================================================
Run                        Cycles Seconds Content
========================== ====== ======= ===================================================
test=workload               6,525     3.0 every queue code with three tokens and full rings
                                          in 24 queues per slice, then both channels busy
test=latency,seed=1           911     0.5 one waiting token at a time in each slice
test=core_reset,seed=1      1,345     0.7 core reset with eight refetches held, a write half
                                          done and credits on the pins, then a short reset
test=csr_reset,seed=1         917     0.6 three CSR resets with a write address, read data
                                          and a write response pending, then reads of
                                          ``INSPECT_STATE`` 0 to 5 cycles after writes that
                                          move ``INSPECT_QUEUE`` between slices 0 and 5
test=overflow,seed=1          735     0.4 ninth token stall and ``STATUS``, release of a
                                          lost completion, release of one queue per slice
test=invalidate,seed=1      7,179     3.6 invalidation against every stage, guard wrap and
                                          guard 4, merger wait, misses again, 1,024
                                          retranslations
test=backpressure,seed=1    5,777     2.8 north row with withheld credits, merger buffer
                                          compares at the write, while waiting and at the pop
test=random,seed=1          3,587     1.8 random traffic, invalidations, misses again,
                                          overflow, withheld credits and register accesses
test=random,seed=2          3,515     1.8 as seed 1
test=random,seed=3          3,415     1.7 as seed 1
========================== ====== ======= ===================================================

The index of each queue starts at a spread value and the testbench allocates
completion tags with an odd stride, so every index and tag bit of the
datapath takes both values.

2.2 Slice
---------

The runs of the slice testbench are listed in the following table, measured
as in section 2.1 on the build of ``make bench-slice``. All nine runs take
5.1 s.

========================== ====== ======= ===================================================
Run                        Cycles Seconds Content
========================== ====== ======= ===================================================
test=workload              10,581     0.5 one entry per cycle over every queue, log and
                                          replay rates
test=backpressure           9,234     0.4 withheld slice credits, ring counts against the
                                          tokens in flight
test=pick                   1,649     0.1 latencies, back to back tokens, round-robin wrap,
                                          full queue stall
test=epoch                 31,408     1.4 guard and epoch against the ring and read pipeline,
                                          marked entries, guard of every queue across a reset
test=release                  532   < 0.1 release against waiting, empty and logging queues
test=eco_hold               1,052     0.1 rotation with the hold enable off
test=random,seed=1         20,046     0.9 random traffic with a reset in the middle
test=random,seed=2         20,075     0.9 as seed 1
test=random,seed=3         20,406     0.9 as seed 1
========================== ====== ======= ===================================================

3 Figures
=========

The figures of the Blencathra-TXR Specification (section 8) are listed in
the following table, from the runs of section 2.

======================= ======= ======== ============================
Figure                  Value   Limit    Run
======================= ======= ======== ============================
refetch_rate_milli      2,000   ≥ 1,990  top, test=workload
cpl_latency_cycles      12      ≤ 14     top, test=latency,seed=1
log_rate_milli          1,000   ≥ 990    slice, test=workload
replay_rate_milli       1,000   ≥ 990    slice, test=workload
======================= ======= ======== ============================

4 Coverage
==========

Coverage is measured by the sign-off command over all runs of a testbench
(``signoff run ... --only design,bench,coverage``). The results are listed in
the following table, with the number of lines and branches in parentheses.

=========== ============== =============== =====================================
Level       Lines          Branches        Run
=========== ============== =============== =====================================
txr_top     100 % (533)    100 % (173)     ``build/signoff/bench_txr_top``
txr_slice   100 % (246)    100 % (88)      ``build/signoff/bench_txr_slice``
=========== ============== =============== =====================================

5 Mutants
=========

The sign-off command draws 30 mutants over all modules and 20 in control
logic. At least 26 and 14 of them must be caught. The top's draw leaves the
slice out, because the slice is mutated under its own testbench. The results
with the testbenches of this document are listed in the following table.

=========== ======== ============= ============= ========================================
Level       Draw     All           Control       Run (``signoff run ... --only mutants``)
=========== ======== ============= ============= ========================================
txr_top     default  30 of 30      19 of 20      ``build/signoff/mutants_txr_top_v2``
txr_top     seed 2   29 of 30      19 of 20      ``build/signoff/mutants_txr_top_seed2_v2``
txr_slice   default  30 of 30      20 of 20      ``build/signoff/mutants_txr_slice``
txr_slice   seed 2   30 of 30      20 of 20      ``build/signoff/mutants_txr_slice_seed2``
=========== ======== ============= ============= ========================================

Mutants proved equivalent by the sign-off command are replaced and do not
count. Before the tests of section 6.1 were added, the default draws
caught 26 of 30 and 19 of 20 at the top (``build/bench_top/signoff_mutants``)
and 29 of 30 and 18 of 20 in the slice (``build/signoff/slice_whole``). With
only the merger pop, counter and index tests in place, the top's draw with seed 2
caught 26 of 30 and 19 of 20 (``build/signoff/mutants_txr_top_seed2``).

6 Survivors
===========

6.1 Caught by added tests
-------------------------

The survivors for which some input sequence makes an output differ are
listed in the following table, with the draw and number of each and the test
that now catches it.

====================================== ========================================= ============================================
Mutant                                 Change                                    Test
====================================== ========================================= ============================================
``rtl/txr_merger_buffer.sv:144``       slice 5, bit 6 of the head queue copy     top, test=backpressure: pops against an
top, default, no. 5                    stuck at 0 while the head stays           invalidation of a queue one bit away
``rtl/txr_merger_buffer.sv:137``       slice 0, bit 6 of the following queue     top, test=backpressure: as above, with
top, default, no. 20                   stuck at 1                                every token becoming head behind a pop
``rtl/txr_merger_buffer.sv:100``       slice 5, entry 3, bit 5 of the            top, test=backpressure: seven tokens of one
top, seed 2, no. 23                    invalidation queue stuck at 1             queue fill the buffer and are invalidated
``rtl/txr_merger_buffer.sv:161``       slice 7, bit 11 of the head word (tag     top, all runs: tags allocated with an odd
top, seed 2, no. 13                    bit 10) stuck at 0                        stride
``rtl/txr_event_counter.sv:21``        bit 10 of the retranslate counter stuck   top, test=invalidate: 1,024 tokens
top, default, no. 10                   at 0                                      retranslated before the final counter read
``rtl/txr_spine.sv:205``               slice 4, bit 29 of the return register    top, all runs: spread index starts
top, default, no. 12                   (index bit 15) stuck at 0
``rtl/txr_spine.sv:226``               release decode of slice 2 compares with   top, test=overflow: one waiting queue
top, seed 2, no. 14                    slice 3                                   released in each slice in turn
``rtl/txr_queue_table.sv:164``         reset of ``guard_q`` lost for one queue   slice, test=epoch: reset with a nonzero
slice, default, no. 30, 95, 100        (three mutants)                           guard in every queue, shown by
                                                                                 ``inspect_state``
====================================== ========================================= ============================================

The guard mutants are observable although the guard of an empty queue is
rewritten at the end of the first cycle after the reset. The inspect register
loads the selected queue's guard in that cycle and shows it on
``inspect_state`` in the next, so a guard that the reset left standing
reaches a pin.

6.2 Unobservable
----------------

The survivors for which no input sequence makes an output differ are listed
in the following table, with the draw and number of each and the reason.

============================ =========================================== ===================================================
Mutant                       Change                                      Reason
============================ =========================================== ===================================================
``rtl/txr_spine.sv:205``     ``side_reset[0]`` stuck at 0 as the reset   The side resets, the spine's reset and the slice
top, default, no. 93         condition of slice 0's                      resets all load from the same register, so they
                             ``b_release_valid_q``                       are asserted in the same cycles c to c+k−1. Stage A
                                                                         is cleared at the end of cycle c, so the mutant
                                                                         differs only in cycle c+1, where slice 0 may see a
                                                                         release of local queue 0. With k ≥ 2 the slice is
                                                                         still in reset and clears its release register,
                                                                         and its queue register is read only with a valid
                                                                         release, which loads it at the same edge.
                                                                         With k = 1 the release clears ``waiting`` of queue
                                                                         0, which the reset has already cleared and which no
                                                                         log entry can set before cycle c+3.
``rtl/txr_miss_port.sv:160`` reset value of ``head_q`` inverted          Both entry slots reset to the same all-zero
top, seed 2, no. 28                                                      contents and their logic is identical, so the
                                                                         port with the head pointer inverted is the mirror
                                                                         image of the original, with the slots exchanged.
                                                                         Every output is taken from the head slot or is
                                                                         symmetric in the slots.
``rtl/txr_csr.sv:199``       ``write_release`` stuck at 1 as the load    ``release_queue_q`` then loads the write data at
top, seed 2, no. 100         condition of ``release_queue_q``            every edge, but it is read only in the command
                                                                         window after an edge at which ``write_release``
                                                                         is high. At that edge both versions load the same
                                                                         write data, and the spine registers and the slice
                                                                         take the queue only together with the release.
============================ =========================================== ===================================================

6.3 Package values
------------------

The design and the top testbench take their sizes, register offsets and
``ID`` from the RTL package ``rtl/txr_pkg.sv``. The reference model keeps its
own copy of every value that the documents fix, in the package
``txr_spec_pkg`` at the head of ``model/txr_model_pkg.sv``: the parameters of
the Blencathra-TXR Specification (section 1.2), the field widths of its
section 2, and the register offsets and the ``ID`` of each revision of the
Blencathra-TXR Interface (section 4). ``QUEUES`` alone is the RTL package's,
because 96 to 128 queues per slice are allowed. A package value that differs
from the documents therefore changes the design and the testbench but not
the model, and an output pin differs from the model's. A model that takes
the value from the package changes with the design, and no run can see it.

The top testbench gives the model the depth of its fetcher's receive
buffer, which is the package's ``REFETCH_CREDITS``. The model reports an
error when that depth differs from its own ``REFETCH_CREDITS``. The base
testbench's own ``ID`` check expects the package's value, and the comparison
at ``axil_rdata`` checks the Interface's.

The cases are copies of the RTL with one line of the package changed, kept
as ``tests/cases/txr_pkg.NAME.patch``. A case named ``metal_NAME`` or
``b_NAME`` changes the patched RTL of that revision and runs under its
testbench, and every other case changes ``rtl/``. ``make
bench-top-map-cases`` builds the top testbench on each copy, runs the runs of
the revision's design description (the ten of section 2.1, eleven for the
metal revision and revision b), which are the runs of the sign-off command's
bench check, and fails on any case that no run catches. A case is caught
when a run prints an error. CI runs it, and runs ``make
bench-top-map-cases-fail``, which passes only when the check fails on the
case ``comment_only``, a comment change.

The results of ``make bench-top-map-cases`` in the main build at commit
30b83c8 are listed in the following two tables. For the register offsets,
the first error of every failed run is a difference from the model at the
pins: of ``axil_rdata``, and in the case ``release_offset`` of
``refetch0_valid`` or ``refetch0_data``, where the design releases a waiting
queue that the model keeps waiting.

============================ ============================ ==================================
Case                         Change                       Runs that failed
============================ ============================ ==================================
``id_offset``                ``ID`` at 0x001              core_reset, csr_reset, random
                                                          (seeds 1 to 3)
``control_offset``           ``CONTROL`` at 0x005         random (seeds 1 to 3)
``status_offset``            ``STATUS`` at 0x009          overflow
``miss_count_offset``        ``MISS_COUNT`` at 0x00D      all ten
``refetch_count_offset``     ``REFETCH_COUNT`` at 0x011   all ten
``retranslate_count_offset`` ``RETRANSLATE_COUNT`` at     workload, csr_reset, overflow,
                             0x015                        invalidate, backpressure, random
                                                          (seeds 1 to 3)
``inspect_queue_offset``     ``INSPECT_QUEUE`` at 0x01D   core_reset, csr_reset, overflow,
                                                          invalidate, random (seeds 1 to 3)
``inspect_state_offset``     ``INSPECT_STATE`` at 0x021   csr_reset, overflow, invalidate,
                                                          random (seeds 1 to 3)
``release_offset``           ``RELEASE`` at 0x025         overflow, random (seeds 1 to 3)
============================ ============================ ==================================

The cases of the parameters and of the ``ID`` values are listed in the
following table, with the first error of the failed runs.

=================== =========================== ============================ ==========================================
Case                Change                      Runs that failed             First error
=================== =========================== ============================ ==========================================
``ring_slots``      ``RING_SLOTS`` = 7          overflow, invalidate,        the RTL's assertion "queue holds more than
                                                backpressure, random         7 tokens", and in backpressure the
                                                (seeds 1 to 3)               testbench's merger-buffer check
``log_credits``     ``LOG_CREDITS`` = 5         overflow, invalidate,        ``miss_ready`` differs from the model
                                                backpressure, random
                                                (seeds 1 to 3)
``out_depth``       ``OUT_DEPTH`` = 3           all but latency              ``refetchN_valid`` or ``refetchN_data``
                                                                             differs from the model
``out_credits``     ``OUT_CREDITS`` = 6         all but latency and          ``refetchN_valid`` low where the model
                                                core_reset                   gives a refetch
``refetch_credits`` ``REFETCH_CREDITS`` = 7     all ten                      the model's check of the fetcher's depth
``guard_limit``     ``GUARD_LIMIT`` = 4         invalidate                   ``axil_rdata`` of ``INSPECT_STATE``, guard
                                                                             4 where 5 is due
``history``         ``HISTORY`` = 3             invalidate, random (seed 1)  ``retranslate`` of a refetch differs from
                                                                             the model
``id_value``        base ``ID`` 0x5458_5209     core_reset, csr_reset,       ``axil_rdata`` differs from the model
                                                random (seeds 1 to 3)
``metal_id_value``  metal ``ID`` 0x5458_5203    core_reset, csr_reset,       ``axil_rdata`` differs from the model
                                                random (seeds 1 to 3), metal
``b_id_value``      revision b ``ID``           core_reset, csr_reset,       ``axil_rdata`` differs from the model
                    0x5458_5202                 random (seeds 1 to 3), metal
=================== =========================== ============================ ==========================================

Note that ``guard_limit`` is caught by one run only. Three cases are kept in
``tests/cases`` but are not in the target's list, because no output can
show them, and ``make bench-top-map-cases MAP_CASE_NAMES=NAME`` reports
each as not caught:

* ``unmapped_count_offset`` (``UNMAPPED_COUNT`` at 0x019). With ``QUEUES`` =
  128 no local queue is unmapped (Blencathra-TXR Specification, section 2),
  so ``UNMAPPED_COUNT`` and ``STATUS[1]`` stay 0, and the design reads 0 at
  0x018 and at 0x019 as at every unused offset.
* ``slice_chains`` and ``top_chains`` (``SLICE_CHAINS`` = 3 and
  ``TOP_CHAINS`` = 7, the scan chains of section 1.2). The chains are
  stitched in the layout, the RTL drives every ``scan_out`` low, and the
  testbench holds the scan inputs low.

The smoke testbenches in ``tests/slice_smoke`` and ``tests/top_smoke``,
which no make target or CI step runs, still take their expected values from
the RTL package.

7 ECO revision
==============

7.1 Testbenches
---------------

The ECO revision is verified with the same two testbenches, patched for the
revision and applied with the RTL patch to a copy of the sources by ``make
eco-sources``. In the patched testbenches the reference model runs with its
ECO option, and every output pin is compared with it in every cycle as in the
base. The model needed no change, because no run found a difference between
it and the patched RTL. ``make bench-slice-eco`` and ``make bench-top-eco`` run
every run of ``designs/txr_slice-eco.json`` and ``designs/txr_top-eco.json``
on the patched copy.

The patches change the testbenches' own checks as listed in the following
table.

=========== ==================== =============================================================
Level       Run                  Change
=========== ==================== =============================================================
txr_slice   test=pick            with every queue ready at once, the order of the tokens must
                                 equal the round robin with pairs, computed from the heads
                                 that the tokens logged since the reset give
txr_slice   test=eco_hold        the same check for one to three queues of four to eight
                                 tokens, with heads shifted by zero to three slots
txr_slice   test=eco_meet (new)  a fill 1 to 4 cycles after a pair's (latency 8 or 9 cycles),
                                 an invalidation in each cycle from the fill to the held
                                 token's filter with guard 0 and 4, 0 to 4 tokens in the output
                                 FIFO with credits withheld, a log to the paired queue in its
                                 first or held pick with 1, 2 or 8 tokens (order of two queues),
                                 a reset from the cycle before the first pick to the held
                                 token's read, then pairs of two queues
txr_slice   test=workload        ``FIGURE hold_per_1000``
txr_top     test=random          two queues of slice 5 must leave in pairs, where the base run
                                 required them to alternate
txr_top     test=eco_meet (new)  pairs in slices 0 and 7, a completion 1 to 4 cycles after a
                                 pair's (latency 12 or 13 cycles), one invalidation 0 to 13
                                 cycles after the completion of a two-token queue (first token
                                 marked up to 10, second up to 11), channel credits withheld
                                 with 0 to 4 tokens in the slice FIFO, ``csr_rst_n`` 1 to 4
                                 cycles after a completion of two pairs, a miss logged in the
                                 first or held pick with 1, 2 or 8 tokens, ``core_rst_n`` 1 to
                                 4 cycles after a completion, then pairs after the reset
txr_top     test=workload        ``FIGURE hold_per_1000``
=========== ==================== =============================================================

Each run prints two ``scenario:`` lines that count the held cycles and the
events that met a pair, taken from the model's state before each edge. The
hold figure counts held grants per 1,000 grants over the workload's
measurement window, from the model's grant register.

The new checks were seen to fail on a design without the hold. For this the
patched testbenches were built against the base RTL with the model's ECO
option off, and run with the error limit raised, so that no pin differed from
the model. The slice's runs test=pick and test=eco_hold failed on the order of
the tokens. The slice's test=eco_meet failed on the fill latency, the logs and
the pairs after the reset (11 errors). The top's test=eco_meet failed on the
pairs, the completion latency, the CSR reset and the logs (16 errors), and its
test=random on the pairs. The invalidation checks and the logs to one-token
queues passed there, as they should, because the base revision behaves alike
in those cases. The bench self-tests (``make bench-top-selftest`` and ``make
bench-slice-selftest`` on the patched copy) catch every planted fault.

7.2 Runs and figures
--------------------

Every run of both levels passes on the ECO revision (``make bench-slice-eco``
and ``make bench-top-eco``, logs in ``build/eco/bench_slice/runs`` and
``build/eco/bench_top/runs``). Every run of the base revision still passes
with the unpatched testbenches (``make bench-slice bench-top``). The new runs
and the figures are listed in the following table, with the cycles from the
logs of the ECO runs.

==================== ====== ==================================================================
Run                  Cycles Result
==================== ====== ==================================================================
slice, test=eco_meet  1,641 47 held cycles, 11 with another queue ready, 1 with room low, 3
                            without credits, 3 with a log to the held queue, 6 pairs met by
                            an invalidation and 3 by a reset
top, test=eco_meet    2,246 71 held cycles, 28 with another queue ready, 1 with room low, 3
                            without slice credits, 3 with a log, 2 with a completion, 3 pairs
                            met by an invalidation, 3 by a core reset and 11 by a CSR reset
slice, test=workload 10,581 ``hold_per_1000`` 270, ``log_rate_milli`` and
                            ``replay_rate_milli`` 1,000
top, test=workload    6,525 ``hold_per_1000`` 0, ``refetch_rate_milli`` 2,000
top, test=latency       911 ``cpl_latency_cycles`` 12
==================== ====== ==================================================================

The hold fires at the top only while the slices keep up with their output.
In the workload window both rows are busy and each slice gets a quarter of its
channel, so its pick waits for the room flag to reopen, and the held cycle
then finds it low. Of the 2,078 held cycles of that run, 2,036 had the room
flag low, and none of the 42 held grants fell inside the window. The slice's
workload, whose output is not held back, holds 270 grants per 1,000. The ECO
therefore saves macro reads only where a slice is not limited by its credits.

7.3 Coverage and mutants
------------------------

The sign-off function checks of both levels (``signoff run ... --only
lock,design,bench,coverage,mutants``) pass on the ECO revision. The results
are listed in the following table.

=========== ============== =============== ========= ========= ====================================
Level       Lines          Branches        All       Control   Run
=========== ============== =============== ========= ========= ====================================
txr_slice   100 % (255)    100 % (93)      30 of 30  19 of 20  ``build/signoff/eco_function_slice``
txr_top     100 % (542)    100 % (178)     30 of 30  19 of 20  ``build/signoff/eco_function_top``
=========== ============== =============== ========= ========= ====================================

The top's survivor is no. 93, the stuck side reset of slice 0's release
register, which section 6.2 shows to be unobservable. The slice's survivor is
no. 96, with the next value of ``grant_held_q`` stuck at 0. The held grant
then reads the ring word again at its head select and loads it into the read
register, instead of keeping the word. The held token's half of the word is
the same in both reads, because its slot is written only after the held grant
has taken the token, and a write at the end of the read cycle is not seen by
that read (Specification, section 13.2). The mutant therefore costs one macro
read per pair and changes no output, so no test can catch it.

7.4 Gate level and what was not run
-----------------------------------

The whole sign-off runs of the ECO revision (run release-1) then ran both
benches on the synthesized and final netlists as well, from three random
starts and from all ones (``gatesim``, 20 items in the slice and 22 in the
top), and all passed, as did the scan shift simulation and the four-state
reset check on the ECO netlists. The mutant draws used the default seed
only. The
protocol models of the Blencathra-TXR Protocol Check do not model the hold, so
no model check covers the ECO. No run of either level failed.

8 Metal revision
================

8.1 Testbench
-------------

The metal revision is verified with the top testbench, patched by
``eco/metal/tb/txr_top_tb.patch`` after the RTL patch. The same patch applies
to the base testbench and, after the ECO patch, to the ECO revision's, so
``make bench-top-metal`` and ``make bench-top-eco-metal`` run one set of
metal tests on both (``designs/txr_top-metal.json`` and
``designs/txr_top-eco-metal.json``). The slices do not change, so the slice
testbench has no metal patch.

In the patched testbench the reference model runs with its metal option. The
model then drops a credit that finds its counter full, sets ``STATUS[2]``
with the timing of the Blencathra-TXR Specification (section 15.2), and
returns the metal revision's ``ID`` of section 6.3. The testbench also holds
every ``ID`` read to 0x5458_5202 itself. The option is off in the base and
ECO testbenches.
Every output pin is compared with the model in every cycle, as in the base.

The patch adds the parts listed in the following table.

======================== =================================================================
Part                     Use
======================== =================================================================
surplus credits          the fetcher puts an extra pulse on ``refetchN_credit`` in a cycle
                         that a directed test names, and a due credit waits behind it
dropped refetches        the fetcher takes a refetch without ever returning its credit
credit error check       from the pins, both channel counters, the merger's error register
                         and ``STATUS[2]`` are stepped one cycle behind, and the AXI4-Lite
                         handshakes give the edge of every read and the cycle in which
                         every ``STATUS`` clear acts. Every ``STATUS`` read of every run must
                         return that flag with bits 31:3 at zero, every ``ID`` read must
                         return 0x5458_5202, and no channel may pop while its counter is
                         at zero
counter probe            with the fetcher's credits withheld, ten tokens of one slice are
                         offered to a channel, and exactly as many must leave as the
                         counter is expected to hold
======================== =================================================================

The workload and random runs keep the sender rules of the base, so no credit
in them is surplus. Their check of ``STATUS`` at the end therefore also shows
that ordinary traffic never sets the flag.

8.2 Runs
--------

The metal runs are listed in the following table, with the cycles from the
logs of ``make bench-top-metal``, which are the same in the combined
revision. Each run reads ``ID`` first, and every counter and ``STATUS`` at
its end.

=========================== ====== ===============================================================
Run                         Cycles Content
=========================== ====== ===============================================================
test=metal_pop               1,031 on each channel, a surplus credit held one cycle before, in and
                                   one cycle after the cycle of a pop from a full counter. The
                                   probe then finds 7, 7 and 8 credits, and ``STATUS[2]`` is set at
                                   once in the first two cases and by the refetch's own credit in
                                   the third
test=metal_both                745 surplus credits on both channels in one cycle, with no pop, a
                                   pop on channel 1 and pops on both. Both counters keep 8 less
                                   their pop, and one clear takes the single flag down
test=metal_outstanding         735 on each channel, three refetches held and a surplus credit. No
                                   flag after the surplus or after two of the three due credits,
                                   the flag after the third. Then one of three refetches dropped
                                   by the fetcher and a surplus credit, with no flag and a full
                                   counter
test=metal_clear             1,983 a ``STATUS`` clear with a credit error 0 to 12 cycles after
                                   the write is posted and a read 0 to 3 cycles after it. The error
                                   met the cycle before the clear 4 times, the clear's cycle 4
                                   times and the cycle after 4 times, and 2 reads fell in the one
                                   cycle in which the flag is low between the clear and the new
                                   error
test=metal_csr_reset           785 south row traffic through every CSR reset. A surplus credit
                                   during the CSR block reset sets the flag, which a second CSR
                                   reset keeps. A clear written 0 to 9 cycles before ``csr_rst_n``
                                   falls acted 8 times and was lost 2 times, held at a reset edge
test=metal_core_reset          798 the flag cleared by a core reset with credits on both pins in
                                   every reset cycle. On each channel, a credit in the last reset
                                   cycle is ignored and one in the first cycle after the reset is
                                   dropped and sets the flag
test=metal                   5,960 all six above in one run, the core reset last
=========================== ====== ===============================================================

The sign-off command accepts at most 12 runs of a bench, and the combined
revision's bench already has 11, so both design descriptions run
``test=metal`` alone. The six runs of its parts are used by the broken
copies of section 8.4.

A write held at a CSR reset edge is the only way that the reset of
``status_clear_q[2]`` reaches a pin. The testbench's master drops its
requests when ``csr_rst_n`` falls, and then no write can be held at the
edge. In ``test=metal_csr_reset`` alone the master keeps its write up until
the block is in reset.

8.3 Results
-----------

Every run passes on the metal revision (11 runs) and on the combined
revision (12 runs), with logs in ``build/metal/bench_top/runs`` and
``build/eco-metal/bench_top/runs``. The runs taken over from the base and ECO
revisions keep their cycles, and the figures are unchanged:
``refetch_rate_milli`` 2,000, ``cpl_latency_cycles`` 12 and, in the combined
revision, ``hold_per_1000`` 0. With the model option off, ``make bench-top``,
``make bench-top-eco``, ``make bench-top-selftest`` and ``make bench-slice``
pass as before. The bench self-tests also catch every planted fault on the
metal testbench.

The sign-off function checks of both revisions (``signoff run ... --only
design,bench,coverage`` and ``--only mutants`` on ``signoff/txr_top-metal.toml``
and ``signoff/txr_top-eco-metal.toml``) pass. The results are listed in the
following table.

================= ============== =============== ========= =========
Revision          Lines          Branches        All       Control
================= ============== =============== ========= =========
txr_top-metal     100 % (549)    100 % (180)     30 of 30  19 of 20
txr_top-eco-metal 100 % (549)    100 % (180)     30 of 30  19 of 20
================= ============== =============== ========= =========

The survivor in both draws is no. 93, the stuck side reset of slice 0's
release register, which section 6.2 shows to be unobservable. No mutant of
either default draw fell in the metal revision's new logic, which the broken
copies of section 8.4 cover instead.

8.4 Broken copies
-----------------

The metal tests were seen to fail on the base RTL and on copies of the metal
revision's RTL with one deliberate bug each, kept as
``tests/cases/txr_metal.*.patch``. ``make bench-top-metal-cases`` builds the
metal testbench on each copy and runs the six parts of ``test=metal``. A case
is caught when at least one run prints an error, and the target fails on any
case that is not. The results are listed in the following table.

===================== ============================================ ==================================
Case                  Change                                       Runs that failed
===================== ============================================ ==================================
``base``              the base RTL of ``rtl/``                     all six
``pop_keeps_credit``  a credit held in the cycle of a pop counts   metal_pop, metal_both
                      with the counter at 8
``flag_not_sticky``   ``STATUS[2]`` follows the merger's error     all six
                      register
``id_unchanged``      ``ID`` reads 0x5458_5201                     all six
``clear_wins``        a clear of ``STATUS[2]`` wins over an error  metal_clear
                      in its cycle
``clear_not_reset``   ``status_clear_q[2]`` loads at a CSR reset   metal_csr_reset
                      edge
===================== ============================================ ==================================

The first error of each failed run comes from the comparison with the
model (``make bench-top-metal-cases`` at commit 30b83c8). In the case
``id_unchanged`` it is the ``ID`` read of cycle 35, because the model returns
the metal revision's ``ID`` of section 6.3. In release 1.3, with the error
limit raised, the testbench's own checks failed as well in every caught case: ``STATUS`` and ``ID`` reads against the bench's own flag,
and in ``base`` and ``pop_keeps_credit`` also the counter probe, pops with no
credit left and refetches into a full receive buffer.

The case ``comment_only`` changes a comment only and is the bad input of the
check. ``make bench-top-metal-cases METAL_CASE_NAMES=comment_only`` reports
it as not caught and fails.

8.5 What was not run
--------------------

The metal revision was not simulated at gate level, and its mutant draws
used the default seed only. The protocol models of the Blencathra-TXR
Protocol Check do not model the credit drop or ``STATUS[2]``.

9 Speed grade g11
=================

The grade runs both testbenches unchanged, with the clock at the grade's
909 ps period, which the sign-off command applies from each grade's design
description. In the whole sign-off runs of the grade (run g11-4) every
testbench run passed on the RTL and on the netlists, and the figures are
those of the 1.0 GHz design, as listed in the following table.

================================== ============== ==============
Figure                             ``txr_slice``  ``txr_top``
================================== ============== ==============
Log and replay rate per 1,000      1,000, 1,000   \-
Refetch rate per 1,000             \-             2,000
Completion to refetch              \-             12 cycles
Line and branch coverage           100%, 100%     100%, 100%
Mutants caught, all and control    100%, 100%     100%, 95%
================================== ============== ==============

The sign-off command drew and ran the mutants again for each of the
grade's configurations. The grade's netlists differ from the 1.0 GHz ones,
since synthesis maps for 909 ps, and its gate-level runs passed. The
assertion runs from unknown and random starts and the planted
faults of ``mk/assertions.mk`` were not repeated at the grade, because
they run the RTL, which is the same.

10 Flat timing
==============

10.1 Sessions
-------------

Flat timing (``make flat-timing``) links the netlists of both levels with
eight copies of the slice, reads each copy's parasitics under its own
instance path and times the top's constraints across the hierarchy, since
sign-off times each level alone. Each mode is timed in two sessions, one at
SS and one at FF, and each reads its own corner's libraries only, as
sign-off does. The checks of each session are listed in the following
table.

======= ============================================================
Session Checks
======= ============================================================
SS      setup and hold, both across the slice boundary as well, and
        the insertion and skew of both clocks in the functional mode
FF      hold, across the slice boundary as well
======= ============================================================

A session that reads both corners gives two wrong results. The timer
links every cell to the first library read, and the kit's fast RVT library
gives ``XOR2`` and ``XNOR2`` an unconditional timing group on each input
beside the two conditional ones, which the slow library lacks. With the
slow cell linked, the timer drops these groups at FF (warning STA-1122,
which names input A only, although the B groups are dropped too). The
constraints also refer the port budgets to the register nearest the mean
clock arrival, which is found from the corners loaded, so a session of
both corners can refer an output to another register than sign-off does.

10.2 Parasitics
---------------

Every driver must have parasitics, except drivers whose nets carry no
wire. The classes that may stay unannotated are listed in the following
table, with their counts in run review-1.3.

================== =============================================== ======= =======
Class              Cause                                           1.0 GHz ``g11``
================== =============================================== ======= =======
Open spare outputs outputs of the spare cells, left open until a    1,458   1,458
                   metal change uses them
Unloaded outputs   carry outputs of full adders that nothing reads     930     442
Unloaded tie cells four TIELO cells in each slice, left when the        32      32
                   scan stitch moves the scan outputs, which
                   synthesis ties low, onto the chains
Unread inputs      ``axil_wdata[31:10]`` and ``axil_wstrb``, which      26      26
                   no register uses
================== =============================================== ======= =======

Any other unannotated driver, a loaded one above all, or a partly
annotated driver fails the check. A share of the nets is no bound, because
one net of the slice counts eight times and a few missing nets hide within
any share. ``make flat-timing-annotation-fail`` drops one loaded net from
the slice's parasitics (``tests/cases/spef_net_dropped.awk``), and the
check must fail on its eight copies. The former bound of 1% of the nets
passed that input.

11 Revision b
=============

11.1 Testbenches
----------------

Revision b puts the read and write clock of each ring macro behind its own
clock gate (``u_ring_memory.u_read_gate_0`` to ``u_read_gate_3`` and
``u_write_gate_0`` to ``u_write_gate_3``), enabled by the port's own read or
write enable, with ``scan_en`` as the test enable. It is verified with the
base testbenches, patched as the metal revision's and then by
``eco/b/tb/txr_top_tb.patch``, which changes the ID that the top testbench
expects to 0x5458_5203. The slice testbench has no patch. ``make
b-sources`` writes the patched copies to ``build/b/rtl``, ``build/b/tb``
and ``build/b/model``.

The reference model of revision b is a patched copy too:
``eco/b/model/txr_model_pkg.patch`` sets ``REVISION_B``, so that the model
returns 0x5458_5203 with its metal option, and ``designs/txr_top-b.json``
names the copy. The top testbench also checks the value itself at every
``ID`` read. The model has no option for the clock gates. The macro's behavioural model holds its read
data while no read is enabled, so a gated port clock changes no pin, and
every output pin is compared with the model in every cycle as in the base.

``make bench-slice-b`` and ``make bench-top-b`` run every run of
``designs/txr_slice-b.json`` and ``designs/txr_top-b.json``, with builds in
``build/b/bench_slice`` and ``build/b/bench_top``.

11.2 Runs and figures
---------------------

Every run of both levels passes, 9 in the slice and 11 at the top, with logs
in ``build/b/bench_slice/runs`` and ``build/b/bench_top/runs``. The cycles of
every run equal those of sections 2 and 8.2. The figures are listed in the
following table.

======================= ======= ======== ============================
Figure                  Value   Limit    Run
======================= ======= ======== ============================
refetch_rate_milli      2,000   ≥ 1,990  top, test=workload
cpl_latency_cycles      12      ≤ 14     top, test=latency,seed=1
log_rate_milli          1,000   ≥ 990    slice, test=workload
replay_rate_milli       1,000   ≥ 990    slice, test=workload
======================= ======= ======== ============================

11.3 Coverage and mutants
-------------------------

The sign-off function checks of both levels (``signoff run ... --only
lock,design,bench,coverage,mutants``) pass on revision b. The results are
listed in the following table.

=========== ============== =============== ========= ========= ===================================
Level       Lines          Branches        All       Control   Run (``--out``)
=========== ============== =============== ========= ========= ===================================
txr_slice   100 % (255)    100 % (93)      30 of 30  20 of 20  ``/var/cache/bench-b/so_slice_b``
txr_top     100 % (549)    98.9 % (180)    30 of 30  19 of 20  ``/var/cache/bench-b/so_top_b``
=========== ============== =============== ========= ========= ===================================

The two branches that the top leaves uncovered are the arms of the macro
model in which a clock edge finds the port disabled
(``models/fakeregfile_128x64.sv``, lines 21 and 28). The top counts the
model as RTL, and in revision b each port's clock runs only in the cycles
in which the port is enabled, so those arms are reached only with
``scan_en`` high, which the testbench holds low. The slice takes the model
from its macro entry and does not count it.

The top's survivor is no. 93, the stuck side reset of slice 0's release
register, which section 6.2 shows to be unobservable. The slice has no
survivor. One mutant of the slice's draw falls on the new gates' nets
(no. 7, ``read_enable[0]`` inverted at the ``ren_in`` pin of ``u_bank_0``)
and is caught by test=release.

11.4 Clock gate cases
---------------------

Each gate enable was also broken on purpose in a copy of revision b's RTL,
with one patch for each gate kept as ``tests/cases/txr_b.*.patch``. ``make
bench-b-gate-cases`` builds the slice testbench on each copy and runs all
nine runs of ``designs/txr_slice-b.json``. A broken case is caught when at
least one run fails. The unchanged RTL (case ``base``) and two enables tied
high must pass every run. The target fails on any broken case that is not
caught and on any passing case that fails. The results are listed in the
following table.

========================== ========================================== =================
Case                       Change                                     Result
========================== ========================================== =================
``base``                   revision b's RTL of ``build/b/rtl``        every run passed
``read_gate_2_high``       enable of ``u_read_gate_2`` tied high      every run passed
``write_gate_1_high``      enable of ``u_write_gate_1`` tied high     every run passed
``read_gate_0_low``        enable of ``u_read_gate_0`` tied low       all nine failed
``read_gate_1_inverted``   enable of ``u_read_gate_1`` inverted       all nine failed
``read_gate_2_low``        enable of ``u_read_gate_2`` tied low       all nine failed
``read_gate_3_inverted``   enable of ``u_read_gate_3`` inverted       all nine failed
``write_gate_0_inverted``  enable of ``u_write_gate_0`` inverted      all nine failed
``write_gate_1_low``       enable of ``u_write_gate_1`` tied low      all nine failed
``write_gate_2_inverted``  enable of ``u_write_gate_2`` inverted      all nine failed
``write_gate_3_low``       enable of ``u_write_gate_3`` tied low      all nine failed
========================== ========================================== =================

An inverted enable opens the gate only in cycles in which the port is
disabled, so that port never reads or writes, as with an enable tied low.
The first error of every failed run came from the comparison with the
model on ``out_data``, which carried a token word of zeros, between cycle 16
and cycle 21,472. The logs are in ``build/b/bench_slice/cases``.

The case ``comment_only`` changes a comment only and is the bad input of
the check. ``make bench-b-gate-cases B_GATE_CASES=comment_only`` reports it
as not caught and fails.

11.5 Enables stuck high
-----------------------

A gate enable stuck at 1 leaves the port's clock running in every cycle. The
macro still reads and writes only when its own ``ren_in`` or ``wen_in`` is
high, and holds its read data in between, so every output pin keeps its
value in every cycle and only the macro's clock power rises. No functional
testbench can catch such a mutant, and cases ``read_gate_2_high`` and
``write_gate_1_high`` pass every run, as they must.

The sign-off command replaces a mutant that a proof shows to change no
output, which covers a power-saving enable whose extra clock edges load
nothing. A mutant that the proof leaves undecided is set aside, not counted
as proved, when all that it changes is a RAM's pins while idle, but only
for macros with the pin names of a kit's RAM. Otherwise it stays a survivor
and counts against the bars of section 5. Neither default draw of revision
b holds an enable stuck high, so which of these applies to
``fakeregfile_128x64`` was not seen. Such a survivor would be listed as
unobservable for the reason given above.

11.6 What was not run
---------------------

Revision b was not simulated at gate level, and its mutant draws used the
default seed only. The bench self-tests and the assertion runs of
``mk/assertions.mk`` were not repeated on revision b. The benches ran in
Verilator only, as the sign-off command runs them. The protocol models of
the Blencathra-TXR Protocol Check do not model the clock gates.

12 Scan shift
=============

``make scan-shift`` checks the scan chains of both levels in the netlist
written from each level's latest layout database. It traces every chain
from ``scan_in`` to ``scan_out`` through buffers, inverters and the slices,
compares it with the stitch report and the expected route, and simulates
the level in shift mode from an unknown state with the kit's cell models.
The testbench in ``tests/scan_shift`` shifts leading zeros, a walking one
and alternating bits through every chain and checks the length and
inversion seen at ``scan_out``.

The check also reads the chain list of each level (Blencathra-TXR
Integration Notes, section 9.1). By default the list is written from the
routed netlist ``6_final.v`` into the check's build folder, or from the
netlist of the latest database before routing. ``SLICE_CHAIN_LIST`` and
``TOP_CHAIN_LIST`` select another list, such as the hand-off's. The list's
counts, its inversion at ``scan_out`` and its flop names must agree with
the traced netlist, and the testbench then expects the length and
inversion that the list gives. A wrapper of the testbench compares, after
every shift, the output of each listed flop with a reference shift register
fed from ``scan_in``, with the list's inversion and the flop's QN output
taken into account. Positions that the pattern has not reached yet still
hold unknown values and are left out. A flop listed at the wrong position
or with the wrong inversion therefore fails its chain at the first shift
that reaches it. The top's check takes the flops inside the slices from the
slice's list.

The runs on the layouts of run release-1.3 (commit 672c243) are listed in
the following table. Their build folders are under ``/var/cache/chain-lists``.

============================== ==================== =============================================== ======
Target                         Layouts              Result                                          Time
============================== ==================== =============================================== ======
``make scan-shift-slice``      base                 PASS, 4 of 4 chains, 4,718 flops checked        6.8 s
``make scan-shift-top``        base                 PASS, 8 of 8 chains, 41,656 flops checked       32.6 s
``make scan-shift``            base, with the       PASS at both levels                             31.3 s
                               hand-off lists
``make scan-shift``            ECO slice, ECO and   PASS at both levels                             50.2 s
                               metal top
``make scan-shift-list-fail``  base                 check FAIL on chain 1 alone, first at shift 600 5.2 s
                                                    and position 600, as required
``make scan-shift-fail``       base                 check FAIL on chain 2, as required              5.5 s
============================== ==================== =============================================== ======

The bad input of ``make scan-shift-list-fail`` is
``tests/cases/txr_slice.swapped.chains.txt``, the base slice's list of that
run with the flops at positions 600 and 601 of chain 1 swapped. Its counts
and inversions still agree with the netlist, so only the compare of the
flops can find it. The case fits a slice stitched in the order of release
1.3. The list written from the placed slice of the same run is identical
to the routed one apart from its ``source`` line, so the case also serves a
build through placement. The compare of the flops takes the top's
simulation from 7.5 s to 30.4 s.

``make handoff`` itself was not run. Its writer was called for the four
1.0 GHz revisions of run release-1.3, which has no routed grade top, so no
grade top list was written.
