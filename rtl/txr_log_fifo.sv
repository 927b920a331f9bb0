// ============================================================================
// txr_log_fifo.sv  Log FIFO with completion and invalidation compares
// ============================================================================

module txr_log_fifo
  import txr_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // Entries from the spine
  input  logic                   write_valid,
  input  logic [LOG_BITS-1:0]    write_entry,

  // Slice input registers
  input  logic                   fill_valid,
  input  logic [TAG_BITS-1:0]    fill_tag,
  input  logic                   inv_valid,
  input  logic [QUEUE_BITS-1:0]  inv_queue,

  // Head entry and log stage
  output logic                   head_valid,
  output logic [QUEUE_BITS-1:0]  head_queue,
  output logic [TAG_BITS-1:0]    head_tag,
  output logic [INDEX_BITS-1:0]  head_index,
  output logic                   head_eop,
  output logic                   head_wait,
  output logic                   head_marked,
  input  logic                   pop,
  output logic                   log_credit
);

  localparam int DEPTH = LOG_CREDITS;

  // ==========================================================================
  // Entry fields
  // ==========================================================================
  logic [QUEUE_BITS-1:0]  write_queue;
  logic [TAG_BITS-1:0]    write_tag;
  logic [INDEX_BITS-1:0]  write_index;
  logic                   write_eop;
  logic                   write_wait;
  logic                   write_marked;

  assign write_queue  = write_entry[37:31];
  assign write_tag    = write_entry[30:19];
  assign write_index  = write_entry[18:3];
  assign write_eop    = write_entry[2];
  assign write_wait   = write_entry[1];
  assign write_marked = write_entry[0];

  // ==========================================================================
  // Pointers and occupancy
  // ==========================================================================
  // The pointers are one-hot, so the head select is a flat AND-OR.
  logic [DEPTH-1:0]          write_pointer_q;
  logic [DEPTH-1:0]          read_pointer_q;
  logic [LOG_USED_BITS-1:0]  used_q;
  logic                      credit_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer_q <= DEPTH'(1);
      read_pointer_q  <= DEPTH'(1);
      used_q          <= '0;
      credit_q        <= 1'b0;
    end else begin
      if (write_valid) begin
        write_pointer_q <= {write_pointer_q[DEPTH-2:0], write_pointer_q[DEPTH-1]};
      end
      if (pop) begin
        read_pointer_q <= {read_pointer_q[DEPTH-2:0], read_pointer_q[DEPTH-1]};
      end
      used_q   <= used_q + LOG_USED_BITS'(write_valid) - LOG_USED_BITS'(pop);
      credit_q <= pop;
    end
  end

  assign head_valid = (used_q != '0);
  assign log_credit = credit_q;

  // ==========================================================================
  // Entry storage
  // ==========================================================================
  // Queue, tag, index and eop are loaded only on a write, through one clock
  // gate per entry. The wait and marked bits change in every cycle.
  logic [QUEUE_BITS-1:0]  entry_queue [DEPTH];
  logic [TAG_BITS-1:0]    entry_tag   [DEPTH];
  logic [INDEX_BITS-1:0]  entry_index [DEPTH];
  logic [DEPTH-1:0]       entry_eop;
  logic [DEPTH-1:0]       entry_wait_q;
  logic [DEPTH-1:0]       entry_marked_q;
  logic [DEPTH-1:0]       entry_load;
  logic [DEPTH-1:0]       wait_now;
  logic [DEPTH-1:0]       marked_now;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic                   entry_clk;
    logic [QUEUE_BITS-1:0]  queue_q;
    logic [TAG_BITS-1:0]    tag_q;
    logic [INDEX_BITS-1:0]  index_q;
    logic                   eop_q;

    assign entry_load[entry] = write_valid & write_pointer_q[entry];

    txr_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load[entry]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      queue_q <= write_queue;
      tag_q   <= write_tag;
      index_q <= write_index;
      eop_q   <= write_eop;
    end

    assign entry_queue[entry] = queue_q;
    assign entry_tag[entry]   = tag_q;
    assign entry_index[entry] = index_q;
    assign entry_eop[entry]   = eop_q;

    // Completion and invalidation compares
    assign wait_now[entry]   = entry_wait_q[entry] & ~(fill_valid & (tag_q == fill_tag));
    assign marked_now[entry] = entry_marked_q[entry] | (inv_valid & (queue_q == inv_queue));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_wait_q   <= '0;
      entry_marked_q <= '0;
    end else begin
      for (int entry = 0; entry < DEPTH; entry++) begin
        entry_wait_q[entry]   <= entry_load[entry] ? write_wait : wait_now[entry];
        entry_marked_q[entry] <= entry_load[entry] ? write_marked : marked_now[entry];
      end
    end
  end

  // ==========================================================================
  // Head entry
  // ==========================================================================
  always_comb begin
    head_queue  = '0;
    head_tag    = '0;
    head_index  = '0;
    head_eop    = 1'b0;
    head_wait   = 1'b0;
    head_marked = 1'b0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      head_queue  = head_queue  | (entry_queue[entry] & {QUEUE_BITS{read_pointer_q[entry]}});
      head_tag    = head_tag    | (entry_tag[entry]   & {TAG_BITS{read_pointer_q[entry]}});
      head_index  = head_index  | (entry_index[entry] & {INDEX_BITS{read_pointer_q[entry]}});
      head_eop    = head_eop    | (entry_eop[entry]   & read_pointer_q[entry]);
      head_wait   = head_wait   | (wait_now[entry]    & read_pointer_q[entry]);
      head_marked = head_marked | (marked_now[entry]  & read_pointer_q[entry]);
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================
  // An unknown reset counts as released, so that in a four-state run the
  // count starts with the first known reset cycle.
  logic reset_seen;

  txr_reset_seen u_reset_seen (
    .clk   (clk),
    .rst_n (rst_n !== 1'b0),
    .seen  (reset_seen)
  );

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(write_valid && !pop && used_q == LOG_USED_BITS'(DEPTH)))
        else $error("log FIFO written while full");
      assert (!(pop && used_q == '0))
        else $error("log FIFO popped while empty");
    end
  end

endmodule
