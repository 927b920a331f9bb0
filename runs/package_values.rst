============================================================
Run package-values: Reference Model Values and Package Cases
============================================================

1 Cause
=======

At commit 7463a6b the reference model imported ``txr_pkg`` and took from it
``GUARD_LIMIT`` (guard update and head select), ``OUT_CREDITS`` (slice
credit counter and merger buffer) and ``ID_VALUE`` (the read of ``ID``). The
base top testbench expects the package's ``ID_VALUE`` at 0x000. A one-line
fault of any of the three changed the design, the testbench and the model
together, so the comparison at the pins could not see it. The register
offsets had been written out in the model at commit bb91141.

2 Fix
=====

The model now imports nothing from ``txr_pkg``. The package
``txr_spec_pkg`` at the head of ``model/txr_model_pkg.sv`` writes out the
parameters of the Blencathra-TXR Specification (section 1.2), the field
widths of its section 2, and the register offsets and the ``ID`` of each
revision of the Blencathra-TXR Interface (section 4). ``QUEUES`` stays the
package's, because 96 to 128 are allowed. The model returns the base, metal
or revision b ``ID``. Revision b's model is the copy
``build/b/model/txr_model_pkg.sv``, patched by
``eco/b/model/txr_model_pkg.patch`` to set ``REVISION_B``. The refetch
channel counters hold the written-out ``REFETCH_CREDITS``, and the
constructor reports an error when the testbench's fetcher depth, which the
testbench takes from the package, differs from it.

``make bench-top-map-cases`` gained one case for each value of section 1.2
and for the ``ID`` of each revision (``tests/cases/txr_pkg.NAME.patch``).
Cases ``metal_id_value`` and ``b_id_value`` patch that revision's RTL and
run its eleven runs. No RTL, constraint or flow file changed.

3 Runs
======

Both runs are ``make bench-top-map-cases`` in the main build, with the
runs of each revision's design description at a 1 ns period. The run
before the fix used the model of commit 7463a6b with the new cases
(``MAP_CASE_BUILD=build/map/premend``). The run after the fix is that of
commit 30b83c8. The results are listed in the following table, with the
runs that failed.

=================== =========================== ================================ ================================
Case                Change                      7463a6b model                    30b83c8 model
=================== =========================== ================================ ================================
``ring_slots``      ``RING_SLOTS`` = 7          caught: workload, csr_reset,     caught: overflow, invalidate,
                                                overflow, invalidate,            backpressure, random (seeds 1
                                                backpressure, random (seeds 1    to 3)
                                                to 3)
``log_credits``     ``LOG_CREDITS`` = 5         caught: overflow, invalidate     caught: overflow, invalidate,
                                                                                 backpressure, random (seeds 1
                                                                                 to 3)
``out_depth``       ``OUT_DEPTH`` = 3           caught: workload, core_reset,    caught: all but latency
                                                invalidate, backpressure,
                                                random (seeds 1 to 3)
``out_credits``     ``OUT_CREDITS`` = 6         **not caught**                   caught: all but latency and
                                                                                 core_reset
``refetch_credits`` ``REFETCH_CREDITS`` = 7     caught: invalidate,              caught: all ten
                                                backpressure
``guard_limit``     ``GUARD_LIMIT`` = 4         **not caught**                   caught: invalidate
``history``         ``HISTORY`` = 3             caught: invalidate, random       caught: invalidate, random
                                                (seed 1)                         (seed 1)
``id_value``        base ``ID`` 0x5458_5209     **not caught**                   caught: core_reset, csr_reset,
                                                                                 random (seeds 1 to 3)
``metal_id_value``  metal ``ID`` 0x5458_5203    caught: core_reset, csr_reset,   caught: the same six runs
                                                random (seeds 1 to 3), metal
``b_id_value``      b ``ID`` 0x5458_5202        caught: the same six runs        caught: the same six runs
``slice_chains``    ``SLICE_CHAINS`` = 3        not caught                       not listed
``top_chains``      ``TOP_CHAINS`` = 7          not caught                       not listed
=================== =========================== ================================ ================================

Before the fix, the cases that were caught failed on the testbench's own
checks or on the RTL's assertions, for example::

    refetch_credits, test=backpressure: queue 100: 7 of 8 tokens refetched
    history, test=invalidate: queue 25 index 735f accepted in cycle 286 left
        unmarked after the invalidation of cycle 306
    metal_id_value, test=metal: ID read at the edge ending cycle 34 gave
        54585203, not 54585202

After the fix, the three cases that had passed fail on the comparison with
the model::

    out_credits, test=overflow: cycle 208: design and model differ:
        refetch0_valid expected 1 actual 0
    guard_limit, test=invalidate: cycle 3435: design and model differ:
        axil_rdata expected 00000c591b actual 00000c491b
    id_value, test=random,seed=1: cycle 159: design and model differ:
        axil_rdata expected 0054585201 actual 0054585209

In the case ``refetch_credits`` every run now stops at the constructor's
check ("the bench's fetcher holds 7 refetches, not REFETCH_CREDITS = 8").
A probe build of the case with that check taken out of the model (outside
make, not kept) failed six of the ten runs at the pins (core_reset, invalidate, backpressure, random with seeds 1 to 3), on
``refetchN_valid`` low where the model gives a refetch.

The nine offset cases gave the same runs as at commit bb91141. The target's
bad input ``comment_only`` was not changed.

4 Checks with the new model
===========================

The benches of every revision pass every run with the new model, and the
other case targets that use it give their earlier results. They are listed
in the following table (main build, commit 30b83c8).

=================================== ===================================================
Target                              Result
=================================== ===================================================
``make bench-top``                  ten of ten runs
``make bench-top-eco``              eleven of eleven
``make bench-top-metal``            eleven of eleven
``make bench-top-eco-metal``        twelve of twelve
``make bench-top-b``                eleven of eleven
``make bench-top``, grade ``g11``   ten of ten
``make bench-slice``                nine of nine
``make bench-slice-eco``            ten of ten
``make bench-slice-b``              nine of nine
``make bench-top-selftest``         six of six deliberate faults caught
``make bench-top-metal-cases``      six of six cases caught, on the same runs as
                                    before; ``id_unchanged`` now fails first on
                                    the comparison with the model, not on the
                                    testbench's own ``ID`` check
``make bench-b-gate-cases``         eight cases caught, three clean cases pass
=================================== ===================================================

5 Not done
==========

``GUARD_LIMIT`` = 4 is caught by one run only, and was not given a test of
its own. The smoke testbenches of ``tests/slice_smoke`` and
``tests/top_smoke``, which no make target or CI step runs, still take their
expected values from the package. No layout or sign-off record was
changed.
