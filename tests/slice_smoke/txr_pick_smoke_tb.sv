// ============================================================================
// txr_pick_smoke_tb.sv  Random check of the pick against a plain arbiter
// ============================================================================

`timescale 1ns/1ps

module txr_pick_smoke_tb;
  import txr_pkg::*;

  logic               clk = 1'b0;
  logic               rst_n;
  logic               room;
  logic [QUEUES-1:0]  ready_granted;
  logic [QUEUES-1:0]  ready_idle;
  logic [QUEUES-1:0]  pairable;
  logic [QUEUES-1:0]  grant;
  logic               grant_any;
  logic [QUEUES-1:0]  grant_q;
  logic               grant_valid_q;
  logic               grant_held_q;

  always #0.5 clk = ~clk;

  txr_pick dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .room           (room),
    .ready_granted  (ready_granted),
    .ready_idle     (ready_idle),
    .pairable       (pairable),
    .grant          (grant),
    .grant_any      (grant_any),
    .grant_q        (grant_q),
    .grant_valid_q  (grant_valid_q),
    .grant_held_q   (grant_held_q)
  );

  // ==========================================================================
  // Reference arbiter
  // ==========================================================================
  // The last granted queue stands for the thermometer mask. After reset no
  // queue is above it, so the lowest request wins.
  logic [QUEUES-1:0] model_ready;
  int                model_last;
  int                model_grant_prev;
  bit                model_hold;
  bit                hold_enable;
  int                errors = 0;
  int                grants = 0;
  int                holds  = 0;

  function automatic int pick(input logic [QUEUES-1:0] request, input int last);
    for (int q = last + 1; q < QUEUES; q++) begin
      if (request[q]) begin
        return q;
      end
    end
    for (int q = 0; q < QUEUES; q++) begin
      if (request[q]) begin
        return q;
      end
    end
    return -1;
  endfunction

  task automatic step_model();
    logic [QUEUES-1:0] request;
    logic [QUEUES-1:0] expected;
    int                winner;
    request = '0;
    if (room) begin
      if (model_hold) begin
        if (model_grant_prev >= 0) begin
          request[model_grant_prev] = 1'b1;
        end
      end else begin
        request = model_ready;
      end
    end
    winner   = pick(request, model_last);
    expected = '0;
    if (winner >= 0) begin
      expected[winner] = 1'b1;
    end
    if (grant !== expected) begin
      $display("PICK ERROR: grant %032h, expected %032h", grant, expected);
      errors++;
    end
    for (int q = 0; q < QUEUES; q++) begin
      model_ready[q] = (q == winner) ? ready_granted[q] : ready_idle[q];
    end
    if (winner >= 0) begin
      grants++;
      if (!model_hold) begin
        model_last = winner;
      end
    end
    if (model_hold) begin
      holds++;
    end
    model_hold       = (winner >= 0) && pairable[winner] && hold_enable && !model_hold;
    model_grant_prev = winner;
  endtask

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  initial begin
    hold_enable = $test$plusargs("eco");
    rst_n         = 1'b0;
    room          = 1'b0;
    ready_granted = '0;
    ready_idle    = '0;
    pairable      = '0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    if (hold_enable) begin
      force dut.hold_enable_q = 1'b1;
    end
    model_ready      = '0;
    model_last       = QUEUES - 1;
    model_grant_prev = -1;
    model_hold       = 1'b0;
    for (int cycle = 0; cycle < 4000; cycle++) begin
      room = ($urandom_range(0, 7) != 0);
      for (int q = 0; q < QUEUES; q++) begin
        ready_idle[q]    = ($urandom_range(0, 15) < ((cycle / 500) % 4) + 1);
        ready_granted[q] = ($urandom_range(0, 3) == 0);
        pairable[q]      = ($urandom_range(0, 1) == 0);
      end
      #0.1;
      step_model();
      @(negedge clk);
    end
    $display("PICK grants %0d, held %0d, errors %0d", grants, holds, errors);
    if (errors == 0) begin
      $display("PICK PASS");
    end else begin
      $display("PICK FAIL");
    end
    $finish;
  end

endmodule
