// ============================================================================
// txr_miss_port.sv  Two-entry miss port and log distributor
// ============================================================================

module txr_miss_port
  import txr_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         reset_next,

  // Pins
  input  logic                         miss_valid,
  output logic                         miss_ready,
  input  logic [MISS_BITS-1:0]         miss_data,

  // Completion and invalidation port registers
  input  logic                         cpl_valid,
  input  logic [TAG_BITS-1:0]          cpl_tag,
  input  logic                         inv_valid,
  input  logic [GLOBAL_QUEUE_BITS-1:0] inv_queue,

  // Log credits returned by the slices
  input  logic [SLICES-1:0]            log_credit_return,

  // To spine stage A
  output logic                         log_valid,
  output logic [SLICE_BITS-1:0]        log_slice,
  output logic [LOG_BITS-1:0]          log_entry,

  // Events for the counters
  output logic                         accepted,
  output logic                         dropped
);

  localparam int ENTRIES        = 2;
  localparam int LOG_COUNT_BITS = $clog2(LOG_CREDITS + 1);

  // ==========================================================================
  // Entry fields
  // ==========================================================================
  // miss_data: queue[39:30], tag[29:18], index[17:2], eop[1], wait[0]
  localparam int QUEUE_LSB = 30;
  localparam int TAG_LSB   = 18;

  logic [ENTRIES-1:0][MISS_BITS-1:0] entry_q;
  logic [ENTRIES-1:0]                marked_q;
  logic [ENTRIES-1:0]                valid_q;
  logic                              head_q;
  logic                              miss_ready_q;

  // ==========================================================================
  // Compares on held entries
  // ==========================================================================
  logic [ENTRIES-1:0] cpl_match;
  logic [ENTRIES-1:0] inv_match;
  logic [ENTRIES-1:0] wait_now;
  logic [ENTRIES-1:0] marked_now;

  for (genvar k = 0; k < ENTRIES; k++) begin : g_compare
    assign cpl_match[k]  = cpl_valid & (entry_q[k][TAG_LSB +: TAG_BITS] == cpl_tag);
    assign inv_match[k]  = inv_valid & (entry_q[k][QUEUE_LSB +: GLOBAL_QUEUE_BITS] == inv_queue);
    assign wait_now[k]   = entry_q[k][0] & ~cpl_match[k];
    assign marked_now[k] = marked_q[k] | inv_match[k];
  end

  // ==========================================================================
  // Head entry and distributor
  // ==========================================================================
  // Log entry: queue[6:0], tag, index, eop, wait, marked
  logic [ENTRIES-1:0][LOG_BITS-1:0]  candidate;
  logic [GLOBAL_QUEUE_BITS-1:0]      head_queue;
  logic [SLICE_BITS-1:0]             head_slice;
  logic [QUEUE_BITS-1:0]             head_local;
  logic                              head_unmapped;
  logic                              head_credit;
  logic                              leave;

  for (genvar k = 0; k < ENTRIES; k++) begin : g_candidate
    assign candidate[k] = {entry_q[k][QUEUE_LSB +: QUEUE_BITS],
                           entry_q[k][QUEUE_LSB-1:1],
                           wait_now[k],
                           marked_now[k]};
  end

  assign head_queue = entry_q[head_q][QUEUE_LSB +: GLOBAL_QUEUE_BITS];
  assign head_slice = head_queue[GLOBAL_QUEUE_BITS-1 -: SLICE_BITS];
  assign head_local = head_queue[QUEUE_BITS-1:0];

  if (QUEUES < (1 << QUEUE_BITS)) begin : g_unmapped
    assign head_unmapped = head_local >= QUEUE_BITS'(QUEUES);
  end else begin : g_all_mapped
    logic unused_local;

    assign head_unmapped = 1'b0;
    assign unused_local  = ^head_local;
  end

  logic [SLICES-1:0][LOG_COUNT_BITS-1:0] log_credit_q;
  logic [SLICES-1:0]                   credit_nonzero;

  for (genvar s = 0; s < SLICES; s++) begin : g_nonzero
    assign credit_nonzero[s] = |log_credit_q[s];
  end

  assign head_credit = credit_nonzero[head_slice];
  assign leave       = valid_q[head_q] & (head_unmapped | head_credit);
  assign log_valid   = leave & ~head_unmapped;
  assign dropped     = leave & head_unmapped;
  assign log_slice   = head_slice;
  assign log_entry   = candidate[head_q];

  // ==========================================================================
  // Entry registers
  // ==========================================================================
  // While the port is ready it holds at most one entry, which is the head,
  // and the other slot loads the pins in every cycle. Only its valid bit
  // waits for miss_valid, which keeps the pins off the enables of the word.
  logic               write_slot;
  logic               accept;
  logic [ENTRIES-1:0] entry_load;
  logic [ENTRIES-1:0] entry_write;
  logic [ENTRIES-1:0] entry_leave;
  logic [ENTRIES-1:0] valid_next;

  assign write_slot = valid_q[head_q] ? ~head_q : head_q;
  assign accept     = miss_valid & miss_ready_q;

  for (genvar k = 0; k < ENTRIES; k++) begin : g_entry
    assign entry_load[k]  = miss_ready_q & (write_slot == 1'(k));
    assign entry_write[k] = entry_load[k] & miss_valid;
    assign entry_leave[k] = leave & (head_q == 1'(k));
    assign valid_next[k]  = (valid_q[k] & ~entry_leave[k]) | entry_write[k];

    always_ff @(posedge clk) begin
      if (reset) begin
        entry_q[k]  <= '0;
        marked_q[k] <= 1'b0;
        valid_q[k]  <= 1'b0;
      end else begin
        if (entry_load[k]) begin
          entry_q[k]  <= miss_data;
          marked_q[k] <= 1'b0;
        end else begin
          entry_q[k][0] <= wait_now[k];
          marked_q[k]   <= marked_now[k];
        end
        valid_q[k] <= valid_next[k];
      end
    end
  end

  // ==========================================================================
  // Head pointer and ready
  // ==========================================================================
  // miss_ready looks one cycle ahead: it is low in every cycle of the core
  // reset and high from the first cycle after it.
  always_ff @(posedge clk) begin
    if (reset) begin
      head_q <= 1'b0;
    end else begin
      head_q <= head_q ^ leave;
    end
    miss_ready_q <= ~reset_next & ~(valid_next[0] & valid_next[1] & ~reset);
  end

  assign miss_ready = miss_ready_q;
  assign accepted   = accept;

  // ==========================================================================
  // Start of the assertions
  // ==========================================================================
  // An unknown reset counts as released, so that in a four-state run the
  // count starts with the first known reset cycle.
  logic reset_seen;

  txr_reset_seen u_reset_seen (
    .clk   (clk),
    .rst_n (reset !== 1'b1),
    .seen  (reset_seen)
  );

  // ==========================================================================
  // Log credit counters
  // ==========================================================================
  for (genvar s = 0; s < SLICES; s++) begin : g_credit
    logic taken;

    assign taken = log_valid & (head_slice == SLICE_BITS'(s));

    always_ff @(posedge clk) begin
      if (reset) begin
        log_credit_q[s] <= LOG_COUNT_BITS'(LOG_CREDITS);
      end else begin
        log_credit_q[s] <= log_credit_q[s] - LOG_COUNT_BITS'(taken) + LOG_COUNT_BITS'(log_credit_return[s]);
      end
    end

    a_log_credit_bound : assert property (@(posedge clk)
      disable iff (reset !== 1'b0 || reset_seen !== 1'b1)
      log_credit_q[s] <= LOG_COUNT_BITS'(LOG_CREDITS));
  end

endmodule
