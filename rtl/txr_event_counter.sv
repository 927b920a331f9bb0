// ============================================================================
// txr_event_counter.sv  Wrapping 32-bit event counter
// ============================================================================

module txr_event_counter (
  input  logic        clk,
  input  logic        clear,
  input  logic [1:0]  increment,
  output logic [31:0] count
);

  // Both sums are formed from the register alone, so that a late increment,
  // such as one taken from a pin, only selects between them.
  logic [31:0] count_q;
  logic [31:0] plus_one;
  logic [31:0] plus_two;

  assign plus_one = count_q + 32'd1;
  assign plus_two = count_q + 32'd2;

  always_ff @(posedge clk) begin
    if (clear) begin
      count_q <= '0;
    end else begin
      case (increment)
        2'd1:    count_q <= plus_one;
        2'd2:    count_q <= plus_two;
        default: count_q <= count_q;
      endcase
    end
  end

  assign count = count_q;

endmodule
