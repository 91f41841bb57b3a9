// Scatter-correction engine
module sce #(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  input  logic        west_valid,
  input  logic [23:0] west_data,
  input  logic        west_sof,
  input  logic        west_eol,
  output logic        west_ready,

  input  logic        north_valid,
  input  logic [47:0] north_data,
  output logic        north_ready,

  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  output logic        east_valid,
  output logic [47:0] east_data,
  input  logic        east_ready,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  // Scan chains are stitched in the layout
  assign scan_out = 8'd0;

  // Resets
  logic core_rst_n;
  logic core_rst_sampled_n;
  logic ring_side_rst_n;
  logic ring_rst_sampled_n;
  logic link_rst_n;
  logic rst;
  logic core_rst;
  logic ring_rst;
  logic link_rst;

  sce_reset_sync u_core_reset (
    .clk           (clk),
    .rst_n_in      (rst_n),
    .rst_n_out     (core_rst_n),
    .rst_n_sampled (core_rst_sampled_n)
  );

  sce_reset_sync u_ring_reset (
    .clk           (ring_clk),
    .rst_n_in      (ring_rst_n),
    .rst_n_out     (ring_side_rst_n),
    .rst_n_sampled (ring_rst_sampled_n)
  );

  // The core side of the ring crossing leaves reset only after the ring side has,
  // with its request cleared at a ring_clk edge, so that a pulse too short for
  // ring_clk cannot present a stale request to the freshly reset link
  sce_reset_sync u_link_reset (
    .clk           (clk),
    .rst_n_in      (ring_side_rst_n),
    /* verilator lint_off PINCONNECTEMPTY */
    .rst_n_out     (),
    /* verilator lint_on PINCONNECTEMPTY */
    .rst_n_sampled (link_rst_n)
  );

  // The registers of each domain take its sampled reset, which reaches them all at one
  // edge; the link decides on its own sample of the core reset
  assign rst = !core_rst_sampled_n;
  assign core_rst = !core_rst_n;
  assign ring_rst = !ring_rst_sampled_n;
  assign link_rst = !link_rst_n;

  // Ports close at once when their domain enters reset, and open once both of its
  // synchronizer's chains have released it
  logic north_ready_core;
  logic east_valid_core;
  logic ring_out_valid_node;
  logic core_open;
  logic ring_open;

  assign core_open = core_rst_n && core_rst_sampled_n;
  assign ring_open = ring_side_rst_n && ring_rst_sampled_n;
  assign west_ready = core_open;
  assign north_ready = north_ready_core && core_open;
  assign east_valid = east_valid_core && core_open;
  assign ring_out_valid = ring_out_valid_node && ring_open;

  // Register ring
  logic        acc_valid;
  logic [7:0]  acc_cmd;
  logic [15:0] acc_addr;
  logic [31:0] acc_wdata;
  logic        acc_done;
  logic [2:0]  acc_status;
  logic [31:0] acc_rdata;

  sce_ring_node u_ring (
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid_node),
    .ring_out_data  (ring_out_data),
    .clk            (clk),
    .link_rst       (link_rst),
    .core_rst       (core_rst),
    .acc_valid      (acc_valid),
    .acc_cmd        (acc_cmd),
    .acc_addr       (acc_addr),
    .acc_wdata      (acc_wdata),
    .acc_done       (acc_done),
    .acc_status     (acc_status),
    .acc_rdata      (acc_rdata)
  );

  // Registers
  logic        enable;
  logic        bypass;
  logic        north_en_next;
  logic [8:0]  walk_start;
  logic        ctrl_write;
  logic        cmd_valid;
  logic [1:0]  cmd_op;
  logic        cmd_buf;
  logic        cmd_grant;
  logic        win_req;
  logic        win_we;
  logic [4:0]  win_macro;
  logic [7:0]  win_word;
  logic [2:0]  win_slice;
  logic [31:0] win_wdata;
  logic        win_done;
  logic        win_busy;
  logic [31:0] win_rdata;
  logic [7:0]  buffer_state;
  logic        bin_busy;
  logic        engine_busy;
  logic        north_active;
  logic [15:0] west_seq;
  logic [15:0] north_seq;
  logic [15:0] drop_count;
  logic [15:0] error_count;
  logic        pair_done;
  logic        frame_done;

  sce_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk          (clk),
    .rst          (rst),
    .test_mode    (test_mode),
    .acc_valid    (acc_valid),
    .acc_cmd      (acc_cmd),
    .acc_addr     (acc_addr),
    .acc_wdata    (acc_wdata),
    .acc_done     (acc_done),
    .acc_status   (acc_status),
    .acc_rdata    (acc_rdata),
    .enable       (enable),
    .bypass       (bypass),
    .north_en_next (north_en_next),
    .walk_start   (walk_start),
    .ctrl_write   (ctrl_write),
    .cmd_valid    (cmd_valid),
    .cmd_op       (cmd_op),
    .cmd_buf      (cmd_buf),
    .cmd_grant    (cmd_grant),
    .win_req      (win_req),
    .win_we       (win_we),
    .win_macro    (win_macro),
    .win_word     (win_word),
    .win_slice    (win_slice),
    .win_wdata    (win_wdata),
    .win_done     (win_done),
    .win_busy     (win_busy),
    .win_rdata    (win_rdata),
    .buffer_state (buffer_state),
    .bin_busy     (bin_busy),
    .engine_busy  (engine_busy),
    .north_active (north_active),
    .west_seq     (west_seq),
    .north_seq    (north_seq),
    .drop_count   (drop_count),
    .error_count  (error_count),
    .pair_done    (pair_done),
    .frame_done   (frame_done)
  );

  // Binning
  logic         bin_sof;
  logic         bin_sof_bad;
  logic         bin_accept;
  logic         bin_accept_buf;
  logic         bin_drop;
  logic         bin_drop_buf;
  logic [1:0]   bin_errors;
  logic         bin_done;
  logic         bin_done_buf;
  logic         bin_wr_en;
  logic         bin_wr_buf;
  logic [8:0]   bin_wr_word;
  logic [239:0] bin_wr_data;
  logic         rowsum_win_en;
  logic         rowsum_win_we;
  logic [6:0]   rowsum_win_addr;
  logic         rowsum_win_slice;
  logic [31:0]  rowsum_win_wdata;
  logic [31:0]  rowsum_win_rdata;

  sce_bin u_bin (
    .clk        (clk),
    .rst        (rst),
    .test_mode  (test_mode),
    .west_valid (west_valid),
    .west_data  (west_data),
    .west_sof   (west_sof),
    .west_eol   (west_eol),
    .sof        (bin_sof),
    .sof_bad    (bin_sof_bad),
    .accept     (bin_accept),
    .accept_buf (bin_accept_buf),
    .drop       (bin_drop),
    .drop_buf   (bin_drop_buf),
    .errors     (bin_errors),
    .done       (bin_done),
    .done_buf   (bin_done_buf),
    .busy       (bin_busy),
    .wr_en      (bin_wr_en),
    .wr_buf     (bin_wr_buf),
    .wr_word    (bin_wr_word),
    .wr_data    (bin_wr_data),
    .win_en     (rowsum_win_en),
    .win_we     (rowsum_win_we),
    .win_addr   (rowsum_win_addr),
    .win_slice  (rowsum_win_slice),
    .win_wdata  (rowsum_win_wdata),
    .win_rdata  (rowsum_win_rdata)
  );

  // Engine
  logic         eng_start;
  logic [8:0]   eng_walk_start;
  logic         eng_busy;
  logic         src_rd_en;
  logic [8:0]   src_rd_word;
  logic [239:0] src_rd_data;
  logic         est_wr_en;
  logic         est_wr_odd;
  logic [7:0]   est_wr_addr;
  logic [239:0] est_wr_data;
  logic         kwin_en;
  logic         kwin_we;
  logic [2:0]   kwin_bank;
  logic [7:0]   kwin_addr;
  logic [31:0]  kwin_wdata;
  logic [31:0]  kwin_rdata;

  sce_engine #(
    .LANES (LANES)
  ) u_engine (
    .clk         (clk),
    .rst         (rst),
    .test_mode   (test_mode),
    .start       (eng_start),
    .walk_start  (eng_walk_start),
    .busy        (eng_busy),
    .pair_done   (pair_done),
    .frame_done  (frame_done),
    .src_rd_en   (src_rd_en),
    .src_rd_word (src_rd_word),
    .src_rd_data (src_rd_data),
    .est_wr_en   (est_wr_en),
    .est_wr_odd  (est_wr_odd),
    .est_wr_addr (est_wr_addr),
    .est_wr_data (est_wr_data),
    .kwin_en     (kwin_en),
    .kwin_we     (kwin_we),
    .kwin_bank   (kwin_bank),
    .kwin_addr   (kwin_addr),
    .kwin_wdata  (kwin_wdata),
    .kwin_rdata  (kwin_rdata)
  );

  // Correction
  logic         north_go;
  logic         north_pass;
  logic         north_buf;
  logic         north_first;
  logic         north_last;
  logic         corr_rd_en;
  logic         corr_rd_buf;
  logic [7:0]   corr_addr_even;
  logic [7:0]   corr_addr_odd;
  logic [239:0] corr_even_data;
  logic [239:0] corr_odd_data;

  sce_correct u_correct (
    .clk          (clk),
    .rst          (rst),
    .test_mode    (test_mode),
    .north_valid  (north_valid),
    .north_data   (north_data),
    .north_ready  (north_ready_core),
    .north_en_next (north_en_next),
    .east_valid   (east_valid_core),
    .east_data    (east_data),
    .east_ready   (east_ready),
    .north_go     (north_go),
    .north_pass   (north_pass),
    .north_buf    (north_buf),
    .north_first  (north_first),
    .north_last   (north_last),
    .north_active (north_active),
    .rd_en        (corr_rd_en),
    .rd_buf       (corr_rd_buf),
    .rd_addr_even (corr_addr_even),
    .rd_addr_odd  (corr_addr_odd),
    .rd_even      (corr_even_data),
    .rd_odd       (corr_odd_data)
  );

  // Frame control and the buffer macros
  sce_frame_ctrl #(
    .LANES (LANES)
  ) u_frame (
    .clk              (clk),
    .rst              (rst),
    .test_mode        (test_mode),
    .enable           (enable),
    .bypass           (bypass),
    .walk_start       (walk_start),
    .ctrl_write       (ctrl_write),
    .cmd_valid        (cmd_valid),
    .cmd_op           (cmd_op),
    .cmd_buf          (cmd_buf),
    .cmd_grant        (cmd_grant),
    .win_req          (win_req),
    .win_we           (win_we),
    .win_macro        (win_macro),
    .win_word         (win_word),
    .win_slice        (win_slice),
    .win_wdata        (win_wdata),
    .win_done         (win_done),
    .win_busy         (win_busy),
    .win_rdata        (win_rdata),
    .buffer_state     (buffer_state),
    .engine_busy      (engine_busy),
    .west_seq         (west_seq),
    .north_seq        (north_seq),
    .drop_count       (drop_count),
    .error_count      (error_count),
    .bin_sof          (bin_sof),
    .bin_sof_bad      (bin_sof_bad),
    .bin_accept       (bin_accept),
    .bin_accept_buf   (bin_accept_buf),
    .bin_drop         (bin_drop),
    .bin_drop_buf     (bin_drop_buf),
    .bin_errors       (bin_errors),
    .bin_done         (bin_done),
    .bin_done_buf     (bin_done_buf),
    .bin_busy         (bin_busy),
    .bin_wr_en        (bin_wr_en),
    .bin_wr_buf       (bin_wr_buf),
    .bin_wr_word      (bin_wr_word),
    .bin_wr_data      (bin_wr_data),
    .rowsum_win_en    (rowsum_win_en),
    .rowsum_win_we    (rowsum_win_we),
    .rowsum_win_addr  (rowsum_win_addr),
    .rowsum_win_slice (rowsum_win_slice),
    .rowsum_win_wdata (rowsum_win_wdata),
    .rowsum_win_rdata (rowsum_win_rdata),
    .eng_start        (eng_start),
    .eng_walk_start   (eng_walk_start),
    .eng_busy         (eng_busy),
    .eng_pair_done    (pair_done),
    .eng_frame_done   (frame_done),
    .src_rd_en        (src_rd_en),
    .src_rd_word      (src_rd_word),
    .src_rd_data      (src_rd_data),
    .est_wr_en        (est_wr_en),
    .est_wr_odd       (est_wr_odd),
    .est_wr_addr      (est_wr_addr),
    .est_wr_data      (est_wr_data),
    .kwin_en          (kwin_en),
    .kwin_we          (kwin_we),
    .kwin_bank        (kwin_bank),
    .kwin_addr        (kwin_addr),
    .kwin_wdata       (kwin_wdata),
    .kwin_rdata       (kwin_rdata),
    .north_go         (north_go),
    .north_pass       (north_pass),
    .north_buf        (north_buf),
    .north_first      (north_first),
    .north_last       (north_last),
    .corr_rd_en       (corr_rd_en),
    .corr_rd_buf      (corr_rd_buf),
    .corr_addr_even   (corr_addr_even),
    .corr_addr_odd    (corr_addr_odd),
    .corr_even_data   (corr_even_data),
    .corr_odd_data    (corr_odd_data)
  );

endmodule
