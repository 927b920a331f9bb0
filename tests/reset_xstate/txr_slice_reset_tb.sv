// ============================================================================
// txr_slice_reset_tb.sv  Four-state reset testbench of txr_slice
// ============================================================================

`timescale 1ns/1ps

module txr_slice_reset_tb;

  localparam int HOLD_CYCLES = 8;
  localparam int QUEUES      = 128;
  localparam int ERROR_LINES = 20;

  // ==========================================================================
  // Pins
  // ==========================================================================
  // Every input but the clock is X until the reset is applied.
  logic        clk = 1'b0;
  logic        rst_n;
  logic        scan_en;
  logic [3:0]  scan_in;
  logic [3:0]  scan_out;
  logic        log_valid;
  logic [37:0] log_data;
  logic        log_credit;
  logic        fill_valid;
  logic [11:0] fill_tag;
  logic        inv_valid;
  logic [6:0]  inv_queue;
  logic        release_valid;
  logic [6:0]  release_queue;
  logic [6:0]  inspect_queue;
  logic [22:0] inspect_state;
  logic        out_valid;
  logic [36:0] out_data;
  logic        out_credit;
  logic        overflow;

  always #0.5 clk = ~clk;

  txr_slice dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .log_valid     (log_valid),
    .log_data      (log_data),
    .log_credit    (log_credit),
    .fill_valid    (fill_valid),
    .fill_tag      (fill_tag),
    .inv_valid     (inv_valid),
    .inv_queue     (inv_queue),
    .release_valid (release_valid),
    .release_queue (release_queue),
    .inspect_queue (inspect_queue),
    .inspect_state (inspect_state),
    .out_valid     (out_valid),
    .out_data      (out_data),
    .out_credit    (out_credit),
    .overflow      (overflow)
  );

  // ==========================================================================
  // Cycle count
  // ==========================================================================
  // Cycle c begins at rising edge c. Inputs change at the falling edge, and
  // outputs are read a quarter period after the rising edge.
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ==========================================================================
  // Reset windows
  // ==========================================================================
  // rst_n is the top's last reset pipeline register, so it acts at the end
  // of each cycle in which it is low.
  int run_cycles   = 300;
  int first_reset  = -1;
  int release_edge = -1;
  bit finished     = 1'b0;

  function automatic bit after_first_reset_edge(int c);
    return first_reset >= 0 && c > first_reset && (release_edge < 0 || c < release_edge);
  endfunction

  function automatic bit after_reset(int c);
    return release_edge >= 0 && c >= release_edge;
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

  // The inspection register shows the state of the queue selected one cycle
  // earlier. Every field of every queue is zero after reset.
  always @(posedge clk) begin
    #0.25;
    if (!finished) begin
      if (after_first_reset_edge(cycle)) begin
        expect_zero("log_credit", 64'(log_credit));
        expect_zero("out_valid", 64'(out_valid));
        expect_zero("overflow", 64'(overflow));
        expect_zero("out_data", 64'(out_data));
        reset_cycles++;
      end

      if (after_reset(cycle)) begin
        expect_known("log_credit", 64'(log_credit));
        expect_known("out_valid", 64'(out_valid));
        expect_known("overflow", 64'(overflow));
        expect_zero("out_data", 64'(out_data));
        expect_zero("inspect_state", 64'(inspect_state));
        checked_cycles++;
      end
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  task automatic drive_idle();
    scan_en       = 1'b0;
    scan_in       = '0;
    log_valid     = 1'b0;
    log_data      = '0;
    fill_valid    = 1'b0;
    fill_tag      = '0;
    inv_valid     = 1'b0;
    inv_queue     = '0;
    release_valid = 1'b0;
    release_queue = '0;
    inspect_queue = '0;
    out_credit    = 1'b0;
  endtask

  initial begin
    void'($value$plusargs("cycles=%d", run_cycles));

    // Two cycles with every input X
    repeat (2) @(negedge clk);

    drive_idle();
    rst_n       = 1'b0;
    first_reset = cycle;
    repeat (HOLD_CYCLES) @(negedge clk);
    rst_n        = 1'b1;
    release_edge = cycle + 1;

    // Every queue's state through the inspection port
    while (cycle < release_edge + run_cycles) begin
      @(negedge clk);
      inspect_queue = 7'((cycle - release_edge) % QUEUES);
    end
    finished = 1'b1;

    $display("RESET RESULT txr_slice: %0d unknown and %0d wrong output samples in %0d cycles of reset and %0d after",
             unknown_samples, wrong_samples, reset_cycles, checked_cycles);
    if (unknown_samples + wrong_samples != 0) begin
      $error("reset check of txr_slice failed");
    end
    $finish;
  end

endmodule
