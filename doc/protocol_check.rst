===================================
Blencathra-TXR Protocol Check
===================================

1 Design
========

The replay protocol is checked with two Murphi models and the Rumur model
checker. The message model follows every message between the fetcher, the
translation agent, the CSR block and the engine, one atomic step per message.
The pipeline model follows one slice and the return path of the top register
by register, one rule per ``core_clk`` cycle. Both are scaled down to the
smallest size at which requests still collide.

``make model`` generates, compiles and runs every configuration of both
models, including the configurations that are expected to fail, and writes
everything to ``build/model_check/``. A run passes when Rumur reports no
error and the model was expected to pass, or when the error named in
``mk/model.mk`` is the one reported. The target fails when any run ends
otherwise, when a run exceeds 300 s, when a model does not compile, or when
``rumur`` (Debian package ``rumur``) is missing. Every verifier runs on four
threads and the runs go one after another.

The models are listed in the following table.

============== =============================== ===========================================
Model          File                            Level
============== =============================== ===========================================
message        ``model/murphi/txr_messages.m`` fetcher, translation agent, CSR release and
                                               engine, one rule per message or engine step
pipeline       ``model/murphi/txr_pipeline.m`` slice and top return path, one rule per
                                               clock cycle
============== =============================== ===========================================

1.1 Message model
-----------------

The fetcher fetches the descriptors of each queue in order. A descriptor that
misses translation is sent as a miss entry with ``wait`` = 1 and a tag, and a
descriptor that translates while earlier ones of its queue are outstanding is
sent with ``wait`` = 0 for order only. Each refetch is checked against the
fetcher's own record of what it logged, the channel credit is returned, and
the descriptor is read again. The new translation may hit, and the descriptor
is then transmitted, or miss again, and the fetcher then applies sender rule 4
(Blencathra-TXR Specification, section 7).

The translation agent sends a completion only for a tag that an accepted miss
carries (sender rule 2), may lose a completion instead, and sends
invalidations at any time. The CSR block may release any queue at any time.

The engine holds the miss path up to the log stage as one FIFO, the queue
state and rings, a read slot between pick and filter, and the output path
from the output FIFO to the merger buffer as one FIFO. A completion or an
invalidation acts on every place at once, which stands for the spine moving
misses, completions and invalidations in step and for the compares at every
buffer (Blencathra-TXR Specification, sections 4.2 and 4.8). The ring tokens
carry their epoch and the filter compares it, the guard counts and saturates
as in section 4.5, and a marked entry saturates the guard when it is logged.

Each message is one rule that is enabled in every state in which it can be
sent. A receiver that gets a message its state does not expect stops the run
with an error, for example a refetch of a queue with nothing outstanding, a
refetch that is not the oldest logged token of its queue, or a credit that
finds the channel counter full.

1.2 Pipeline model
------------------

The pipeline model holds the registers of sections 4.4 to 4.10 of the
Blencathra-TXR Specification. One rule stands for one clock cycle. It
computes the next value of every register from the current values and the
inputs of the cycle, which are free: a log entry, a fill tag, an
invalidation and a credit return. The base revision is modelled, so the
grant hold is never set.

The model is checked in two halves that meet at the slice output register,
because the joined model does not finish within the time limit. The slice
half holds the log pins and log credits, the log FIFO, the queue state (count,
head, tail, waiting, wait tag, epoch, guard, ready and round-robin mask), the
ring memory, the pick, the grant register, head select and macro read, the
read register, the epoch filter, the output FIFO with its bypass and room
flag, the output register and the slice credit counter. The top half holds
the return register, the merger buffer with its four history registers and
its pop compare, the channel credit counter, the credit port register, the
refetch output register and the credit return path to the slice.

The join rests on the statement in section 4.8 that a token in the slice
output register in cycle t has been compared in the slice with every
invalidation that ``inv_q`` held up to cycle t−4. The slice half checks that
statement. The top half assumes it, so its free slice output carries any
``retranslate`` value, and a chosen token there is marked with the
invalidations of the three cycles before it entered the output register.

The slice half runs in two configurations. Invalidations change only epochs,
guards, marked bits and ``retranslate`` bits, and none of these steers a
token, so ownership, order, overflow and deadlock are checked without
invalidations, with two queues and a chosen pair of tokens. The invalidation
rule and the guard are checked with invalidations, one queue and one chosen
token.

2 Sizes
=======

The sizes of the models against the specification are listed in the
following table.

==================== ============== ================== ===================
Quantity             Specification  Message model      Pipeline model
==================== ============== ================== ===================
queues per slice     128            2                  2, or 1 with
                                                       invalidations
tags                 4,096          2                  1
``RING_SLOTS``       8              2                  2
``LOG_CREDITS``      6              2 (miss path)      2
``OUT_DEPTH``        4              2 (output path)    2
``OUT_CREDITS``      7              none               2
``REFETCH_CREDITS``  8              2                  2
epoch                3 bits         3 bits             3 bits
``GUARD_LIMIT``      5              5                  5
``HISTORY``          4              none               4
outstanding tokens   8              2                  not bounded
of a queue
==================== ============== ================== ===================

In the message model invalidations name queue 0 only. They change nothing of
another queue, so queue 1 stands for every queue that they leave alone, and
what holds for queue 0 holds for any queue. The slice half of the pipeline
model has one queue when it has invalidations, and the top half lets them
name either queue.

The message model lets at most two invalidations of a queue reach a token
between its head select and its filter. The read pipeline takes three cycles,
and an invalidation that reaches the slice in the filter cycle meets the
filter's own compare, which in the message model is the output path compare.
The pipeline model has the exact timing and checks this bound.

3 Properties
============

The properties are listed in the following table. A liveness property holds
when a state with the property can be reached from every reachable state.

=================== ========= ====================================================
Property            Model     Check (message printed by Rumur)
=================== ========= ====================================================
ownership           message   ``every descriptor in exactly one place``
                              (fetcher, miss path, ring, read slot, output path,
                              channel)
ownership           pipeline  ``each chosen token in exactly one place``
data                message   ``refetch data differs from the logged entry``
                              (queue, index and tag)
data                pipeline  ``token left with the number of another queue``
order               message   ``refetch out of log order`` (engine) and
                              ``descriptor transmitted out of order`` (fetcher)
order               pipeline  ``tokens of a queue left out of log order``
invalidation rule   message   ``token left after an invalidation without
                              retranslate``
invalidation rule,  pipeline  ``token left the slice without retranslate`` and
K = 1, and guard              ``token left on the refetch pins without
                              retranslate``
no overflow         pipeline  ``log FIFO overflow``, ``output FIFO overflow``,
                              ``merger buffer overflow``, ``slice credit counter
                              above OUT_CREDITS``, ``channel credit counter above
                              REFETCH_CREDITS``, and the ring stall by ownership
credits             message   ``credits conserved`` and ``credit returned with
                              the counter full``
no deadlock         message   ``every descriptor transmitted`` (liveness)
no deadlock         pipeline  ``every chosen token leaves`` (liveness)
=================== ========= ====================================================

In the pipeline model a token is chosen when it is logged, and every later
choice is free, so a check on the chosen token holds for every token. Order is
checked on a chosen pair, the second being the next token of the same queue.
A token logged before an invalidation is the ghost of section 4.8. In the
top half it is marked by ``inv_q`` and must leave the refetch pins with
``retranslate`` set from the next cycle on. In the slice half it is marked by
the slice invalidation register and must leave the slice with
``retranslate`` set.

Each model also names scenarios that a passing run must reach. Rumur reports
a scenario that no state reaches as an error. The scenarios are listed in the
following table.

======== ==================================================================
Model    Scenario
======== ==================================================================
message  invalidation meets a token held for want of credits
message  marked entry logged to an empty ring
message  last token forced
message  re-missed descriptor held behind outstanding tokens
pipeline entry waits at the log FIFO head for a full ring
pipeline chosen token reaches the filter two invalidations past its guard
pipeline invalidation meets the chosen token in the filter stage
pipeline invalidation meets a chosen token held in the merger without credits
pipeline only the oldest history register names the chosen token
======== ==================================================================

4 Results
=========

The runs were made with Rumur v2025.02.02-1 on four threads, with the
verifiers compiled by ``cc -O2 -mcx16``. The passing runs are listed in the
following table. The times are those that Rumur reports and include the
liveness proof.

=============================== ==================================== ========= ========
Run                             Settings                             States    Time (s)
=============================== ==================================== ========= ========
``messages``                    as in the file                       2,117,053 63
``messages_no_loss_no_release`` no lost completion, no release       1,484,389 39
``messages_ring_of_one``        ring of one, two tokens outstanding  1,064,457 31
``pipeline_slice``              slice half, no invalidations         1,105,591 120
``pipeline_slice_invalidation`` slice half, invalidations, one queue 1,137,586 44
``pipeline_guard_6``            as above, ``GUARD_LIMIT`` = 6        1,374,836 50
``pipeline_top``                top half, invalidations              151,509   8
=============================== ==================================== ========= ========

The message model with neither lost completions nor releases shows that every
token leaves once its tag completes. The ring of one breaks sender rule 1 by
one token, so an entry waits at the head of the miss path until its ring has
room, and no token is lost. All of ``make model`` takes about 11 minutes.

The runs that are expected to fail are listed in the following table. Each
ended with the error in the last column. Their state counts change from run
to run, because the threads race to the first error.

================================ =============================== ==========================================
Run                              Change                          Error
================================ =============================== ==========================================
``messages_no_rule_4``           fetcher without sender rule 4   descriptor transmitted out of order
``messages_no_release``          no CSR release                  ``every descriptor transmitted`` violated
``messages_mark_ignored``        marked entry leaves the guard   token left after an invalidation without
                                 alone                           retranslate
``messages_forced_at_filter``    guard read at the filter        token left after an invalidation without
                                 instead of the pick             retranslate
``messages_no_overflow_stall``   ring of one, log to a full      ``every descriptor in exactly one place``
                                 ring overwrites                 failed
``messages_tag_from_queue``      token tag taken from the wait   refetch data differs from the logged
                                 tag                             entry
``pipeline_no_log_stall``        log to a full ring overwrites   ``each chosen token in exactly one
                                                                 place`` failed
``pipeline_late_read``           ring read at the end of the     ``each chosen token in exactly one
                                 macro read cycle                place`` failed
``pipeline_bypass_always``       filter token bypasses a         tokens of a queue left out of log order
                                 nonempty FIFO
``pipeline_queue_from_grant``    out entry takes the queue of    token left with the number of another
                                 the grant register              queue
``pipeline_room_without_read``   room flag leaves out the read   output FIFO overflow
                                 register
``pipeline_guard_7``             ``GUARD_LIMIT`` = 7             token left the slice without retranslate
``pipeline_no_filter_compare``   no invalidation compare in the  token left the slice without retranslate
                                 filter stage
``pipeline_history_3``           three history registers         token left on the refetch pins without
                                                                 retranslate
``pipeline_buffer_1``            merger buffer of one entry      merger buffer overflow
================================ =============================== ==========================================

5 Counterexamples
=================

5.1 Guard limit
---------------

``GUARD_LIMIT`` = 6 passes and 7 fails. The counterexample for 7 is listed in
the following table, with the pick in cycle n = 8. Invalidations are counted
in the slice invalidation register.

======== ==================================================================
Cycle    Event
======== ==================================================================
1        chosen token on the log pins, its ring empty
2        token logged, queue waiting
3 to 8   invalidation of the queue in every cycle, guard 1 to 6
7        fill, queue ready from cycle 8
8        pick of the only token, count 0
9        head select reads guard 6, below the limit, so not forced, and an
         invalidation arrives
10       read register, and the eighth invalidation brings the epoch back to
         the token's value
11       filter with no invalidation, epoch equal, ``retranslate`` = 0
12       token in the output register, eight invalidations behind
======== ==================================================================

Only the invalidations of cycles n+1 and n+2 move the epoch that the filter
reads. One in cycle n+3 is caught by the filter's own compare, which
``pipeline_no_filter_compare`` shows to be needed. A guard below the limit is
at most ``GUARD_LIMIT`` − 1, so a token is at most ``GUARD_LIMIT`` + 1
invalidations behind in epoch at the filter, and the epoch aliases only from
``GUARD_LIMIT`` = 7. The derivation in section 4.8 counts the invalidation of
cycle n+3 among the three that move the epoch, so the value 5 keeps one
invalidation in hand.

5.2 Other counterexamples
-------------------------

The traces of the other failing runs are summarized in the following table.

================================ ====================================================================
Run                              Trace
================================ ====================================================================
``messages_no_rule_4``           Two descriptors of a queue are logged on one tag and picked. The
                                 first is refetched and misses again. Logged at once it lands behind
                                 the second, which is refetched, translates and is transmitted first.
``messages_no_release``          A miss for an empty queue is accepted and its completion is lost.
                                 The queue waits for good, so its descriptors are never transmitted.
``messages_mark_ignored``        A miss waits in the miss path while its queue is invalidated. It is
                                 logged with the new epoch, and nothing else records the
                                 invalidation.
``messages_forced_at_filter``    A marked entry is logged to an empty ring and saturates the guard.
                                 The pick of this last token clears the guard before the filter
                                 reads it.
``messages_no_overflow_stall``   A ring of one holds a waiting token, and the next entry of the queue
                                 overwrites it.
``messages_tag_from_queue``      An order-only entry (``wait`` = 0) is logged behind a waiting token
                                 and its refetch carries the wait tag.
``pipeline_no_log_stall``        Both slots of a queue are full, the chosen token being the oldest,
                                 and a third entry of the queue overwrites it.
``pipeline_late_read``           The ring is full when its head is picked, so the count falls and an
                                 entry of the queue is logged in the head select cycle into the slot
                                 being read. Read one cycle late, the slot already holds the new
                                 token.
``pipeline_bypass_always``       The chosen token waits at the output FIFO head for a slice credit
                                 while the next token of its queue is in the filter stage. When the
                                 credit comes the second token bypasses the first.
``pipeline_queue_from_grant``    The chosen token of queue 0 is filtered while the grant register
                                 holds queue 1.
``pipeline_room_without_read``   With credits withheld the room flag stays high while a token is in
                                 the read register, so the read pipeline holds more tokens than the
                                 output FIFO has room for, and one reaches a full FIFO.
``pipeline_no_filter_compare``   An invalidation reaches the slice in the filter cycle of the chosen
                                 token, which is loaded into the output register before the epoch
                                 changes.
``pipeline_history_3``           ``inv_q`` names queue 0 three cycles before the chosen token is in
                                 the slice output register. Only the fourth history register holds
                                 that invalidation when the token is written into the merger buffer.
``pipeline_buffer_1``            Two slice credits put two tokens in flight to a merger buffer of
                                 one entry while the channel has no credit.
================================ ====================================================================

An earlier form of the fetcher process relogged held descriptors in the
order in which they were held, and a fresh descriptor held before an older
one came back from a refetch was logged ahead of it. Sender rule 4 asks for
the original order, so the process keeps its held descriptors sorted, and a
bench model of the fetcher must do the same.

5.3 Bench tests
---------------

Each counterexample, and the merger scenario that every passing run reaches,
is a directed bench test. Every scenario is already driven by a run of the
testbenches, so no run was added. The tests are listed in the following table
with the runs that reach them, named by bench and ``test`` plusarg (a random
run stands for its three seeds).

================================= =============================== ======================================== ============================== ======================
Test                              From                            Stimulus                                 Check                          Covered by
================================= =============================== ======================================== ============================== ======================
``top_remiss_order``              ``messages_no_rule_4``          a refetched descriptor misses again      the bench fetcher holds and    ``top:invalidate``
                                                                  while a younger one of its queue is in   relogs in descriptor order,    ``top:random``
                                                                  the ring                                 and descriptors are
                                                                                                           transmitted in order
``top_lost_completion_release``   ``messages_no_release``         a completion dropped for a waiting       every token leaves             ``top:overflow``
                                                                  queue, then a write to ``RELEASE``
``top_marked_entry_empty_ring``   ``messages_mark_ignored``       a miss held at the port or log FIFO of   ``retranslate`` = 1            ``top:overflow``
                                                                  an empty queue meets one, and then                                      ``top:invalidate``
                                                                  eight, invalidations of its queue
``top_last_token_forced``         ``messages_forced_at_filter``   one token in a ring, eight               ``retranslate`` = 1            ``top:invalidate``
                                                                  invalidations, then the pick of that                                    ``top:overflow``
                                                                  last token
``top_ninth_miss``                ``messages_no_overflow_stall``  a ninth miss to a queue that holds eight ``STATUS.overflow`` set, the   ``top:overflow``
                                  and ``pipeline_no_log_stall``   tokens                                   miss logged after the first
                                                                                                           pick, no token lost
``top_order_only_tag``            ``messages_tag_from_queue``     a waiting token followed by an           each refetch carries its own   ``top:random``
                                                                  order-only entry with another tag        tag                            ``top:backpressure``
                                                                                                                                          ``top:invalidate``
``slice_full_ring_read_write``    ``pipeline_late_read``          full ring, pick of the head, and a log   the refetch is the old token   ``slice:pick``
                                                                  to the same queue in the head select                                    ``slice:epoch``
                                                                  cycle                                                                   ``slice:release``
``slice_bypass_order``            ``pipeline_bypass_always``      output FIFO head held for a slice credit the FIFO head leaves first     ``slice:backpressure``
                                                                  while the next token of its queue is in                                 ``slice:random``
                                                                  the filter stage
``slice_queue_number``            ``pipeline_queue_from_grant``   a token filtered while the grant         the out entry names the queue  every slice run
                                                                  register holds another queue             of the token
``slice_room_flag``               ``pipeline_room_without_read``  output credits withheld with tokens in   the output FIFO never holds    ``slice:backpressure``
                                                                  the read pipeline                        more than ``OUT_DEPTH`` tokens ``slice:epoch``
                                                                                                                                          ``slice:random``
``slice_guard_alias``             ``pipeline_guard_7``            one token, k invalidations before its    ``retranslate`` = 1            ``slice:epoch``
                                                                  pick for k = 4 to 8, one in each of the
                                                                  head select and read cycles, none in the
                                                                  filter cycle
``slice_inv_filter_cycle``        ``pipeline_no_filter_compare``  an invalidation that reaches the slice   ``retranslate`` = 1            ``slice:epoch``
                                                                  in the filter cycle of a token of its                                   ``slice:random``
                                                                  queue
``top_history_oldest``            ``pipeline_history_3``          ``inv_q`` names a queue three cycles     ``retranslate`` = 1            ``top:invalidate``
                                                                  before a token of it is in the slice
                                                                  output register, for the nearest and the
                                                                  farthest slice
``top_merger_credit_bound``       ``pipeline_buffer_1``           channel credits withheld while one slice no token lost                  ``top:backpressure``
                                                                  sends ``OUT_CREDITS`` tokens
``top_merger_inv_no_credit``      scenario of ``pipeline_top``    a token held in the merger buffer        ``retranslate`` = 1            ``top:invalidate``
                                  and ``messages``                without channel credits, and an
                                                                  invalidation of its queue
================================= =============================== ======================================== ============================== ======================

Each entry was confirmed on the run, not from the stimulus alone. Where the
run can count the scenario, it prints the count on a line that begins with
``scenario:``. For every test other than ``top_remiss_order`` the fault of
the counterexample was also put into a copy of ``model/txr_model_pkg.sv``,
and the run then fails against the design on the pins or on a check of the
model. A bench fault stands for the fetcher of ``messages_no_rule_4``,
because that counterexample lies in the sender and not in the engine. The
results are listed in the following table.

=============================== ================== ==============================================================
Test                            Method             Result
=============================== ================== ==============================================================
``top_remiss_order``            count, bench fault The run prints 4 (``top:invalidate``) and 12 to 21
                                                   (``top:random``) descriptors missed again with younger tokens
                                                   of their queue outstanding. With ``+selftest=rule4`` the bench
                                                   fetcher relogs at once, and ``top:invalidate`` fails with
                                                   ``sender rule 4`` on the queue of its remiss case.
``top_lost_completion_release`` model fault        A release that leaves ``waiting`` set fails ``top:overflow``
                                                   when the queue of the lost completion is refetched, and the
                                                   random runs.
``top_marked_entry_empty_ring`` model fault        A marked entry that leaves the guard alone fails
                                                   ``top:overflow`` on the entry invalidated once in the miss
                                                   port, and ``top:invalidate`` on the entries held through eight
                                                   invalidations.
``top_last_token_forced``       model fault        A guard read at the filter instead of the head select fails
                                                   ``top:invalidate`` on the one token after eight invalidations,
                                                   and ``top:overflow``.
``top_ninth_miss``              model fault        A log to a full ring that overwrites fails ``top:overflow`` at
                                                   the ninth miss (``miss_ready``), and ``top:invalidate`` and
                                                   the random runs.
``top_order_only_tag``          count, model fault The runs print 33 (``top:backpressure``), 1
                                                   (``top:invalidate``) and 30 to 43 (``top:random``) order-only
                                                   entries logged behind a waiting token of another tag. A token
                                                   tag taken from the wait tag of a nonempty queue fails each of
                                                   these runs.
``slice_full_ring_read_write``  model fault        A ring read after the log write of the head select cycle fails
                                                   ``slice:pick``, ``slice:epoch`` and ``slice:release`` on
                                                   ``out_data``.
``slice_bypass_order``          model fault        A filtered token that always bypasses the output FIFO fails
                                                   ``slice:backpressure`` and the random runs.
``slice_queue_number``          model fault        An out entry that takes the queue of the grant register fails
                                                   every slice run within 60 cycles.
``slice_room_flag``             model fault        A room flag that leaves out the read register puts five tokens
                                                   in the output FIFO of the model in ``slice:backpressure``,
                                                   ``slice:epoch`` and the random runs.
``slice_guard_alias``           count, model fault ``slice:epoch`` prints 12, 15, 15, 12 and 9 such tokens for
                                                   k = 4 to 8. With ``GUARD_LIMIT`` = 7 in the model, and its
                                                   ``inspect_state`` limited to 5 so that only the marking
                                                   differs, ``slice:epoch`` fails on a token that the model lets
                                                   leave without ``retranslate``.
``slice_inv_filter_cycle``      model fault        A filter without its invalidation compare fails
                                                   ``slice:epoch`` and the random runs on the ``retranslate``
                                                   bit.
``top_history_oldest``          model fault        A merger write that leaves out the oldest history register
                                                   fails ``top:invalidate`` on the token invalidated five cycles
                                                   after its completion, in each of the eight slices.
``top_merger_credit_bound``     count, model fault ``top:backpressure`` prints a merger buffer peak of 7 tokens
                                                   (``OUT_CREDITS``) with the channel credits withheld. A buffer
                                                   of one entry overflows in that run and in eight of the ten
                                                   top runs.
``top_merger_inv_no_credit``    model fault        A merger buffer without its invalidation compare fails
                                                   ``top:invalidate`` on both queues of the merger wait case, and
                                                   ``top:backpressure``.
=============================== ================== ==============================================================


6 What the models leave out
===========================

The models leave out the following.

* The ECO revision. The grant hold is never set, so the read register keeps
  only the selected half of the ring word, and a held grant is not checked.
* Reset, the clock divider, the CSR block timing and the AXI4-Lite port.
  A release acts on the queue state at once in the message model and is not
  an input of the pipeline model.
* Unmapped queues and the unmapped counter.
* The miss port and the spine stages of the miss path, in the pipeline model.
  Its log input stands for the slice log pins, with the marked bit that the
  port compare gave as the entry left. An entry that waited in the port
  therefore arrives marked only by the invalidation of the cycle in which it
  left.
* The completion path in the pipeline model, whose fill register is a free
  input. Completion ordering and sender rule 2 are in the message model.
* More than one slice, and so the merger's round robin between slices and the
  second channel.
* The exact credit return latency in the slice half, where a credit may come
  back as early as the cycle after the token left.
* The counters, ``STATUS`` flags and ``INSPECT_STATE``.
* Descriptor indices and ``eop``, which no logic reads. The message model
  numbers descriptors from the oldest one not yet transmitted.
* The joined pipeline model, which is checked as the two halves of
  section 1.2.

7 Decisions not fixed by the specification
==========================================

The following choices are not fixed by the specification. The models make
them as listed.

* The macro reads the ring word at the edge that ends the head select cycle,
  as the register list of section 4.1 gives, and the macro output is a
  register in the following cycle. ``pipeline_late_read`` shows that a read
  one cycle later loses a token.
* An order-only entry carries no meaningful tag. A completion can never clear
  it, since its wait bit is already 0.
* Sender rule 4 holds a re-missed descriptor until every token that was
  outstanding for its queue has been refetched. Later descriptors are held
  too, whether they come back as refetches or are fetched fresh, and all are
  relogged in descriptor order. A relogged descriptor that misses again
  starts the hold anew.
* Software may release any queue at any time and more than once. A release
  that reaches an empty queue while the entry that will make it wait is still
  in the miss path has no effect, so the queue needs a second release.
* The fetcher returns a channel credit as it takes a refetch, and a credit
  return with the counter full is an error.
* An empty ring that has no read on its way restarts at slot 0 in the
  pipeline model. Nothing in the base revision depends on where a ring
  starts.
* Epochs are kept as the distance between each token's epoch and its queue's
  epoch, which is all that the filter compares. Where the epoch, the forced
  flag or the ``retranslate`` bit of a token can no longer matter, the model
  clears it.

8 Notes for the specification
=============================

The models found no fault in the specification. They suggest the following
additions.

* Section 4.8. The invalidation of cycle n+3 is caught by the filter's own
  compare and does not move the epoch that the filter reads, so a token is at
  most ``GUARD_LIMIT`` + 1 invalidations behind in epoch. The largest safe
  limit is 6. The section could state that 5 leaves one invalidation of
  margin, or give the count as two.
* Section 4.7. The table row for n+2 could say that the macro array is read
  at the edge that ends cycle n+1, and that a log in cycle n+1 may write the
  slot being read, which returns the old word.
* Section 7, rule 4. The rule could name the order of relogging as
  descriptor order, say that descriptors fetched during the hold are held
  too, and say what follows when a relogged descriptor misses again.
* Blencathra-TXR Interface, section 4. The ``RELEASE`` description could say
  that a release does nothing for an entry still on its way to the ring, so a
  queue that still waits after a release needs another.
