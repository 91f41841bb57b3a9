// Convolution engine. The sequencer walks cell pairs and sources, the eight
// kernel banks deliver the coefficients of the four zones and both rings
// through the crossbar, and the unpacker broadcasts the matching source
// sample, so every lane takes one product a cycle. The blend turns the
// accumulators of each pair into estimate cells and writes a word every five
// pairs. The fetch takes exactly four edges from the ring-index register to
// the lane operand register, which the assertion below checks for every bank.
module sce_engine #(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_mode,
  input  logic         start,
  input  logic [8:0]   walk_start,
  output logic         busy,
  output logic         pair_done,
  output logic         frame_done,
  output logic         src_rd_en,
  output logic [8:0]   src_rd_word,
  input  logic [239:0] src_rd_data,
  output logic         est_wr_en,
  output logic         est_wr_odd,
  output logic [7:0]   est_wr_addr,
  output logic [239:0] est_wr_data,
  input  logic         kwin_en,
  input  logic         kwin_we,
  input  logic [2:0]   kwin_bank,
  input  logic [7:0]   kwin_addr,
  input  logic [31:0]  kwin_wdata,
  output logic [31:0]  kwin_rdata
);

  // Frame busy
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
    end else if (frame_done) begin
      busy <= 1'b0;
    end
  end

  // Sequencer
  logic                  fetch_valid;
  logic                  fetch_first;
  logic                  fetch_last;
  logic [7:0]            bank_en;
  logic [7:0][7:0]       bank_addr;
  logic [LANES-1:0][2:0] lane_sel;

  sce_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk         (clk),
    .rst         (rst),
    .test_mode   (test_mode),
    .start       (start),
    .walk_start  (walk_start),
    .src_rd_en   (src_rd_en),
    .src_rd_word (src_rd_word),
    .fetch_valid (fetch_valid),
    .fetch_first (fetch_first),
    .fetch_last  (fetch_last),
    .bank_en     (bank_en),
    .bank_addr   (bank_addr),
    .lane_sel    (lane_sel)
  );

  // Kernel banks
  logic [7:0][31:0] bank_rdata;
  logic [7:0][15:0] bank_coef;

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    sce_kernel_bank u_bank (
      .clk          (clk),
      .rst          (rst),
      .test_mode    (test_mode),
      .fetch_en     (bank_en[bank]),
      .fetch_addr   (bank_addr[bank]),
      .window_en    (kwin_en && kwin_bank == 3'(bank)),
      .window_we    (kwin_we),
      .window_addr  (kwin_addr),
      .window_wdata (kwin_wdata),
      .rdata        (bank_rdata[bank])
    );
    assign bank_coef[bank] = bank_rdata[bank][15:0];
  end

  // Window read data
  logic [2:0] kwin_bank_macro;
  logic [2:0] kwin_bank_read;

  always_ff @(posedge clk) begin
    kwin_bank_macro <= kwin_bank;
    kwin_bank_read <= kwin_bank_macro;
  end

  assign kwin_rdata = bank_rdata[kwin_bank_read];

  // Crossbar
  logic                   cross_valid;
  logic                   cross_first;
  logic                   cross_last;
  logic [LANES-1:0][15:0] cross_coef;

  sce_crossbar #(
    .LANES (LANES)
  ) u_crossbar (
    .clk         (clk),
    .rst         (rst),
    .test_mode   (test_mode),
    .fetch_valid (fetch_valid),
    .fetch_first (fetch_first),
    .fetch_last  (fetch_last),
    .lane_sel    (lane_sel),
    .bank_coef   (bank_coef),
    .valid       (cross_valid),
    .first       (cross_first),
    .last        (cross_last),
    .coef        (cross_coef)
  );

  // Source samples
  logic [23:0] sample;

  sce_source_unpack u_unpack (
    .clk         (clk),
    .rst         (rst),
    .test_mode   (test_mode),
    .src_rd_en   (src_rd_en),
    .src_rd_data (src_rd_data),
    .sample      (sample)
  );

  // Lanes
  logic [LANES-1:0]       operand_valid;
  logic [LANES-1:0][15:0] operand_coef;
  logic [LANES-1:0][43:0] acc_i;
  logic [LANES-1:0][43:0] acc_q;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    sce_mac_lane u_lane (
      .clk           (clk),
      .rst           (rst),
      .test_mode     (test_mode),
      .in_valid      (cross_valid),
      .in_first      (cross_first),
      .in_coef       (cross_coef[lane]),
      .in_sample     (sample),
      .operand_valid (operand_valid[lane]),
      .operand_coef  (operand_coef[lane]),
      .acc_i         (acc_i[lane]),
      .acc_q         (acc_q[lane])
    );
  end

  // Accumulators complete three edges after the crossbar register
  logic [2:0] hold_pipe;

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_pipe <= '0;
    end else begin
      hold_pipe <= {hold_pipe[1:0], cross_valid && cross_last};
    end
  end

  // Blend
  sce_blend #(
    .LANES (LANES)
  ) u_blend (
    .clk         (clk),
    .rst         (rst),
    .test_mode   (test_mode),
    .start       (start),
    .walk_start  (walk_start),
    .hold        (hold_pipe[2]),
    .acc_i       (acc_i),
    .acc_q       (acc_q),
    .pair_done   (pair_done),
    .est_wr_en   (est_wr_en),
    .est_wr_odd  (est_wr_odd),
    .est_wr_addr (est_wr_addr),
    .est_wr_data (est_wr_data),
    .frame_done  (frame_done)
  );

  // Fetch latency. A lane operand that is valid four edges after the
  // ring-index register holds the word that the macro of its tagged bank gave
  // for the tagged address: the address is on the macro pins in the cycle
  // after the ring-index edge, so the macro takes it at edge 1, and its
  // output of the next cycle is at the operand register at edge 4.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_fetch_check
    for (genvar bank = 0; bank < 8; bank++) begin : g_each_bank
      fetch_four_edges: assert property (@(posedge clk)
        rst !== 1'b0
        || !(operand_valid[lane] && $past(fetch_valid, 4) && $past(lane_sel[lane], 4) == 3'(bank))
        || ($past(bank_en[bank], 4)
            && $past(g_bank[bank].u_bank.macro_ce, 4)
            && $past(g_bank[bank].u_bank.macro_addr, 4) === $past(bank_addr[bank], 4)
            && operand_coef[lane] === $past(g_bank[bank].u_bank.macro_rdata[15:0], 3)));
    end
  end

endmodule
