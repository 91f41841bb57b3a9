// Behavioural model of the ASAP7 256 x 32 single-port SRAM
module fakeram7_256x32 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [31:0]  wd_in,
  output logic [31:0]  rd_out
);

  logic [31:0] mem [256];

  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
    end
  end

  // Read data is unknown after any cycle without a read, so that nothing relies on it
  always_ff @(posedge clk) begin
    if (ce_in && !we_in) begin
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
