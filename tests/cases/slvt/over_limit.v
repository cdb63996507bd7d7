// SLVT share case: 3 of 10 cells are SLVT (30%), beside fill, tap and decap
// cells that would bring it under 28% if they were counted.
module over_limit (input wire a, input wire clk, output wire y);
  wire [8:0] n;
  INVx1_ASAP7_75t_SL u_inv0 (.A(a), .Y(n[0]));
  INVx1_ASAP7_75t_SL u_inv1 (.A(n[0]), .Y(n[1]));
  NAND2x1_ASAP7_75t_SL u_nand0 (.A(n[1]), .B(a), .Y(n[2]));
  INVx1_ASAP7_75t_R u_inv2 (.A(n[2]), .Y(n[3]));
  INVx1_ASAP7_75t_R u_inv3 (.A(n[3]), .Y(n[4]));
  NAND2x1_ASAP7_75t_R u_nand1 (.A(n[4]), .B(a), .Y(n[5]));
  NOR2x1_ASAP7_75t_L u_nor0 (.A(n[5]), .B(a), .Y(n[6]));
  BUFx2_ASAP7_75t_L u_buf0 (.A(n[6]), .Y(n[7]));
  BUFx2_ASAP7_75t_R u_buf1 (.A(n[7]), .Y(n[8]));
  DFFHQNx1_ASAP7_75t_R u_flop (.CLK(clk), .D(n[8]), .QN(y));
  TAPCELL_ASAP7_75t_R u_tap0 ();
  TAPCELL_ASAP7_75t_R u_tap1 ();
  FILLERxp5_ASAP7_75t_R u_fill0 ();
  FILLER_ASAP7_75t_R u_fill1 ();
  DECAPx2_ASAP7_75t_R u_decap0 ();
endmodule
