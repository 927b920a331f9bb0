// ============================================================================
// slvt_over_limit.v  Small netlist with half of its logic in SLVT
// ============================================================================

// Two of four standard cells are SLVT (50%). The fill, tap and decap cells
// and the macro are left out of the share, and would lower it below 32% if
// they were counted.
module slvt_over_limit (clk, a, b, y, z);
  input clk;
  input a;
  input b;
  output y;
  output z;

  wire n1;
  wire n2;
  wire [63:0] rdata;

  NAND2xp5_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_SL u_invert (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_R u_buffer (.A(n2), .Y(y));
  DFFHQNx1_ASAP7_75t_L u_flop (.CLK(clk), .D(n2), .QN(z));
  TAPCELL_ASAP7_75t_R u_tap_0 ();
  TAPCELL_ASAP7_75t_R u_tap_1 ();
  FILLER_ASAP7_75t_R u_fill_0 ();
  FILLERxp5_ASAP7_75t_R u_fill_1 ();
  DECAPx2_ASAP7_75t_R u_decap ();
  fakeregfile_128x64 u_macro (.rclk(clk), .rdata_out(rdata));
endmodule
