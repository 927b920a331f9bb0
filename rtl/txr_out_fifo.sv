// ============================================================================
// txr_out_fifo.sv  Output FIFO, output register, credits and room flag
// ============================================================================

module txr_out_fifo
  import txr_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // Filtered token
  input  logic                   token_valid,
  input  logic [OUT_BITS-1:0]    token_entry,

  // Invalidation register
  input  logic                   inv_valid,
  input  logic [QUEUE_BITS-1:0]  inv_queue,

  // Tokens in the read pipeline
  input  logic                   grant_any,
  input  logic                   grant_valid_q,
  input  logic                   read_valid,
  output logic                   room,

  // Slice output
  output logic                   out_valid,
  output logic [OUT_BITS-1:0]    out_data,
  input  logic                   out_credit
);

  localparam int DEPTH = OUT_DEPTH;

  // ==========================================================================
  // Entry storage
  // ==========================================================================
  // Everything but the retranslate bit is loaded only on a push, through one
  // clock gate per entry.
  logic [OUT_POINTER_BITS-1:0]  write_pointer_q;
  logic [OUT_POINTER_BITS-1:0]  read_pointer_q;
  logic [OUT_USED_BITS-1:0]     used_q;
  logic [DEPTH-1:0]             retranslate_q;
  logic [OUT_BITS-1:1]          entry_fields [DEPTH];
  logic [DEPTH-1:0]             retranslate_now;
  logic [DEPTH-1:0]             entry_load;
  logic                         push;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic                 entry_clk;
    logic [OUT_BITS-1:1]  fields_q;

    assign entry_load[entry] = push & (write_pointer_q == OUT_POINTER_BITS'(entry));

    txr_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load[entry]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      fields_q <= token_entry[OUT_BITS-1:1];
    end

    assign entry_fields[entry] = fields_q;

    assign retranslate_now[entry] = retranslate_q[entry]
                                  | (inv_valid & (fields_q[OUT_BITS-1:OUT_BITS-QUEUE_BITS] == inv_queue));
  end

  // ==========================================================================
  // Output register load and bypass
  // ==========================================================================
  // The filtered token goes straight to the output register when the FIFO is
  // empty and a credit is there. Otherwise it is pushed.
  logic [CREDIT_BITS-1:0]  credits_q;
  logic                    credit_q;
  logic                    have_credit;
  logic                    from_fifo;
  logic                    load;
  logic                    pop;
  logic [OUT_BITS-1:0]     head_entry;
  logic [OUT_BITS-1:0]     out_next;

  assign have_credit = (credits_q != '0);
  assign from_fifo   = (used_q != '0);
  assign load        = have_credit & (from_fifo | token_valid);
  assign pop         = load & from_fifo;
  assign push        = token_valid & (from_fifo | ~have_credit);

  assign head_entry = {entry_fields[read_pointer_q], retranslate_now[read_pointer_q]};
  assign out_next   = from_fifo ? head_entry : token_entry;

  // ==========================================================================
  // Pointers, occupancy and credits
  // ==========================================================================
  logic [OUT_USED_BITS-1:0] used_next;

  assign used_next = used_q + OUT_USED_BITS'(push) - OUT_USED_BITS'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      read_pointer_q  <= '0;
      used_q          <= '0;
      retranslate_q   <= '0;
      credits_q       <= CREDIT_BITS'(OUT_CREDITS);
      credit_q        <= 1'b0;
    end else begin
      write_pointer_q <= write_pointer_q + OUT_POINTER_BITS'(push);
      read_pointer_q  <= read_pointer_q + OUT_POINTER_BITS'(pop);
      used_q          <= used_next;
      for (int entry = 0; entry < DEPTH; entry++) begin
        retranslate_q[entry] <= entry_load[entry] ? token_entry[0] : retranslate_now[entry];
      end
      credits_q       <= credits_q - CREDIT_BITS'(load) + CREDIT_BITS'(credit_q);
      credit_q        <= out_credit;
    end
  end

  // ==========================================================================
  // Room flag
  // ==========================================================================
  // Room for the next cycle counts its FIFO occupancy and the tokens then in
  // the grant register, read info and read register. Whether this cycle
  // grants is known late, so both outcomes are prepared.
  logic [OUT_USED_BITS-1:0] in_flight;
  logic                     room_granted;
  logic                     room_idle;
  logic                     room_q;

  assign in_flight    = used_next + OUT_USED_BITS'(grant_valid_q) + OUT_USED_BITS'(read_valid);
  assign room_granted = (in_flight <= OUT_USED_BITS'(DEPTH - 2));
  assign room_idle    = (in_flight <= OUT_USED_BITS'(DEPTH - 1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      room_q <= 1'b1;
    end else begin
      room_q <= grant_any ? room_granted : room_idle;
    end
  end

  assign room = room_q;

  // ==========================================================================
  // Output register
  // ==========================================================================
  // Reset opens the gate and loads zero.
  logic                 out_clk;
  logic                 out_valid_q;
  logic [OUT_BITS-1:0]  out_data_q;

  txr_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data_q <= rst_n ? out_next : '0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
    end else begin
      out_valid_q <= load;
    end
  end

  assign out_valid = out_valid_q;
  assign out_data  = out_data_q;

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
      assert (!(push && !pop && used_q == OUT_USED_BITS'(DEPTH)))
        else $error("output FIFO pushed while full");
      assert (!(credit_q && !load && credits_q == CREDIT_BITS'(OUT_CREDITS)))
        else $error("slice credit counter above %0d", OUT_CREDITS);
      assert (32'(used_q) + 32'(grant_valid_q) + 32'(read_valid) + 32'(token_valid) <= DEPTH)
        else $error("output FIFO and read pipeline hold more than %0d tokens", DEPTH);
    end
  end

endmodule
