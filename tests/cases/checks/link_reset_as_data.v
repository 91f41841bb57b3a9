// The link's state flop takes the link synchronizer's asynchronous output as data; the rest as the design has it
module sce (clk, ring_clk, rst_n, ring_rst_n, request, west_ready, state, ring_state);
  input clk;
  input ring_clk;
  input rst_n;
  input ring_rst_n;
  input request;
  output west_ready;
  output state;
  output ring_state;
  wire core_meta, core_q, core_sampled_meta, core_sampled_q, core_rst, core_in_reset_q;
  wire ring_meta, ring_q, ring_sampled_meta, ring_sampled_q, ring_next;
  wire link_meta, link_q, link_sampled_meta, link_sampled_q, link_rst, next;

  // Core reset
  DFFASRHQNx1_ASAP7_75t_R \u_core_reset.meta$_DFF_PN0_  (.CLK(clk), .D(1'b0), .QN(core_meta), .RESETN(rst_n), .SETN(1'b1));
  DFFASRHQNx1_ASAP7_75t_R \u_core_reset.rst_n_out$_DFF_PN0_  (.CLK(clk), .D(core_meta), .QN(core_q), .RESETN(rst_n), .SETN(1'b1));
  DFFASRHQNx1_ASAP7_75t_R \u_core_reset.sampled_meta$_DFF_PN0_  (.CLK(clk), .D(1'b0), .QN(core_sampled_meta), .RESETN(rst_n), .SETN(1'b1));
  DFFHQNx1_ASAP7_75t_R \u_core_reset.rst_n_sampled$_DFF_P_  (.CLK(clk), .D(core_sampled_meta), .QN(core_sampled_q));
  INVx1_ASAP7_75t_R u1 (.A(core_q), .Y(core_rst));
  NOR2xp33_ASAP7_75t_R u2 (.A(core_rst), .B(core_sampled_q), .Y(west_ready));
  DFFHQNx1_ASAP7_75t_R \u_ring.core_in_reset$_DFF_P_  (.CLK(clk), .D(core_rst), .QN(core_in_reset_q));

  // Ring reset
  DFFASRHQNx1_ASAP7_75t_R \u_ring_reset.meta$_DFF_PN0_  (.CLK(ring_clk), .D(1'b0), .QN(ring_meta), .RESETN(ring_rst_n), .SETN(1'b1));
  DFFASRHQNx1_ASAP7_75t_R \u_ring_reset.rst_n_out$_DFF_PN0_  (.CLK(ring_clk), .D(ring_meta), .QN(ring_q), .RESETN(ring_rst_n), .SETN(1'b1));
  DFFASRHQNx1_ASAP7_75t_R \u_ring_reset.sampled_meta$_DFF_PN0_  (.CLK(ring_clk), .D(1'b0), .QN(ring_sampled_meta), .RESETN(ring_rst_n), .SETN(1'b1));
  DFFHQNx1_ASAP7_75t_R \u_ring_reset.rst_n_sampled$_DFF_P_  (.CLK(ring_clk), .D(ring_sampled_meta), .QN(ring_sampled_q));
  NOR2xp33_ASAP7_75t_R u3 (.A(ring_sampled_q), .B(request), .Y(ring_next));
  DFFHQNx1_ASAP7_75t_R \u_ring.request$_DFF_P_  (.CLK(ring_clk), .D(ring_next), .QN(ring_state));

  // Link reset, whose asynchronous output also feeds the state flop
  DFFASRHQNx1_ASAP7_75t_R \u_link_reset.meta$_DFF_PN0_  (.CLK(clk), .D(1'b0), .QN(link_meta), .RESETN(ring_q), .SETN(1'b1));
  DFFASRHQNx1_ASAP7_75t_R \u_link_reset.rst_n_out$_DFF_PN0_  (.CLK(clk), .D(link_meta), .QN(link_q), .RESETN(ring_q), .SETN(1'b1));
  DFFASRHQNx1_ASAP7_75t_R \u_link_reset.sampled_meta$_DFF_PN0_  (.CLK(clk), .D(1'b0), .QN(link_sampled_meta), .RESETN(ring_q), .SETN(1'b1));
  DFFHQNx1_ASAP7_75t_R \u_link_reset.rst_n_sampled$_DFF_P_  (.CLK(clk), .D(link_sampled_meta), .QN(link_sampled_q));
  INVx1_ASAP7_75t_R u4 (.A(link_q), .Y(link_rst));
  NAND2xp5_ASAP7_75t_R u5 (.A(link_rst), .B(request), .Y(next));
  DFFHQNx1_ASAP7_75t_R \u_ring.link_state[0]$_DFF_P_  (.CLK(clk), .D(next), .QN(state));
endmodule
