// ============================================================================
// txr_pick.sv  Round-robin pick loop of the refetch sequencer
// ============================================================================

module txr_pick
  import txr_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  // Room flag of the output FIFO
  input  logic               room,

  // Next ready bit of every queue, with and without its grant
  input  logic [QUEUES-1:0]  ready_granted,
  input  logic [QUEUES-1:0]  ready_idle,
  input  logic [QUEUES-1:0]  pairable,

  // Grant of this cycle and grant register
  output logic [QUEUES-1:0]  grant,
  output logic               grant_any,
  output logic [QUEUES-1:0]  grant_q,
  output logic               grant_valid_q,
  output logic               grant_held_q
);

  localparam int LEAVES = 1 << QUEUE_BITS;

  // ==========================================================================
  // Prefix networks
  // ==========================================================================
  // Sklansky prefix OR, shifted up by one place: bit i is high when any bit
  // below i is high.
  function automatic logic [QUEUES-1:0] any_below(input logic [QUEUES-1:0] bits);
    logic [QUEUES-1:0] span;
    span = bits;
    for (int level = 0; (1 << level) < QUEUES; level++) begin
      for (int i = 0; i < QUEUES; i++) begin
        if (((i >> level) & 1) == 1) begin
          span[i] = span[i] | span[((i >> level) << level) - 1];
        end
      end
    end
    return {span[QUEUES-2:0], 1'b0};
  endfunction

  // Attribute of the lowest set bit, by a binary tree of muxes that runs
  // beside the prefix network.
  function automatic logic first_attribute(input logic [QUEUES-1:0] found,
                                           input logic [QUEUES-1:0] attribute);
    logic [LEAVES-1:0] node_found;
    logic [LEAVES-1:0] node_attribute;
    node_found     = '0;
    node_attribute = '0;
    node_found[QUEUES-1:0]     = found;
    node_attribute[QUEUES-1:0] = attribute & found;
    for (int width = LEAVES / 2; width >= 1; width = width / 2) begin
      for (int i = 0; i < width; i++) begin
        node_attribute[i] = node_found[2*i] ? node_attribute[2*i] : node_attribute[2*i+1];
        node_found[i]     = node_found[2*i] | node_found[2*i+1];
      end
    end
    return node_attribute[0];
  endfunction

  // ==========================================================================
  // Loop registers
  // ==========================================================================
  logic [QUEUES-1:0]  ready_q;
  logic [QUEUES-1:0]  mask_q;
  logic               hold_q;
  logic               hold_enable_q;

  // ==========================================================================
  // Requests
  // ==========================================================================
  // A held cycle requests the previous grant alone.
  logic [QUEUES-1:0]  request;
  logic [QUEUES-1:0]  masked_request;
  logic               any_masked;
  logic               any_request;

  assign request        = (hold_q ? grant_q : ready_q) & {QUEUES{room}};
  assign masked_request = request & mask_q;
  assign any_masked     = |masked_request;
  assign any_request    = |request;

  // ==========================================================================
  // Arbiter
  // ==========================================================================
  logic [QUEUES-1:0]  masked_below;
  logic [QUEUES-1:0]  request_below;
  logic [QUEUES-1:0]  masked_grant;
  logic [QUEUES-1:0]  plain_grant;
  logic               masked_pairable;
  logic               plain_pairable;
  logic               grant_pairable;

  assign masked_below  = any_below(masked_request);
  assign request_below = any_below(request);
  assign masked_grant  = masked_request & ~masked_below;
  assign plain_grant   = request & ~request_below;
  assign grant         = any_masked ? masked_grant : plain_grant;
  assign grant_any     = any_request;

  assign masked_pairable = first_attribute(masked_request, pairable);
  assign plain_pairable  = first_attribute(request, pairable);
  assign grant_pairable  = any_masked ? masked_pairable : plain_pairable;

  // ==========================================================================
  // Next state
  // ==========================================================================
  // The prefix terms are the next thermometer mask: every queue above the
  // grant. A held cycle or a cycle without a grant keeps the mask.
  logic [QUEUES-1:0]  mask_next;
  logic               mask_load;

  assign mask_load = any_request & ~hold_q;
  assign mask_next = any_masked ? masked_below : request_below;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q       <= '0;
      mask_q        <= '0;
      grant_q       <= '0;
      grant_valid_q <= 1'b0;
      grant_held_q  <= 1'b0;
      hold_q        <= 1'b0;
    end else begin
      for (int q = 0; q < QUEUES; q++) begin
        ready_q[q] <= grant[q] ? ready_granted[q] : ready_idle[q];
      end
      if (mask_load) begin
        mask_q <= mask_next;
      end
      grant_q       <= grant;
      grant_valid_q <= any_request;
      grant_held_q  <= any_request & hold_q;
      hold_q        <= grant_pairable & hold_enable_q & ~hold_q;
    end
  end

  // The hold enable is an ECO provision. It resets to zero and is never set
  // in this revision. Synthesis keeps it as a flop, so the hold logic stays
  // in the netlist.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_enable_q <= 1'b0;
    end else begin
      hold_enable_q <= hold_enable_q;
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
      assert ($onehot0(grant))
        else $error("pick granted more than one queue");
      assert (!(any_request && !hold_q && (grant & ready_q) == '0))
        else $error("pick granted a queue that is not ready");
    end
  end

endmodule
