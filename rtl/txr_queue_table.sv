// ============================================================================
// txr_queue_table.sv  Queue state, log stage and fill matcher
// ============================================================================

module txr_queue_table
  import txr_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,

  // Log FIFO head
  input  logic                               head_valid,
  input  logic [QUEUE_BITS-1:0]              head_queue,
  input  logic [TAG_BITS-1:0]                head_tag,
  input  logic [INDEX_BITS-1:0]              head_index,
  input  logic                               head_eop,
  input  logic                               head_wait,
  input  logic                               head_marked,
  output logic                               head_logged,

  // Slice input registers
  input  logic                               fill_valid,
  input  logic [TAG_BITS-1:0]                fill_tag,
  input  logic                               inv_valid,
  input  logic [QUEUE_BITS-1:0]              inv_queue,
  input  logic                               release_valid,
  input  logic [QUEUE_BITS-1:0]              release_queue,

  // Pick
  input  logic [QUEUES-1:0]                  grant,
  input  logic [QUEUES-1:0]                  grant_q,
  output logic [QUEUES-1:0]                  ready_granted,
  output logic [QUEUES-1:0]                  ready_idle,
  output logic [QUEUES-1:0]                  pairable,

  // Read pipeline
  output logic [QUEUES-1:0][SLOT_BITS-1:0]   head_slot,
  output logic [QUEUES-1:0]                  guard_full,
  output logic [QUEUES-1:0][EPOCH_BITS-1:0]  epoch,

  // Ring write port
  output logic [BANKS-1:0]                   ring_write_enable,
  output logic [QUEUE_BITS-1:0]              ring_write_address,
  output logic [2*TOKEN_BITS-1:0]            ring_write_data,
  output logic [2*TOKEN_BITS-1:0]            ring_write_mask,

  // Status
  input  logic [QUEUE_BITS-1:0]              inspect_queue,
  output logic [INSPECT_BITS-1:0]            inspect_state,
  output logic                               overflow
);

  // ==========================================================================
  // State
  // ==========================================================================
  logic [COUNT_BITS-1:0]  count_q    [QUEUES];
  logic [QUEUES-1:0]      waiting_q;
  logic [TAG_BITS-1:0]    wait_tag_q [QUEUES];
  logic [EPOCH_BITS-1:0]  epoch_q    [QUEUES];
  logic [GUARD_BITS-1:0]  guard_q    [QUEUES];
  logic [SLOT_BITS-1:0]   head_q     [QUEUES];
  logic [SLOT_BITS-1:0]   tail_q     [QUEUES];

  // ==========================================================================
  // Log stage
  // ==========================================================================
  logic                   head_full;
  logic [SLOT_BITS-1:0]   head_tail;
  logic [EPOCH_BITS-1:0]  head_epoch;
  logic                   log_go;
  logic [TOKEN_BITS-1:0]  token;

  // The count never exceeds RING_SLOTS, so its top bit alone marks a full ring.
  assign head_full   = count_q[head_queue][COUNT_BITS-1];
  assign head_tail   = tail_q[head_queue];
  assign head_epoch  = epoch_q[head_queue];
  assign log_go      = head_valid & ~head_full;
  assign head_logged = log_go;

  assign token = {head_index, head_tag, head_epoch, head_eop};

  assign ring_write_address = head_queue;
  assign ring_write_data    = {token, token};
  assign ring_write_mask    = head_tail[0] ? {{TOKEN_BITS{1'b1}}, {TOKEN_BITS{1'b0}}}
                                           : {{TOKEN_BITS{1'b0}}, {TOKEN_BITS{1'b1}}};

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      ring_write_enable[bank] = log_go & (head_tail[SLOT_BITS-1:1] == BANK_BITS'(bank));
    end
  end

  // ==========================================================================
  // Per-queue events
  // ==========================================================================
  logic [QUEUES-1:0] write;
  logic [QUEUES-1:0] fill;
  logic [QUEUES-1:0] release_hit;
  logic [QUEUES-1:0] inv_hit;
  logic [QUEUES-1:0] empty;
  logic [QUEUES-1:0] several;
  logic [QUEUES-1:0] wait_tag_load;

  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      write[q]         = log_go & (head_queue == QUEUE_BITS'(q));
      fill[q]          = fill_valid & (wait_tag_q[q] == fill_tag);
      release_hit[q]   = release_valid & (release_queue == QUEUE_BITS'(q));
      inv_hit[q]       = inv_valid & (inv_queue == QUEUE_BITS'(q));
      empty[q]         = (count_q[q] == '0);
      several[q]       = (count_q[q] > COUNT_BITS'(1));
      wait_tag_load[q] = write[q] & empty[q];
    end
  end

  // ==========================================================================
  // Next state
  // ==========================================================================
  // The grant arrives late, so the count is prepared for both outcomes and
  // the grant picks one with a single mux level.
  logic [COUNT_BITS-1:0]  count_granted [QUEUES];
  logic [COUNT_BITS-1:0]  count_idle    [QUEUES];
  logic [QUEUES-1:0]      waiting_next;
  logic [EPOCH_BITS-1:0]  epoch_next    [QUEUES];
  logic [GUARD_BITS-1:0]  guard_next    [QUEUES];

  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      count_granted[q] = write[q] ? count_q[q] : count_q[q] - 1'b1;
      count_idle[q]    = write[q] ? count_q[q] + 1'b1 : count_q[q];

      if (release_hit[q]) begin
        waiting_next[q] = 1'b0;
      end else if (wait_tag_load[q]) begin
        waiting_next[q] = head_wait;
      end else begin
        waiting_next[q] = waiting_q[q] & ~fill[q];
      end

      epoch_next[q] = epoch_q[q] + EPOCH_BITS'(inv_hit[q]);

      if (write[q] & head_marked) begin
        guard_next[q] = GUARD_BITS'(GUARD_LIMIT);
      end else if (empty[q]) begin
        guard_next[q] = GUARD_BITS'(write[q] & inv_hit[q]);
      end else if (inv_hit[q] & ~guard_full[q]) begin
        guard_next[q] = guard_q[q] + 1'b1;
      end else begin
        guard_next[q] = guard_q[q];
      end

      ready_granted[q] = ~waiting_next[q] & (write[q] | several[q]);
      ready_idle[q]    = ~waiting_next[q] & (write[q] | ~empty[q]);
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < QUEUES; q++) begin
      if (!rst_n) begin
        count_q[q]   <= '0;
        waiting_q[q] <= 1'b0;
        epoch_q[q]   <= '0;
        guard_q[q]   <= '0;
        head_q[q]    <= '0;
        tail_q[q]    <= '0;
      end else begin
        count_q[q]   <= grant[q] ? count_granted[q] : count_idle[q];
        waiting_q[q] <= waiting_next[q];
        epoch_q[q]   <= epoch_next[q];
        guard_q[q]   <= guard_next[q];
        head_q[q]    <= head_q[q] + SLOT_BITS'(grant_q[q]);
        tail_q[q]    <= tail_q[q] + SLOT_BITS'(write[q]);
      end
    end
  end

  // ==========================================================================
  // Wait tags
  // ==========================================================================
  // One clock gate per queue. Reset opens every gate and loads zero, so the
  // data input is shared by all queues.
  logic [TAG_BITS-1:0] wait_tag_data;

  assign wait_tag_data = rst_n ? head_tag : '0;

  for (genvar q = 0; q < QUEUES; q++) begin : g_wait_tag
    logic                 tag_clk;
    logic [TAG_BITS-1:0]  tag_q;

    txr_clock_gate u_gate (
      .clk         (clk),
      .enable      (wait_tag_load[q] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      tag_q <= wait_tag_data;
    end

    assign wait_tag_q[q] = tag_q;
  end

  // ==========================================================================
  // Views for the pick and the read pipeline
  // ==========================================================================
  // A queue is pairable when the slot it reads next is even and a second
  // token follows in the same ring word.
  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      pairable[q]   = (head_q[q][0] == grant_q[q]) & several[q];
      head_slot[q]  = head_q[q];
      guard_full[q] = (guard_q[q] == GUARD_BITS'(GUARD_LIMIT));
      epoch[q]      = epoch_q[q];
    end
  end

  // ==========================================================================
  // Inspection and overflow
  // ==========================================================================
  logic [INSPECT_BITS-1:0] inspect_state_q;
  logic                    overflow_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inspect_state_q <= '0;
      overflow_q      <= 1'b0;
    end else begin
      inspect_state_q <= {count_q[inspect_queue],
                          waiting_q[inspect_queue],
                          epoch_q[inspect_queue],
                          guard_q[inspect_queue],
                          wait_tag_q[inspect_queue]};
      overflow_q      <= head_valid & head_full;
    end
  end

  assign inspect_state = inspect_state_q;
  assign overflow      = overflow_q;

  // ==========================================================================
  // Assertions
  // ==========================================================================
  // An unknown reset counts as released, so that in a four-state run the
  // count starts with the first known reset cycle.
  logic reset_seen;

  txr_reset_seen u_reset_seen (
    .clk   (clk),
    .rst_n (rst_n !== 1'b0),
    .seen  (reset_seen)
  );

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      for (int q = 0; q < QUEUES; q++) begin
        assert (count_q[q] <= COUNT_BITS'(RING_SLOTS))
          else $error("queue %0d holds more than %0d tokens", q, RING_SLOTS);
        assert (!(grant[q] && count_q[q] == '0))
          else $error("empty queue %0d granted", q);
      end
    end
  end

endmodule
