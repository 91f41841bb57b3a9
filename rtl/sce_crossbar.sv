// Coefficient crossbar, any bank to any lane with one 8:1 select per lane
module sce_crossbar #(
  parameter int LANES = 8
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   test_mode,
  input  logic                   fetch_valid,
  input  logic                   fetch_first,
  input  logic                   fetch_last,
  input  logic [LANES-1:0][2:0]  lane_sel,
  input  logic [7:0][15:0]       bank_coef,
  output logic                   valid,
  output logic                   first,
  output logic                   last,
  output logic [LANES-1:0][15:0] coef
);

  // Selects and flags follow the fetch through the macro and read register
  logic [1:0]            valid_pipe;
  logic [1:0]            first_pipe;
  logic [1:0]            last_pipe;
  logic [LANES-1:0][2:0] sel_macro;
  logic [LANES-1:0][2:0] sel_read;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_pipe <= '0;
      valid <= 1'b0;
    end else begin
      valid_pipe <= {valid_pipe[0], fetch_valid};
      valid <= valid_pipe[1];
    end
  end

  always_ff @(posedge clk) begin
    first_pipe <= {first_pipe[0], fetch_first};
    last_pipe <= {last_pipe[0], fetch_last};
    first <= first_pipe[1];
    last <= last_pipe[1];
    sel_macro <= lane_sel;
    sel_read <= sel_macro;
  end

  // Crossbar register
  logic cross_clk;

  sce_clock_gate u_cross_gate (
    .clk       (clk),
    .enable    (valid_pipe[1] || rst),
    .test_mode (test_mode),
    .gated_clk (cross_clk)
  );

  always_ff @(posedge cross_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      coef[lane] <= bank_coef[sel_read[lane]];
    end
  end

endmodule
