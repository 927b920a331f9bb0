// ============================================================================
// txr_top.sv  Blencathra-TXR top level
// ============================================================================

module txr_top #(
  parameter int REFETCH_CREDITS = txr_pkg::REFETCH_CREDITS
) (
  input  logic                                  core_clk,
  input  logic                                  core_rst_n,
  input  logic                                  csr_rst_n,

  // Miss log
  input  logic                                  miss_valid,
  output logic                                  miss_ready,
  input  logic [txr_pkg::MISS_BITS-1:0]         miss_data,

  // Completions and invalidations
  input  logic                                  cpl_valid,
  input  logic [txr_pkg::TAG_BITS-1:0]          cpl_tag,
  input  logic                                  inv_valid,
  output logic                                  inv_ready,
  input  logic [txr_pkg::GLOBAL_QUEUE_BITS-1:0] inv_queue,

  // Refetch channels
  output logic                                  refetch0_valid,
  output logic [txr_pkg::REFETCH_BITS-1:0]      refetch0_data,
  input  logic                                  refetch0_credit,
  output logic                                  refetch1_valid,
  output logic [txr_pkg::REFETCH_BITS-1:0]      refetch1_data,
  input  logic                                  refetch1_credit,

  // AXI4-Lite slave on csr_clk
  input  logic                                  axil_awvalid,
  output logic                                  axil_awready,
  input  logic [11:0]                           axil_awaddr,
  input  logic                                  axil_wvalid,
  output logic                                  axil_wready,
  input  logic [31:0]                           axil_wdata,
  input  logic [3:0]                            axil_wstrb,
  output logic                                  axil_bvalid,
  input  logic                                  axil_bready,
  output logic [1:0]                            axil_bresp,
  input  logic                                  axil_arvalid,
  output logic                                  axil_arready,
  input  logic [11:0]                           axil_araddr,
  output logic                                  axil_rvalid,
  input  logic                                  axil_rready,
  output logic [31:0]                           axil_rdata,
  output logic [1:0]                            axil_rresp,
  output logic                                  csr_phase,

  // Scan
  input  logic                                  scan_en,
  input  logic                                  scan_mode,
  input  logic [txr_pkg::TOP_CHAINS-1:0]        scan_in,
  output logic [txr_pkg::TOP_CHAINS-1:0]        scan_out
);

  import txr_pkg::*;

  // ==========================================================================
  // Resets
  // ==========================================================================
  // The merger buffers, the largest group, take one copy each
  localparam int GROUP_SPINE   = 0;
  localparam int GROUP_MISS    = 1;
  localparam int GROUP_MERGER  = 2;
  localparam int GROUP_COUNTER = 3;
  localparam int GROUP_BUFFER  = 4;
  localparam int GROUPS        = GROUP_BUFFER + SLICES;

  logic [GROUPS-1:0] core_reset;
  logic [SLICES-1:0] side_reset;
  logic [SLICES-1:0] slice_rst_n;
  logic              core_reset_next;
  logic              divider_hold;
  logic              csr_block_reset;
  logic              csr_block_reset_next;
  logic              csr_reset_ahead;

  txr_reset_control #(
    .GROUPS (GROUPS)
  ) u_reset_control (
    .clk                  (core_clk),
    .core_rst_n           (core_rst_n),
    .csr_rst_n            (csr_rst_n),
    .scan_mode            (scan_mode),
    .core_reset           (core_reset),
    .side_reset           (side_reset),
    .slice_rst_n          (slice_rst_n),
    .core_reset_next      (core_reset_next),
    .divider_hold         (divider_hold),
    .csr_block_reset      (csr_block_reset),
    .csr_block_reset_next (csr_block_reset_next),
    .csr_reset_ahead      (csr_reset_ahead)
  );

  // ==========================================================================
  // Divider and csr_clk
  // ==========================================================================
  logic div;
  logic csr_gate_enable;
  logic csr_clk;

  txr_clock_divider u_clock_divider (
    .clk                  (core_clk),
    .hold                 (divider_hold),
    .csr_block_reset_next (csr_block_reset_next),
    .scan_mode            (scan_mode),
    .div                  (div),
    .gate_enable          (csr_gate_enable),
    .csr_phase            (csr_phase)
  );

  // The constraints name this gate's output pin as the source of csr_clk
  txr_clock_gate u_csr_clock_gate (
    .clk         (core_clk),
    .enable      (csr_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (csr_clk)
  );

  // ==========================================================================
  // Spine
  // ==========================================================================
  logic                                 cpl_q_valid;
  logic [TAG_BITS-1:0]                  cpl_q_tag;
  logic                                 inv_q_valid;
  logic [GLOBAL_QUEUE_BITS-1:0]         inv_q_queue;
  logic                                 inv_pop_valid;
  logic [GLOBAL_QUEUE_BITS-1:0]         inv_pop_queue;
  logic                                 log_valid;
  logic [SLICE_BITS-1:0]                log_slice;
  logic [LOG_BITS-1:0]                  log_entry;
  logic [SLICES-1:0]                    out_credit_request;
  logic                                 release_request;
  logic [GLOBAL_QUEUE_BITS-1:0]         release_queue;
  logic                                 command_window;

  logic [SLICES-1:0]                    slice_log_valid;
  logic [SLICES-1:0][LOG_BITS-1:0]      slice_log_data;
  logic [SLICES-1:0]                    slice_fill_valid;
  logic [SLICES-1:0][TAG_BITS-1:0]      slice_fill_tag;
  logic [SLICES-1:0]                    slice_inv_valid;
  logic [SLICES-1:0][QUEUE_BITS-1:0]    slice_inv_queue;
  logic [SLICES-1:0]                    slice_release_valid;
  logic [SLICES-1:0][QUEUE_BITS-1:0]    slice_release_queue;
  logic [SLICES-1:0]                    slice_out_credit;
  logic [SLICES-1:0]                    slice_log_credit;
  logic [SLICES-1:0]                    slice_out_valid;
  logic [SLICES-1:0][OUT_BITS-1:0]      slice_out_data;
  logic [SLICES-1:0][INSPECT_BITS-1:0]  slice_inspect_state;
  logic [SLICES-1:0]                    slice_overflow;

  logic [SLICES-1:0]                    log_credit_return;
  logic [SLICES-1:0]                    out_return_valid;
  logic [SLICES-1:0][OUT_BITS-1:0]      out_return_data;
  logic [SLICES-1:0]                    overflow_return;

  // A command written at a csr_clk edge is taken in the first core cycle of
  // the following csr_clk period, in which div is low.
  assign command_window = ~div;

  txr_spine u_spine (
    .clk                 (core_clk),
    .reset               (core_reset[GROUP_SPINE]),
    .reset_next          (core_reset_next),
    .side_reset          (side_reset),
    .cpl_valid           (cpl_valid),
    .cpl_tag             (cpl_tag),
    .inv_valid           (inv_valid),
    .inv_ready           (inv_ready),
    .inv_queue           (inv_queue),
    .release_request     (release_request & command_window),
    .release_queue       (release_queue),
    .cpl_q_valid         (cpl_q_valid),
    .cpl_q_tag           (cpl_q_tag),
    .inv_q_valid         (inv_q_valid),
    .inv_q_queue         (inv_q_queue),
    .inv_pop_valid       (inv_pop_valid),
    .inv_pop_queue       (inv_pop_queue),
    .log_valid           (log_valid),
    .log_slice           (log_slice),
    .log_entry           (log_entry),
    .out_credit_request  (out_credit_request),
    .slice_log_valid     (slice_log_valid),
    .slice_log_data      (slice_log_data),
    .slice_fill_valid    (slice_fill_valid),
    .slice_fill_tag      (slice_fill_tag),
    .slice_inv_valid     (slice_inv_valid),
    .slice_inv_queue     (slice_inv_queue),
    .slice_release_valid (slice_release_valid),
    .slice_release_queue (slice_release_queue),
    .slice_out_credit    (slice_out_credit),
    .slice_log_credit    (slice_log_credit),
    .slice_out_valid     (slice_out_valid),
    .slice_out_data      (slice_out_data),
    .slice_overflow      (slice_overflow),
    .log_credit_return   (log_credit_return),
    .out_return_valid    (out_return_valid),
    .out_return_data     (out_return_data),
    .overflow_return     (overflow_return)
  );

  // ==========================================================================
  // Miss port
  // ==========================================================================
  logic miss_accepted;
  logic miss_dropped;

  txr_miss_port u_miss_port (
    .clk               (core_clk),
    .reset             (core_reset[GROUP_MISS]),
    .reset_next        (core_reset_next),
    .miss_valid        (miss_valid),
    .miss_ready        (miss_ready),
    .miss_data         (miss_data),
    .cpl_valid         (cpl_q_valid),
    .cpl_tag           (cpl_q_tag),
    .inv_valid         (inv_q_valid),
    .inv_queue         (inv_q_queue),
    .log_credit_return (log_credit_return),
    .log_valid         (log_valid),
    .log_slice         (log_slice),
    .log_entry         (log_entry),
    .accepted          (miss_accepted),
    .dropped           (miss_dropped)
  );

  // ==========================================================================
  // Slices
  // ==========================================================================
  logic [QUEUE_BITS-1:0] inspect_queue;

  for (genvar k = 0; k < SLICES; k++) begin : g_slice
    logic [SLICE_CHAINS-1:0] chain_in;
    logic [SLICE_CHAINS-1:0] chain_out;
    logic [QUEUE_BITS-1:0]   inspect_queue_q;

    // The inspect selection crosses the die from the CSR block, so it is
    // registered beside the slice like the broadcast stage B.
    always_ff @(posedge core_clk) begin
      if (side_reset[k]) begin
        inspect_queue_q <= '0;
      end else begin
        inspect_queue_q <= inspect_queue;
      end
    end

    // Four chains of the slice in series behind the top's chain k
    assign chain_in    = {chain_out[SLICE_CHAINS-2:0], scan_in[k]};
    assign scan_out[k] = chain_out[SLICE_CHAINS-1];

    txr_slice u_slice (
      .clk           (core_clk),
      .rst_n         (slice_rst_n[k]),
      .scan_en       (scan_en),
      .scan_in       (chain_in),
      .scan_out      (chain_out),
      .log_valid     (slice_log_valid[k]),
      .log_data      (slice_log_data[k]),
      .log_credit    (slice_log_credit[k]),
      .fill_valid    (slice_fill_valid[k]),
      .fill_tag      (slice_fill_tag[k]),
      .inv_valid     (slice_inv_valid[k]),
      .inv_queue     (slice_inv_queue[k]),
      .release_valid (slice_release_valid[k]),
      .release_queue (slice_release_queue[k]),
      .inspect_queue (inspect_queue_q),
      .inspect_state (slice_inspect_state[k]),
      .out_valid     (slice_out_valid[k]),
      .out_data      (slice_out_data[k]),
      .out_credit    (slice_out_credit[k]),
      .overflow      (slice_overflow[k])
    );
  end

  // ==========================================================================
  // Merger
  // ==========================================================================
  txr_merger #(
    .CHANNEL_CREDITS (REFETCH_CREDITS)
  ) u_merger (
    .clk                (core_clk),
    .reset              (core_reset[GROUP_MERGER]),
    .reset_next         (core_reset_next),
    .buffer_reset       (core_reset[GROUP_BUFFER +: SLICES]),
    .scan_en            (scan_en),
    .inv_valid          (inv_q_valid),
    .inv_queue          (inv_q_queue),
    .inv_pop_valid      (inv_pop_valid),
    .inv_pop_queue      (inv_pop_queue),
    .return_valid       (out_return_valid),
    .return_data        (out_return_data),
    .out_credit_request (out_credit_request),
    .refetch0_valid     (refetch0_valid),
    .refetch0_data      (refetch0_data),
    .refetch0_credit    (refetch0_credit),
    .refetch1_valid     (refetch1_valid),
    .refetch1_data      (refetch1_data),
    .refetch1_credit    (refetch1_credit)
  );

  // ==========================================================================
  // Counters and CSR block
  // ==========================================================================
  logic [31:0] miss_count;
  logic [31:0] refetch_count;
  logic [31:0] retranslate_count;
  logic [31:0] unmapped_count;
  logic [1:0]  status;
  logic        clear_request;
  logic [1:0]  status_clear;

  txr_counters u_counters (
    .clk                  (core_clk),
    .reset                (core_reset[GROUP_COUNTER]),
    .miss_accepted        (miss_accepted),
    .miss_dropped         (miss_dropped),
    .refetch0_valid       (refetch0_valid),
    .refetch0_retranslate (refetch0_data[0]),
    .refetch1_valid       (refetch1_valid),
    .refetch1_retranslate (refetch1_data[0]),
    .overflow             (overflow_return),
    .clear                (clear_request & command_window),
    .status_clear         (status_clear & {2{command_window}}),
    .miss_count           (miss_count),
    .refetch_count        (refetch_count),
    .retranslate_count    (retranslate_count),
    .unmapped_count       (unmapped_count),
    .status               (status)
  );

  txr_csr u_csr (
    .csr_clk           (csr_clk),
    .block_reset       (csr_block_reset),
    .reset_ahead       (csr_reset_ahead),
    .axil_awvalid      (axil_awvalid),
    .axil_awready      (axil_awready),
    .axil_awaddr       (axil_awaddr),
    .axil_wvalid       (axil_wvalid),
    .axil_wready       (axil_wready),
    .axil_wdata        (axil_wdata),
    .axil_bvalid       (axil_bvalid),
    .axil_bready       (axil_bready),
    .axil_arvalid      (axil_arvalid),
    .axil_arready      (axil_arready),
    .axil_araddr       (axil_araddr),
    .axil_rvalid       (axil_rvalid),
    .axil_rready       (axil_rready),
    .axil_rdata        (axil_rdata),
    .miss_count        (miss_count),
    .refetch_count     (refetch_count),
    .retranslate_count (retranslate_count),
    .unmapped_count    (unmapped_count),
    .status            (status),
    .inspect_state     (slice_inspect_state),
    .inspect_queue     (inspect_queue),
    .clear_request     (clear_request),
    .status_clear      (status_clear),
    .release_request   (release_request),
    .release_queue     (release_queue)
  );

  // Every response is OKAY, and every write writes the whole register
  logic unused_strobes;

  assign axil_bresp     = 2'b00;
  assign axil_rresp     = 2'b00;
  assign unused_strobes = ^axil_wstrb;

endmodule
