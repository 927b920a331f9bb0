// ============================================================================
// txr_reset_control.sv  Reset synchronizers, pipelines and CSR block reset
// ============================================================================

module txr_reset_control
  import txr_pkg::*;
#(
  parameter int GROUPS = 4
) (
  input  logic              clk,
  input  logic              core_rst_n,
  input  logic              csr_rst_n,
  input  logic              scan_mode,

  // Core reset copies
  output logic [GROUPS-1:0] core_reset,
  output logic [SLICES-1:0] side_reset,
  output logic [SLICES-1:0] slice_rst_n,
  output logic              core_reset_next,
  output logic              divider_hold,

  // CSR block reset
  output logic              csr_block_reset,
  output logic              csr_block_reset_next,
  output logic              csr_reset_ahead
);

  localparam int HISTORY_DEPTH = 5;

  // ==========================================================================
  // Synchronizers and scan bypass
  // ==========================================================================
  logic core_sync_n;
  logic csr_sync_n;
  logic core_request;
  logic csr_request;

  txr_sync u_core_sync (
    .clk (clk),
    .d   (core_rst_n),
    .q   (core_sync_n)
  );

  txr_sync u_csr_sync (
    .clk (clk),
    .d   (csr_rst_n),
    .q   (csr_sync_n)
  );

  assign core_request = ~core_sync_n & ~scan_mode;
  assign csr_request  = ~csr_sync_n & ~scan_mode;

  // ==========================================================================
  // Core reset pipeline
  // ==========================================================================
  // Every copy of the last stage loads from the same first stage, so that the
  // slices and every group of the top leave reset in the same cycle.
  logic                     core_early_q;
  logic [GROUPS-1:0]        core_reset_q;
  logic [SLICES-1:0]        side_reset_q;
  logic [SLICES-1:0]        slice_rst_n_q;
  logic [HISTORY_DEPTH-1:0] core_history_q;

  always_ff @(posedge clk) begin
    core_early_q   <= core_request;
    core_reset_q   <= {GROUPS{core_early_q}};
    side_reset_q   <= {SLICES{core_early_q}};
    slice_rst_n_q  <= {SLICES{~core_early_q}};
    core_history_q <= {core_history_q[HISTORY_DEPTH-2:0], core_reset_q[0]};
  end

  assign core_reset      = core_reset_q;
  assign side_reset      = side_reset_q;
  assign slice_rst_n     = slice_rst_n_q;
  assign core_reset_next = core_early_q;
  assign divider_hold    = core_history_q[0];

  // ==========================================================================
  // CSR block reset
  // ==========================================================================
  // The block stays in reset for six cycles after the core reset, which
  // covers the two csr_clk edges after the divider restarts.
  logic csr_early_q;
  logic block_reset_q;
  logic block_reset_next;

  assign block_reset_next = csr_early_q | core_early_q | core_reset_q[0] | (|core_history_q);

  always_ff @(posedge clk) begin
    csr_early_q   <= csr_request;
    block_reset_q <= block_reset_next;
  end

  assign csr_block_reset      = block_reset_q;
  assign csr_block_reset_next = block_reset_next;

  // Block reset two cycles ahead, for the AXI4-Lite ready and valid clear
  assign csr_reset_ahead = csr_request
                         | core_request
                         | core_early_q
                         | core_reset_q[0]
                         | (|core_history_q[HISTORY_DEPTH-2:0]);

endmodule
