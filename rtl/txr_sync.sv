// ============================================================================
// txr_sync.sv  Two-stage synchronizer
// ============================================================================

module txr_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  // The first stage samples an asynchronous pin. It has no reset and no scan
  // mux, and nothing sits between it and the second stage.
  logic stage1_q;
  logic stage2_q;

  always_ff @(posedge clk) begin
    stage1_q <= d;
    stage2_q <= stage1_q;
  end

  assign q = stage2_q;

endmodule
