// ============================================================================
// txr_slice_smoke_tb.sv  Directed smoke test of one slice
// ============================================================================

`timescale 1ns/1ps

module txr_slice_smoke_tb;
  import txr_pkg::*;

  // ==========================================================================
  // Clock, reset and pins
  // ==========================================================================
  logic                     clk = 1'b0;
  logic                     rst_n;
  logic                     scan_en = 1'b0;
  logic [SLICE_CHAINS-1:0]  scan_in = '0;
  logic [SLICE_CHAINS-1:0]  scan_out;
  logic                     log_valid;
  logic [LOG_BITS-1:0]      log_data;
  logic                     log_credit;
  logic                     fill_valid;
  logic [TAG_BITS-1:0]      fill_tag;
  logic                     inv_valid;
  logic [QUEUE_BITS-1:0]    inv_queue;
  logic                     release_valid;
  logic [QUEUE_BITS-1:0]    release_queue;
  logic [QUEUE_BITS-1:0]    inspect_queue;
  logic [INSPECT_BITS-1:0]  inspect_state;
  logic                     out_valid;
  logic [OUT_BITS-1:0]      out_data;
  logic                     out_credit;
  logic                     overflow;

  always #0.5 clk = ~clk;

  txr_slice dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .log_valid      (log_valid),
    .log_data       (log_data),
    .log_credit     (log_credit),
    .fill_valid     (fill_valid),
    .fill_tag       (fill_tag),
    .inv_valid      (inv_valid),
    .inv_queue      (inv_queue),
    .release_valid  (release_valid),
    .release_queue  (release_queue),
    .inspect_queue  (inspect_queue),
    .inspect_state  (inspect_state),
    .out_valid      (out_valid),
    .out_data       (out_data),
    .out_credit     (out_credit),
    .overflow       (overflow)
  );

  // Cycle c is the period that begins at rising edge c. Inputs change and
  // outputs are read at the falling edge.
  int cycle = 0;

  always @(posedge clk) begin
    cycle = cycle + 1;
  end

  // ==========================================================================
  // Scoreboard
  // ==========================================================================
  typedef struct packed {
    logic [INDEX_BITS-1:0] index;
    logic [TAG_BITS-1:0]   tag;
    logic                  eop;
    logic [1:0]            retranslate;
  } token_t;

  localparam logic [1:0] ANY = 2'd2;

  token_t expected [QUEUES][$];
  int     errors        = 0;
  int     tokens_in     = 0;
  int     tokens_out    = 0;
  int     last_out_cycle [QUEUES];
  int     first_out_cycle [QUEUES];
  int     overflow_cycles = 0;
  int     log_credits   = LOG_CREDITS;
  int     log_pin_cycle [$];
  int     log_credit_cycle [$];

  task automatic fail(input string text);
    $display("SMOKE ERROR cycle %0d: %s", cycle, text);
    errors++;
  endtask

  // ==========================================================================
  // Credit return
  // ==========================================================================
  // One credit comes back four cycles after each output, the round trip of
  // the top, unless the test withholds them.
  logic [3:0] credit_delay = '0;
  int         withheld     = 0;
  bit         withhold     = 1'b0;

  always @(negedge clk) begin
    if (rst_n) begin
      credit_delay <= {credit_delay[2:0], out_valid};
    end
  end

  always_comb begin
    out_credit = 1'b0;
    if (!withhold) begin
      out_credit = credit_delay[3] | (withheld > 0);
    end
  end

  always @(negedge clk) begin
    if (withhold && credit_delay[3]) begin
      withheld <= withheld + 1;
    end else if (!withhold && withheld > 0 && !credit_delay[3]) begin
      withheld <= withheld - 1;
    end
  end

  // ==========================================================================
  // Monitor
  // ==========================================================================
  always @(negedge clk) begin
    if (rst_n) begin
      if (log_credit) begin
        log_credits++;
        log_credit_cycle.push_back(cycle);
      end
      if (overflow) begin
        overflow_cycles++;
      end
      if (out_valid) begin
        logic [QUEUE_BITS-1:0] queue;
        token_t                seen;
        token_t                want;
        queue            = out_data[36:30];
        seen.index       = out_data[29:14];
        seen.tag         = out_data[13:2];
        seen.eop         = out_data[1];
        seen.retranslate = {1'b0, out_data[0]};
        tokens_out++;
        if (first_out_cycle[queue] == 0) begin
          first_out_cycle[queue] = cycle;
        end
        last_out_cycle[queue] = cycle;
        if (expected[queue].size() == 0) begin
          fail($sformatf("unexpected token of queue %0d index %0d", queue, seen.index));
        end else begin
          want = expected[queue].pop_front();
          if (want.index != seen.index || want.tag != seen.tag || want.eop != seen.eop) begin
            fail($sformatf("queue %0d: got index %0d tag %03h eop %0d, expected index %0d tag %03h eop %0d",
                           queue, seen.index, seen.tag, seen.eop, want.index, want.tag, want.eop));
          end
          if (want.retranslate != ANY && want.retranslate != seen.retranslate) begin
            fail($sformatf("queue %0d index %0d: retranslate %0d, expected %0d",
                           queue, seen.index, seen.retranslate[0], want.retranslate[0]));
          end
        end
      end
    end
  end

  // ==========================================================================
  // Drivers
  // ==========================================================================
  task automatic idle(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic send_log(input int queue, input int tag, input int index,
                          input bit eop, input bit wait_bit, input logic [1:0] retranslate);
    token_t token;
    while (log_credits == 0) begin
      @(negedge clk);
    end
    log_credits--;
    log_valid = 1'b1;
    log_data  = {QUEUE_BITS'(queue), TAG_BITS'(tag), INDEX_BITS'(index), eop, wait_bit, 1'b0};
    log_pin_cycle.push_back(cycle);
    token.index       = INDEX_BITS'(index);
    token.tag         = TAG_BITS'(tag);
    token.eop         = eop;
    token.retranslate = retranslate;
    expected[queue].push_back(token);
    tokens_in++;
    @(negedge clk);
    log_valid = 1'b0;
  endtask

  task automatic send_fill(input int tag);
    fill_valid = 1'b1;
    fill_tag   = TAG_BITS'(tag);
    @(negedge clk);
    fill_valid = 1'b0;
  endtask

  task automatic send_inv(input int queue);
    inv_valid = 1'b1;
    inv_queue = QUEUE_BITS'(queue);
    @(negedge clk);
    inv_valid = 1'b0;
  endtask

  task automatic send_release(input int queue);
    release_valid = 1'b1;
    release_queue = QUEUE_BITS'(queue);
    @(negedge clk);
    release_valid = 1'b0;
  endtask

  task automatic drain(input int limit);
    int quiet;
    quiet = 0;
    while (quiet < 20 && limit > 0) begin
      @(negedge clk);
      quiet = out_valid ? 0 : quiet + 1;
      limit--;
    end
  endtask

  function automatic int outstanding();
    int total;
    total = 0;
    for (int q = 0; q < QUEUES; q++) begin
      total += expected[q].size();
    end
    return total;
  endfunction

  // ==========================================================================
  // Tests
  // ==========================================================================
  int fill_cycle;
  int out_count;
  int withhold_start;

  initial begin
    rst_n         = 1'b0;
    log_valid     = 1'b0;
    log_data      = '0;
    fill_valid    = 1'b0;
    fill_tag      = '0;
    inv_valid     = 1'b0;
    inv_queue     = '0;
    release_valid = 1'b0;
    release_queue = '0;
    inspect_queue = 7'd5;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    idle(2);

    if (out_valid !== 1'b0 || log_credit !== 1'b0 || overflow !== 1'b0 || inspect_state !== '0
        || out_data !== '0) begin
      fail("outputs not clean after reset");
    end

    // Latency: three tokens wait for one completion
    send_log(5, 'h0a1, 100, 0, 1, 0);
    send_log(5, 'h0a1, 101, 0, 1, 0);
    send_log(5, 'h0a1, 102, 1, 1, 0);
    idle(6);
    if (inspect_state !== {4'd3, 1'b1, 3'd0, 3'd0, 12'h0a1}) begin
      fail($sformatf("inspect_state %06h after three waiting tokens", inspect_state));
    end
    if (log_credit_cycle.size() != 3 || log_credit_cycle[0] != log_pin_cycle[0] + 2) begin
      fail("log_credit not two cycles after the log pins");
    end
    if (out_valid !== 1'b0) begin
      fail("token left a waiting queue");
    end
    fill_cycle = cycle;
    send_fill('h0a1);
    drain(100);
    if (first_out_cycle[5] != fill_cycle + 6 || last_out_cycle[5] != fill_cycle + 8) begin
      fail($sformatf("fill pins in cycle %0d, refetches in cycles %0d to %0d, expected %0d to %0d",
                     fill_cycle, first_out_cycle[5], last_out_cycle[5], fill_cycle + 6, fill_cycle + 8));
    end
    $display("SMOKE latency: fill pins cycle %0d, fill register %0d, out_valid %0d (%0d cycles from the fill register)",
             fill_cycle, fill_cycle + 1, first_out_cycle[5], first_out_cycle[5] - fill_cycle - 1);

    // Round robin over four ready queues
    for (int round = 0; round < 3; round++) begin
      send_log(1,   'h011, 200 + round, round == 2, 0, 0);
      send_log(2,   'h012, 300 + round, round == 2, 0, 0);
      send_log(3,   'h013, 400 + round, round == 2, 0, 0);
      send_log(120, 'h078, 500 + round, round == 2, 0, 0);
    end
    drain(200);

    // Invalidation of a waiting queue, then a token of the new epoch
    send_log(9, 'h123, 600, 0, 1, 1);
    send_log(9, 'h123, 601, 1, 1, 1);
    idle(4);
    send_inv(9);
    idle(4);
    send_fill('h123);
    drain(100);
    send_log(9, 'h124, 602, 1, 0, 0);
    drain(100);

    // Invalidation meets the entry in the log FIFO. The marked entry
    // saturates the guard, so the token logged after it is forced too, until
    // the ring empties.
    fork
      send_log(10, 'h130, 700, 0, 1, 1);
      send_inv(10);
    join
    send_log(10, 'h130, 701, 1, 1, 1);
    inspect_queue = 7'd10;
    idle(6);
    if (inspect_state[14:12] !== 3'(GUARD_LIMIT) || inspect_state[17:15] !== 3'd1) begin
      fail($sformatf("inspect_state %06h: marked entry did not saturate the guard", inspect_state));
    end
    send_fill('h130);
    drain(100);
    send_log(10, 'h131, 702, 1, 0, 0);
    drain(100);

    // Ninth token to a full queue stalls the log stage
    for (int i = 0; i < 9; i++) begin
      send_log(20, 'h200, 800 + i, i == 8, 1, 0);
    end
    idle(10);
    if (overflow_cycles == 0 || overflow !== 1'b1) begin
      fail("ninth token to a full queue did not raise overflow");
    end
    send_fill('h200);
    drain(200);

    // Credits withheld: seven tokens leave, then the slice stops
    withhold = 1'b1;
    idle(8);
    withhold_start = tokens_out;
    for (int i = 0; i < 4; i++) begin
      send_log(30, 'h300, 900 + i, 0, 0, 0);
      send_log(31, 'h301, 950 + i, 0, 0, 0);
      send_log(32, 'h302, 1000 + i, 0, 0, 0);
      send_log(33, 'h303, 1050 + i, 0, 0, 0);
    end
    idle(30);
    out_count = tokens_out - withhold_start;
    if (out_count != OUT_CREDITS) begin
      fail($sformatf("%0d tokens left without credits returned, expected %0d", out_count, OUT_CREDITS));
    end
    withhold = 1'b0;
    drain(300);

    // A release recovers a queue whose completion was lost
    send_log(40, 'h400, 1100, 0, 1, 0);
    send_log(40, 'h400, 1101, 1, 1, 0);
    idle(8);
    send_release(40);
    drain(100);

    // Completion in the same cycle as the log of the entry
    send_log(41, 'h410, 1200, 1, 1, 0);
    send_fill('h410);
    drain(100);

    // Two full queues released together leave one token per cycle
    for (int i = 0; i < RING_SLOTS; i++) begin
      send_log(50, 'h500, 1300 + i, 0, 1, 0);
      send_log(51, 'h501, 1400 + i, 0, 1, 0);
    end
    idle(4);
    fork
      send_fill('h500);
      begin
        @(negedge clk);
        send_fill('h501);
      end
    join
    drain(100);
    if (last_out_cycle[51] - first_out_cycle[50] != 2 * RING_SLOTS - 1) begin
      fail($sformatf("16 tokens took cycles %0d to %0d", first_out_cycle[50], last_out_cycle[51]));
    end

    if (outstanding() != 0) begin
      fail($sformatf("%0d tokens never left", outstanding()));
    end
    $display("SMOKE tokens in %0d, out %0d, errors %0d", tokens_in, tokens_out, errors);
    if (errors == 0) begin
      $display("SMOKE PASS");
    end else begin
      $display("SMOKE FAIL");
    end
    $finish;
  end

  // The ECO revision sets the hold enable. With +eco the smoke test forces
  // it, so held grants and held reads run, and every check still holds.
  int held_grants = 0;

  initial begin
    if ($test$plusargs("eco")) begin
      @(posedge rst_n);
      force dut.u_pick.hold_enable_q = 1'b1;
    end
  end

  always @(negedge clk) begin
    if (dut.u_pick.grant_held_q === 1'b1) begin
      held_grants++;
    end
  end

  final begin
    $display("SMOKE held grants %0d", held_grants);
  end

  // Watchdog
  initial begin
    #20000;
    $display("SMOKE FAIL: watchdog");
    $finish;
  end

endmodule
