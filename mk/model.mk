# ============================================================================
# model.mk  Model checking of the replay protocol
# ============================================================================

MODEL_SOURCE  := model/murphi
MODEL_BUILD   := build/model_check
MODEL_TIMEOUT := 300
MODEL_CC      := cc -O2 -mcx16
RUMUR         := rumur
RUMUR_FLAGS   := --threads 4 --deadlock-detection stuck

MODEL_PASS    := No error found.

# ----------------------------------------------------------------------------
# Runs: model file, constant settings, expected result
# ----------------------------------------------------------------------------

# message model
MODEL_RUNS += messages
messages.model  := txr_messages
messages.set    :=
messages.expect := $(MODEL_PASS)

MODEL_RUNS += messages_no_loss_no_release
messages_no_loss_no_release.model  := txr_messages
messages_no_loss_no_release.set    := LOST_COMPLETIONS=false RELEASES=false
messages_no_loss_no_release.expect := $(MODEL_PASS)

MODEL_RUNS += messages_ring_of_one
messages_ring_of_one.model  := txr_messages
messages_ring_of_one.set    := SLOTS=1
messages_ring_of_one.expect := $(MODEL_PASS)

MODEL_RUNS += messages_no_rule_4
messages_no_rule_4.model  := txr_messages
messages_no_rule_4.set    := SENDER_RULE_4=false
messages_no_rule_4.expect := descriptor transmitted out of order

MODEL_RUNS += messages_no_release
messages_no_release.model  := txr_messages
messages_no_release.set    := RELEASES=false
messages_no_release.expect := "every descriptor transmitted" violated

MODEL_RUNS += messages_mark_ignored
messages_mark_ignored.model  := txr_messages
messages_mark_ignored.set    := MARK_SATURATES=false
messages_mark_ignored.expect := token left after an invalidation without retranslate

MODEL_RUNS += messages_forced_at_filter
messages_forced_at_filter.model  := txr_messages
messages_forced_at_filter.set    := FORCED_AT_PICK=false
messages_forced_at_filter.expect := token left after an invalidation without retranslate

MODEL_RUNS += messages_no_overflow_stall
messages_no_overflow_stall.model  := txr_messages
messages_no_overflow_stall.set    := SLOTS=1 OVERFLOW_STALL=false
messages_no_overflow_stall.expect := "every descriptor in exactly one place" failed

MODEL_RUNS += messages_tag_from_queue
messages_tag_from_queue.model  := txr_messages
messages_tag_from_queue.set    := TAG_FROM_ENTRY=false
messages_tag_from_queue.expect := refetch data differs from the logged entry

# pipeline model, slice half without invalidations
MODEL_RUNS += pipeline_slice
pipeline_slice.model  := txr_pipeline
pipeline_slice.set    :=
pipeline_slice.expect := $(MODEL_PASS)

MODEL_RUNS += pipeline_no_log_stall
pipeline_no_log_stall.model  := txr_pipeline
pipeline_no_log_stall.set    := LOG_STALL=false
pipeline_no_log_stall.expect := "each chosen token in exactly one place" failed

MODEL_RUNS += pipeline_late_read
pipeline_late_read.model  := txr_pipeline
pipeline_late_read.set    := READ_AT_SELECT=false
pipeline_late_read.expect := "each chosen token in exactly one place" failed

MODEL_RUNS += pipeline_bypass_always
pipeline_bypass_always.model  := txr_pipeline
pipeline_bypass_always.set    := BYPASS_WHEN_EMPTY=false
pipeline_bypass_always.expect := tokens of a queue left out of log order

MODEL_RUNS += pipeline_queue_from_grant
pipeline_queue_from_grant.model  := txr_pipeline
pipeline_queue_from_grant.set    := QUEUE_FROM_READ=false
pipeline_queue_from_grant.expect := token left with the number of another queue

MODEL_RUNS += pipeline_room_without_read
pipeline_room_without_read.model  := txr_pipeline
pipeline_room_without_read.set    := ROOM_COUNTS_READ=false
pipeline_room_without_read.expect := output FIFO overflow

# pipeline model, slice half with invalidations
MODEL_SLICE_INVALIDATION := INVALIDATIONS=true PAIRS=false QUEUES=1 \
                            CHECK_DEADLOCK=false

MODEL_RUNS += pipeline_slice_invalidation
pipeline_slice_invalidation.model  := txr_pipeline
pipeline_slice_invalidation.set    := $(MODEL_SLICE_INVALIDATION)
pipeline_slice_invalidation.expect := $(MODEL_PASS)

MODEL_RUNS += pipeline_guard_6
pipeline_guard_6.model  := txr_pipeline
pipeline_guard_6.set    := $(MODEL_SLICE_INVALIDATION) GUARD_LIMIT=6
pipeline_guard_6.expect := $(MODEL_PASS)

MODEL_RUNS += pipeline_guard_7
pipeline_guard_7.model  := txr_pipeline
pipeline_guard_7.set    := $(MODEL_SLICE_INVALIDATION) GUARD_LIMIT=7
pipeline_guard_7.expect := token left the slice without retranslate

MODEL_RUNS += pipeline_no_filter_compare
pipeline_no_filter_compare.model  := txr_pipeline
pipeline_no_filter_compare.set    := $(MODEL_SLICE_INVALIDATION) FILTER_COMPARE=false
pipeline_no_filter_compare.expect := token left the slice without retranslate

# pipeline model, top half
MODEL_RUNS += pipeline_top
pipeline_top.model  := txr_pipeline
pipeline_top.set    := HALF=TOP INVALIDATIONS=true
pipeline_top.expect := $(MODEL_PASS)

MODEL_RUNS += pipeline_history_3
pipeline_history_3.model  := txr_pipeline
pipeline_history_3.set    := HALF=TOP INVALIDATIONS=true HISTORY=3
pipeline_history_3.expect := token left on the refetch pins without retranslate

MODEL_RUNS += pipeline_buffer_1
pipeline_buffer_1.model  := txr_pipeline
pipeline_buffer_1.set    := HALF=TOP INVALIDATIONS=true BUFFER_DEPTH=1
pipeline_buffer_1.expect := merger buffer overflow

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: model model-clean model-deps

# The model checker comes from the Debian archive.
model-deps:
	command -v $(RUMUR) >/dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }

# Runs go one at a time because each verifier takes four threads.
model: model-deps
	@mkdir -p $(MODEL_BUILD)
	@command -v $(RUMUR) >/dev/null \
	  || { echo "model: $(RUMUR) not found (Debian package rumur)"; exit 1; }
	@status=0; \
	for run in $(MODEL_RUNS); do \
	  $(MAKE) --no-print-directory $(MODEL_BUILD)/$$run.result || status=1; \
	done; \
	echo; \
	$(RUMUR) --version | head -1; \
	printf '%-30s %-8s %10s %8s\n' run result states seconds; \
	for run in $(MODEL_RUNS); do \
	  if [ -f $(MODEL_BUILD)/$$run.result ]; then \
	    cat $(MODEL_BUILD)/$$run.result; \
	  else \
	    printf '%-30s %-8s\n' $$run WRONG; \
	  fi; \
	done | tee $(MODEL_BUILD)/summary.txt; \
	exit $$status

# The result file is written only when the run ends as expected, so a wrong
# result, a compile error or a time-out leaves it missing.
$(MODEL_BUILD)/%.result: $(MODEL_SOURCE)/txr_messages.m \
                         $(MODEL_SOURCE)/txr_pipeline.m mk/model.mk
	@rm -f $@
	@cp $(MODEL_SOURCE)/$($*.model).m $(MODEL_BUILD)/$*.m
	@for setting in $($*.set); do \
	  name=$${setting%%=*}; value=$${setting#*=}; \
	  sed -i "s/^\(  $$name *: *\)[^;]*;/\1$$value;/" $(MODEL_BUILD)/$*.m; \
	  grep -q "^  $$name *: *$$value;" $(MODEL_BUILD)/$*.m \
	    || { echo "model: $*: no constant $$name"; exit 1; }; \
	done
	@echo "model: $* ($($*.model) $($*.set))"
	@$(RUMUR) $(RUMUR_FLAGS) --output $(MODEL_BUILD)/$*.c $(MODEL_BUILD)/$*.m \
	  > $(MODEL_BUILD)/$*.rumur.log 2>&1 \
	  || { cat $(MODEL_BUILD)/$*.rumur.log; exit 1; }
	@$(MODEL_CC) -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	@code=0; \
	timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1 \
	  || code=$$?; \
	if [ $$code = 124 ]; then \
	  echo "model: $*: timed out after $(MODEL_TIMEOUT) s"; exit 1; \
	fi; \
	if [ '$($*.expect)' = '$(MODEL_PASS)' ]; then \
	  result=pass; [ $$code = 0 ] || code=wrong; \
	else \
	  result=fail; [ $$code = 1 ] || code=wrong; \
	fi; \
	grep -qF '$($*.expect)' $(MODEL_BUILD)/$*.log || code=wrong; \
	if [ $$code = wrong ]; then \
	  echo "model: $*: expected '$($*.expect)', see $(MODEL_BUILD)/$*.log"; \
	  exit 1; \
	fi; \
	sed -n 's/^\t\([0-9]*\) states, [0-9]* rules fired in \([0-9]*\)s\.$$/\1 \2/p' \
	  $(MODEL_BUILD)/$*.log \
	  | { read states seconds; \
	      printf '%-30s %-8s %10s %8s\n' $* $$result $$states $$seconds; } > $@

model-clean:
	rm -rf $(MODEL_BUILD)
