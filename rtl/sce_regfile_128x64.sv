// Bin row-sum macro; both clock pins on clk so the tree treats them as one sink group
module sce_regfile_128x64 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        rd_en,
  input  logic [6:0]  rd_addr,
  output logic [63:0] rd_data,
  input  logic        wr_en,
  input  logic [6:0]  wr_addr,
  input  logic [63:0] wr_data
);

  fakeregfile_128x64 u_ram (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (rd_en & ~test_mode),
    .raddr_in  (rd_addr),
    .rdata_out (rd_data),
    .wen_in    (wr_en & ~test_mode),
    .waddr_in  (wr_addr),
    .wdata_in  (wr_data),
    .wmask_in  ({64{1'b1}})
  );

endmodule
