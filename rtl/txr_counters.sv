// ============================================================================
// txr_counters.sv  Event counters and STATUS flags
// ============================================================================

module txr_counters
  import txr_pkg::*;
(
  input  logic              clk,
  input  logic              reset,

  // Events
  input  logic              miss_accepted,
  input  logic              miss_dropped,
  input  logic              refetch0_valid,
  input  logic              refetch0_retranslate,
  input  logic              refetch1_valid,
  input  logic              refetch1_retranslate,
  input  logic [SLICES-1:0] overflow,

  // Commands, already in the core domain
  input  logic              clear,
  input  logic [1:0]        status_clear,

  // Values
  output logic [31:0]       miss_count,
  output logic [31:0]       refetch_count,
  output logic [31:0]       retranslate_count,
  output logic [31:0]       unmapped_count,
  output logic [1:0]        status
);

  logic       counter_clear;
  logic [1:0] refetches;
  logic [1:0] retranslates;
  logic       overflow_q;
  logic       unmapped_q;

  assign counter_clear = reset | clear;
  assign refetches     = 2'(refetch0_valid) + 2'(refetch1_valid);
  assign retranslates  = 2'(refetch0_valid & refetch0_retranslate) + 2'(refetch1_valid & refetch1_retranslate);

  // ==========================================================================
  // Counters
  // ==========================================================================
  txr_event_counter u_miss_counter (
    .clk       (clk),
    .clear     (counter_clear),
    .increment (2'(miss_accepted)),
    .count     (miss_count)
  );

  txr_event_counter u_refetch_counter (
    .clk       (clk),
    .clear     (counter_clear),
    .increment (refetches),
    .count     (refetch_count)
  );

  txr_event_counter u_retranslate_counter (
    .clk       (clk),
    .clear     (counter_clear),
    .increment (retranslates),
    .count     (retranslate_count)
  );

  txr_event_counter u_unmapped_counter (
    .clk       (clk),
    .clear     (counter_clear),
    .increment (2'(miss_dropped)),
    .count     (unmapped_count)
  );

  // ==========================================================================
  // STATUS flags
  // ==========================================================================
  // An event in the cycle of its clear leaves the flag set.
  always_ff @(posedge clk) begin
    if (reset) begin
      overflow_q <= 1'b0;
      unmapped_q <= 1'b0;
    end else begin
      overflow_q <= (|overflow) | (overflow_q & ~status_clear[0]);
      unmapped_q <= miss_dropped | (unmapped_q & ~status_clear[1]);
    end
  end

  assign status = {unmapped_q, overflow_q};

endmodule
