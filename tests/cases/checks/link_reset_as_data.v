// The core reset as data in a ring-node state flop beside its sample
module sce (clk, rst_n, request, state);
  input clk;
  input rst_n;
  input request;
  output state;
  wire rst_q, rst, sample_q, next;
  DFFASRHQNx1_ASAP7_75t_R \u_core_reset.rst_n_out$_DFF_PN0_  (.CLK(clk), .D(rst_n), .QN(rst_q), .RESETN(rst_n), .SETN(1'b1));
  INVx1_ASAP7_75t_R u1 (.A(rst_q), .Y(rst));
  DFFHQNx1_ASAP7_75t_R \u_ring.core_in_reset$_DFF_P_  (.CLK(clk), .D(rst), .QN(sample_q));
  NAND2xp5_ASAP7_75t_R u2 (.A(rst), .B(request), .Y(next));
  DFFHQNx1_ASAP7_75t_R \u_ring.link_state[0]$_DFF_P_  (.CLK(clk), .D(next), .QN(state));
endmodule
