// ============================================================================
// scan_shift_driver.sv  Scan pattern source and checker for every chain
// ============================================================================

`timescale 1ns/1ps

module scan_shift_driver #(
  parameter int CHAINS = 4
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  // The pattern of each chain is LEAD zeros, a walking one, GAP zeros, and
  // then alternating bits, two more than the chain is long.
  localparam int LEAD = 8;
  localparam int GAP  = 24;

  int length [CHAINS];
  int invert [CHAINS];
  int span   [CHAINS];
  int total;

  function automatic logic pattern(int chain, int position);
    if (position == LEAD) begin
      return 1'b1;
    end
    if (position > LEAD + GAP && position < span[chain]) begin
      return 1'((position - LEAD - GAP) % 2);
    end
    return 1'b0;
  endfunction

  // ==========================================================================
  // Per-chain results
  // ==========================================================================
  int first_known     [CHAINS];
  int measured_length [CHAINS];
  int measured_invert [CHAINS];
  int checked         [CHAINS];
  int wrong           [CHAINS];
  bit missing;
  int good;

  initial begin
    missing = 1'b0;
    total   = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])
          || !$value$plusargs($sformatf("invert%0d=%%d", chain), invert[chain])) begin
        $error("no expected length or inversion for chain %0d", chain);
        missing = 1'b1;
      end
      span[chain]            = LEAD + GAP + length[chain] + 3;
      first_known[chain]     = -1;
      measured_length[chain] = -1;
      measured_invert[chain] = -1;
      checked[chain]         = 0;
      wrong[chain]           = 0;
      if (length[chain] + span[chain] > total) begin
        total = length[chain] + span[chain];
      end
    end
    if (missing) begin
      $finish;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = pattern(chain, 0);
    end

    // Output after shift s is pattern bit s - length, inverted or not. The
    // chain starts X, so its first known output is a lead zero, which gives
    // the inversion. The walking one then gives the length.
    for (int shift = 1; shift <= total; shift++) begin
      @(posedge clk);
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic value;
        int   position;

        value = scan_out[chain];
        if (first_known[chain] < 0) begin
          if (!$isunknown(value)) begin
            first_known[chain]     = shift;
            measured_invert[chain] = int'(value);
          end
        end else if (measured_length[chain] < 0 && value !== 1'(measured_invert[chain])) begin
          measured_length[chain] = shift - LEAD;
        end

        position = shift - length[chain];
        if (position >= 0 && position < span[chain]) begin
          checked[chain]++;
          if (value !== (pattern(chain, position) ^ 1'(invert[chain]))) begin
            wrong[chain]++;
          end
        end
      end
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern(chain, shift);
      end
    end

    // Report
    good = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit ok;

      ok = measured_length[chain] == length[chain] && measured_invert[chain] == invert[chain]
           && wrong[chain] == 0;
      good += int'(ok);
      $display("SCAN chain %0d: length %0d (expected %0d), inversion %0d (expected %0d), %0d of %0d bits wrong, %s",
               chain, measured_length[chain], length[chain], measured_invert[chain], invert[chain],
               wrong[chain], checked[chain], ok ? "ok" : "FAILED");
    end
    $display("SCAN RESULT: %0d of %0d chains shift correctly in %0d shifts", good, CHAINS, total);
    if (good != CHAINS) begin
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
