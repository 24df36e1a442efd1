module lane (clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;
  wire n1;
  wire n2;
  NAND2x2_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
  INVx2_ASAP7_75t_L u_inv (.A(n1), .Y(n2));
  DFFHQNx1_ASAP7_75t_R \q_reg[0] (.CLK(clk), .D(n2), .QN(y));
endmodule

module top (clk, a, b, y);
  input clk;
  input [1:0] a;
  input [1:0] b;
  output [1:0] y;
  wire gated;
  ICGx1_ASAP7_75t_R u_gate (.CLK(clk), .ENA(a[0]), .SE(1'b0), .GCLK(gated));
  lane \lanes[0].u_lane (.clk(gated), .a(a[0]), .b(b[0]), .y(y[0]));
  lane \lanes[1].u_lane (.clk(gated), .a(a[1]), .b(b[1]), .y(y[1]));
  FILLERxp5_ASAP7_75t_SL filler_1 ();
  TAPCELL_ASAP7_75t_R tap_1 ();
endmodule
