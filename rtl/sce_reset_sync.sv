// Reset synchronizer: two chains that capture the reset at once and release it after two
// clock edges. rst_n_out asserts at once, for ports and the next synchronizer.
// rst_n_sampled asserts at the next clock edge, for registers that take the reset as
// data, so that an assertion at any moment reaches all of them at the same edge.
module sce_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out,
  output logic rst_n_sampled
);

  logic meta;
  logic sampled_meta;

  // Asserted at once
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      meta      <= 1'b0;
      rst_n_out <= 1'b0;
    end else begin
      meta      <= 1'b1;
      rst_n_out <= meta;
    end
  end

  // Asserted at a clock edge
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      sampled_meta <= 1'b0;
    end else begin
      sampled_meta <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    rst_n_sampled <= sampled_meta;
  end

endmodule
