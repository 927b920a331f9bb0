// ============================================================================
// txr_top_reset_tb.sv  Four-state reset testbench of txr_top
// ============================================================================

`timescale 1ns/1ps

module txr_top_reset_tb;

  localparam int HOLD_CYCLES = 8;
  localparam int ERROR_LINES = 20;

  // ==========================================================================
  // Pins
  // ==========================================================================
  // Every input but the clock is X until the resets are applied.
  logic        core_clk = 1'b0;
  logic        core_rst_n;
  logic        csr_rst_n;
  logic        miss_valid;
  logic        miss_ready;
  logic [39:0] miss_data;
  logic        cpl_valid;
  logic [11:0] cpl_tag;
  logic        inv_valid;
  logic        inv_ready;
  logic [9:0]  inv_queue;
  logic        refetch0_valid;
  logic [39:0] refetch0_data;
  logic        refetch0_credit;
  logic        refetch1_valid;
  logic [39:0] refetch1_data;
  logic        refetch1_credit;
  logic        axil_awvalid;
  logic        axil_awready;
  logic [11:0] axil_awaddr;
  logic        axil_wvalid;
  logic        axil_wready;
  logic [31:0] axil_wdata;
  logic [3:0]  axil_wstrb;
  logic        axil_bvalid;
  logic        axil_bready;
  logic [1:0]  axil_bresp;
  logic        axil_arvalid;
  logic        axil_arready;
  logic [11:0] axil_araddr;
  logic        axil_rvalid;
  logic        axil_rready;
  logic [31:0] axil_rdata;
  logic [1:0]  axil_rresp;
  logic        csr_phase;
  logic        scan_en;
  logic        scan_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  always #0.5 core_clk = ~core_clk;

  txr_top dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .csr_rst_n       (csr_rst_n),
    .miss_valid      (miss_valid),
    .miss_ready      (miss_ready),
    .miss_data       (miss_data),
    .cpl_valid       (cpl_valid),
    .cpl_tag         (cpl_tag),
    .inv_valid       (inv_valid),
    .inv_ready       (inv_ready),
    .inv_queue       (inv_queue),
    .refetch0_valid  (refetch0_valid),
    .refetch0_data   (refetch0_data),
    .refetch0_credit (refetch0_credit),
    .refetch1_valid  (refetch1_valid),
    .refetch1_data   (refetch1_data),
    .refetch1_credit (refetch1_credit),
    .axil_awvalid    (axil_awvalid),
    .axil_awready    (axil_awready),
    .axil_awaddr     (axil_awaddr),
    .axil_wvalid     (axil_wvalid),
    .axil_wready     (axil_wready),
    .axil_wdata      (axil_wdata),
    .axil_wstrb      (axil_wstrb),
    .axil_bvalid     (axil_bvalid),
    .axil_bready     (axil_bready),
    .axil_bresp      (axil_bresp),
    .axil_arvalid    (axil_arvalid),
    .axil_arready    (axil_arready),
    .axil_araddr     (axil_araddr),
    .axil_rvalid     (axil_rvalid),
    .axil_rready     (axil_rready),
    .axil_rdata      (axil_rdata),
    .axil_rresp      (axil_rresp),
    .csr_phase       (csr_phase),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // ==========================================================================
  // Cycle count
  // ==========================================================================
  // Cycle c begins at rising edge c. Inputs change at the falling edge, and
  // outputs are read a quarter period after the rising edge.
  int cycle = 0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // ==========================================================================
  // Reset windows
  // ==========================================================================
  // core_rst_n low at edge e asserts the internal core reset in cycle e+3.
  // The CSR block takes its first reset edge at the end of cycle d+2, where
  // d is the first cycle without core reset.
  int run_cycles   = 300;
  int assert_edge  = -1;
  int release_edge = -1;
  bit finished     = 1'b0;

  function automatic bit in_core_reset(int c);
    return assert_edge >= 0 && c >= assert_edge + 3
        && (release_edge < 0 || c <= release_edge + 2);
  endfunction

  function automatic bit after_core_reset(int c);
    return release_edge >= 0 && c >= release_edge + 3;
  endfunction

  function automatic bit after_csr_reset(int c);
    return release_edge >= 0 && c >= release_edge + 6;
  endfunction

  // ==========================================================================
  // Output checks
  // ==========================================================================
  int reset_cycles    = 0;
  int checked_cycles  = 0;
  int unknown_samples = 0;
  int wrong_samples   = 0;
  int error_lines     = 0;

  task automatic report(input string kind, input string name, input logic [63:0] value);
    if (error_lines < ERROR_LINES) begin
      $display("RESET ERROR cycle %0d: %s %s (%0h)", cycle, name, kind, value);
    end
    error_lines++;
  endtask

  task automatic expect_known(input string name, input logic [63:0] value);
    if ($isunknown(value)) begin
      unknown_samples++;
      report("is X or Z", name, value);
    end
  endtask

  task automatic expect_zero(input string name, input logic [63:0] value);
    if ($isunknown(value)) begin
      unknown_samples++;
      report("is X or Z", name, value);
    end else if (value != '0) begin
      wrong_samples++;
      report("is not zero", name, value);
    end
  endtask

  always @(posedge core_clk) begin
    #0.25;
    if (!finished) begin
      // Section 5.1: low in every cycle of the internal core reset
      if (in_core_reset(cycle)) begin
        expect_zero("miss_ready", 64'(miss_ready));
        expect_zero("inv_ready", 64'(inv_ready));
        expect_zero("refetch0_valid", 64'(refetch0_valid));
        expect_zero("refetch1_valid", 64'(refetch1_valid));
        expect_zero("csr_phase", 64'(csr_phase));
        reset_cycles++;
      end

      // Core domain, from the first cycle after the core reset
      if (after_core_reset(cycle)) begin
        expect_known("miss_ready", 64'(miss_ready));
        expect_known("inv_ready", 64'(inv_ready));
        expect_known("refetch0_valid", 64'(refetch0_valid));
        expect_known("refetch1_valid", 64'(refetch1_valid));
        expect_known("csr_phase", 64'(csr_phase));
        expect_zero("refetch0_data", 64'(refetch0_data));
        expect_zero("refetch1_data", 64'(refetch1_data));
        checked_cycles++;
      end

      // CSR block, from its first reset edge on
      if (after_csr_reset(cycle)) begin
        expect_known("axil_awready", 64'(axil_awready));
        expect_known("axil_wready", 64'(axil_wready));
        expect_known("axil_arready", 64'(axil_arready));
        expect_known("axil_bvalid", 64'(axil_bvalid));
        expect_known("axil_rvalid", 64'(axil_rvalid));
        expect_known("axil_bresp", 64'(axil_bresp));
        expect_known("axil_rresp", 64'(axil_rresp));
        expect_zero("axil_rdata", 64'(axil_rdata));
      end
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  task automatic drive_idle();
    miss_valid      = 1'b0;
    miss_data       = '0;
    cpl_valid       = 1'b0;
    cpl_tag         = '0;
    inv_valid       = 1'b0;
    inv_queue       = '0;
    refetch0_credit = 1'b0;
    refetch1_credit = 1'b0;
    axil_awvalid    = 1'b0;
    axil_awaddr     = '0;
    axil_wvalid     = 1'b0;
    axil_wdata      = '0;
    axil_wstrb      = '0;
    axil_bready     = 1'b1;
    axil_arvalid    = 1'b0;
    axil_araddr     = '0;
    axil_rready     = 1'b1;
    scan_en         = 1'b0;
    scan_mode       = 1'b0;
    scan_in         = '0;
  endtask

  initial begin
    void'($value$plusargs("cycles=%d", run_cycles));

    // Two cycles with every input X
    repeat (2) @(negedge core_clk);

    // Both resets, held for HOLD_CYCLES
    drive_idle();
    core_rst_n  = 1'b0;
    csr_rst_n   = 1'b0;
    assert_edge = cycle + 1;
    repeat (HOLD_CYCLES) @(negedge core_clk);
    core_rst_n   = 1'b1;
    csr_rst_n    = 1'b1;
    release_edge = cycle + 1;

    // A CSR reset alone, halfway through the run
    repeat (run_cycles / 2) @(negedge core_clk);
    csr_rst_n = 1'b0;
    repeat (HOLD_CYCLES) @(negedge core_clk);
    csr_rst_n = 1'b1;

    while (cycle < release_edge + 3 + run_cycles) @(negedge core_clk);
    finished = 1'b1;

    $display("RESET RESULT txr_top: %0d unknown and %0d wrong output samples in %0d cycles of reset and %0d after",
             unknown_samples, wrong_samples, reset_cycles, checked_cycles);
    if (unknown_samples + wrong_samples != 0) begin
      $error("reset check of txr_top failed");
    end
    $finish;
  end

endmodule
