module slvt_leaf(a, clk, q);
  input a;
  input clk;
  output q;
  wire n1;
  INVx1_ASAP7_75t_SL u_inv (.A(a), .Y(n1));
  DFFHQNx1_ASAP7_75t_R u_flop (.CLK(clk), .D(n1), .QN(q));
endmodule

module slvt_top(a, b, clk, y);
  input a;
  input b;
  input clk;
  output y;
  wire q0;
  wire q1;
  wire n2;
  wire n3;
  wire n4;
  slvt_leaf u_leaf0 (.a(a), .clk(clk), .q(q0));
  slvt_leaf u_leaf1 (.a(b), .clk(clk), .q(q1));
  NAND2xp5_ASAP7_75t_SL u_nand (.A(q0), .B(q1), .Y(n2));
  NAND2xp5_ASAP7_75t_R u_nand2 (.A(n2), .B(a), .Y(n3));
  BUFx2_ASAP7_75t_L u_buf (.A(n3), .Y(n4));
  INVx1_ASAP7_75t_R u_inv0 (.A(n4), .Y(y));
  TIEHIx1_ASAP7_75t_R u_tie ();
  TAPCELL_ASAP7_75t_R u_tap0 ();
  TAPCELL_ASAP7_75t_R u_tap1 ();
  TAPCELL_ASAP7_75t_R u_tap2 ();
  fakeram7_64x256 u_ram ();
endmodule
