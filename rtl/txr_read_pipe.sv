// ============================================================================
// txr_read_pipe.sv  Head select, ring read and epoch filter
// ============================================================================

module txr_read_pipe
  import txr_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  // Grant register
  input  logic [QUEUES-1:0]                   grant_q,
  input  logic                                grant_valid_q,
  input  logic                                grant_held_q,

  // Queue state
  input  logic [QUEUES-1:0][SLOT_BITS-1:0]    head_slot,
  input  logic [QUEUES-1:0]                   guard_full,
  input  logic [QUEUES-1:0][EPOCH_BITS-1:0]   epoch,

  // Invalidation register
  input  logic                                inv_valid,
  input  logic [QUEUE_BITS-1:0]               inv_queue,

  // Ring read port
  output logic [BANKS-1:0]                    ring_read_enable,
  output logic [QUEUE_BITS-1:0]               ring_read_address,
  input  logic [BANKS-1:0][2*TOKEN_BITS-1:0]  ring_read_data,

  // Filtered token
  output logic                                read_valid,
  output logic                                token_valid,
  output logic [OUT_BITS-1:0]                 token_entry
);

  // ==========================================================================
  // Head select
  // ==========================================================================
  // The one-hot grant selects slot and guard of its queue and is encoded
  // into the word address.
  logic [QUEUE_BITS-1:0]  select_queue;
  logic [SLOT_BITS-1:0]   select_slot;
  logic                   select_forced;

  always_comb begin
    select_queue  = '0;
    select_slot   = '0;
    select_forced = 1'b0;
    for (int q = 0; q < QUEUES; q++) begin
      select_queue  = select_queue  | (QUEUE_BITS'(q) & {QUEUE_BITS{grant_q[q]}});
      select_slot   = select_slot   | (head_slot[q] & {SLOT_BITS{grant_q[q]}});
      select_forced = select_forced | (guard_full[q] & grant_q[q]);
    end
  end

  // A held grant reads nothing. Its token lies in the word already read.
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      ring_read_enable[bank] = grant_valid_q & ~grant_held_q
                             & (select_slot[SLOT_BITS-1:1] == BANK_BITS'(bank));
    end
  end

  assign ring_read_address = select_queue;

  // ==========================================================================
  // Read info register
  // ==========================================================================
  logic                   read_valid_q;
  logic                   read_held_q;
  logic [QUEUE_BITS-1:0]  read_queue_q;
  logic [SLOT_BITS-1:0]   read_slot_q;
  logic                   read_forced_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_q <= 1'b0;
      read_held_q  <= 1'b0;
    end else begin
      read_valid_q <= grant_valid_q;
      read_held_q  <= grant_held_q;
    end
  end

  always_ff @(posedge clk) begin
    if (grant_valid_q) begin
      read_queue_q  <= select_queue;
      read_slot_q   <= select_slot;
      read_forced_q <= select_forced;
    end
  end

  assign read_valid = read_valid_q;

  // ==========================================================================
  // Read register
  // ==========================================================================
  logic                     word_clk;
  logic                     word_load;
  logic [2*TOKEN_BITS-1:0]  word_q;

  assign word_load = read_valid_q & ~read_held_q;

  txr_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (word_load),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_q <= ring_read_data[read_slot_q[SLOT_BITS-1:1]];
  end

  logic                   filter_valid_q;
  logic [QUEUE_BITS-1:0]  filter_queue_q;
  logic                   filter_half_q;
  logic                   filter_forced_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filter_valid_q <= 1'b0;
    end else begin
      filter_valid_q <= read_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid_q) begin
      filter_queue_q  <= read_queue_q;
      filter_half_q   <= read_slot_q[0];
      filter_forced_q <= read_forced_q;
    end
  end

  // ==========================================================================
  // Epoch filter
  // ==========================================================================
  logic [TOKEN_BITS-1:0]  token;
  logic [INDEX_BITS-1:0]  token_index;
  logic [TAG_BITS-1:0]    token_tag;
  logic [EPOCH_BITS-1:0]  token_epoch;
  logic                   token_eop;
  logic                   retranslate;

  assign token       = filter_half_q ? word_q[2*TOKEN_BITS-1:TOKEN_BITS] : word_q[TOKEN_BITS-1:0];
  assign token_index = token[31:16];
  assign token_tag   = token[15:4];
  assign token_epoch = token[3:1];
  assign token_eop   = token[0];

  assign retranslate = filter_forced_q
                     | (token_epoch != epoch[filter_queue_q])
                     | (inv_valid & (inv_queue == filter_queue_q));

  assign token_valid = filter_valid_q;
  assign token_entry = {filter_queue_q, token_index, token_tag, token_eop, retranslate};

endmodule
