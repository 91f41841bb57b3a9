// MAC lane, complex sample times real coefficient into 44-bit accumulators
module sce_mac_lane (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_mode,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic [15:0] in_coef,
  input  logic [23:0] in_sample,
  output logic        operand_valid,
  output logic [15:0] operand_coef,
  output logic [43:0] acc_i,
  output logic [43:0] acc_q
);

  // Stage flags
  logic operand_first;
  logic product_valid;
  logic product_first;

  always_ff @(posedge clk) begin
    if (rst) begin
      operand_valid <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      operand_valid <= in_valid;
      product_valid <= operand_valid;
    end
  end

  always_ff @(posedge clk) begin
    operand_first <= in_first;
    product_first <= operand_first;
  end

  // Operands and products
  logic               front_clk;
  logic signed [11:0] sample_i;
  logic signed [11:0] sample_q;
  logic signed [15:0] coef;
  logic signed [27:0] product_i;
  logic signed [27:0] product_q;

  sce_clock_gate u_front_gate (
    .clk       (clk),
    .enable    (in_valid || operand_valid || rst),
    .test_mode (test_mode),
    .gated_clk (front_clk)
  );

  always_ff @(posedge front_clk) begin
    sample_i <= in_sample[11:0];
    sample_q <= in_sample[23:12];
    coef <= in_coef;
    product_i <= sample_i * coef;
    product_q <= sample_q * coef;
  end

  assign operand_coef = coef;

  // Accumulators, loaded by the first source of a pair
  logic              acc_clk;
  logic signed [43:0] sum_i;
  logic signed [43:0] sum_q;

  sce_clock_gate u_acc_gate (
    .clk       (clk),
    .enable    (product_valid || rst),
    .test_mode (test_mode),
    .gated_clk (acc_clk)
  );

  assign sum_i = product_first ? 44'sd0 : signed'(acc_i);
  assign sum_q = product_first ? 44'sd0 : signed'(acc_q);

  always_ff @(posedge acc_clk) begin
    acc_i <= sum_i + 44'(product_i);
    acc_q <= sum_q + 44'(product_q);
  end

endmodule
