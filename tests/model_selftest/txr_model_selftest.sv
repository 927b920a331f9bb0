// ============================================================================
// txr_model_selftest.sv  Directed checks of the reference model
// ============================================================================

// Checks compare values of many widths through one 64-bit function.
// verilator lint_off WIDTH

module txr_model_selftest;
  import txr_pkg::*;
  import txr_model_pkg::*;

  int errors = 0;
  int checks = 0;

  function automatic void expect_equal(string what, int cycle, logic [63:0] seen, logic [63:0] wanted);
    checks++;
    if (seen !== wanted) begin
      errors++;
      $display("MISMATCH %s in cycle %0d: model %0h, expected %0h", what, cycle, seen, wanted);
    end
  endfunction

  function automatic logic [37:0] log_word(int queue_id, int tag, int index, bit eop, bit wait_flag,
                                           bit marked = 0);
    return {7'(queue_id), 12'(tag), 16'(index), eop, wait_flag, marked};
  endfunction

  function automatic logic [36:0] out_word(int queue_id, int index, int tag, bit eop, bit retranslate);
    return {7'(queue_id), 16'(index), 12'(tag), eop, retranslate};
  endfunction

  function automatic logic [39:0] miss_word(int queue_id, int tag, int index, bit eop, bit wait_flag);
    return {10'(queue_id), 12'(tag), 16'(index), eop, wait_flag};
  endfunction

  function automatic logic [39:0] refetch_word(int queue_id, int index, int tag, bit eop, bit retranslate);
    return {10'(queue_id), 16'(index), 12'(tag), eop, retranslate};
  endfunction

  function automatic logic [22:0] state_word(int count, bit waiting, int epoch, int guard, int tag);
    return {4'(count), waiting, 3'(epoch), 3'(guard), 12'(tag)};
  endfunction

  // ==========================================================================
  // Slice
  // ==========================================================================
  task automatic slice_test();
    txr_slice_model     slice = new();
    slice_in_t          in;
    slice_out_t         out;
    logic [36:0]        outs    [int];
    bit                 credits [int];
    bit                 overflows [int];
    logic [22:0]        states  [int];

    // Completion to output in six cycles (fill pin 6, output 12)
    outs[12] = out_word(5, 100, 'h111, 0, 0);
    credits[4] = 1;
    states[4]  = '0;
    states[5]  = state_word(1, 1, 0, 0, 'h111);
    states[10] = state_word(0, 0, 0, 0, 'h111);

    // Ninth token stalls until the first pick, seven credits then run out
    for (int k = 0; k < 8; k++) credits[22 + k] = 1;
    credits[44] = 1;
    for (int c = 30; c <= 43; c++) overflows[c] = 1;
    for (int k = 0; k < 7; k++) outs[46 + k] = out_word(9, 200 + k, 'h200, 0, 0);
    outs[63] = out_word(9, 207, 'h200, 0, 0);
    outs[64] = out_word(9, 208, 'h200, 0, 0);

    // Invalidation at the filter, then a stale epoch
    credits[72] = 1;
    credits[82] = 1;
    credits[92] = 1;
    outs[76]  = out_word(20, 300, 'h020, 0, 1);
    outs[86]  = out_word(20, 301, 'h021, 0, 0);
    states[96] = state_word(1, 1, 2, 1, 'h333);
    outs[102] = out_word(20, 302, 'h333, 0, 1);

    // Marked entry saturates the guard, which the head select still sees
    credits[107] = 1;
    outs[111]   = out_word(30, 400, 'h030, 1, 1);
    states[109] = state_word(0, 0, 0, 5, 'h030);
    states[110] = state_word(0, 0, 0, 0, 'h030);

    // Room flag stops the pick with four tokens in the FIFO, which drain later
    for (int k = 0; k < 12; k++) credits[117 + k] = 1;
    outs[136] = out_word(40, 500, 'h040, 0, 0);
    outs[137] = out_word(41, 600, 'h041, 0, 0);
    outs[138] = out_word(40, 501, 'h040, 0, 0);
    outs[139] = out_word(41, 601, 'h041, 0, 0);
    outs[140] = out_word(40, 502, 'h040, 0, 0);
    outs[141] = out_word(41, 602, 'h041, 0, 0);
    outs[142] = out_word(40, 503, 'h040, 0, 0);
    outs[153] = out_word(41, 603, 'h041, 0, 0);
    for (int k = 4; k < 8; k++) outs[150 + k] = out_word(40, 500 + k, 'h040, 0, 0);

    // Eight invalidations wrap the epoch, and the saturated guard forces the token
    credits[172] = 1;
    states[183] = state_word(1, 1, 0, 5, 'h050);
    outs[191]   = out_word(50, 700, 'h050, 0, 1);

    for (int cycle = 0; cycle < 200; cycle++) begin
      in = '0;
      in.rst_n = cycle != 0;
      in.inspect_queue = cycle < 90 ? 5 : cycle < 100 ? 20 : cycle < 170 ? 30 : 50;

      case (cycle)
        2:  begin in.log_valid = 1; in.log_data = log_word(5, 'h111, 100, 0, 1); end
        6:  begin in.fill_valid = 1; in.fill_tag = 'h111; end
        14: in.out_credit = 1;
        40: begin in.fill_valid = 1; in.fill_tag = 'h200; end
        70: begin in.log_valid = 1; in.log_data = log_word(20, 'h020, 300, 0, 0); end
        74: begin in.inv_valid = 1; in.inv_queue = 20; end
        80: begin in.log_valid = 1; in.log_data = log_word(20, 'h021, 301, 0, 0); end
        90: begin in.log_valid = 1; in.log_data = log_word(20, 'h333, 302, 0, 1); end
        93: begin in.inv_valid = 1; in.inv_queue = 20; end
        96: begin in.fill_valid = 1; in.fill_tag = 'h333; end
        105: begin in.log_valid = 1; in.log_data = log_word(30, 'h030, 400, 1, 0, 1); end
        130: begin in.fill_valid = 1; in.fill_tag = 'h040; end
        131: begin in.fill_valid = 1; in.fill_tag = 'h041; end
        170: begin in.log_valid = 1; in.log_data = log_word(50, 'h050, 700, 0, 1); end
        185: begin in.fill_valid = 1; in.fill_tag = 'h050; end
        default: ;
      endcase
      if (cycle >= 20 && cycle <= 28) begin
        in.log_valid = 1;
        in.log_data  = log_word(9, 'h200, 200 + cycle - 20, 0, 1);
      end
      if (cycle inside {60, 61, [65:71], 77, 87, 103, 112, [150:156]}) in.out_credit = 1;
      if (cycle >= 115 && cycle <= 122) begin
        in.log_valid = 1;
        in.log_data  = log_word(40, 'h040, 500 + cycle - 115, 0, cycle == 115);
      end
      if (cycle >= 123 && cycle <= 126) begin
        in.log_valid = 1;
        in.log_data  = log_word(41, 'h041, 600 + cycle - 123, 0, cycle == 123);
      end
      if (cycle >= 173 && cycle <= 180) begin
        in.inv_valid = 1;
        in.inv_queue = 50;
      end
      if (cycle == 149) begin
        expect_equal("slice tokens left in ring", cycle, slice.queue_count(40) + slice.queue_count(41), 1);
        expect_equal("slice output FIFO level", cycle, slice.out_level(), OUT_DEPTH);
      end

      out = slice.outputs();
      if (cycle >= 1) begin
        expect_equal("slice out_valid", cycle, out.out_valid, outs.exists(cycle));
        if (outs.exists(cycle)) expect_equal("slice out_data", cycle, out.out_data, outs[cycle]);
        expect_equal("slice log_credit", cycle, out.log_credit, credits.exists(cycle));
        expect_equal("slice overflow", cycle, out.overflow, overflows.exists(cycle));
        if (states.exists(cycle)) expect_equal("slice inspect_state", cycle, out.inspect_state, states[cycle]);
      end
      slice.clock(in);
    end
  endtask

  // ==========================================================================
  // Top
  // ==========================================================================
  typedef struct {
    int          start;
    logic [11:0] addr;
    logic [31:0] data;
    bit          write;
  } access_t;

  task automatic top_test();
    txr_top_model  top = new();
    top_in_t       in;
    top_out_t      out;
    logic [39:0]   refetches [2][int];
    miss_word_t    misses [$];
    int            miss_start [$];
    int            accepted [int];
    access_t       accesses [$];
    bit            ar_busy, aw_busy, w_busy;
    access_t       current;
    bit            credit_back [2];
    logic [31:0]   reads [int];
    bit [3:0]      axil [int];

    // Completion to refetch in 12 cycles on both channels, slice 0 first after reset
    misses.push_back(miss_word('h005, 'h0AB, 'h1234, 1, 1)); miss_start.push_back(20);
    misses.push_back(miss_word('h085, 'h0AB, 'h2222, 0, 1)); miss_start.push_back(21);
    misses.push_back(miss_word('h285, 'h0CD, 'h0042, 0, 1)); miss_start.push_back(50);
    refetches[0][42] = refetch_word('h005, 'h1234, 'h0AB, 1, 0);
    refetches[0][43] = refetch_word('h085, 'h2222, 'h0AB, 0, 0);
    refetches[1][72] = refetch_word('h285, 'h0042, 'h0CD, 0, 0);

    // Released by a CSR write instead of a completion
    misses.push_back(miss_word('h006, 'h0EE, 7, 0, 1)); miss_start.push_back(100);
    accesses.push_back('{110, ADDR_RELEASE, 32'h006, 1});
    refetches[0][126] = refetch_word('h006, 7, 'h0EE, 0, 0);

    // Invalidation two cycles and one cycle before the refetch
    misses.push_back(miss_word('h007, 'h101, 'h11, 0, 1)); miss_start.push_back(130);
    misses.push_back(miss_word('h008, 'h102, 'h12, 0, 1)); miss_start.push_back(160);
    refetches[0][152] = refetch_word('h007, 'h11, 'h101, 0, 1);
    refetches[0][182] = refetch_word('h008, 'h12, 'h102, 0, 0);

    // CSR block alone in reset
    accesses.push_back('{186, ADDR_INSPECT_QUEUE, 32'h285, 1});
    accesses.push_back('{194, ADDR_INSPECT_STATE, 0, 0});
    accesses.push_back('{210, ADDR_INSPECT_QUEUE, 0, 0});
    reads[198] = 32'h0CD;
    reads[214] = 32'h000;

    // Ninth token to a full queue, then the log FIFO and the port fill
    for (int k = 0; k < 17; k++) begin
      if (k < 9) misses.push_back(miss_word('h010, 'h400, 'h500 + k, 0, 1));
      else misses.push_back(miss_word('h011 + k - 9, 'h7FF, 'h500 + k, 0, 1));
      miss_start.push_back(300);
    end
    for (int k = 0; k < 9; k++) refetches[0][342 + k] = refetch_word('h010, 'h500 + k, 'h400, 0, 0);
    accesses.push_back('{360, ADDR_STATUS, 0, 0});
    accesses.push_back('{366, ADDR_MISSES, 0, 0});
    reads[364] = 32'h1;
    reads[370] = 32'd23;

    // Read of ID right after the core reset
    accesses.push_front('{9, ADDR_ID, 0, 0});
    reads[20] = ID_VALUE;

    // AXI4-Lite ready and valid as {awready, arready, bvalid, rvalid}
    axil[12] = 4'b0000;
    axil[13] = 4'b0000;
    axil[14] = 4'b0000;
    axil[16] = 4'b1100;
    axil[18] = 4'b1000;
    axil[20] = 4'b1001;
    axil[22] = 4'b1100;
    axil[112] = 4'b0100;
    axil[114] = 4'b0110;
    axil[116] = 4'b1100;
    axil[203] = 4'b1100;
    axil[204] = 4'b0000;
    axil[205] = 4'b0000;
    axil[206] = 4'b0000;
    axil[208] = 4'b1100;

    ar_busy = 0;
    aw_busy = 0;
    w_busy  = 0;
    credit_back = '{0, 0};
    for (int cycle = 0; cycle < 400; cycle++) begin
      in = '0;
      in.core_rst_n = cycle >= 5;
      in.csr_rst_n  = !(cycle inside {200, 201});
      in.axil_bready = 1;
      in.axil_rready = 1;
      in.refetch0_credit = credit_back[0];
      in.refetch1_credit = credit_back[1];

      // Fetcher
      if (misses.size() != 0 && cycle >= miss_start[0]) begin
        in.miss_valid = 1;
        in.miss_data  = misses[0];
      end
      case (cycle)
        30:  begin in.cpl_valid = 1; in.cpl_tag = 'h0AB; end
        60:  begin in.cpl_valid = 1; in.cpl_tag = 'h0CD; end
        140: begin in.cpl_valid = 1; in.cpl_tag = 'h101; end
        150: begin in.inv_valid = 1; in.inv_queue = 'h007; end
        170: begin in.cpl_valid = 1; in.cpl_tag = 'h102; end
        181: begin in.inv_valid = 1; in.inv_queue = 'h008; end
        330: begin in.cpl_valid = 1; in.cpl_tag = 'h400; end
        default: ;
      endcase

      // AXI4-Lite master, one access at a time
      if (!ar_busy && !aw_busy && !w_busy && accesses.size() != 0 && cycle >= accesses[0].start) begin
        current = accesses.pop_front();
        ar_busy = !current.write;
        aw_busy = current.write;
        w_busy  = current.write;
      end
      in.axil_arvalid = ar_busy;
      in.axil_araddr  = current.addr;
      in.axil_awvalid = aw_busy;
      in.axil_awaddr  = current.addr;
      in.axil_wvalid  = w_busy;
      in.axil_wdata   = current.data;
      in.axil_wstrb   = '1;

      out = top.outputs();

      // Reset and clock
      if (cycle >= 4) begin
        expect_equal("in_core_reset", cycle, top.in_core_reset(), cycle <= 8);
        expect_equal("miss_ready", cycle, out.miss_ready,
                     cycle >= 9 && !(cycle >= 316 && cycle <= 339));
        expect_equal("inv_ready", cycle, out.inv_ready, cycle >= 9);
        expect_equal("in_csr_block_reset", cycle, top.in_csr_block_reset(),
                     cycle <= 14 || cycle inside {204, 205});
      end
      if (cycle >= 5) begin
        expect_equal("csr_edge", cycle, top.csr_edge(), cycle >= 11 && cycle % 2 == 1);
        expect_equal("csr_phase", cycle, out.csr_phase, cycle >= 15 && cycle % 2 == 1 && cycle != 205);
      end

      // Log credits leave at 21 and are usable again at 27
      if (cycle >= 21 && cycle <= 27)
        expect_equal("log credits", cycle, top.log_credit_count(0), cycle >= 22 && cycle <= 26 ? 5 : 6);
      if (cycle == 314 || cycle == 315)
        expect_equal("STATUS", cycle, top.register_value(ADDR_STATUS), cycle == 315);

      // Refetch channels
      if (cycle >= 9) begin
        expect_equal("refetch0_valid", cycle, out.refetch0_valid, refetches[0].exists(cycle));
        expect_equal("refetch1_valid", cycle, out.refetch1_valid, refetches[1].exists(cycle));
        if (refetches[0].exists(cycle)) expect_equal("refetch0_data", cycle, out.refetch0_data, refetches[0][cycle]);
        if (refetches[1].exists(cycle)) expect_equal("refetch1_data", cycle, out.refetch1_data, refetches[1][cycle]);
      end

      // CSR port
      if (axil.exists(cycle))
        expect_equal("axil ready and valid", cycle,
                     {out.axil_awready, out.axil_arready, out.axil_bvalid, out.axil_rvalid}, axil[cycle]);
      if (reads.exists(cycle)) begin
        expect_equal("axil_rvalid", cycle, out.axil_rvalid, 1);
        expect_equal("axil_rdata", cycle, out.axil_rdata, reads[cycle]);
      end
      if (cycle >= 16) expect_equal("wready", cycle, out.axil_wready, out.axil_awready);

      // Handshakes
      if (in.miss_valid && out.miss_ready) begin
        accepted[cycle] = 1;
        void'(misses.pop_front());
        void'(miss_start.pop_front());
      end
      if (top.csr_edge()) begin
        if (ar_busy && out.axil_arready) ar_busy = 0;
        if (aw_busy && out.axil_awready) aw_busy = 0;
        if (w_busy && out.axil_wready) w_busy = 0;
      end
      credit_back[0] = out.refetch0_valid;
      credit_back[1] = out.refetch1_valid;

      top.clock(in);
    end

    // Acceptance of the overflow run: 300 to 315, then 340
    for (int cycle = 300; cycle <= 345; cycle++)
      expect_equal("miss accepted", cycle, accepted.exists(cycle), cycle <= 315 || cycle == 340);
  endtask

  // ==========================================================================
  // Random traffic against the top model
  // ==========================================================================
  // Stimulus comes from a private xorshift generator, so both simulators see
  // the same run and must print the same signature.
  bit [31:0] seed = 32'h1234_5678;

  function automatic int unsigned draw(int unsigned range);
    seed ^= seed << 13;
    seed ^= seed >> 17;
    seed ^= seed << 5;
    return seed % range;
  endfunction

  typedef struct {
    bit [15:0] index;
    bit [11:0] tag;
    bit        eop;
    int        accepted;
  } sent_t;

  task automatic top_soak(int cycles, int reset_at, bit eco);
    txr_top_model  top = new();
    top_in_t       in;
    top_out_t      out;
    sent_t         sent [1024][$];
    int            outstanding [1024];
    int            inv_cycles [1024][$];
    bit [15:0]     next_index [1024];
    int            pending_tags [$];
    int            credit_due [2][$];
    bit            offering;
    miss_word_t    offer;
    int            refetched;
    int            counted;
    int            retranslated;
    int            misses;
    int            left;
    bit [63:0]     signature;
    int            locals [5] = '{0, 1, 2, 64, 127};
    int            reset_end;
    string         mode;
    access_t       access;
    bit            ar_busy, aw_busy, w_busy, clearing, was_bvalid;

    top.set_eco(eco);
    foreach (outstanding[q]) begin
      outstanding[q] = 0;
      next_index[q]  = 0;
    end
    offering     = 0;
    refetched    = 0;
    counted      = 0;
    retranslated = 0;
    misses       = 0;
    signature    = '0;
    reset_end    = reset_at + 5;
    ar_busy      = 0;
    aw_busy      = 0;
    w_busy       = 0;
    clearing     = 0;
    was_bvalid   = 0;
    access       = '{0, '0, '0, 0};
    for (int cycle = 0; cycle < cycles + 2000; cycle++) begin
      bit quiet = cycle >= cycles;

      in = '0;
      in.core_rst_n = cycle >= 5 && !(cycle >= reset_at && cycle < reset_end);
      in.csr_rst_n  = !(cycle >= reset_at / 2 && cycle < reset_at / 2 + 3);
      out = top.outputs();

      // Register accesses, the write data sometimes a clear or a release
      if (!ar_busy && !aw_busy && !w_busy && top.csr_edge() && draw(4) == 0) begin
        access.addr  = 12'(4 * draw(11));
        access.data  = access.addr == ADDR_RELEASE ? (draw(8) << 7) | locals[draw(5)] : draw(4);
        access.write = draw(2);
        ar_busy = !access.write;
        aw_busy = access.write;
        w_busy  = access.write;
      end
      in.axil_arvalid = ar_busy;
      in.axil_araddr  = access.addr;
      in.axil_awvalid = aw_busy;
      in.axil_awaddr  = access.addr;
      in.axil_wvalid  = w_busy;
      in.axil_wdata   = access.data;
      in.axil_wstrb   = '1;
      in.axil_bready  = draw(2);
      in.axil_rready  = draw(2);
      if (top.csr_edge()) begin
        if (ar_busy && out.axil_arready) ar_busy = 0;
        if (aw_busy && out.axil_awready) aw_busy = 0;
        if (w_busy && out.axil_wready) w_busy = 0;
      end

      // Fetcher and its receiver share the core reset
      if (top.in_core_reset()) begin
        foreach (sent[q]) begin
          sent[q].delete();
          inv_cycles[q].delete();
          outstanding[q] = 0;
        end
        pending_tags.delete();
        counted = 0;
        credit_due[0].delete();
        credit_due[1].delete();
        offering = 0;
      end

      // Misses within eight outstanding tokens per queue
      if (!offering && !quiet && draw(10) < 8) begin
        int queue_id = (draw(8) << 7) | locals[draw(5)];
        if (outstanding[queue_id] < RING_SLOTS) begin
          offer    = {10'(queue_id), 12'(draw(16)), next_index[queue_id], 1'(draw(2)), draw(10) < 7};
          offering = 1;
          outstanding[queue_id]++;
          next_index[queue_id]++;
        end
      end
      in.miss_valid = offering;
      in.miss_data  = offer;

      // Completions after acceptance, invalidations now and then
      if (pending_tags.size() != 0 && draw(10) < 3) begin
        int pick = draw(pending_tags.size());
        in.cpl_valid = 1;
        in.cpl_tag   = pending_tags[pick];
        pending_tags = pending_tags.find(tag) with (tag != in.cpl_tag);
      end
      if (!quiet && draw(100) < 3) begin
        in.inv_valid = 1;
        in.inv_queue = (draw(8) << 7) | locals[draw(5)];
      end

      // Credits back after one to three cycles
      foreach (credit_due[c]) begin
        if (credit_due[c].size() != 0 && credit_due[c][0] <= cycle) begin
          void'(credit_due[c].pop_front());
          if (c == 0) in.refetch0_credit = 1;
          else in.refetch1_credit = 1;
        end
      end

      // Signature of every output
      signature = (signature ^ out[63:0]) * 64'd1099511628211;
      signature = (signature ^ 64'(out[$bits(out)-1:64])) * 64'd1099511628211;

      if (cycle >= 5 && !top.in_core_reset()) begin
        if (in.miss_valid && out.miss_ready) begin
          miss_word_t word = offer;
          sent[word.queue_id].push_back('{word.index, word.tag, word.eop, cycle});
          if (word.wait_flag) pending_tags.push_back(word.tag);
          offering = 0;
          misses++;
        end
        if (in.inv_valid && out.inv_ready) inv_cycles[in.inv_queue].push_back(cycle);

        for (int c = 0; c < 2; c++) begin
          replay_t refetch = c == 0 ? replay_t'(out.refetch0_data) : replay_t'(out.refetch1_data);
          bit      valid   = c == 0 ? out.refetch0_valid : out.refetch1_valid;
          if (valid) begin
            sent_t first;
            bit    marked = 0;
            refetched++;
            counted++;
            retranslated += refetch.retranslate;
            credit_due[c].push_back(cycle + 1 + draw(3));
            checks++;
            if (sent[refetch.queue_id].size() == 0 || refetch.queue_id[9] != c) begin
              errors++;
              $display("MISMATCH soak: refetch of queue %0h in cycle %0d unexpected", refetch.queue_id, cycle);
              continue;
            end
            first = sent[refetch.queue_id].pop_front();
            outstanding[refetch.queue_id]--;
            expect_equal("soak refetch", cycle, {refetch.index, refetch.tag, refetch.eop},
                         {first.index, first.tag, first.eop});
            foreach (inv_cycles[refetch.queue_id][i])
              if (inv_cycles[refetch.queue_id][i] >= first.accepted && cycle > inv_cycles[refetch.queue_id][i] + 1)
                marked = 1;
            if (marked) expect_equal("soak retranslate", cycle, refetch.retranslate, 1);
          end
        end
      end

      // A counter clear acts in the first cycle of its write response
      clearing   = out.axil_bvalid && !was_bvalid && access.write && access.addr == ADDR_CONTROL && access.data[0];
      was_bvalid = out.axil_bvalid;
      if (clearing) counted = 0;

      if (cycle == cycles + 1999) begin
        expect_equal("soak REFETCH_COUNT", cycle, top.register_value(ADDR_REFETCHES), counted);
      end
      top.clock(in);
    end

    left = 0;
    foreach (sent[q]) left += sent[q].size();
    expect_equal("soak tokens left", cycles, left, 0);
    mode = eco ? "soak with grant hold" : "soak";
    $display("%s: %0d misses, %0d refetches, %0d retranslated, signature %h", mode,
             misses, refetched, retranslated, signature);
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================
  int soak_cycles;

  initial begin
    slice_test();
    top_test();
    if (!$value$plusargs("cycles=%d", soak_cycles)) soak_cycles = 20000;
    top_soak(soak_cycles, soak_cycles / 2, 0);
    top_soak(soak_cycles, soak_cycles / 3, 1);
    $display("%0d checks, %0d mismatches", checks, errors);
    if (errors != 0) $fatal(1, "SELFTEST FAIL");
    $display("SELFTEST PASS");
    $finish;
  end

endmodule
