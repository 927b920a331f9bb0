// ============================================================================
// txr_spine.sv  Broadcast stages, port registers and slice returns
// ============================================================================

module txr_spine
  import txr_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  reset,
  input  logic                                  reset_next,
  input  logic [SLICES-1:0]                     side_reset,

  // Pins
  input  logic                                  cpl_valid,
  input  logic [TAG_BITS-1:0]                   cpl_tag,
  input  logic                                  inv_valid,
  output logic                                  inv_ready,
  input  logic [GLOBAL_QUEUE_BITS-1:0]          inv_queue,

  // Release command from the CSR block
  input  logic                                  release_request,
  input  logic [GLOBAL_QUEUE_BITS-1:0]          release_queue,

  // South copies of the port registers
  output logic                                  cpl_q_valid,
  output logic [TAG_BITS-1:0]                   cpl_q_tag,
  output logic                                  inv_q_valid,
  output logic [GLOBAL_QUEUE_BITS-1:0]          inv_q_queue,
  output logic                                  inv_pop_valid,
  output logic [GLOBAL_QUEUE_BITS-1:0]          inv_pop_queue,

  // Log entry from the miss port
  input  logic                                  log_valid,
  input  logic [SLICE_BITS-1:0]                 log_slice,
  input  logic [LOG_BITS-1:0]                   log_entry,

  // Output credits from the merger
  input  logic [SLICES-1:0]                     out_credit_request,

  // Slice inputs
  output logic [SLICES-1:0]                     slice_log_valid,
  output logic [SLICES-1:0][LOG_BITS-1:0]       slice_log_data,
  output logic [SLICES-1:0]                     slice_fill_valid,
  output logic [SLICES-1:0][TAG_BITS-1:0]       slice_fill_tag,
  output logic [SLICES-1:0]                     slice_inv_valid,
  output logic [SLICES-1:0][QUEUE_BITS-1:0]     slice_inv_queue,
  output logic [SLICES-1:0]                     slice_release_valid,
  output logic [SLICES-1:0][QUEUE_BITS-1:0]     slice_release_queue,
  output logic [SLICES-1:0]                     slice_out_credit,

  // Slice outputs
  input  logic [SLICES-1:0]                     slice_log_credit,
  input  logic [SLICES-1:0]                     slice_out_valid,
  input  logic [SLICES-1:0][OUT_BITS-1:0]       slice_out_data,
  input  logic [SLICES-1:0]                     slice_overflow,

  // Return registers
  output logic [SLICES-1:0]                     log_credit_return,
  output logic [SLICES-1:0]                     out_return_valid,
  output logic [SLICES-1:0][OUT_BITS-1:0]       out_return_data,
  output logic [SLICES-1:0]                     overflow_return
);

  // ==========================================================================
  // Port registers
  // ==========================================================================
  logic                         cpl_valid_q;
  logic [TAG_BITS-1:0]          cpl_tag_q;
  logic                         inv_ready_q;
  logic                         inv_valid_q;
  logic [GLOBAL_QUEUE_BITS-1:0] inv_queue_q;
  logic                         release_valid_q;
  logic [GLOBAL_QUEUE_BITS-1:0] release_queue_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      cpl_valid_q     <= 1'b0;
      cpl_tag_q       <= '0;
      inv_valid_q     <= 1'b0;
      inv_queue_q     <= '0;
      release_valid_q <= 1'b0;
      release_queue_q <= '0;
    end else begin
      cpl_valid_q     <= cpl_valid;
      cpl_tag_q       <= cpl_tag;
      inv_valid_q     <= inv_valid & inv_ready_q;
      inv_queue_q     <= inv_queue;
      release_valid_q <= release_request;
      release_queue_q <= release_queue;
    end
    inv_ready_q <= ~reset_next;
  end

  assign inv_ready = inv_ready_q;

  // The miss port and the merger sit at the south centre, far from the west
  // edge, so the pins also load copies of the port registers there. That
  // keeps the long wire on the input side, where it meets no logic. The
  // merger's pop compare has a copy of its own, so that its few loads are not
  // behind the buffer tree of every other compare.
  logic                         south_cpl_valid_q;
  logic [TAG_BITS-1:0]          south_cpl_tag_q;
  logic                         south_inv_valid_q;
  logic [GLOBAL_QUEUE_BITS-1:0] south_inv_queue_q;
  logic                         pop_inv_valid_q;
  logic [GLOBAL_QUEUE_BITS-1:0] pop_inv_queue_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      south_cpl_valid_q <= 1'b0;
      south_cpl_tag_q   <= '0;
      south_inv_valid_q <= 1'b0;
      south_inv_queue_q <= '0;
      pop_inv_valid_q   <= 1'b0;
      pop_inv_queue_q   <= '0;
    end else begin
      south_cpl_valid_q <= cpl_valid;
      south_cpl_tag_q   <= cpl_tag;
      south_inv_valid_q <= inv_valid & inv_ready_q;
      south_inv_queue_q <= inv_queue;
      pop_inv_valid_q   <= inv_valid & inv_ready_q;
      pop_inv_queue_q   <= inv_queue;
    end
  end

  assign cpl_q_valid   = south_cpl_valid_q;
  assign cpl_q_tag     = south_cpl_tag_q;
  assign inv_q_valid   = south_inv_valid_q;
  assign inv_q_queue   = south_inv_queue_q;
  assign inv_pop_valid = pop_inv_valid_q;
  assign inv_pop_queue = pop_inv_queue_q;

  // ==========================================================================
  // Unmapped queues
  // ==========================================================================
  logic inv_mapped;
  logic release_mapped;

  if (QUEUES < (1 << QUEUE_BITS)) begin : g_unmapped
    assign inv_mapped     = inv_queue_q[QUEUE_BITS-1:0] < QUEUE_BITS'(QUEUES);
    assign release_mapped = release_queue_q[QUEUE_BITS-1:0] < QUEUE_BITS'(QUEUES);
  end else begin : g_all_mapped
    assign inv_mapped     = 1'b1;
    assign release_mapped = 1'b1;
  end

  // ==========================================================================
  // Stage A, spine centre
  // ==========================================================================
  logic                         a_log_valid_q;
  logic [SLICE_BITS-1:0]        a_log_slice_q;
  logic [LOG_BITS-1:0]          a_log_entry_q;
  logic                         a_fill_valid_q;
  logic [TAG_BITS-1:0]          a_fill_tag_q;
  logic                         a_inv_valid_q;
  logic [GLOBAL_QUEUE_BITS-1:0] a_inv_queue_q;
  logic                         a_release_valid_q;
  logic [GLOBAL_QUEUE_BITS-1:0] a_release_queue_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      a_log_valid_q     <= 1'b0;
      a_log_slice_q     <= '0;
      a_log_entry_q     <= '0;
      a_fill_valid_q    <= 1'b0;
      a_fill_tag_q      <= '0;
      a_inv_valid_q     <= 1'b0;
      a_inv_queue_q     <= '0;
      a_release_valid_q <= 1'b0;
      a_release_queue_q <= '0;
    end else begin
      a_log_valid_q     <= log_valid;
      a_log_slice_q     <= log_slice;
      a_log_entry_q     <= log_entry;
      a_fill_valid_q    <= cpl_valid_q;
      a_fill_tag_q      <= cpl_tag_q;
      a_inv_valid_q     <= inv_valid_q & inv_mapped;
      a_inv_queue_q     <= inv_queue_q;
      a_release_valid_q <= release_valid_q & release_mapped;
      a_release_queue_q <= release_queue_q;
    end
  end

  // ==========================================================================
  // Stage B and return registers, beside each slice
  // ==========================================================================
  for (genvar s = 0; s < SLICES; s++) begin : g_side
    localparam logic [SLICE_BITS-1:0] SLICE = SLICE_BITS'(s);

    logic                  b_log_valid_q;
    logic [LOG_BITS-1:0]   b_log_data_q;
    logic                  b_fill_valid_q;
    logic [TAG_BITS-1:0]   b_fill_tag_q;
    logic                  b_inv_valid_q;
    logic [QUEUE_BITS-1:0] b_inv_queue_q;
    logic                  b_release_valid_q;
    logic [QUEUE_BITS-1:0] b_release_queue_q;
    logic                  b_out_credit_q;
    logic                  log_credit_return_q;
    logic                  out_return_valid_q;
    logic [OUT_BITS-1:0]   out_return_data_q;
    logic                  overflow_return_q;

    always_ff @(posedge clk) begin
      if (side_reset[s]) begin
        b_log_valid_q       <= 1'b0;
        b_log_data_q        <= '0;
        b_fill_valid_q      <= 1'b0;
        b_fill_tag_q        <= '0;
        b_inv_valid_q       <= 1'b0;
        b_inv_queue_q       <= '0;
        b_release_valid_q   <= 1'b0;
        b_release_queue_q   <= '0;
        b_out_credit_q      <= 1'b0;
        log_credit_return_q <= 1'b0;
        out_return_valid_q  <= 1'b0;
        out_return_data_q   <= '0;
        overflow_return_q   <= 1'b0;
      end else begin
        b_log_valid_q       <= a_log_valid_q & (a_log_slice_q == SLICE);
        b_log_data_q        <= a_log_entry_q;
        b_fill_valid_q      <= a_fill_valid_q;
        b_fill_tag_q        <= a_fill_tag_q;
        b_inv_valid_q       <= a_inv_valid_q & (a_inv_queue_q[GLOBAL_QUEUE_BITS-1 -: SLICE_BITS] == SLICE);
        b_inv_queue_q       <= a_inv_queue_q[QUEUE_BITS-1:0];
        b_release_valid_q   <= a_release_valid_q & (a_release_queue_q[GLOBAL_QUEUE_BITS-1 -: SLICE_BITS] == SLICE);
        b_release_queue_q   <= a_release_queue_q[QUEUE_BITS-1:0];
        b_out_credit_q      <= out_credit_request[s];
        log_credit_return_q <= slice_log_credit[s];
        out_return_valid_q  <= slice_out_valid[s];
        out_return_data_q   <= slice_out_data[s];
        overflow_return_q   <= slice_overflow[s];
      end
    end

    assign slice_log_valid[s]     = b_log_valid_q;
    assign slice_log_data[s]      = b_log_data_q;
    assign slice_fill_valid[s]    = b_fill_valid_q;
    assign slice_fill_tag[s]      = b_fill_tag_q;
    assign slice_inv_valid[s]     = b_inv_valid_q;
    assign slice_inv_queue[s]     = b_inv_queue_q;
    assign slice_release_valid[s] = b_release_valid_q;
    assign slice_release_queue[s] = b_release_queue_q;
    assign slice_out_credit[s]    = b_out_credit_q;
    assign log_credit_return[s]   = log_credit_return_q;
    assign out_return_valid[s]    = out_return_valid_q;
    assign out_return_data[s]     = out_return_data_q;
    assign overflow_return[s]     = overflow_return_q;
  end

endmodule
