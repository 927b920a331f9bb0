// ============================================================================
// txr_slice.sv  One slice of 128 queues with its ring memory
// ============================================================================

module txr_slice
  import txr_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // Scan
  input  logic                     scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SLICE_CHAINS-1:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SLICE_CHAINS-1:0]  scan_out,

  // Miss log
  input  logic                     log_valid,
  input  logic [LOG_BITS-1:0]      log_data,
  output logic                     log_credit,

  // Completions, invalidations and releases
  input  logic                     fill_valid,
  input  logic [TAG_BITS-1:0]      fill_tag,
  input  logic                     inv_valid,
  input  logic [QUEUE_BITS-1:0]    inv_queue,
  input  logic                     release_valid,
  input  logic [QUEUE_BITS-1:0]    release_queue,

  // Inspection
  input  logic [QUEUE_BITS-1:0]    inspect_queue,
  output logic [INSPECT_BITS-1:0]  inspect_state,

  // Refetch output
  output logic                     out_valid,
  output logic [OUT_BITS-1:0]      out_data,
  input  logic                     out_credit,
  output logic                     overflow
);

  // Chains are stitched in layout, after the scan flops are swapped in.
  assign scan_out = '0;

  // ==========================================================================
  // Input registers
  // ==========================================================================
  logic                   fill_valid_q;
  logic [TAG_BITS-1:0]    fill_tag_q;
  logic                   inv_valid_q;
  logic [QUEUE_BITS-1:0]  inv_queue_q;
  logic                   release_valid_q;
  logic [QUEUE_BITS-1:0]  release_queue_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid_q    <= 1'b0;
      inv_valid_q     <= 1'b0;
      release_valid_q <= 1'b0;
    end else begin
      fill_valid_q    <= fill_valid;
      inv_valid_q     <= inv_valid;
      release_valid_q <= release_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_valid) begin
      fill_tag_q <= fill_tag;
    end
    if (inv_valid) begin
      inv_queue_q <= inv_queue;
    end
    if (release_valid) begin
      release_queue_q <= release_queue;
    end
  end

  // ==========================================================================
  // Log FIFO
  // ==========================================================================
  logic                   head_valid;
  logic [QUEUE_BITS-1:0]  head_queue;
  logic [TAG_BITS-1:0]    head_tag;
  logic [INDEX_BITS-1:0]  head_index;
  logic                   head_eop;
  logic                   head_wait;
  logic                   head_marked;
  logic                   head_logged;

  txr_log_fifo u_log_fifo (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .write_valid  (log_valid),
    .write_entry  (log_data),
    .fill_valid   (fill_valid_q),
    .fill_tag     (fill_tag_q),
    .inv_valid    (inv_valid_q),
    .inv_queue    (inv_queue_q),
    .head_valid   (head_valid),
    .head_queue   (head_queue),
    .head_tag     (head_tag),
    .head_index   (head_index),
    .head_eop     (head_eop),
    .head_wait    (head_wait),
    .head_marked  (head_marked),
    .pop          (head_logged),
    .log_credit   (log_credit)
  );

  // ==========================================================================
  // Queue table
  // ==========================================================================
  logic [QUEUES-1:0]                  grant;
  logic                               grant_any;
  logic [QUEUES-1:0]                  grant_q;
  logic                               grant_valid_q;
  logic                               grant_held_q;
  logic [QUEUES-1:0]                  ready_granted;
  logic [QUEUES-1:0]                  ready_idle;
  logic [QUEUES-1:0]                  pairable;
  logic [QUEUES-1:0][SLOT_BITS-1:0]   head_slot;
  logic [QUEUES-1:0]                  guard_full;
  logic [QUEUES-1:0][EPOCH_BITS-1:0]  epoch;
  logic [BANKS-1:0]                   ring_write_enable;
  logic [QUEUE_BITS-1:0]              ring_write_address;
  logic [2*TOKEN_BITS-1:0]            ring_write_data;
  logic [2*TOKEN_BITS-1:0]            ring_write_mask;

  txr_queue_table u_queue_table (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .head_valid          (head_valid),
    .head_queue          (head_queue),
    .head_tag            (head_tag),
    .head_index          (head_index),
    .head_eop            (head_eop),
    .head_wait           (head_wait),
    .head_marked         (head_marked),
    .head_logged         (head_logged),
    .fill_valid          (fill_valid_q),
    .fill_tag            (fill_tag_q),
    .inv_valid           (inv_valid_q),
    .inv_queue           (inv_queue_q),
    .release_valid       (release_valid_q),
    .release_queue       (release_queue_q),
    .grant               (grant),
    .grant_q             (grant_q),
    .ready_granted       (ready_granted),
    .ready_idle          (ready_idle),
    .pairable            (pairable),
    .head_slot           (head_slot),
    .guard_full          (guard_full),
    .epoch               (epoch),
    .ring_write_enable   (ring_write_enable),
    .ring_write_address  (ring_write_address),
    .ring_write_data     (ring_write_data),
    .ring_write_mask     (ring_write_mask),
    .inspect_queue       (inspect_queue),
    .inspect_state       (inspect_state),
    .overflow            (overflow)
  );

  // ==========================================================================
  // Pick
  // ==========================================================================
  logic room;

  txr_pick u_pick (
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
  // Read pipeline and ring memory
  // ==========================================================================
  logic [BANKS-1:0]                   ring_read_enable;
  logic [QUEUE_BITS-1:0]              ring_read_address;
  logic [BANKS-1:0][2*TOKEN_BITS-1:0] ring_read_data;
  logic                               read_valid;
  logic                               token_valid;
  logic [OUT_BITS-1:0]                token_entry;

  txr_read_pipe u_read_pipe (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .grant_q            (grant_q),
    .grant_valid_q      (grant_valid_q),
    .grant_held_q       (grant_held_q),
    .head_slot          (head_slot),
    .guard_full         (guard_full),
    .epoch              (epoch),
    .inv_valid          (inv_valid_q),
    .inv_queue          (inv_queue_q),
    .ring_read_enable   (ring_read_enable),
    .ring_read_address  (ring_read_address),
    .ring_read_data     (ring_read_data),
    .read_valid         (read_valid),
    .token_valid        (token_valid),
    .token_entry        (token_entry)
  );

  txr_ring_memory u_ring_memory (
    .clk            (clk),
    .write_enable   (ring_write_enable),
    .write_address  (ring_write_address),
    .write_data     (ring_write_data),
    .write_mask     (ring_write_mask),
    .read_enable    (ring_read_enable),
    .read_address   (ring_read_address),
    .read_data      (ring_read_data)
  );

  // ==========================================================================
  // Output FIFO
  // ==========================================================================
  txr_out_fifo u_out_fifo (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .token_valid    (token_valid),
    .token_entry    (token_entry),
    .inv_valid      (inv_valid_q),
    .inv_queue      (inv_queue_q),
    .grant_any      (grant_any),
    .grant_valid_q  (grant_valid_q),
    .read_valid     (read_valid),
    .room           (room),
    .out_valid      (out_valid),
    .out_data       (out_data),
    .out_credit     (out_credit)
  );

endmodule
