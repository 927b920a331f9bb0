// ============================================================================
// txr_merger.sv  Refetch merger, channel credits and output registers
// ============================================================================

module txr_merger
  import txr_pkg::*;
#(
  parameter int CHANNEL_CREDITS = 8
) (
  input  logic                            clk,
  input  logic                            reset,
  input  logic                            reset_next,
  input  logic [SLICES-1:0]               buffer_reset,
  input  logic                            scan_en,

  // Invalidation port registers, one copy for the pop alone
  input  logic                            inv_valid,
  input  logic [GLOBAL_QUEUE_BITS-1:0]    inv_queue,
  input  logic                            inv_pop_valid,
  input  logic [GLOBAL_QUEUE_BITS-1:0]    inv_pop_queue,

  // Return registers
  input  logic [SLICES-1:0]               return_valid,
  input  logic [SLICES-1:0][OUT_BITS-1:0] return_data,

  // Credits back to the slices
  output logic [SLICES-1:0]               out_credit_request,

  // Refetch channels
  output logic                            refetch0_valid,
  output logic [REFETCH_BITS-1:0]         refetch0_data,
  input  logic                            refetch0_credit,
  output logic                            refetch1_valid,
  output logic [REFETCH_BITS-1:0]         refetch1_data,
  input  logic                            refetch1_credit
);

  localparam int CHANNELS     = 2;
  localparam int ROW          = SLICES / CHANNELS;
  localparam int ROW_BITS     = $clog2(ROW);
  localparam int COUNTER_BITS = $clog2(CHANNEL_CREDITS + 1);

  // out entry: queue[36:30], index[29:14], tag[13:2], eop[1], retranslate[0]
  localparam int QUEUE_LSB = OUT_BITS - QUEUE_BITS;

  // ==========================================================================
  // Invalidation history
  // ==========================================================================
  logic [HISTORY-1:0]                        history_valid_q;
  logic [HISTORY-1:0][GLOBAL_QUEUE_BITS-1:0] history_queue_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      history_valid_q <= '0;
      history_queue_q <= '0;
    end else begin
      history_valid_q <= {history_valid_q[HISTORY-2:0], inv_valid};
      history_queue_q <= {history_queue_q[HISTORY-2:0], inv_queue};
    end
  end

  // ==========================================================================
  // Slice buffers
  // ==========================================================================
  logic [SLICES-1:0]               pop;
  logic [SLICES-1:0]               nonempty;
  logic [SLICES-1:0][OUT_BITS-1:0] head;
  logic [SLICES-1:0]               out_credit_request_q;

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    localparam logic [SLICE_BITS-1:0] SLICE = SLICE_BITS'(s);

    logic                  inv_hit;
    logic                  inv_pop_hit;
    logic [HISTORY-1:0]    history_hit;
    logic [QUEUE_BITS-1:0] return_queue;
    logic [OUT_BITS-1:0]   write_data;

    // The token was compared in the slice up to four cycles before it
    // reached the return register, so it is compared here with inv_q and
    // every history value at the write.
    assign inv_hit      = inv_valid & (inv_queue[GLOBAL_QUEUE_BITS-1 -: SLICE_BITS] == SLICE);
    assign inv_pop_hit  = inv_pop_valid & (inv_pop_queue[GLOBAL_QUEUE_BITS-1 -: SLICE_BITS] == SLICE);
    assign return_queue = return_data[s][QUEUE_LSB +: QUEUE_BITS];

    for (genvar h = 0; h < HISTORY; h++) begin : g_history
      assign history_hit[h] = history_valid_q[h] & (history_queue_q[h] == {SLICE, return_queue});
    end

    assign write_data = {return_data[s][OUT_BITS-1:1],
                         return_data[s][0]
                         | (inv_hit & (inv_queue[QUEUE_BITS-1:0] == return_queue))
                         | (|history_hit)};

    txr_merger_buffer u_buffer (
      .clk         (clk),
      .reset       (buffer_reset[s]),
      .scan_en     (scan_en),
      .write_valid (return_valid[s]),
      .write_data  (write_data),
      .inv_hit     (inv_hit),
      .inv_queue   (inv_queue[QUEUE_BITS-1:0]),
      .pop_hit     (inv_pop_hit),
      .pop_queue   (inv_pop_queue[QUEUE_BITS-1:0]),
      .pop         (pop[s]),
      .nonempty    (nonempty[s]),
      .head        (head[s])
    );

    always_ff @(posedge clk) begin
      if (buffer_reset[s]) begin
        out_credit_request_q[s] <= 1'b0;
      end else begin
        out_credit_request_q[s] <= pop[s];
      end
    end
  end

  assign out_credit_request = out_credit_request_q;

  // ==========================================================================
  // Start of the assertions
  // ==========================================================================
  // An unknown reset counts as released, so that in a four-state run the
  // count starts with the first known reset cycle.
  logic reset_seen;

  txr_reset_seen u_reset_seen (
    .clk   (clk),
    .rst_n (reset !== 1'b1),
    .seen  (reset_seen)
  );

  // ==========================================================================
  // Channels
  // ==========================================================================
  logic [CHANNELS-1:0]                   credit_pin;
  logic [CHANNELS-1:0]                   refetch_valid;
  logic [CHANNELS-1:0][REFETCH_BITS-1:0] refetch_data;

  assign credit_pin = {refetch1_credit, refetch0_credit};

  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    logic [ROW-1:0]          request;
    logic [ROW-1:0]          grant;
    logic [ROW_BITS-1:0]     granted;
    logic [ROW_BITS-1:0]     last_q;
    logic                    pop_any;
    logic [OUT_BITS-1:0]     pop_head;
    logic [SLICE_BITS-1:0]   pop_slice;
    logic                    credit_port_q;
    logic [COUNTER_BITS-1:0] credit_q;
    logic [COUNTER_BITS-1:0] credit_next;
    logic                    credit_nonzero_q;
    logic                    refetch_valid_q;
    logic [REFETCH_BITS-1:0] refetch_data_q;

    assign request = nonempty[c*ROW +: ROW];

    // Round robin, starting after the last popped buffer
    always_comb begin
      grant   = '0;
      granted = '0;
      for (int step = ROW; step >= 1; step--) begin
        if (request[last_q + ROW_BITS'(step)]) begin
          granted = last_q + ROW_BITS'(step);
        end
      end
      grant[granted] = |request;
    end

    assign pop_any           = credit_nonzero_q & (|request);
    assign pop[c*ROW +: ROW] = grant & {ROW{credit_nonzero_q}};
    assign pop_slice         = SLICE_BITS'(c * ROW) | SLICE_BITS'(granted);
    assign pop_head          = head[pop_slice];
    assign credit_next       = credit_q - COUNTER_BITS'(pop_any) + COUNTER_BITS'(credit_port_q);

    // The valid register looks one cycle ahead, so that no refetch is valid
    // in the first cycle of a core reset either
    always_ff @(posedge clk) begin
      if (reset) begin
        last_q           <= ROW_BITS'(ROW - 1);
        credit_port_q    <= 1'b0;
        credit_q         <= COUNTER_BITS'(CHANNEL_CREDITS);
        credit_nonzero_q <= 1'b1;
        refetch_valid_q  <= 1'b0;
        refetch_data_q   <= '0;
      end else begin
        if (pop_any) begin
          last_q         <= granted;
          refetch_data_q <= {pop_slice, pop_head};
        end
        credit_port_q    <= credit_pin[c];
        credit_q         <= credit_next;
        credit_nonzero_q <= credit_next != '0;
        refetch_valid_q  <= pop_any & ~reset_next;
      end
    end

    assign refetch_valid[c] = refetch_valid_q;
    assign refetch_data[c]  = refetch_data_q;

    a_credit_bound : assert property (@(posedge clk)
      disable iff (reset !== 1'b0 || reset_seen !== 1'b1)
      credit_q <= COUNTER_BITS'(CHANNEL_CREDITS));
  end

  assign refetch0_valid = refetch_valid[0];
  assign refetch0_data  = refetch_data[0];
  assign refetch1_valid = refetch_valid[1];
  assign refetch1_data  = refetch_data[1];

endmodule
