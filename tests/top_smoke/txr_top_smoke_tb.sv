// ============================================================================
// txr_top_smoke_tb.sv  Directed smoke test of the top
// ============================================================================

`timescale 1ns/1ps

module txr_top_smoke_tb;
  import txr_pkg::*;

  // ==========================================================================
  // Clock, resets and pins
  // ==========================================================================
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        csr_rst_n = 1'b0;
  logic        miss_valid = 1'b0;
  logic        miss_ready;
  logic [39:0] miss_data = '0;
  logic        cpl_valid = 1'b0;
  logic [11:0] cpl_tag = '0;
  logic        inv_valid = 1'b0;
  logic        inv_ready;
  logic [9:0]  inv_queue = '0;
  logic        refetch0_valid;
  logic [39:0] refetch0_data;
  logic        refetch0_credit = 1'b0;
  logic        refetch1_valid;
  logic [39:0] refetch1_data;
  logic        refetch1_credit = 1'b0;
  logic        axil_awvalid = 1'b0;
  logic        axil_awready;
  logic [11:0] axil_awaddr = '0;
  logic        axil_wvalid = 1'b0;
  logic        axil_wready;
  logic [31:0] axil_wdata = '0;
  logic [3:0]  axil_wstrb = 4'hf;
  logic        axil_bvalid;
  logic        axil_bready = 1'b0;
  logic [1:0]  axil_bresp;
  logic        axil_arvalid = 1'b0;
  logic        axil_arready;
  logic [11:0] axil_araddr = '0;
  logic        axil_rvalid;
  logic        axil_rready = 1'b0;
  logic [31:0] axil_rdata;
  logic [1:0]  axil_rresp;
  logic        csr_phase;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  always #0.5 core_clk = ~core_clk;

  txr_top dut (.*);

  // Cycle c begins at rising edge c. Inputs change and outputs are read at
  // the falling edge.
  int cycle = 0;

  always @(posedge core_clk) begin
    cycle = cycle + 1;
  end

  int errors = 0;

  task automatic fail(input string text);
    $display("SMOKE ERROR cycle %0d: %s", cycle, text);
    errors++;
  endtask

  // ==========================================================================
  // Fetcher: refetch receiver and scoreboard
  // ==========================================================================
  typedef struct packed {
    logic [15:0] index;
    logic [11:0] tag;
    logic        eop;
    logic        retranslate;
  } token_t;

  token_t expected [1024][$];
  int     refetches = 0;
  int     retranslates = 0;
  int     first_refetch_cycle [1024];
  int     owed [2] = '{0, 0};
  bit     withhold = 1'b0;

  // Credits go back one a cycle, unless the test withholds them
  always @(negedge core_clk) begin
    if (!core_rst_n) begin
      owed = '{0, 0};
    end
    owed[0] += int'(refetch0_valid && core_rst_n);
    owed[1] += int'(refetch1_valid && core_rst_n);
    refetch0_credit = !withhold && owed[0] > 0;
    refetch1_credit = !withhold && owed[1] > 0;
    owed[0] -= int'(refetch0_credit);
    owed[1] -= int'(refetch1_credit);
    if (owed[0] > 8 || owed[1] > 8) begin
      fail("more than eight refetches outstanding on a channel");
    end
  end

  task automatic check_refetch(input int channel, input logic [39:0] data);
    int     queue;
    token_t seen;
    token_t want;
    queue            = int'(data[39:30]);
    seen.index       = data[29:14];
    seen.tag         = data[13:2];
    seen.eop         = data[1];
    seen.retranslate = data[0];
    refetches++;
    retranslates += int'(seen.retranslate);
    if (first_refetch_cycle[queue] == 0) begin
      first_refetch_cycle[queue] = cycle;
    end
    if (channel != queue / 512) begin
      fail($sformatf("queue %0d on channel %0d", queue, channel));
    end
    if (expected[queue].size() == 0) begin
      fail($sformatf("unexpected refetch of queue %0d index %0d", queue, seen.index));
    end else begin
      want = expected[queue].pop_front();
      if (want != seen) begin
        fail($sformatf("queue %0d: got %h, expected %h", queue, seen, want));
      end
    end
  endtask

  always @(negedge core_clk) begin
    if (core_rst_n) begin
      if (refetch0_valid) begin
        check_refetch(0, refetch0_data);
      end
      if (refetch1_valid) begin
        check_refetch(1, refetch1_data);
      end
    end
  end

  // ==========================================================================
  // Miss, completion and invalidation drivers
  // ==========================================================================
  int misses = 0;

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  task automatic send_miss(input int queue, input int tag, input int index, input bit eop,
                           input bit wait_bit, input bit retranslate);
    token_t token;
    miss_valid = 1'b1;
    miss_data  = {10'(queue), 12'(tag), 16'(index), eop, wait_bit};
    while (!miss_ready) begin
      @(negedge core_clk);
    end
    @(negedge core_clk);
    miss_valid        = 1'b0;
    token.index       = 16'(index);
    token.tag         = 12'(tag);
    token.eop         = eop;
    token.retranslate = retranslate;
    expected[queue].push_back(token);
    misses++;
  endtask

  task automatic send_completion(input int tag);
    cpl_valid = 1'b1;
    cpl_tag   = 12'(tag);
    @(negedge core_clk);
    cpl_valid = 1'b0;
  endtask

  task automatic send_invalidation(input int queue);
    inv_valid = 1'b1;
    inv_queue = 10'(queue);
    while (!inv_ready) begin
      @(negedge core_clk);
    end
    @(negedge core_clk);
    inv_valid = 1'b0;
  endtask

  // ==========================================================================
  // AXI4-Lite master on csr_clk edges
  // ==========================================================================
  // At a falling edge with csr_phase high, the next rising edge is a csr_clk
  // edge, and the values seen now are those that it samples.
  task automatic to_csr_phase();
    while (!csr_phase) begin
      @(negedge core_clk);
    end
  endtask

  task automatic next_csr_phase();
    @(negedge core_clk);
    to_csr_phase();
  endtask

  task automatic csr_read(input logic [11:0] address, output logic [31:0] data);
    axil_arvalid = 1'b1;
    axil_araddr  = address;
    to_csr_phase();
    while (!axil_arready) begin
      next_csr_phase();
    end
    @(negedge core_clk);
    axil_arvalid = 1'b0;
    axil_rready  = 1'b1;
    to_csr_phase();
    while (!axil_rvalid) begin
      next_csr_phase();
    end
    data = axil_rdata;
    if (axil_rresp != 2'b00) begin
      fail("read response not OKAY");
    end
    @(negedge core_clk);
    axil_rready = 1'b0;
  endtask

  task automatic csr_write(input logic [11:0] address, input logic [31:0] data);
    bit address_done = 1'b0;
    bit data_done = 1'b0;
    axil_awvalid = 1'b1;
    axil_awaddr  = address;
    axil_wvalid  = 1'b1;
    axil_wdata   = data;
    to_csr_phase();
    while (!(address_done && data_done)) begin
      address_done |= axil_awready;
      data_done    |= axil_wready;
      @(negedge core_clk);
      axil_awvalid = !address_done;
      axil_wvalid  = !data_done;
      to_csr_phase();
    end
    axil_bready = 1'b1;
    to_csr_phase();
    while (!axil_bvalid) begin
      next_csr_phase();
    end
    if (axil_bresp != 2'b00) begin
      fail("write response not OKAY");
    end
    @(negedge core_clk);
    axil_bready = 1'b0;
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] want,
                                 input string name);
    logic [31:0] data;
    csr_read(address, data);
    if (data !== want) begin
      fail($sformatf("%s reads %h, expected %h", name, data, want));
    end
  endtask

  // ==========================================================================
  // Four-state check of the outputs after reset
  // ==========================================================================
  always @(negedge core_clk) begin
    if (cycle > 30) begin
      if ($isunknown({miss_ready, inv_ready, refetch0_valid, refetch1_valid, csr_phase,
                      axil_awready, axil_wready, axil_bvalid, axil_arready, axil_rvalid})) begin
        fail("unknown value on a control output");
      end
      if ($isunknown({refetch0_data, refetch1_data, axil_rdata, axil_bresp, axil_rresp})) begin
        fail("unknown value on a data output");
      end
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================
  int           start;
  int           latency;
  logic [31:0]  data;

  initial begin
    // Reset
    idle(8);
    core_rst_n = 1'b1;
    csr_rst_n  = 1'b1;
    idle(12);
    expect_register(ADDR_ID, ID_VALUE, "ID");

    // Waiting queue in slice 0: three tokens, released by one completion
    send_miss(5, 12'h123, 100, 1'b0, 1'b1, 1'b0);
    send_miss(5, 12'h124, 101, 1'b0, 1'b1, 1'b0);
    send_miss(5, 12'h125, 102, 1'b1, 1'b1, 1'b0);
    idle(10);
    if (first_refetch_cycle[5] != 0) begin
      fail("waiting queue refetched before its completion");
    end
    start = cycle;
    send_completion(12'h123);
    idle(20);
    latency = first_refetch_cycle[5] - start;
    $display("SMOKE latency slice 0: %0d cycles", latency);
    if (latency != 12) begin
      fail($sformatf("completion to refetch latency %0d, expected 12", latency));
    end

    // Northeast slice, channel 1
    send_miss(10'h3c5, 12'h200, 7, 1'b1, 1'b1, 1'b0);
    idle(6);
    start = cycle;
    send_completion(12'h200);
    idle(20);
    latency = first_refetch_cycle[10'h3c5] - start;
    $display("SMOKE latency slice 7: %0d cycles", latency);
    if (latency != 12) begin
      fail($sformatf("completion to refetch latency %0d, expected 12", latency));
    end

    // Invalidation of a waiting queue marks its tokens
    send_miss(10'h105, 12'h300, 1, 1'b0, 1'b1, 1'b1);
    send_miss(10'h105, 12'h301, 2, 1'b1, 1'b1, 1'b1);
    idle(6);
    send_invalidation(10'h105);
    idle(4);
    send_completion(12'h300);
    idle(20);

    // Completion while the entry is still in the miss port
    send_miss(10'h201, 12'h400, 9, 1'b1, 1'b1, 1'b0);
    send_completion(12'h400);
    idle(20);

    // Inspection of a waiting queue, then its release
    send_miss(10'h282, 12'h555, 3, 1'b1, 1'b1, 1'b0);
    idle(10);
    csr_write(ADDR_INSPECT_QUEUE, 32'h282);
    expect_register(ADDR_INSPECT_QUEUE, 32'h282, "INSPECT_QUEUE");
    expect_register(ADDR_INSPECT_STATE, {9'd0, 4'd1, 1'b1, 3'd0, 3'd0, 12'h555}, "INSPECT_STATE");
    csr_write(ADDR_RELEASE, 32'h282);
    idle(30);

    // Two rows at once
    for (int i = 0; i < 16; i++) begin
      send_miss(10'h010 + (i % 4) * 128, 12'h600 + i, 50 + i, 1'b0, 1'b0, 1'b0);
      send_miss(10'h210 + (i % 4) * 128, 12'h700 + i, 70 + i, 1'b0, 1'b0, 1'b0);
    end
    idle(60);

    // Four slices of each row with credits withheld
    withhold = 1'b1;
    for (int i = 0; i < 24; i++) begin
      send_miss(10'h020 + (i % 4) * 128, 12'h900 + i, 200 + i, 1'b0, 1'b0, 1'b0);
      send_miss(10'h220 + (i % 4) * 128, 12'ha00 + i, 300 + i, 1'b0, 1'b0, 1'b0);
    end
    idle(40);
    withhold = 1'b0;
    idle(80);

    // A ninth token for one queue stalls the log and sets the overflow flag
    for (int i = 0; i < 9; i++) begin
      send_miss(10'h033, 12'hb00 + i, 400 + i, 1'b0, 1'b1, 1'b0);
    end
    idle(10);
    expect_register(ADDR_STATUS, 32'd1, "STATUS with overflow");
    send_completion(12'hb00);
    idle(40);
    csr_write(ADDR_STATUS, 32'd1);
    expect_register(ADDR_STATUS, 32'd0, "STATUS after clear");

    // Counters and flags
    for (int queue = 0; queue < 1024; queue++) begin
      if (expected[queue].size() != 0) begin
        fail($sformatf("queue %0d still expects %0d refetches", queue, expected[queue].size()));
      end
    end
    expect_register(ADDR_MISSES, 32'(misses), "MISS_COUNT");
    expect_register(ADDR_REFETCHES, 32'(refetches), "REFETCH_COUNT");
    expect_register(ADDR_RETRANSLATES, 32'(retranslates), "RETRANSLATE_COUNT");
    expect_register(ADDR_UNMAPPED, 32'd0, "UNMAPPED_COUNT");
    expect_register(ADDR_CONTROL, 32'd0, "CONTROL");
    expect_register(12'h0fc, 32'd0, "unused address");
    csr_write(ADDR_CONTROL, 32'd1);
    expect_register(ADDR_MISSES, 32'd0, "MISS_COUNT after clear");
    expect_register(ADDR_REFETCHES, 32'd0, "REFETCH_COUNT after clear");

    // CSR reset alone, in the middle of traffic
    send_miss(10'h011, 12'h800, 1, 1'b1, 1'b0, 1'b0);
    csr_rst_n = 1'b0;
    idle(6);
    csr_rst_n = 1'b1;
    idle(20);
    expect_register(ADDR_INSPECT_QUEUE, 32'd0, "INSPECT_QUEUE after CSR reset");
    expect_register(ADDR_MISSES, 32'd1, "MISS_COUNT after CSR reset");

    // Core reset in the middle of traffic, then a miss in the first cycle after
    withhold = 1'b1;
    for (int i = 0; i < 12; i++) begin
      send_miss(10'h044 + (i % 2) * 512, 12'hc00 + i, 500 + i, 1'b0, 1'b0, 1'b0);
    end
    idle(3);
    core_rst_n = 1'b0;
    idle(6);
    core_rst_n = 1'b1;
    for (int queue = 0; queue < 1024; queue++) begin
      expected[queue].delete();
    end
    withhold = 1'b0;
    while (!miss_ready) begin
      @(negedge core_clk);
      if (!miss_ready && (refetch0_valid || refetch1_valid || inv_ready)) begin
        fail("refetch valid or inv_ready high in the core reset");
      end
    end
    send_miss(10'h045, 12'hd00, 600, 1'b1, 1'b0, 1'b0);
    idle(30);
    expect_register(ADDR_ID, ID_VALUE, "ID after core reset");
    expect_register(ADDR_MISSES, 32'd1, "MISS_COUNT after core reset");

    $display("SMOKE misses %0d refetches %0d retranslates %0d", misses, refetches, retranslates);
    if (errors == 0) begin
      $display("SMOKE PASS");
    end else begin
      $display("SMOKE FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #20000;
    $display("SMOKE FAIL watchdog");
    $finish;
  end

endmodule
