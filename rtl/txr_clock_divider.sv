// ============================================================================
// txr_clock_divider.sv  Divider register and csr_phase
// ============================================================================

module txr_clock_divider (
  input  logic clk,
  input  logic hold,
  input  logic csr_block_reset_next,
  input  logic scan_mode,
  output logic div,
  output logic gate_enable,
  output logic csr_phase
);

  logic div_q;
  logic div_next;
  logic csr_phase_q;

  assign div_next = ~hold & ~div_q;

  always_ff @(posedge clk) begin
    div_q       <= div_next;
    csr_phase_q <= div_next & ~csr_block_reset_next;
  end

  assign div         = div_q;
  assign gate_enable = div_q | scan_mode;
  assign csr_phase   = csr_phase_q;

endmodule
