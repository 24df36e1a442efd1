module top (clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;
  wire n1;
  wire n2;
  NAND2xp5_ASAP7_75t_R u_nand (.A(a), .B(b), .Y(n1));
  AO222x2_ASAP7_75t_L u_ao (.A1(a), .A2(b), .B1(a), .B2(n1), .C1(b), .C2(n1), .Y(n2));
  DFFHQNx1_ASAP7_75t_SL \q_reg (.CLK(clk), .D(n2), .QN(y));
  BUFx4_ASAP7_75t_SL u_buffer (.A(n1), .Y());
endmodule
