// Netlist with half of its cells SLVT, which the SLVT share check must refuse
module slvt_heavy (input a, input b, input clk, output y);
  wire n1;
  wire n2;
  wire n3;
  NAND2x1_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
  INVx2_ASAP7_75t_SL u_inv (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_L u_buf (.A(n2), .Y(n3));
  DFFHQNx1_ASAP7_75t_L u_flop (.CLK(clk), .D(n3), .QN(y));
  FILLER_ASAP7_75t_L u_fill ();
endmodule
