// ============================================================================
// txr_model_pkg.sv  Cycle-exact reference model of the engine
// ============================================================================

// ============================================================================
// Values of the documents
// ============================================================================
// Written out from the Blencathra-TXR Specification (sections 1, 1.2 and 2)
// and Interface (section 4) rather than taken from txr_pkg. The design and
// the testbench read the package, so a package value that differs from the
// documents changes the design but not the model, and the pins differ.
// QUEUES is the package's, because 96 to 128 queues per slice are allowed.
package txr_spec_pkg;

  // Sizes
  localparam int SLICES          = 8;
  localparam int QUEUES          = txr_pkg::QUEUES;
  localparam int RING_SLOTS      = 8;
  localparam int LOG_CREDITS     = 6;
  localparam int OUT_DEPTH       = 4;
  localparam int OUT_CREDITS     = 7;
  localparam int REFETCH_CREDITS = 8;
  localparam int GUARD_LIMIT     = 5;
  localparam int HISTORY         = 4;

  // Field widths
  localparam int QUEUE_BITS        = 7;
  localparam int GLOBAL_QUEUE_BITS = 10;
  localparam int TAG_BITS          = 12;
  localparam int INDEX_BITS        = 16;
  localparam int EPOCH_BITS        = 3;
  localparam int GUARD_BITS        = 3;
  localparam int COUNT_BITS        = 4;
  localparam int SLOT_BITS         = 3;
  localparam int LOG_BITS          = 38;
  localparam int OUT_BITS          = 37;

  // Register offsets
  localparam bit [11:0] MAP_ID                = 12'h000;
  localparam bit [11:0] MAP_CONTROL           = 12'h004;
  localparam bit [11:0] MAP_STATUS            = 12'h008;
  localparam bit [11:0] MAP_MISS_COUNT        = 12'h00C;
  localparam bit [11:0] MAP_REFETCH_COUNT     = 12'h010;
  localparam bit [11:0] MAP_RETRANSLATE_COUNT = 12'h014;
  localparam bit [11:0] MAP_UNMAPPED_COUNT    = 12'h018;
  localparam bit [11:0] MAP_INSPECT_QUEUE     = 12'h01C;
  localparam bit [11:0] MAP_INSPECT_STATE     = 12'h020;
  localparam bit [11:0] MAP_RELEASE           = 12'h024;

  // ID of each revision
  localparam bit [31:0] ID_BASE       = 32'h5458_5201;
  localparam bit [31:0] ID_METAL      = 32'h5458_5202;
  localparam bit [31:0] ID_REVISION_B = 32'h5458_5203;

endpackage

// Outputs are exact from the cycle after the first cycle with the internal core
// reset asserted: with core_rst_n low at the edge that ends cycle 0, from cycle
// 5. The AXI4-Lite outputs are exact only after the first csr_clk edge in
// which the CSR block is in reset, the edge that ends cycle d+2 when d is the
// first cycle without core reset.

package txr_model_pkg;
  import txr_spec_pkg::*;

  // Revision b has the metal revision's function and its own ID. Its model
  // is this file with REVISION_B set by revision b's patch.
  localparam bit REVISION_B = 1'b0;

  // ==========================================================================
  // Slice pins
  // ==========================================================================
  typedef struct packed {
    logic        rst_n;
    logic        log_valid;     logic [37:0] log_data;
    logic        fill_valid;    logic [11:0] fill_tag;
    logic        inv_valid;     logic [6:0]  inv_queue;
    logic        release_valid; logic [6:0]  release_queue;
    logic [6:0]  inspect_queue;
    logic        out_credit;
  } slice_in_t;

  typedef struct packed {
    logic        log_credit;
    logic [22:0] inspect_state;
    logic        out_valid;     logic [36:0] out_data;
    logic        overflow;
  } slice_out_t;

  // ==========================================================================
  // Top pins
  // ==========================================================================
  typedef struct packed {
    logic        core_rst_n;
    logic        csr_rst_n;
    logic        miss_valid;      logic [39:0] miss_data;
    logic        cpl_valid;       logic [11:0] cpl_tag;
    logic        inv_valid;       logic [9:0]  inv_queue;
    logic        refetch0_credit; logic        refetch1_credit;
    logic        axil_awvalid;    logic [11:0] axil_awaddr;
    logic        axil_wvalid;     logic [31:0] axil_wdata; logic [3:0] axil_wstrb;
    logic        axil_bready;
    logic        axil_arvalid;    logic [11:0] axil_araddr;
    logic        axil_rready;
  } top_in_t;

  typedef struct packed {
    logic        miss_ready;
    logic        inv_ready;
    logic        refetch0_valid;  logic [39:0] refetch0_data;
    logic        refetch1_valid;  logic [39:0] refetch1_data;
    logic        axil_awready;    logic        axil_wready;
    logic        axil_bvalid;     logic [1:0]  axil_bresp;
    logic        axil_arready;
    logic        axil_rvalid;     logic [31:0] axil_rdata; logic [1:0] axil_rresp;
    logic        csr_phase;
  } top_out_t;

  // ==========================================================================
  // Words
  // ==========================================================================
  typedef struct packed {
    bit [GLOBAL_QUEUE_BITS-1:0] queue_id;
    bit [TAG_BITS-1:0]          tag;
    bit [INDEX_BITS-1:0]        index;
    bit                         eop;
    bit                         wait_flag;
  } miss_word_t;

  // Miss entry at the port and in the log FIFO. The slice keeps the local
  // local queue in bits 6:0 and zeros above.
  typedef struct packed {
    bit [GLOBAL_QUEUE_BITS-1:0] queue_id;
    bit [TAG_BITS-1:0]          tag;
    bit [INDEX_BITS-1:0]        index;
    bit                         eop;
    bit                         wait_flag;
    bit                         marked;
  } entry_t;

  // Token on its way out. Its low 37 bits are the slice out word and all 40
  // bits the refetch word.
  typedef struct packed {
    bit [GLOBAL_QUEUE_BITS-1:0] queue_id;
    bit [INDEX_BITS-1:0]        index;
    bit [TAG_BITS-1:0]          tag;
    bit                         eop;
    bit                         retranslate;
  } replay_t;

  typedef struct packed {
    bit [INDEX_BITS-1:0] index;
    bit [TAG_BITS-1:0]   tag;
    bit [EPOCH_BITS-1:0] epoch;
    bit                  eop;
  } token_t;

  typedef struct packed {
    bit [COUNT_BITS-1:0] count;
    bit                  waiting;
    bit [EPOCH_BITS-1:0] epoch;
    bit [GUARD_BITS-1:0] guard;
    bit [TAG_BITS-1:0]   wait_tag;
  } inspect_t;

  // Command from the CSR block to the core domain
  typedef struct packed {
    bit                         clear;
    bit [2:0]                   status_clear;
    bit                         release_valid;
    bit [GLOBAL_QUEUE_BITS-1:0] release_queue;
  } command_t;

  // Broadcast spine stage
  typedef struct packed {
    bit                         log_valid;
    entry_t                     log;
    bit                         fill_valid;
    bit [TAG_BITS-1:0]          fill_tag;
    bit                         inv_valid;
    bit [GLOBAL_QUEUE_BITS-1:0] inv_queue;
    bit                         release_valid;
    bit [GLOBAL_QUEUE_BITS-1:0] release_queue;
  } spine_t;

  // ==========================================================================
  // Slice
  // ==========================================================================
  class txr_slice_model;

    typedef bit [QUEUES-1:0] queue_set_t;

    // Queue state
    bit [SLOT_BITS-1:0]  head     [QUEUES];
    bit [SLOT_BITS-1:0]  tail     [QUEUES];
    bit [COUNT_BITS-1:0] count    [QUEUES];
    bit [TAG_BITS-1:0]   wait_tag [QUEUES];
    bit [EPOCH_BITS-1:0] epoch    [QUEUES];
    bit [GUARD_BITS-1:0] guard    [QUEUES];
    queue_set_t          waiting;
    queue_set_t          occupied;
    queue_set_t          mask;

    // Queues by wait tag, so that a fill touches only its own queues
    queue_set_t          by_tag [bit [TAG_BITS-1:0]];

    // Queue whose count reached zero at the last edge, so its guard clears now
    int                  emptied;

    // Ring memory, never reset
    token_t              ring [QUEUES][RING_SLOTS];

    // Input registers
    bit                  fill_valid;
    bit [TAG_BITS-1:0]   fill_tag;
    bit                  inv_valid;
    int                  inv_queue;
    bit                  release_valid;
    int                  release_queue;
    bit                  credit_in;

    entry_t              log_fifo [$];

    // Pick
    bit                  room;
    bit                  hold;
    bit                  hold_enable;
    bit                  eco;

    // Read pipeline
    bit                  grant_valid;
    bit                  grant_held;
    int                  grant_queue;
    bit                  info_valid;
    bit                  info_held;
    bit                  info_forced;
    int                  info_queue;
    bit [SLOT_BITS-1:0]  info_slot;
    bit [63:0]           info_word;
    bit                  read_valid;
    bit                  read_forced;
    int                  read_queue;
    bit [SLOT_BITS-1:0]  read_slot;
    bit [63:0]           read_word;

    // Output side
    replay_t             out_fifo [$];
    int                  out_credits;
    bit                  out_valid;
    replay_t             out_entry;

    // Other output registers
    bit                  log_credit;
    bit                  overflow;
    inspect_t            inspect;

    function new();
      eco = 0;
      foreach (ring[q, s]) ring[q][s] = '0;
      reset();
    endfunction

    // The ECO revision loads the hold enable with 1 in every cycle out of reset.
    function void set_eco(bit enable);
      eco = enable;
    endfunction

    function void reset();
      foreach (head[q]) begin
        head[q]     = '0;
        tail[q]     = '0;
        count[q]    = '0;
        wait_tag[q] = '0;
        epoch[q]    = '0;
        guard[q]    = '0;
      end
      waiting  = '0;
      occupied = '0;
      mask     = '0;
      by_tag.delete();
      by_tag[0] = '1;
      emptied  = -1;

      fill_valid    = 0;
      fill_tag      = '0;
      inv_valid     = 0;
      inv_queue     = 0;
      release_valid = 0;
      release_queue = 0;
      credit_in     = 0;
      log_fifo.delete();

      room        = 0;
      hold        = 0;
      hold_enable = 0;

      grant_valid = 0;
      grant_held  = 0;
      grant_queue = 0;
      info_valid  = 0;
      info_held   = 0;
      info_forced = 0;
      info_queue  = 0;
      info_slot   = '0;
      info_word   = '0;
      read_valid  = 0;
      read_forced = 0;
      read_queue  = 0;
      read_slot   = '0;
      read_word   = '0;

      out_fifo.delete();
      out_credits = OUT_CREDITS;
      out_valid   = 0;
      out_entry   = '0;

      log_credit = 0;
      overflow   = 0;
      inspect    = '0;
    endfunction

    // ------------------------------------------------------------------------
    // Queries
    // ------------------------------------------------------------------------
    function slice_out_t outputs();
      slice_out_t pins;
      pins.log_credit    = log_credit;
      pins.inspect_state = inspect;
      pins.out_valid     = out_valid;
      pins.out_data      = out_entry[OUT_BITS-1:0];
      pins.overflow      = overflow;
      return pins;
    endfunction

    function inspect_t queue_state(int queue_id);
      inspect_t state;
      if (queue_id >= QUEUES) return '0;
      state.count    = count[queue_id];
      state.waiting  = waiting[queue_id];
      state.epoch    = epoch[queue_id];
      state.guard    = guard[queue_id];
      state.wait_tag = wait_tag[queue_id];
      return state;
    endfunction

    function int queue_count(int queue_id);
      return int'(count[queue_id]);
    endfunction

    function int log_level();
      return log_fifo.size();
    endfunction

    function int out_level();
      return out_fifo.size();
    endfunction

    function int credit_count();
      return out_credits;
    endfunction

    function bit room_flag();
      return room;
    endfunction

    // ------------------------------------------------------------------------
    // Helpers
    // ------------------------------------------------------------------------
    static function int lowest(queue_set_t set);
      queue_set_t low = set & (~set + 1'b1);
      return $countones(low - 1'b1);
    endfunction

    function void retag(int queue_id, bit [TAG_BITS-1:0] tag);
      queue_set_t single = queue_set_t'(1) << queue_id;
      queue_set_t rest   = by_tag[wait_tag[queue_id]] & ~single;
      if (rest == '0) by_tag.delete(wait_tag[queue_id]);
      else by_tag[wait_tag[queue_id]] = rest;
      by_tag[tag] = (by_tag.exists(tag) ? by_tag[tag] : '0) | single;
      wait_tag[queue_id] = tag;
    endfunction

    // ------------------------------------------------------------------------
    // Rising edge
    // ------------------------------------------------------------------------
    function void clock(slice_in_t in);
      entry_t             entry;
      bit                 logged;
      bit                 stalled;
      int                 log_queue;
      queue_set_t         request;
      queue_set_t         ones;
      queue_set_t         next_mask;
      queue_set_t         fills;
      queue_set_t         old_waiting;
      bit                 granted;
      int                 grant;
      bit                 next_hold;
      bit [SLOT_BITS-1:0] next_head;
      bit [SLOT_BITS-1:0] slot;
      bit                 forced;
      bit [63:0]          word;
      bit                 filtered;
      token_t             token;
      replay_t            result;
      bit                 load;
      int                 touched [$];
      int                 next_emptied;

      if (in.rst_n !== 1'b1) begin
        reset();
        return;
      end

      // Log FIFO compares
      foreach (log_fifo[i]) begin
        if (fill_valid && log_fifo[i].tag == fill_tag) log_fifo[i].wait_flag = 0;
        if (inv_valid && int'(log_fifo[i].queue_id) == inv_queue) log_fifo[i].marked = 1;
      end

      // Log stage
      logged    = 0;
      stalled   = 0;
      log_queue = -1;
      entry     = '0;
      if (log_fifo.size() != 0) begin
        entry     = log_fifo[0];
        log_queue = int'(entry.queue_id);
        if (int'(count[log_queue]) == RING_SLOTS) stalled = 1;
        else logged = 1;
      end

      // Pick
      request = '0;
      if (room) begin
        request = occupied & ~waiting;
        if (hold) request &= queue_set_t'(1) << grant_queue;
      end
      granted   = request != '0;
      grant     = 0;
      next_mask = mask;
      if (granted) begin
        grant = (request & mask) != '0 ? lowest(request & mask) : lowest(request);
        if (!hold) begin
          ones      = '1;
          next_mask = ones << (grant + 1);
        end
      end

      // Pairing of two tokens of one ring word
      next_hold = 0;
      if (hold_enable && granted && !hold) begin
        next_head = head[grant] + SLOT_BITS'(grant_valid && grant_queue == grant);
        next_hold = !next_head[0] && count[grant] >= 2;
      end

      // Head select and macro read
      slot   = '0;
      forced = 0;
      word   = info_word;
      if (grant_valid) begin
        slot   = head[grant_queue];
        forced = int'(guard[grant_queue]) == GUARD_LIMIT;
        if (!grant_held) word = {ring[grant_queue][slot | 1], ring[grant_queue][slot & ~SLOT_BITS'(1)]};
      end

      // Epoch filter
      filtered = read_valid;
      result   = '0;
      if (read_valid) begin
        token              = read_slot[0] ? read_word[63:32] : read_word[31:0];
        result.queue_id    = GLOBAL_QUEUE_BITS'(read_queue);
        result.index       = token.index;
        result.tag         = token.tag;
        result.eop         = token.eop;
        result.retranslate = read_forced || token.epoch != epoch[read_queue] ||
                             (inv_valid && inv_queue == read_queue);
      end

      // Output FIFO and output register
      foreach (out_fifo[i])
        if (inv_valid && int'(out_fifo[i].queue_id) == inv_queue) out_fifo[i].retranslate = 1;
      load = out_credits != 0 && (out_fifo.size() != 0 || filtered);
      if (load && out_fifo.size() != 0) begin
        out_entry = out_fifo.pop_front();
        if (filtered) out_fifo.push_back(result);
      end else if (load) begin
        out_entry = result;
      end else if (filtered) begin
        out_fifo.push_back(result);
      end
      out_valid   = load;
      out_credits = out_credits - int'(load) + int'(credit_in);

      // Inspection register
      inspect = queue_state(int'(in.inspect_queue));

      // Ring write
      if (logged) begin
        token.index = entry.index;
        token.tag   = entry.tag;
        token.epoch = epoch[log_queue];
        token.eop   = entry.eop;
        ring[log_queue][tail[log_queue]] = token;
      end

      // Queue state
      fills = '0;
      if (fill_valid && by_tag.exists(fill_tag)) fills = by_tag[fill_tag] & waiting;
      old_waiting = waiting;
      waiting &= ~fills;

      if (logged) touched.push_back(log_queue);
      if (granted) touched.push_back(grant);
      if (grant_valid) touched.push_back(grant_queue);
      if (inv_valid && inv_queue < QUEUES) touched.push_back(inv_queue);
      if (release_valid && release_queue < QUEUES) touched.push_back(release_queue);
      if (emptied >= 0) touched.push_back(emptied);
      touched = touched.unique();

      next_emptied = -1;
      foreach (touched[i]) begin
        int                  q;
        bit                  wr, gr, inv, rel, advance;
        bit [COUNT_BITS-1:0] old_count;
        bit                  next_waiting;
        bit [GUARD_BITS-1:0] next_guard;

        q         = touched[i];
        wr        = logged && q == log_queue;
        gr        = granted && q == grant;
        inv       = inv_valid && q == inv_queue;
        rel       = release_valid && q == release_queue;
        advance   = grant_valid && q == grant_queue;
        old_count = count[q];

        if (rel) next_waiting = 0;
        else if (wr && old_count == 0) next_waiting = entry.wait_flag;
        else next_waiting = old_waiting[q] && !fills[q];

        if (wr && entry.marked) next_guard = GUARD_BITS'(GUARD_LIMIT);
        else if (old_count == 0) next_guard = wr ? GUARD_BITS'(inv) : '0;
        else if (int'(guard[q]) + int'(inv) >= GUARD_LIMIT) next_guard = GUARD_BITS'(GUARD_LIMIT);
        else next_guard = guard[q] + inv;

        if (wr && old_count == 0) retag(q, entry.tag);

        count[q]    = old_count + wr - gr;
        waiting[q]  = next_waiting;
        occupied[q] = count[q] != 0;
        epoch[q]    = epoch[q] + inv;
        guard[q]    = next_guard;
        head[q]     = head[q] + advance;
        tail[q]     = tail[q] + wr;
        if (old_count != 0 && count[q] == 0) next_emptied = q;
      end
      emptied = next_emptied;

      // Log FIFO
      if (logged) void'(log_fifo.pop_front());
      if (in.log_valid) log_fifo.push_back(entry_t'({3'b000, in.log_data}));
      log_credit = logged;
      overflow   = stalled;

      // Read pipeline registers
      read_valid  = info_valid;
      read_queue  = info_queue;
      read_slot   = info_slot;
      read_forced = info_forced;
      if (info_valid && !info_held) read_word = info_word;
      info_valid  = grant_valid;
      info_queue  = grant_queue;
      info_slot   = slot;
      info_forced = forced;
      info_held   = grant_held;
      info_word   = word;
      grant_valid = granted;
      grant_queue = grant;
      grant_held  = granted && hold;
      hold        = next_hold;
      hold_enable = eco;
      mask        = next_mask;
      room        = out_fifo.size() + int'(grant_valid) + int'(info_valid) + int'(read_valid)
                    <= OUT_DEPTH - 1;

      if (out_fifo.size() > OUT_DEPTH) $error("slice output FIFO holds %0d tokens", out_fifo.size());
      if (log_fifo.size() > LOG_CREDITS) $error("slice log FIFO holds %0d entries", log_fifo.size());
      if (out_credits > OUT_CREDITS) $error("slice holds %0d output credits", out_credits);

      // Input registers
      fill_valid    = in.fill_valid;
      fill_tag      = in.fill_tag;
      inv_valid     = in.inv_valid;
      inv_queue     = int'(in.inv_queue);
      release_valid = in.release_valid;
      release_queue = int'(in.release_queue);
      credit_in     = in.out_credit;
    endfunction

  endclass

  // ==========================================================================
  // Top
  // ==========================================================================
  class txr_top_model;

    localparam int CHANNELS      = 2;
    localparam int ROW           = SLICES / CHANNELS;
    localparam int SINCE_LIMIT   = 1000;

    txr_slice_model slices [SLICES];

    // Reset synchronizers and pipelines, 1 = asserted
    bit             core_sync1, core_sync2, core_pipe1, core_reset, core_reset_before;
    bit             csr_sync1,  csr_sync2,  csr_pipe1,  csr_reset;
    int             since_core_reset;
    bit             div;

    // Miss port
    entry_t         port [$];
    bit             miss_ready;
    bit             inv_ready;
    int             log_credits     [SLICES];
    bit             log_return      [SLICES];
    bit             overflow_return [SLICES];

    // Inbound spine
    bit                         cpl_valid;
    bit [TAG_BITS-1:0]          cpl_tag;
    bit                         inv_valid;
    bit [GLOBAL_QUEUE_BITS-1:0] inv_queue;
    bit                         release_valid;
    bit [GLOBAL_QUEUE_BITS-1:0] release_queue;
    spine_t                     stage_a;
    spine_t                     stage_b;

    // Merger
    bit                         history_valid [HISTORY];
    bit [GLOBAL_QUEUE_BITS-1:0] history_queue [HISTORY];
    bit             return_valid    [SLICES];
    replay_t        return_entry    [SLICES];
    replay_t        buffer          [SLICES][$];
    int             last_pop        [CHANNELS];
    int             channel_credits [CHANNELS];
    bit             credit_port     [CHANNELS];
    bit             refetch_valid   [CHANNELS];
    replay_t        refetch_entry   [CHANNELS];
    bit             credit_register [SLICES];
    bit             credit_spine    [SLICES];
    bit             credit_error;

    // Counters, flags and commands in the core domain
    bit [31:0]                  miss_count;
    bit [31:0]                  refetch_count;
    bit [31:0]                  retranslate_count;
    bit [31:0]                  unmapped_count;
    bit                         status_overflow;
    bit                         status_unmapped;
    bit                         status_credit_error;
    command_t                   command;

    // Metal revision: a credit that finds its counter full is dropped and
    // sets STATUS[2]
    bit                         metal;

    // CSR block
    bit                         awready, wready, bvalid, arready, rvalid;
    bit [31:0]                  rdata;
    bit                         aw_held, w_held, ar_held;
    bit [11:0]                  aw_addr, ar_addr;
    bit [31:0]                  w_data;
    bit [GLOBAL_QUEUE_BITS-1:0] inspect_queue;
    bit [2:0]                   inspect_slice;
    bit [QUEUE_BITS-1:0]        inspect_spine;

    // The argument is the fetcher's buffer, which the Specification makes
    // equal to the credits of a refetch channel.
    function new(int refetch_credits = REFETCH_CREDITS);
      if (refetch_credits != REFETCH_CREDITS)
        $error("the bench's fetcher holds %0d refetches, not REFETCH_CREDITS = %0d", refetch_credits, REFETCH_CREDITS);
      metal        = 0;
      foreach (slices[s]) slices[s] = new();

      core_sync1        = 1;
      core_sync2        = 1;
      core_pipe1        = 1;
      core_reset        = 1;
      core_reset_before = 1;
      csr_sync1         = 1;
      csr_sync2         = 1;
      csr_pipe1         = 1;
      csr_reset         = 1;
      since_core_reset  = 0;
      div               = 0;

      reset_core();
      reset_csr();
      awready = 0;
      wready  = 0;
      arready = 0;
    endfunction

    function void set_eco(bit enable);
      foreach (slices[s]) slices[s].set_eco(enable);
    endfunction

    function void set_metal(bit enable);
      metal = enable;
    endfunction

    // ------------------------------------------------------------------------
    // Queries
    // ------------------------------------------------------------------------
    function top_out_t outputs();
      top_out_t pins;
      pins.miss_ready     = miss_ready;
      pins.inv_ready      = inv_ready;
      pins.refetch0_valid = refetch_valid[0];
      pins.refetch0_data  = refetch_entry[0];
      pins.refetch1_valid = refetch_valid[1];
      pins.refetch1_data  = refetch_entry[1];
      pins.axil_awready   = awready;
      pins.axil_wready    = wready;
      pins.axil_bvalid    = bvalid;
      pins.axil_bresp     = 2'b00;
      pins.axil_arready   = arready;
      pins.axil_rvalid    = rvalid;
      pins.axil_rdata     = rdata;
      pins.axil_rresp     = 2'b00;
      pins.csr_phase      = div && !in_csr_block_reset();
      return pins;
    endfunction

    function bit csr_edge();
      return div;
    endfunction

    function bit in_core_reset();
      return core_reset;
    endfunction

    function bit in_csr_block_reset();
      return csr_reset || since_core_reset <= 6;
    endfunction

    // CSR block in reset two cycles from now
    function bit csr_block_reset_ahead();
      return csr_sync2 || core_sync2 || core_pipe1 || since_core_reset <= 4;
    endfunction

    function int port_level();
      return port.size();
    endfunction

    function int log_credit_count(int slice);
      return log_credits[slice];
    endfunction

    function int channel_credit_count(int channel);
      return channel_credits[channel];
    endfunction

    function int buffer_level(int slice);
      return buffer[slice].size();
    endfunction

    // Value that a read at a csr_clk edge ending this cycle would return
    function bit [31:0] register_value(bit [11:0] addr);
      slice_out_t selected;
      case (addr)
        MAP_ID:                return !metal ? ID_BASE : REVISION_B ? ID_REVISION_B : ID_METAL;
        MAP_STATUS:            return {29'b0, status_credit_error, status_unmapped, status_overflow};
        MAP_MISS_COUNT:        return miss_count;
        MAP_REFETCH_COUNT:     return refetch_count;
        MAP_RETRANSLATE_COUNT: return retranslate_count;
        MAP_UNMAPPED_COUNT:    return unmapped_count;
        MAP_INSPECT_QUEUE:     return 32'(inspect_queue);
        MAP_INSPECT_STATE: begin
          selected = slices[inspect_slice].outputs();
          return 32'(selected.inspect_state);
        end
        default:               return '0;
      endcase
    endfunction

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------
    function void reset_core();
      port.delete();
      miss_ready = !core_pipe1;
      inv_ready  = !core_pipe1;
      foreach (log_credits[s]) begin
        log_credits[s]     = LOG_CREDITS;
        log_return[s]      = 0;
        overflow_return[s] = 0;
        return_valid[s]    = 0;
        return_entry[s]    = '0;
        buffer[s].delete();
        credit_register[s] = 0;
        credit_spine[s]    = 0;
      end

      cpl_valid     = 0;
      cpl_tag       = '0;
      inv_valid     = 0;
      inv_queue     = '0;
      release_valid = 0;
      release_queue = '0;
      stage_a       = '0;
      stage_b       = '0;
      foreach (history_valid[h]) begin
        history_valid[h] = 0;
        history_queue[h] = '0;
      end

      foreach (last_pop[c]) begin
        last_pop[c]        = ROW - 1;
        channel_credits[c] = REFETCH_CREDITS;
        credit_port[c]     = 0;
        refetch_valid[c]   = 0;
        refetch_entry[c]   = '0;
      end

      miss_count        = '0;
      refetch_count     = '0;
      retranslate_count = '0;
      unmapped_count    = '0;
      status_overflow     = 0;
      status_unmapped     = 0;
      status_credit_error = 0;
      credit_error        = 0;
      command             = '0;
    endfunction

    function void reset_csr();
      awready       = 0;
      wready        = 0;
      arready       = 0;
      bvalid        = 0;
      rvalid        = 0;
      rdata         = '0;
      aw_held       = 0;
      w_held        = 0;
      ar_held       = 0;
      aw_addr       = '0;
      ar_addr       = '0;
      w_data        = '0;
      inspect_queue = '0;
      inspect_slice = '0;
    endfunction

    // ------------------------------------------------------------------------
    // CSR block at a csr_clk edge
    // ------------------------------------------------------------------------
    function command_t write_register(bit [11:0] addr, bit [31:0] data);
      command_t written = '0;
      case (addr)
        MAP_CONTROL:       written.clear = data[0];
        MAP_STATUS:        written.status_clear = {metal && data[2], data[1:0]};
        MAP_INSPECT_QUEUE: inspect_queue = data[GLOBAL_QUEUE_BITS-1:0];
        MAP_RELEASE: begin
          written.release_valid = 1;
          written.release_queue = data[GLOBAL_QUEUE_BITS-1:0];
        end
        default: ;
      endcase
      return written;
    endfunction

    function command_t csr_clock(top_in_t in);
      command_t  written     = '0;
      bit        ahead       = csr_block_reset_ahead();
      bit [31:0] value       = register_value(ar_addr);
      bit        was_awready = awready;
      bit        was_wready  = wready;
      bit        was_arready = arready;

      if (in_csr_block_reset()) begin
        reset_csr();
      end else begin
        // The slice select follows INSPECT_QUEUE one csr_clk period later,
        // as the local queue reaches the slices one period later too
        inspect_slice = inspect_queue[9:7];
        if (bvalid && in.axil_bready) begin
          bvalid  = 0;
          awready = 1;
          wready  = 1;
          aw_held = 0;
          w_held  = 0;
        end else if (aw_held && w_held && !bvalid) begin
          written = write_register(aw_addr, w_data);
          bvalid  = 1;
        end
        if (in.axil_awvalid && was_awready) begin
          aw_held = 1;
          aw_addr = in.axil_awaddr;
          awready = 0;
        end
        if (in.axil_wvalid && was_wready) begin
          w_held = 1;
          w_data = in.axil_wdata;
          wready = 0;
        end

        if (rvalid && in.axil_rready) begin
          rvalid  = 0;
          arready = 1;
          ar_held = 0;
        end else if (ar_held && !rvalid) begin
          rdata  = value;
          rvalid = 1;
        end
        if (in.axil_arvalid && was_arready) begin
          ar_held = 1;
          ar_addr = in.axil_araddr;
          arready = 0;
        end

        // Idle readies, which also rise at the first working edge
        if (!aw_held && !bvalid) begin
          awready = 1;
        end
        if (!w_held && !bvalid) begin
          wready = 1;
        end
        if (!ar_held && !rvalid) begin
          arready = 1;
        end
      end

      // Low through a csr_clk period that ends in a reset edge
      if (ahead) begin
        awready = 0;
        wready  = 0;
        arready = 0;
        bvalid  = 0;
        rvalid  = 0;
      end
      return written;
    endfunction

    // ------------------------------------------------------------------------
    // Core datapath outside reset
    // ------------------------------------------------------------------------
    function void core_clock(top_in_t in, slice_out_t from_slice [SLICES]);
      bit      leave;
      bit      dropped;
      bit      accepted;
      int      slice;
      entry_t  head_entry;
      bit      any_overflow;
      bit      popped [CHANNELS];
      bit      surplus [CHANNELS];
      bit      credited [SLICES];
      int      refetched;
      int      retranslated;
      bit      inv_accepted;

      // Miss port compares
      foreach (port[i]) begin
        if (cpl_valid && port[i].tag == cpl_tag) port[i].wait_flag = 0;
        if (inv_valid && port[i].queue_id == inv_queue) port[i].marked = 1;
      end

      // Distributor
      leave      = 0;
      dropped    = 0;
      head_entry = '0;
      if (port.size() != 0) begin
        head_entry = port.pop_front();
        slice      = int'(head_entry.queue_id[9:7]);
        if (int'(head_entry.queue_id[6:0]) >= QUEUES) dropped = 1;
        else if (log_credits[slice] != 0) leave = 1;
        if (leave) log_credits[slice]--;
        if (!leave && !dropped) port.push_front(head_entry);
      end

      accepted = in.miss_valid && miss_ready;
      if (accepted) port.push_back(entry_t'({in.miss_data, 1'b0}));
      inv_accepted = in.inv_valid && inv_ready;
      miss_ready   = port.size() <= 1 && !core_pipe1;
      inv_ready    = !core_pipe1;

      // Return registers of log credits and overflow
      any_overflow = 0;
      foreach (log_return[s]) begin
        if (log_return[s]) log_credits[s]++;
        any_overflow       |= overflow_return[s];
        log_return[s]      = from_slice[s].log_credit;
        overflow_return[s] = from_slice[s].overflow;
      end

      // Counted on the refetch pins
      refetched    = 0;
      retranslated = 0;
      foreach (refetch_valid[c]) begin
        refetched    += int'(refetch_valid[c]);
        retranslated += int'(refetch_valid[c] && refetch_entry[c].retranslate);
      end

      // Merger buffers and pops
      foreach (buffer[s, i])
        if (inv_valid && buffer[s][i].queue_id == inv_queue) buffer[s][i].retranslate = 1;
      foreach (credited[s]) credited[s] = 0;
      foreach (popped[c]) begin
        popped[c] = 0;
        if (channel_credits[c] != 0) begin
          for (int step = 1; step <= ROW && !popped[c]; step++) begin
            int source = c * ROW + (last_pop[c] + step) % ROW;
            if (buffer[source].size() != 0) begin
              refetch_entry[c] = buffer[source].pop_front();
              credited[source] = 1;
              last_pop[c]      = source - c * ROW;
              popped[c]        = 1;
            end
          end
        end
        refetch_valid[c]   = popped[c] && !core_pipe1;
        surplus[c]         = metal && credit_port[c] && channel_credits[c] == REFETCH_CREDITS;
        channel_credits[c] = channel_credits[c] - int'(popped[c]) + int'(credit_port[c] && !surplus[c]);
      end
      foreach (channel_credits[c])
        if (channel_credits[c] > REFETCH_CREDITS) $error("refetch channel %0d holds %0d credits", c, channel_credits[c]);
      credit_port[0] = in.refetch0_credit;
      credit_port[1] = in.refetch1_credit;
      foreach (credit_spine[s]) begin
        credit_spine[s]    = credit_register[s];
        credit_register[s] = credited[s];
      end

      // Buffer writes from the return registers
      foreach (return_valid[s]) begin
        if (return_valid[s]) begin
          replay_t entry = return_entry[s];
          if (inv_valid && entry.queue_id == inv_queue) entry.retranslate = 1;
          foreach (history_valid[h])
            if (history_valid[h] && entry.queue_id == history_queue[h]) entry.retranslate = 1;
          buffer[s].push_back(entry);
          if (buffer[s].size() > OUT_CREDITS) $error("merger buffer %0d holds %0d tokens", s, buffer[s].size());
        end
        return_valid[s] = from_slice[s].out_valid;
        return_entry[s] = {3'(s), from_slice[s].out_data};
      end
      for (int h = HISTORY - 1; h > 0; h--) begin
        history_valid[h] = history_valid[h-1];
        history_queue[h] = history_queue[h-1];
      end
      history_valid[0] = inv_valid;
      history_queue[0] = inv_queue;

      // Counters and status
      if (command.clear) begin
        miss_count        = '0;
        refetch_count     = '0;
        retranslate_count = '0;
        unmapped_count    = '0;
      end else begin
        miss_count        += 32'(accepted);
        refetch_count     += 32'(refetched);
        retranslate_count += 32'(retranslated);
        unmapped_count    += 32'(dropped);
      end
      status_overflow     = any_overflow || (status_overflow && !command.status_clear[0]);
      status_unmapped     = dropped || (status_unmapped && !command.status_clear[1]);
      status_credit_error = credit_error || (status_credit_error && !command.status_clear[2]);
      credit_error        = surplus[0] || surplus[1];

      // Inbound spine
      stage_b                = stage_a;
      stage_a.log_valid      = leave;
      stage_a.log            = head_entry;
      stage_a.fill_valid     = cpl_valid;
      stage_a.fill_tag       = cpl_tag;
      stage_a.inv_valid      = inv_valid;
      stage_a.inv_queue      = inv_queue;
      stage_a.release_valid  = release_valid;
      stage_a.release_queue  = release_queue;
      cpl_valid              = in.cpl_valid;
      cpl_tag                = in.cpl_tag;
      inv_valid              = inv_accepted;
      inv_queue              = in.inv_queue;
      release_valid          = command.release_valid;
      release_queue          = command.release_queue;
    endfunction

    // ------------------------------------------------------------------------
    // core_clk rising edge
    // ------------------------------------------------------------------------
    function slice_in_t slice_pins(int slice);
      slice_in_t pins;
      pins.rst_n         = !core_reset;
      pins.log_valid     = stage_b.log_valid && int'(stage_b.log.queue_id[9:7]) == slice;
      pins.log_data      = stage_b.log[LOG_BITS-1:0];
      pins.fill_valid    = stage_b.fill_valid;
      pins.fill_tag      = stage_b.fill_tag;
      pins.inv_valid     = stage_b.inv_valid && int'(stage_b.inv_queue[9:7]) == slice;
      pins.inv_queue     = stage_b.inv_queue[6:0];
      pins.release_valid = stage_b.release_valid && int'(stage_b.release_queue[9:7]) == slice;
      pins.release_queue = stage_b.release_queue[6:0];
      pins.inspect_queue = inspect_spine;
      pins.out_credit    = credit_spine[slice];
      return pins;
    endfunction

    function void clock(top_in_t in);
      slice_out_t from_slice [SLICES];
      slice_in_t  to_slice   [SLICES];
      command_t   written;
      bit         next_div;

      foreach (slices[s]) begin
        from_slice[s] = slices[s].outputs();
        to_slice[s]   = slice_pins(s);
      end

      // Inspect selection beside each slice
      inspect_spine = core_reset ? '0 : inspect_queue[QUEUE_BITS-1:0];

      // CSR block
      written = '0;
      if (div) written = csr_clock(in);

      // Core domain
      if (core_reset) reset_core();
      else core_clock(in, from_slice);
      command = written;
      foreach (slices[s]) slices[s].clock(to_slice[s]);

      // Divider, held two cycles after the reset
      next_div = core_reset_before ? 1'b0 : !div;
      div      = next_div;

      // Reset synchronizers
      core_reset_before = core_reset;
      core_reset        = core_pipe1;
      core_pipe1        = core_sync2;
      core_sync2        = core_sync1;
      core_sync1        = in.core_rst_n !== 1'b1;
      csr_reset         = csr_pipe1;
      csr_pipe1         = csr_sync2;
      csr_sync2         = csr_sync1;
      csr_sync1         = in.csr_rst_n !== 1'b1;
      if (core_reset) since_core_reset = 0;
      else if (since_core_reset < SINCE_LIMIT) since_core_reset++;
    endfunction

  endclass

endpackage
