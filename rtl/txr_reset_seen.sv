// ============================================================================
// txr_reset_seen.sv  Start of the design assertions after reset
// ============================================================================

// A random power-up state, and the top's spine registers before the top is
// itself in reset, can break a slice assertion in the first cycles. The
// assertions therefore start once rst_n has been low for four cycles in a
// row, the depth of the top's reset pipeline. Only assertions read seen, so
// synthesis keeps none of this.
module txr_reset_seen (
  input  logic clk,
  input  logic rst_n,
  output logic seen
);

  logic [2:0] low_cycles = '0;
  logic       seen_q     = 1'b0;

  always @(posedge clk) begin
    if (rst_n) begin
      low_cycles <= '0;
    end else if (low_cycles != 3'd4) begin
      low_cycles <= low_cycles + 3'd1;
    end
    if (!rst_n && low_cycles == 3'd3) begin
      seen_q <= 1'b1;
    end
  end

  assign seen = seen_q;

endmodule
