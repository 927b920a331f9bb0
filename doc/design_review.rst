===================================
Blencathra-TXR Design Review
===================================

1 Method
========

The plan was reviewed by reading alone, against the requirements, in
independent passes on ordinary operation, on limits and mode changes, and on
budgets. Each pass worked concrete cases through the plan cycle by cycle and
recomputed its budgets, and reported only faults that it could show with a
failing case. A second reading of the plan later added the cases R-11 to R-14.
Nothing was run for either reading. The plan was fixed as the table says, and
the fix is in the Blencathra-TXR Specification. The cases R-15 to R-17
concern the spare cells and the metal revision of release 1.1, R-18 to
R-22 the 1.1 GHz grade of release 1.3, and R-23 to R-26 revision ``b`` of
release 1.4.

2 Findings
==========

The findings are listed in the following table, with the test or run that
covers each. Top testbench runs are named ``top:NAME`` and slice testbench runs
``slice:NAME``. The protocol models are described in Blencathra-TXR Protocol
Check.

===== ================================================= ======== ================================================ ===============================================
Item  Failing case                                      Severity Fix                                              Covered by
===== ================================================= ======== ================================================ ===============================================
R-1   Two slices of one row pick every cycle with a     high     A slice picks only while its output FIFO has     top:backpressure, slice:backpressure,
      ready queue of eight tokens. The channel drains            room for its read pipeline (registered room      pipeline model (no FIFO overflow)
      one per cycle, the merger backlog grows, and a             flag), and sends to its own merger buffer under
      stop from the merger arrives two spine cycles              a per-slice credit sized to the seven-cycle
      late.                                                      round trip (Specification 4.9).
R-2   The refetch register loaded at the edge that      high     The rule is "leaves after cycle a+K" with K = 1, top:invalidate, slice:epoch, pipeline model
      captures an invalidation can never be marked,              and a history of the last four ``inv_q`` values  (invalidation rule)
      and a token crossing the invalidation in the               covers the return spine (Specification 4.8).
      spine escapes every compare.
R-3   Queue A is full and a ninth miss stalls the       high     Sender rules 1 to 3, overflow stall with a       top:overflow, slice:pick, message model
      miss path. A miss for empty queue B waits at the           sticky flag, completion matching on accepted     (deadlock, release)
      port, its completion matches nothing, and B                entries not yet logged, and a CSR release
      waits for ever.                                            (Interface 3.1, 4).
R-4   (a) A queue's last token has aged eight           high     The guard counts invalidations since the queue   top:invalidate, slice:epoch, both models
      invalidations and its pick clears the guard                was empty and saturates at 5, the head select
      before the filter. (b) A held miss sees eight              copies it into a forced flag, the guard clears
      invalidations while the guard stays zero.                  one cycle after the count reaches zero, and a
                                                                 marked entry saturates it (Specification 4.5).
R-5   A core reset reloads eight credits while the      medium   The fetcher's refetch receiver shares            top:core_reset
      fetcher still owes eight, so sixteen are                   ``core_rst_n``, credits during reset are
      outstanding against eight entries.                         ignored, and an assertion bounds the counter.
R-6   With the divider held in a CSR reset, CSR         high     ``core_rst_n`` is the master reset, the divider  top:core_reset, top:csr_reset, four-state
      registers were never clocked in reset and could            runs two cycles into it, the CSR block stays in  reset check
      complete a handshake after restart.                        reset two ``csr_clk`` edges after restart, and
                                                                 AXI4-Lite ready and valid are low meanwhile
                                                                 (Specification 5).
R-7   A grant-hold input tied off in the base is        high     The base drives the hold from a kept register    base netlist holds the hold logic (synthesis
      removed by synthesis, so the ECO needs 150 to              with a zero enable register, and the hold        run record), slice:eco_hold (both revisions),
      300 cells in the densest cluster.                          masking, mask hold and held read are in the      slice:eco_meet and top:eco_meet (ECO revision,
                                                                 base netlist and its timing.                     passed in ``build/signoff/eco_function_slice``
                                                                                                                  and ``eco_function_top``)
R-8   The IR-drop split gave the slice five times what  medium   0.5% in a slice and 2.5% at the top, with the    sign-off ir at both levels (not yet run)
      it needs and the top too little.                           bump model fixed before the grid.
R-9   Below 128 queues per slice some queue codes       medium   An unmapped queue's miss is accepted, dropped    none needed at ``QUEUES`` = 128, where every
      address no state.                                          and counted, and other requests to it have no    code maps (top:random checks every code)
                                                                 effect (Interface 3.1).
R-10  The latency table missed the head-select cycle.   low      The table is rebuilt from the register list      top:latency (``cpl_latency_cycles``)
                                                                 (Specification 4.1): 12 cycles.
R-11  A token waits in its merger buffer without        high     Every merger buffer entry and slice output FIFO  top:invalidate, pipeline model
      channel credits while an invalidation of its               entry is compared with each invalidation while
      queue is accepted, and a fixed history no longer           it waits, and the history covers only the fixed
      covers it.                                                 link stages (Specification 4.8).
R-12  A refetched descriptor misses again and is        high     Sender rule 4: the fetcher holds it and later    message model (order fails without the rule),
      logged behind younger descriptors of its queue,            descriptors of the queue until the ring drains   bench assertion on the fetcher's stimulus
      which breaks order although every compare passes.          (Specification 7).
R-13  Seven invalidations leave the guard below eight,  medium   The guard limit is derived from the              slice:epoch, pipeline model (limit 6 passes,
      an eighth between pick and filter wraps the                invalidations that can reach the queue between   limit 7 fails)
      epoch, and the token leaves unmarked.                      head select and filter: at most 6 is safe, and
                                                                 5 is used (Specification 4.8).
R-14  The ECO's hold condition needs the granted        high     A per-queue pairable bit is selected by the      slice:eco_hold (both revisions), pick loop
      queue's head, selected one cycle after the                 arbiter in parallel with the grant and           record, slice:eco_meet and top:eco_meet (ECO
      grant, so it arrives a cycle late or lengthens             registered as the hold source, with that path    revision, passed in
      the frozen loop.                                           timed in the base (Specification 4.6).           ``build/signoff/eco_function_slice`` and
                                                                                                                  ``eco_function_top``)
R-15  A spare flop on the nearest clock leaf            high     Each spare flop is a sink of an ungated leaf of  floorplan check on the placed base of both
      can take the wrong or a gated clock. The                   its region's clock, ``csr_clk`` in the CSR       levels, and ``check-floorplan-fail`` on a spare
      STATUS[2] flop at the spine centre could sit on a          island and free-running ``core_clk`` elsewhere,  flop moved behind a functional gate
      ``csr_clk`` leaf, where it misses one-cycle                listed per unit in the spare table               (``tests/cases/spare_gated_clock.tcl``)
      ``core_clk`` pulses and the core reset, or behind          (Specification 14.2, 14.4).
      a functional clock gate, where it is clocked only
      while that bank is enabled. Moving its clock pin
      later breaks the frozen clock tree.
R-16  A surplus credit arrives in the cycle of          medium   Every credit that finds its counter at           directed tests of a surplus credit in the cycle
      a refetch with the counter at 8, and the counter           ``REFETCH_CREDITS`` is dropped and sets          of a refetch on each channel (metal revision's
      stays at 8 (8 − 1 + 1). The fetcher has 7 free             STATUS[2], whatever the pop, and the new logic   benches, tests ``metal_*``)
      entries against a count of 8, and nothing is               reads registers only (Specification 15.1).
      flagged.
R-17  STATUS[2] cannot protect the fetcher's            medium   STATUS[2] is specified to record a credit that   both outcomes as directed cases in the metal
      buffer. While refetches are outstanding a surplus          found its counter full, not as overrun           revision's test patches
      credit looks like a due one and is counted. It             protection, and the fetcher must detect its own
      flags only when the channel next goes idle, or             overflow (Specification 15.3, Interface 8.1).
      never if the fetcher drops a refetch.
R-18  The grade's ring macros were counted at the       high     The grade's slice limits count 2.75 mW for each  drop check of txr_slice_g11 and the summed drop
      1.0 GHz power of 2.5 mW. At 1.1 GHz a macro that           ring macro, and the grid is checked again at     of the grade, with the macro power named
      reads and writes every cycle draws about 2.75 mW,          the grade (Specification 16.1).                  (runs/grade_g11.rst, section 5)
      so the slice's drop check counts about 10% too
      little current in the macro rows.
R-19  Useful skew cannot recover the pick loop: skew    high     No skew on the loop or on a port register. The   loop arrivals and worst paths of each grade
      that helps ready[i] to ready[j] costs j to i the           loop's levers are its tree, sizing and VT        layout (runs/grade_g11.rst, section 3)
      same, and skew on a port register fights its port          swap; useful skew is allowed only where the
      budget.                                                    next stage has slack (Specification 16.2).
R-20  The top's forecast ranked paths by their 1.0 GHz  medium   Each class's loss at the grade is given, and     worst path of each class of the top at the
      slack, but classes lose different amounts: 46 ps           the top starts at no worse than about +43 ps.    grade (runs/grade_g11.rst, section 4)
      on outputs, 50 to 55 on inputs, 91 from register
      to register and 100 on AXI4-Lite.
R-21  The grade's base release was not defined.         low      The grade is the design of Specification 14      floorplan check of the grade's placed slice and
                                                                 with the top's hold repaired in both modes       top (own checks of the grade, run release-1.3)
                                                                 and a 10 ps hold margin (release 1.2).
R-22  Budgets rounded down give the inside 0.1 ps       low      Every grade budget is rounded up, to 410 and     none: the locked limits and the constraints
      more than the share (409.05 and 818.1 ps).                 819 ps (Specification 16.1).                     hold the rounded-up figures
R-23  The macro clock gate costs the enable paths 60    high     The gate's clock pin is balanced with the        enable, read data and pin hold slacks of the
      to 85 ps at SS, and its enable setup exceeds the           registers and the macro pins are clocked later   trial placement and the final slice, flat
      macro's. With the macro pins balanced, the write           (about 78 ps at SS). The enables keep +77 ps or  timing and the slice view's minimum period
      enables keep only about +20 to +40 ps and the              more, the read data path more than +350 ps, and  (runs/revision_b.rst, section 3.1)
      slice view's minimum period can pass 1.0 ns.               the repair pads the write pins' hold
                                                                 (Specification 17.2).
R-24  The slice's tree scripts build a bank buffer      high     Revision b's own tree hooks find the macro pins  bank clock arrival and slew against the
      only for macro pins on ungated nets, so a gated            behind a clock gate by query and give each gate  register mean, and the 1.0 GHz slice's files
      macro pin would be driven by the gate alone                a bank buffer. The released hooks stay as they   byte-identical in the release run
      (330 to 400 ps of slew, banks about 170 ps late).          are.                                             (runs/revision_b.rst, section 3.2;
                                                                                                                  runs/release_1_4.rst)
R-25  The power breakdown charged the 2.5 mW sign-off   medium   The breakdown names the allowance, the rule to   power of both levels by part
      allowance to the macros' data pins, and the slice          rework the idle write data is dropped, and the   (runs/revision_b.rst, section 4;
      target times eight exceeded the top's.                     top's target is eight slices at 27.0 mW and its  runs/release_1_4.rst)
                                                                 own 5.2 mW (222 mW).
R-26  Revision b with the held grant always on would    high     Revision b takes the metal revision's function   the ECO script on revision b's routed slice:
      ship a function that still awaits the fetcher              without the held grant and keeps its provision   one inverter added, none moved, +44.8 ps setup
      team's approval.                                           (Specification 17.1).                            (runs/revision_b.rst, section 8)
===== ================================================= ======== ================================================ ===============================================
