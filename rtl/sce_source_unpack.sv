// The source unpacker takes one 240-bit word every ten cycles and hands out one
// sample a cycle, through a select register by the source buffers and a
// broadcast register at the centre of the lanes.
module sce_source_unpack (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_mode,
  input  logic         src_rd_en,
  input  logic [239:0] src_rd_data,
  output logic [23:0]  sample
);

  // Read data valid two cycles after the request
  logic [1:0] read_pipe;
  logic [9:0] slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pipe <= '0;
      slot <= '0;
    end else begin
      read_pipe <= {read_pipe[0], src_rd_en};
      slot <= read_pipe[1] ? 10'd1 : slot << 1;
    end
  end

  // Word register
  logic         word_clk;
  logic [239:0] word;

  sce_clock_gate u_word_gate (
    .clk       (clk),
    .enable    (read_pipe[1] || rst),
    .test_mode (test_mode),
    .gated_clk (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word <= src_rd_data;
  end

  // One-hot slot select, zero after the tenth slot of a word
  logic [23:0] selected;
  logic [23:0] picked;

  always_comb begin
    picked = '0;
    for (int index = 0; index < 10; index++) begin
      picked = picked | (word[24 * index +: 24] & {24{slot[index]}});
    end
  end

  always_ff @(posedge clk) begin
    selected <= picked;
    sample <= selected;
  end

endmodule
