// ======================================================================
// vt_slvt_heavy.v
// Netlist with 40% SLVT cells, over the limit
// ======================================================================

// Four of the ten logic cells are SLVT. The tap and filler cells are
// left out of the count, so the share stays 40%.

module vt_slvt_heavy (
  input  a,
  input  b,
  input  clk,
  output y
);

  wire n1, n2, n3, n4, n5, n6, n7, n8, n9;

  INVx1_ASAP7_75t_SL   u_inv1  (.A(a),  .Y(n1));
  INVx1_ASAP7_75t_SL   u_inv2  (.A(b),  .Y(n2));
  NAND2xp5_ASAP7_75t_SL u_nand1 (.A(n1), .B(n2), .Y(n3));
  BUFx2_ASAP7_75t_SL   u_buf1  (.A(n3), .Y(n4));
  NOR2xp33_ASAP7_75t_L u_nor1  (.A(n4), .B(a),  .Y(n5));
  INVx1_ASAP7_75t_L    u_inv3  (.A(n5), .Y(n6));
  BUFx2_ASAP7_75t_L    u_buf2  (.A(n6), .Y(n7));
  AND2x2_ASAP7_75t_R   u_and1  (.A(n7), .B(b),  .Y(n8));
  INVx1_ASAP7_75t_R    u_inv4  (.A(n8), .Y(n9));
  DFFHQNx1_ASAP7_75t_R u_flop  (.CLK(clk), .D(n9), .QN(y));

  TAPCELL_ASAP7_75t_R  u_tap ();
  FILLERxp5_ASAP7_75t_R u_fill ();

endmodule
