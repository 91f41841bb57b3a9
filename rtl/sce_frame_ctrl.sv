// Frame control. It holds the state and sequence number of the two source and
// two estimate buffers, accepts first-pass frames, starts the engine on full
// source buffers in order, and decides how the next north frame starts. It
// also owns the eight 256 x 256 macros, muxes binning, engine, correction and
// access window onto their pins, and runs the window for all 17 macros.
module sce_frame_ctrl #(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_mode,

  // configuration
  input  logic         enable,
  input  logic         bypass,
  input  logic [8:0]   walk_start,
  input  logic         ctrl_write,

  // commands
  input  logic         cmd_valid,
  input  logic [1:0]   cmd_op,
  input  logic         cmd_buf,
  output logic         cmd_grant,

  // access window
  input  logic         win_req,
  input  logic         win_we,
  input  logic [4:0]   win_macro,
  input  logic [7:0]   win_word,
  input  logic [2:0]   win_slice,
  input  logic [31:0]  win_wdata,
  output logic         win_done,
  output logic         win_busy,
  output logic [31:0]  win_rdata,

  // state
  output logic [7:0]   buffer_state,
  output logic         engine_busy,
  output logic [15:0]  west_seq,
  output logic [15:0]  north_seq,
  output logic [15:0]  drop_count,
  output logic [15:0]  error_count,

  // binning
  input  logic         bin_sof,
  input  logic         bin_sof_bad,
  output logic         bin_accept,
  output logic         bin_accept_buf,
  input  logic         bin_drop,
  input  logic         bin_drop_buf,
  input  logic [1:0]   bin_errors,
  input  logic         bin_done,
  input  logic         bin_done_buf,
  input  logic         bin_busy,
  input  logic         bin_wr_en,
  input  logic         bin_wr_buf,
  input  logic [8:0]   bin_wr_word,
  input  logic [239:0] bin_wr_data,
  output logic         rowsum_win_en,
  output logic         rowsum_win_we,
  output logic [6:0]   rowsum_win_addr,
  output logic         rowsum_win_slice,
  output logic [31:0]  rowsum_win_wdata,
  input  logic [31:0]  rowsum_win_rdata,

  // engine
  output logic         eng_start,
  output logic [8:0]   eng_walk_start,
  input  logic         eng_busy,
  input  logic         eng_pair_done,
  input  logic         eng_frame_done,
  input  logic         src_rd_en,
  input  logic [8:0]   src_rd_word,
  output logic [239:0] src_rd_data,
  input  logic         est_wr_en,
  input  logic         est_wr_odd,
  input  logic [7:0]   est_wr_addr,
  input  logic [239:0] est_wr_data,
  output logic         kwin_en,
  output logic         kwin_we,
  output logic [2:0]   kwin_bank,
  output logic [7:0]   kwin_addr,
  output logic [31:0]  kwin_wdata,
  input  logic [31:0]  kwin_rdata,

  // correction
  output logic         north_go,
  output logic         north_pass,
  output logic         north_buf,
  input  logic         north_first,
  input  logic         north_last,
  input  logic         corr_rd_en,
  input  logic         corr_rd_buf,
  input  logic [7:0]   corr_addr_even,
  input  logic [7:0]   corr_addr_odd,
  output logic [239:0] corr_even_data,
  output logic [239:0] corr_odd_data
);

  localparam logic [1:0] SRC_FREE      = 2'd0;
  localparam logic [1:0] SRC_FILLING   = 2'd1;
  localparam logic [1:0] SRC_FULL      = 2'd2;
  localparam logic [1:0] SRC_COMPUTING = 2'd3;

  localparam logic [1:0] EST_FREE       = 2'd0;
  localparam logic [1:0] EST_COMPUTING  = 2'd1;
  localparam logic [1:0] EST_COMPLETE   = 2'd2;
  localparam logic [1:0] EST_CORRECTING = 2'd3;

  localparam logic [1:0] OP_SKIP            = 2'd1;
  localparam logic [1:0] OP_COMMIT_SOURCE   = 2'd2;
  localparam logic [1:0] OP_COMMIT_ESTIMATE = 2'd3;

  logic [1:0][1:0]  src_state;
  logic [1:0][15:0] src_seq;
  logic [1:0][1:0]  est_state;
  logic [1:0][15:0] est_seq;
  logic             engine_run;
  logic             engine_src;
  logic             engine_est;
  logic             north_numbered;
  logic             north_has_est;
  logic             north_est_buf;

  assign buffer_state = {est_state[1], est_state[0], src_state[1], src_state[0]};
  assign engine_busy = engine_run;

  // ------------------------------------------------------------ frame order

  // First-pass frames
  logic [1:0] src_free_for_sof;
  logic       lanes_block;

  for (genvar b = 0; b < 2; b++) begin : g_sof_free
    assign src_free_for_sof[b] = src_state[b] == SRC_FREE || (bin_drop && bin_drop_buf == 1'(b));
  end

  // With four lanes every accepted frame gets two frame periods
  if (LANES == 4) begin : g_alternate
    logic last_accepted;

    always_ff @(posedge clk) begin
      if (rst) begin
        last_accepted <= 1'b0;
      end else if (bin_sof) begin
        last_accepted <= bin_accept;
      end
    end

    assign lanes_block = last_accepted;
  end else begin : g_every
    assign lanes_block = 1'b0;
  end

  assign bin_accept = bin_sof && enable && |src_free_for_sof && !lanes_block;
  assign bin_accept_buf = !src_free_for_sof[0];

  // Binning takes the frame: an accepted west_sof that is not itself malformed
  logic bin_take;
  logic src_waiting;

  assign bin_take = bin_accept && !bin_sof_bad;

  // Accepted frames still waiting for an estimate buffer
  assign src_waiting = src_state[0] == SRC_FILLING || src_state[0] == SRC_FULL
                    || src_state[1] == SRC_FILLING || src_state[1] == SRC_FULL || bin_take;

  // Next north frame
  logic       north_started;
  logic [1:0] src_match;
  logic [1:0] est_pending;
  logic [1:0] est_ready;
  logic       north_waiting;
  logic       north_complete;
  logic       north_startable;
  logic       north_consume;

  assign north_started = west_seq != north_seq;

  for (genvar b = 0; b < 2; b++) begin : g_north_match
    assign src_match[b] = src_state[b] != SRC_FREE && src_seq[b] == north_seq;
    assign est_pending[b] = est_state[b] == EST_COMPUTING && est_seq[b] == north_seq;
    assign est_ready[b] = est_state[b] == EST_COMPLETE && est_seq[b] == north_seq;
  end

  assign north_waiting = |src_match || |est_pending;
  assign north_complete = |est_ready;
  assign north_startable = north_started ? north_complete || !north_waiting : bypass;
  assign north_consume = north_started;
  assign north_pass = bypass || !north_complete;
  assign north_buf = est_ready[1];

  // Any change of the frame order in this cycle holds a new north frame back by a cycle
  assign north_go = north_startable && !bin_sof && !cmd_valid && !ctrl_write;

  // Commands
  logic skip_ok;
  logic commit_source_ok;
  logic commit_estimate_ok;
  logic skip;
  logic commit_source;
  logic commit_estimate;

  assign skip_ok = north_started && !north_waiting && !north_first && !north_numbered;
  // A committed estimate takes a newer number than every frame waiting for a buffer,
  // so it is refused while one waits, or both buffers could go to newer frames
  assign commit_source_ok = src_state[cmd_buf] == SRC_FREE && !bin_busy && !bin_take;
  assign commit_estimate_ok = est_state[cmd_buf] == EST_FREE && !src_waiting;

  always_comb begin
    case (cmd_op)
      OP_SKIP: cmd_grant = skip_ok;
      OP_COMMIT_SOURCE: cmd_grant = commit_source_ok;
      OP_COMMIT_ESTIMATE: cmd_grant = commit_estimate_ok;
      default: cmd_grant = 1'b0;
    endcase
  end

  assign skip = cmd_valid && cmd_op == OP_SKIP && skip_ok;
  assign commit_source = cmd_valid && cmd_op == OP_COMMIT_SOURCE && commit_source_ok;
  assign commit_estimate = cmd_valid && cmd_op == OP_COMMIT_ESTIMATE && commit_estimate_ok;

  // Engine start: oldest full source, lowest free estimate
  logic [1:0]  src_full;
  logic [1:0]  est_free;
  logic        second_older;
  logic        start_src;
  logic        start_est;
  logic        window_active;

  for (genvar b = 0; b < 2; b++) begin : g_engine_pick
    assign src_full[b] = src_state[b] == SRC_FULL;
    assign est_free[b] = est_state[b] == EST_FREE;
  end

  assign second_older = signed'(16'(src_seq[1] - src_seq[0])) < 16'sd0;
  assign start_src = &src_full ? second_older : src_full[1];
  assign start_est = !est_free[0];
  assign eng_start = !engine_run && !eng_busy && |src_full && |est_free && !cmd_valid && !window_active;
  assign eng_walk_start = walk_start;

  // The source buffer is free once the walk has passed its last pair
  logic [11:0] walk_pair;
  logic        walk_end;

  assign walk_end = eng_pair_done && walk_pair == 12'd2399;

  always_ff @(posedge clk) begin
    if (eng_start) begin
      walk_pair <= 12'({walk_start, 2'b00}) + 12'(walk_start);
    end else if (eng_pair_done) begin
      walk_pair <= walk_pair + 12'd1;
    end
  end

  // A west_sof and a commit in the same cycle take a sequence number each
  logic [15:0] west_seq_one;
  logic [15:0] west_seq_two;
  logic [15:0] west_seq_next;

  assign west_seq_one = west_seq + 16'd1;
  assign west_seq_two = west_seq + 16'd2;

  always_comb begin
    case ({bin_sof, commit_source || commit_estimate})
      2'b00: west_seq_next = west_seq;
      2'b11: west_seq_next = west_seq_two;
      default: west_seq_next = west_seq_one;
    endcase
  end

  // Next state
  logic [1:0][1:0]  src_state_next;
  logic [1:0][15:0] src_seq_next;
  logic [1:0][1:0]  est_state_next;
  logic [1:0][15:0] est_seq_next;

  always_comb begin
    src_state_next = src_state;
    src_seq_next = src_seq;
    if (bin_drop) begin
      src_state_next[bin_drop_buf] = SRC_FREE;
    end
    if (bin_done) begin
      src_state_next[bin_done_buf] = SRC_FULL;
    end
    if (bin_take) begin
      src_state_next[bin_accept_buf] = SRC_FILLING;
      src_seq_next[bin_accept_buf] = west_seq;
    end
    if (commit_source) begin
      src_state_next[cmd_buf] = SRC_FULL;
      src_seq_next[cmd_buf] = bin_sof ? west_seq_one : west_seq;
    end
    if (eng_start) begin
      src_state_next[start_src] = SRC_COMPUTING;
    end
    if (walk_end) begin
      src_state_next[engine_src] = SRC_FREE;
    end
  end

  always_comb begin
    est_state_next = est_state;
    est_seq_next = est_seq;
    if (eng_frame_done) begin
      est_state_next[engine_est] = EST_COMPLETE;
    end
    if (eng_start) begin
      est_state_next[start_est] = EST_COMPUTING;
      est_seq_next[start_est] = src_seq[start_src];
    end
    if (north_first && north_consume && north_complete) begin
      est_state_next[north_buf] = EST_CORRECTING;
    end
    if (north_last && north_has_est) begin
      est_state_next[north_est_buf] = EST_FREE;
    end
    if (skip && north_complete) begin
      est_state_next[north_buf] = EST_FREE;
    end
    if (commit_estimate) begin
      est_state_next[cmd_buf] = EST_COMPLETE;
      est_seq_next[cmd_buf] = bin_sof ? west_seq_one : west_seq;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      src_state <= '0;
      src_seq <= '0;
      est_state <= '0;
      est_seq <= '0;
    end else begin
      src_state <= src_state_next;
      src_seq <= src_seq_next;
      est_state <= est_state_next;
      est_seq <= est_seq_next;
    end
  end

  // Sequence numbers and engine
  always_ff @(posedge clk) begin
    if (rst) begin
      west_seq <= 16'd0;
      north_seq <= 16'd0;
      north_numbered <= 1'b0;
      engine_run <= 1'b0;
      engine_src <= 1'b0;
      engine_est <= 1'b0;
      north_has_est <= 1'b0;
      north_est_buf <= 1'b0;
    end else begin
      west_seq <= west_seq_next;
      if ((north_last && north_numbered) || skip) begin
        north_seq <= north_seq + 16'd1;
      end
      if (eng_start) begin
        engine_run <= 1'b1;
        engine_src <= start_src;
        engine_est <= start_est;
      end else if (eng_frame_done) begin
        engine_run <= 1'b0;
      end
      if (north_first) begin
        north_numbered <= north_consume;
        north_has_est <= north_consume && north_complete;
        north_est_buf <= north_buf;
      end else if (north_last) begin
        north_numbered <= 1'b0;
      end
    end
  end

  // Counters, saturating
  logic [16:0] drop_sum;
  logic [16:0] error_sum;

  assign drop_sum = {1'b0, drop_count} + 17'(bin_sof && !bin_accept);
  assign error_sum = {1'b0, error_count} + 17'(bin_errors);

  always_ff @(posedge clk) begin
    if (rst) begin
      drop_count <= 16'd0;
      error_count <= 16'd0;
    end else begin
      drop_count <= drop_sum[16] ? 16'hFFFF : drop_sum[15:0];
      error_count <= error_sum[16] ? 16'hFFFF : error_sum[15:0];
    end
  end

  // ---------------------------------------------------------- access window

  // An access is granted in its request cycle and carried out in the next one.
  // A unit that starts to use the memory in the request cycle wins.
  logic       window_src;
  logic       window_est;
  logic       window_kernel;
  logic       window_rowsum;
  logic       window_allowed;
  logic [1:0] window_est_state;

  assign window_src = win_macro[4:2] == 3'd0;
  assign window_est = win_macro[4:2] == 3'd1;
  assign window_kernel = win_macro[4:3] == 2'd1;
  assign window_rowsum = win_macro[4];
  assign window_est_state = est_state[win_macro[1]];

  always_comb begin
    if (window_src) begin
      window_allowed = src_state[win_macro[1]] == SRC_FREE && !bin_busy && !bin_take;
    end else if (window_est) begin
      window_allowed = (window_est_state == EST_FREE || window_est_state == EST_COMPLETE)
                    && !engine_run && !eng_busy && !eng_start
                    && !(north_first && north_consume && north_complete && north_buf == win_macro[1]);
    end else if (window_kernel) begin
      window_allowed = !engine_run && !eng_busy && !eng_start;
    end else begin
      window_allowed = !bin_busy && !bin_take;
    end
  end

  logic       go;
  logic       go_src;
  logic       go_est;
  logic       go_kernel;
  logic       go_rowsum;
  logic       read_src;
  logic       read_est;
  logic       answer;
  logic       refused;
  logic       refused_d;
  logic       refused_dd;

  always_ff @(posedge clk) begin
    if (rst) begin
      go <= 1'b0;
      go_src <= 1'b0;
      go_est <= 1'b0;
      go_kernel <= 1'b0;
      go_rowsum <= 1'b0;
      read_src <= 1'b0;
      read_est <= 1'b0;
      answer <= 1'b0;
      win_done <= 1'b0;
    end else begin
      go <= win_req;
      go_src <= win_req && window_allowed && window_src;
      go_est <= win_req && window_allowed && window_est;
      go_kernel <= win_req && window_allowed && window_kernel;
      go_rowsum <= win_req && window_allowed && window_rowsum;
      read_src <= go_src && !win_we;
      read_est <= go_est && !win_we;
      answer <= go;
      win_done <= answer;
    end
  end

  always_ff @(posedge clk) begin
    refused <= !window_allowed;
    refused_d <= refused;
    refused_dd <= refused_d;
  end

  assign window_active = go || answer || win_done;
  assign win_busy = refused_dd;

  // Staging registers, one clock gate per slice
  logic [223:0] src_stage;
  logic [223:0] est_stage;
  logic         commit_slice;

  assign commit_slice = win_slice == 3'd7;

  for (genvar k = 0; k < 7; k++) begin : g_stage
    logic        src_stage_clk;
    logic        est_stage_clk;
    logic [31:0] src_slice_value;
    logic [31:0] est_slice_value;

    sce_clock_gate u_src_gate (
      .clk       (clk),
      .enable    ((go_src && win_we && win_slice == 3'(k)) | rst),
      .test_mode (test_mode),
      .gated_clk (src_stage_clk)
    );

    sce_clock_gate u_est_gate (
      .clk       (clk),
      .enable    ((go_est && win_we && win_slice == 3'(k)) | rst),
      .test_mode (test_mode),
      .gated_clk (est_stage_clk)
    );

    always_ff @(posedge src_stage_clk) begin
      src_slice_value <= win_wdata;
    end

    always_ff @(posedge est_stage_clk) begin
      est_slice_value <= win_wdata;
    end

    assign src_stage[32*k +: 32] = src_slice_value;
    assign est_stage[32*k +: 32] = est_slice_value;
  end

  // Kernel and row-sum windows
  assign kwin_en = go_kernel;
  assign kwin_we = win_we;
  assign kwin_bank = win_macro[2:0];
  assign kwin_addr = win_word;
  assign kwin_wdata = win_wdata;

  assign rowsum_win_en = go_rowsum;
  assign rowsum_win_we = win_we;
  assign rowsum_win_addr = win_word[6:0];
  assign rowsum_win_slice = win_slice[0];
  assign rowsum_win_wdata = win_wdata;

  // ---------------------------------------------------------- source macros

  // Buffer b spans macros 2b (words 0..255) and 2b + 1 (words 256..479)
  logic [3:0]         src_ce;
  logic [3:0]         src_we;
  logic [3:0][7:0]    src_addr;
  logic [255:0]       src_wdata;
  logic [3:0][255:0]  src_rdata;

  assign src_wdata = bin_busy ? {16'd0, bin_wr_data} : {win_wdata, src_stage};

  for (genvar m = 0; m < 4; m++) begin : g_src
    logic bin_hit;
    logic engine_hit;
    logic window_hit;

    assign bin_hit = bin_wr_en && bin_wr_buf == 1'(m / 2) && bin_wr_word[8] == 1'(m % 2);
    assign engine_hit = src_rd_en && engine_src == 1'(m / 2) && src_rd_word[8] == 1'(m % 2);
    assign window_hit = go_src && win_macro[1:0] == 2'(m) && (!win_we || commit_slice);

    assign src_ce[m] = bin_hit || engine_hit || window_hit;
    assign src_we[m] = bin_hit || (window_hit && win_we);

    always_comb begin
      if (bin_hit) begin
        src_addr[m] = bin_wr_word[7:0];
      end else if (engine_hit) begin
        src_addr[m] = src_rd_word[7:0];
      end else begin
        src_addr[m] = win_word;
      end
    end

    one_source_user: assert property (@(posedge clk)
      rst !== 1'b0 || 32'(bin_hit) + 32'(engine_hit) + 32'(window_hit) <= 1);
  end

  sce_sram_256x256 u_src_mem0 (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (src_ce[0]),
    .we        (src_we[0]),
    .addr      (src_addr[0]),
    .wdata     (src_wdata),
    .rdata     (src_rdata[0])
  );

  sce_sram_256x256 u_src_mem1 (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (src_ce[1]),
    .we        (src_we[1]),
    .addr      (src_addr[1]),
    .wdata     (src_wdata),
    .rdata     (src_rdata[1])
  );

  sce_sram_256x256 u_src_mem2 (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (src_ce[2]),
    .we        (src_we[2]),
    .addr      (src_addr[2]),
    .wdata     (src_wdata),
    .rdata     (src_rdata[2])
  );

  sce_sram_256x256 u_src_mem3 (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (src_ce[3]),
    .we        (src_we[3]),
    .addr      (src_addr[3]),
    .wdata     (src_wdata),
    .rdata     (src_rdata[3])
  );

  // Engine read register beside the macros
  logic       src_read;
  logic [1:0] src_read_macro;
  logic       src_read_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      src_read <= 1'b0;
    end else begin
      src_read <= src_rd_en;
    end
  end

  always_ff @(posedge clk) begin
    if (src_rd_en) begin
      src_read_macro <= {engine_src, src_rd_word[8]};
    end
  end

  sce_clock_gate u_src_read_gate (
    .clk       (clk),
    .enable    (src_read | rst),
    .test_mode (test_mode),
    .gated_clk (src_read_clk)
  );

  always_ff @(posedge src_read_clk) begin
    src_rd_data <= src_rdata[src_read_macro][239:0];
  end

  // -------------------------------------------------------- estimate macros

  // Buffer b spans macros 2b (even cell rows) and 2b + 1 (odd cell rows)
  logic [3:0]         est_ce;
  logic [3:0]         est_we;
  logic [3:0][7:0]    est_addr;
  logic [255:0]       est_wdata;
  logic [3:0][255:0]  est_rdata;

  assign est_wdata = engine_run ? {16'd0, est_wr_data} : {win_wdata, est_stage};

  for (genvar m = 0; m < 4; m++) begin : g_est
    logic engine_hit;
    logic correct_hit;
    logic window_hit;

    assign engine_hit = est_wr_en && engine_est == 1'(m / 2) && est_wr_odd == 1'(m % 2);
    assign correct_hit = corr_rd_en && corr_rd_buf == 1'(m / 2);
    assign window_hit = go_est && win_macro[1:0] == 2'(m) && (!win_we || commit_slice);

    assign est_ce[m] = engine_hit || correct_hit || window_hit;
    assign est_we[m] = engine_hit || (window_hit && win_we);

    always_comb begin
      if (engine_hit) begin
        est_addr[m] = est_wr_addr;
      end else if (correct_hit) begin
        est_addr[m] = m % 2 == 1 ? corr_addr_odd : corr_addr_even;
      end else begin
        est_addr[m] = win_word;
      end
    end

    one_estimate_user: assert property (@(posedge clk)
      rst !== 1'b0 || 32'(engine_hit) + 32'(correct_hit) + 32'(window_hit) <= 1);
  end

  sce_sram_256x256 u_est_mem0 (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (est_ce[0]),
    .we        (est_we[0]),
    .addr      (est_addr[0]),
    .wdata     (est_wdata),
    .rdata     (est_rdata[0])
  );

  sce_sram_256x256 u_est_mem1 (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (est_ce[1]),
    .we        (est_we[1]),
    .addr      (est_addr[1]),
    .wdata     (est_wdata),
    .rdata     (est_rdata[1])
  );

  sce_sram_256x256 u_est_mem2 (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (est_ce[2]),
    .we        (est_we[2]),
    .addr      (est_addr[2]),
    .wdata     (est_wdata),
    .rdata     (est_rdata[2])
  );

  sce_sram_256x256 u_est_mem3 (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (est_ce[3]),
    .we        (est_we[3]),
    .addr      (est_addr[3]),
    .wdata     (est_wdata),
    .rdata     (est_rdata[3])
  );

  // Correction reads both rows of its buffer, and the data goes straight to its row registers
  logic corr_read_buf;

  always_ff @(posedge clk) begin
    if (corr_rd_en) begin
      corr_read_buf <= corr_rd_buf;
    end
  end

  assign corr_even_data = corr_read_buf ? est_rdata[2][239:0] : est_rdata[0][239:0];
  assign corr_odd_data = corr_read_buf ? est_rdata[3][239:0] : est_rdata[1][239:0];

  // ------------------------------------------------------ window read data

  // Slice registers beside each macro group, then the final select
  logic [31:0] src_slice;
  logic [31:0] est_slice;
  logic [1:0]  read_macro;
  logic [2:0]  read_slice;

  assign read_macro = win_macro[1:0];
  assign read_slice = win_slice;

  always_ff @(posedge clk) begin
    if (read_src) begin
      src_slice <= src_rdata[read_macro][32*read_slice +: 32];
    end
    if (read_est) begin
      est_slice <= est_rdata[read_macro][32*read_slice +: 32];
    end
  end

  always_comb begin
    if (window_src) begin
      win_rdata = src_slice;
    end else if (window_est) begin
      win_rdata = est_slice;
    end else if (window_kernel) begin
      win_rdata = kwin_rdata;
    end else begin
      win_rdata = rowsum_win_rdata;
    end
  end

  // Checks
  start_only_when_idle: assert property (@(posedge clk) rst !== 1'b0 || !eng_start || !eng_busy);

  kernel_window_only_when_idle: assert property (@(posedge clk)
    rst !== 1'b0 || !kwin_en || (!eng_busy && !engine_run));

endmodule
