// ============================================================================
// txr_merger_buffer.sv  Merger buffer of one slice
// ============================================================================

module txr_merger_buffer
  import txr_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  // Write from the return register
  input  logic                  write_valid,
  input  logic [OUT_BITS-1:0]   write_data,

  // Invalidation port registers, decoded for this slice
  input  logic                  inv_hit,
  input  logic [QUEUE_BITS-1:0] inv_queue,
  input  logic                  pop_hit,
  input  logic [QUEUE_BITS-1:0] pop_queue,

  // Pop
  input  logic                  pop,
  output logic                  nonempty,
  output logic [OUT_BITS-1:0]   head
);

  localparam int DEPTH     = OUT_CREDITS;
  localparam int USED_BITS = $clog2(DEPTH + 1);
  localparam int WORD_BITS = OUT_BITS - 1;

  // The word is the out entry without its retranslate bit
  localparam int QUEUE_LSB = WORD_BITS - QUEUE_BITS;

  // ==========================================================================
  // Pointers and occupancy
  // ==========================================================================
  logic [DEPTH-1:0]     write_select_q;
  logic [DEPTH-1:0]     read_select_q;
  logic [DEPTH-1:0]     read_select_next;
  logic [USED_BITS-1:0] used_q;
  logic [USED_BITS-1:0] used_next;
  logic                 nonempty_q;

  assign used_next        = used_q + USED_BITS'(write_valid) - USED_BITS'(pop);
  assign read_select_next = pop ? {read_select_q[DEPTH-2:0], read_select_q[DEPTH-1]} : read_select_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_select_q <= DEPTH'(1);
      read_select_q  <= DEPTH'(1);
      used_q         <= '0;
      nonempty_q     <= 1'b0;
    end else begin
      if (write_valid) begin
        write_select_q <= {write_select_q[DEPTH-2:0], write_select_q[DEPTH-1]};
      end
      read_select_q  <= read_select_next;
      used_q         <= used_next;
      nonempty_q     <= used_next != '0;
    end
  end

  assign nonempty = nonempty_q;

  // ==========================================================================
  // Entries
  // ==========================================================================
  // Each entry's word is written through its own clock gate, which the reset
  // also opens. Only the retranslate bits, which every invalidation may set,
  // run on the free clock.
  logic [WORD_BITS-1:0]              write_word;
  logic [DEPTH-1:0][WORD_BITS-1:0]   word_q;
  logic [DEPTH-1:0]                  retranslate_q;

  assign write_word = reset ? '0 : write_data[OUT_BITS-1:1];

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic                 entry_write;
    logic                 entry_clk;
    logic                 inv_match;
    logic                 retranslate_now;
    logic [WORD_BITS-1:0] entry_word_q;

    assign entry_write = write_valid & write_select_q[i];

    txr_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_write | reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_word_q <= write_word;
    end

    assign word_q[i] = entry_word_q;

    assign inv_match       = inv_hit & (word_q[i][QUEUE_LSB +: QUEUE_BITS] == inv_queue);
    assign retranslate_now = retranslate_q[i] | inv_match;

    always_ff @(posedge clk) begin
      if (reset) begin
        retranslate_q[i] <= 1'b0;
      end else if (entry_write) begin
        retranslate_q[i] <= write_data[0];
      end else begin
        retranslate_q[i] <= retranslate_now;
      end
    end
  end

  // ==========================================================================
  // Head
  // ==========================================================================
  // A copy of the head entry's queue is kept in its own register, so that the
  // invalidation compare at the pop is one short compare per buffer and does
  // not wait for the read select. Both next values are formed before the pop
  // is known, which then only picks one.
  logic [DEPTH-1:0]      following_select;
  logic [QUEUE_BITS-1:0] write_queue;
  logic [QUEUE_BITS-1:0] following_queue;
  logic [QUEUE_BITS-1:0] staying_queue;
  logic [QUEUE_BITS-1:0] head_queue_next;
  logic [QUEUE_BITS-1:0] head_queue_q;
  logic                  head_match;
  logic                  head_retranslate;
  logic [WORD_BITS-1:0]  head_word;

  assign following_select = {read_select_q[DEPTH-2:0], read_select_q[DEPTH-1]};
  assign write_queue      = write_data[OUT_BITS-1 -: QUEUE_BITS];

  always_comb begin
    following_queue = '0;
    for (int i = 0; i < DEPTH; i++) begin
      following_queue |= {QUEUE_BITS{following_select[i]}} & word_q[i][QUEUE_LSB +: QUEUE_BITS];
    end
    if (write_valid && (write_select_q & following_select) != '0) begin
      following_queue = write_queue;
    end
  end

  assign staying_queue   = nonempty_q ? head_queue_q : write_queue;
  assign head_queue_next = pop ? following_queue : staying_queue;

  always_ff @(posedge clk) begin
    if (reset) begin
      head_queue_q <= '0;
    end else begin
      head_queue_q <= head_queue_next;
    end
  end

  assign head_match = pop_hit & (head_queue_q == pop_queue);

  always_comb begin
    head_word        = '0;
    head_retranslate = head_match;
    for (int i = 0; i < DEPTH; i++) begin
      head_word        |= {WORD_BITS{read_select_q[i]}} & word_q[i];
      head_retranslate |= read_select_q[i] & retranslate_q[i];
    end
  end

  assign head = {head_word, head_retranslate};

  // ==========================================================================
  // Assertions
  // ==========================================================================
  // An unknown reset counts as released, so that in a four-state run the
  // count starts with the first known reset cycle.
  logic reset_seen;

  txr_reset_seen u_reset_seen (
    .clk   (clk),
    .rst_n (reset !== 1'b1),
    .seen  (reset_seen)
  );

  a_no_overrun : assert property (@(posedge clk)
    disable iff (reset !== 1'b0 || reset_seen !== 1'b1)
    !(write_valid && !pop && used_q == USED_BITS'(DEPTH)));

  a_no_underrun : assert property (@(posedge clk)
    disable iff (reset !== 1'b0 || reset_seen !== 1'b1)
    !(pop && !nonempty_q));

  a_head_copy : assert property (@(posedge clk)
    disable iff (reset !== 1'b0 || reset_seen !== 1'b1)
    nonempty_q |-> head_queue_q == head_word[QUEUE_LSB +: QUEUE_BITS]);

endmodule
