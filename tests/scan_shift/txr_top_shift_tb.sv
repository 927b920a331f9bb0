// ============================================================================
// txr_top_shift_tb.sv  Shift-mode testbench of the stitched top
// ============================================================================

`timescale 1ns/1ps

module txr_top_shift_tb;

  // Shift mode: scan_mode and scan_en high, core_clk at 100 MHz
  logic        core_clk = 1'b0;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;
  logic        miss_ready;
  logic        inv_ready;
  logic        refetch0_valid;
  logic [39:0] refetch0_data;
  logic        refetch1_valid;
  logic [39:0] refetch1_data;
  logic        axil_awready;
  logic        axil_wready;
  logic        axil_bvalid;
  logic [1:0]  axil_bresp;
  logic        axil_arready;
  logic        axil_rvalid;
  logic [31:0] axil_rdata;
  logic [1:0]  axil_rresp;
  logic        csr_phase;

  always #5 core_clk = ~core_clk;

  txr_top dut (
    .core_clk        (core_clk),
    .core_rst_n      (1'b1),
    .csr_rst_n       (1'b1),
    .miss_valid      (1'b0),
    .miss_ready      (miss_ready),
    .miss_data       (40'd0),
    .cpl_valid       (1'b0),
    .cpl_tag         (12'd0),
    .inv_valid       (1'b0),
    .inv_ready       (inv_ready),
    .inv_queue       (10'd0),
    .refetch0_valid  (refetch0_valid),
    .refetch0_data   (refetch0_data),
    .refetch0_credit (1'b0),
    .refetch1_valid  (refetch1_valid),
    .refetch1_data   (refetch1_data),
    .refetch1_credit (1'b0),
    .axil_awvalid    (1'b0),
    .axil_awready    (axil_awready),
    .axil_awaddr     (12'd0),
    .axil_wvalid     (1'b0),
    .axil_wready     (axil_wready),
    .axil_wdata      (32'd0),
    .axil_wstrb      (4'd0),
    .axil_bvalid     (axil_bvalid),
    .axil_bready     (1'b0),
    .axil_bresp      (axil_bresp),
    .axil_arvalid    (1'b0),
    .axil_arready    (axil_arready),
    .axil_araddr     (12'd0),
    .axil_rvalid     (axil_rvalid),
    .axil_rready     (1'b0),
    .axil_rdata      (axil_rdata),
    .axil_rresp      (axil_rresp),
    .csr_phase       (csr_phase),
    .scan_en         (1'b1),
    .scan_mode       (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  scan_shift_driver #(
    .CHAINS (8)
  ) u_driver (
    .clk      (core_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
