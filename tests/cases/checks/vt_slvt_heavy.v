// Four SLVT cells in ten
module sce (clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;
  wire n1, n2, n3, n4, n5, n6, n7, n8;
  INVx1_ASAP7_75t_SL u1 (.A(a), .Y(n1));
  NAND2xp5_ASAP7_75t_SL u2 (.A(n1), .B(b), .Y(n2));
  INVx1_ASAP7_75t_L u3 (.A(n2), .Y(n3));
  NOR2xp33_ASAP7_75t_R u4 (.A(n3), .B(a), .Y(n4));
  BUFx2_ASAP7_75t_SL u5 (.A(n4), .Y(n5));
  AND2x2_ASAP7_75t_R u6 (.A(n5), .B(b), .Y(n6));
  OR2x2_ASAP7_75t_L u7 (.A(n6), .B(n1), .Y(n7));
  INVx2_ASAP7_75t_SL u8 (.A(n7), .Y(n8));
  DFFHQNx1_ASAP7_75t_R u9 (.CLK(clk), .D(n8), .QN(y));
  TIELOx1_ASAP7_75t_L u10 (.L());
endmodule
