// ============================================================================
// txr_slice_shift_tb.sv  Shift-mode testbench of the stitched slice
// ============================================================================

`timescale 1ns/1ps

module txr_slice_shift_tb;

  // Shift mode: scan_en high, clock at 100 MHz
  logic        clk = 1'b0;
  logic [3:0]  scan_in;
  logic [3:0]  scan_out;
  logic        log_credit;
  logic [22:0] inspect_state;
  logic        out_valid;
  logic [36:0] out_data;
  logic        overflow;

  always #5 clk = ~clk;

  txr_slice dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .log_valid     (1'b0),
    .log_data      (38'd0),
    .log_credit    (log_credit),
    .fill_valid    (1'b0),
    .fill_tag      (12'd0),
    .inv_valid     (1'b0),
    .inv_queue     (7'd0),
    .release_valid (1'b0),
    .release_queue (7'd0),
    .inspect_queue (7'd0),
    .inspect_state (inspect_state),
    .out_valid     (out_valid),
    .out_data      (out_data),
    .out_credit    (1'b0),
    .overflow      (overflow)
  );

  scan_shift_driver #(
    .CHAINS (4)
  ) u_driver (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
