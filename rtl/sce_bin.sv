// First-pass binning. Every pixel of an accepted frame is summed into its 8 x 8
// bin: eight pixels in a register, then into the row-sum macro, which holds
// the partial sums of the bins of the current bin row. The last line of a bin
// row normalizes each sum into a 12-bit sample, and ten samples make a source
// word. A discarded frame is ignored like pixels outside a frame.
module sce_bin (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_mode,

  // west port
  input  logic         west_valid,
  input  logic [23:0]  west_data,
  input  logic         west_sof,
  input  logic         west_eol,

  // frame control
  output logic         sof,
  output logic         sof_bad,
  input  logic         accept,
  input  logic         accept_buf,
  output logic         drop,
  output logic         drop_buf,
  output logic [1:0]   errors,
  output logic         done,
  output logic         done_buf,
  output logic         busy,

  // source buffer writes
  output logic         wr_en,
  output logic         wr_buf,
  output logic [8:0]   wr_word,
  output logic [239:0] wr_data,

  // access window to the row sums
  input  logic         win_en,
  input  logic         win_we,
  input  logic [6:0]   win_addr,
  input  logic         win_slice,
  input  logic [31:0]  win_wdata,
  output logic [31:0]  win_rdata
);

  // Input register
  logic        in_valid;
  logic        in_sof;
  logic        in_eol;
  logic [23:0] in_data;
  logic        in_clk;

  sce_clock_gate u_in_gate (
    .clk       (clk),
    .enable    (west_valid | rst),
    .test_mode (test_mode),
    .gated_clk (in_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= west_valid;
    end
  end

  always_ff @(posedge in_clk) begin
    in_sof <= west_sof;
    in_eol <= west_eol;
    in_data <= west_data;
  end

  // Framing of the accepted frame being received
  logic       in_frame;
  logic       frame_buf;
  logic [2:0] xr;
  logic [6:0] bx;
  logic [3:0] slot;
  logic [2:0] column;
  logic [2:0] yr;
  logic [5:0] by;

  logic       pixel;
  logic       line_end;
  logic       frame_end;
  logic       eol_ok;
  logic       keep_pixel;

  assign sof = in_valid && in_sof;
  assign pixel = sof ? accept : in_valid && in_frame;
  assign sof_bad = sof && in_eol;

  // A start of frame puts the pixel at (0, 0), which is never a line end
  assign line_end = !in_sof && xr == 3'd7 && bx == 7'd79;
  assign frame_end = line_end && yr == 3'd7 && by == 6'd59;
  assign eol_ok = in_eol == line_end;

  // A start of frame ends the frame in progress as malformed before it is admitted
  assign errors = {1'b0, sof && in_frame} + {1'b0, pixel && !eol_ok};
  assign drop = in_valid && in_frame && (in_sof || !eol_ok);
  assign drop_buf = frame_buf;
  assign keep_pixel = pixel && eol_ok;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_frame <= 1'b0;
      frame_buf <= 1'b0;
    end else if (sof || pixel) begin
      in_frame <= keep_pixel && !frame_end;
      if (in_sof) begin
        frame_buf <= accept_buf;
      end
    end
  end

  // Pixel position, with slot and column tracking bx mod 10 and bx div 10
  logic [2:0] xr_now;
  logic [6:0] bx_now;
  logic [3:0] slot_now;
  logic [2:0] column_now;
  logic [2:0] yr_now;
  logic [5:0] by_now;

  assign xr_now = in_sof ? 3'd0 : xr;
  assign bx_now = in_sof ? 7'd0 : bx;
  assign slot_now = in_sof ? 4'd0 : slot;
  assign column_now = in_sof ? 3'd0 : column;
  assign yr_now = in_sof ? 3'd0 : yr;
  assign by_now = in_sof ? 6'd0 : by;

  always_ff @(posedge clk) begin
    if (rst) begin
      xr <= 3'd0;
      bx <= 7'd0;
      slot <= 4'd0;
      column <= 3'd0;
      yr <= 3'd0;
      by <= 6'd0;
    end else if (keep_pixel) begin
      xr <= xr_now + 3'd1;
      if (xr_now == 3'd7) begin
        if (line_end) begin
          bx <= 7'd0;
          slot <= 4'd0;
          column <= 3'd0;
          yr <= yr_now + 3'd1;
          if (yr_now == 3'd7) begin
            by <= by_now + 6'd1;
          end
        end else begin
          bx <= bx_now + 7'd1;
          slot <= slot_now == 4'd9 ? 4'd0 : slot_now + 4'd1;
          column <= slot_now == 4'd9 ? column_now + 3'd1 : column_now;
          yr <= yr_now;
          by <= by_now;
        end
      end else begin
        bx <= bx_now;
        slot <= slot_now;
        column <= column_now;
        yr <= yr_now;
        by <= by_now;
      end
    end
  end

  // Eight pixels of a bin line
  logic signed [11:0] pixel_i;
  logic signed [11:0] pixel_q;
  logic signed [14:0] line_i;
  logic signed [14:0] line_q;
  logic signed [14:0] line_sum_i;
  logic signed [14:0] line_sum_q;

  assign pixel_i = in_data[11:0];
  assign pixel_q = in_data[23:12];
  assign line_sum_i = (xr_now == 3'd0 ? 15'sd0 : line_i) + 15'(pixel_i);
  assign line_sum_q = (xr_now == 3'd0 ? 15'sd0 : line_q) + 15'(pixel_q);

  always_ff @(posedge clk) begin
    if (keep_pixel) begin
      line_i <= line_sum_i;
      line_q <= line_sum_q;
    end
  end

  // Row-sum read for the bin, issued with its eighth pixel
  logic bin_step;

  assign bin_step = keep_pixel && xr_now == 3'd7;

  // Stage 1: row sum arrives from the macro
  logic               s1_valid;
  logic signed [14:0] s1_line_i;
  logic signed [14:0] s1_line_q;
  logic [6:0]         s1_bx;
  logic [3:0]         s1_slot;
  logic [8:0]         s1_word;
  logic [2:0]         s1_yr;
  logic               s1_buf;
  logic               s1_last;
  logic               s1_clk;

  sce_clock_gate u_s1_gate (
    .clk       (clk),
    .enable    (bin_step | rst),
    .test_mode (test_mode),
    .gated_clk (s1_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= bin_step;
    end
  end

  always_ff @(posedge s1_clk) begin
    s1_line_i <= line_sum_i;
    s1_line_q <= line_sum_q;
    s1_bx <= bx_now;
    s1_slot <= slot_now;
    s1_word <= {by_now, column_now};
    s1_yr <= yr_now;
    s1_buf <= frame_buf;
    s1_last <= frame_end;
  end

  logic [63:0]        rowsum_rdata;
  logic signed [17:0] prior_i;
  logic signed [17:0] prior_q;

  assign prior_i = s1_yr == 3'd0 ? 18'sd0 : rowsum_rdata[17:0];
  assign prior_q = s1_yr == 3'd0 ? 18'sd0 : rowsum_rdata[49:32];

  // Stage 2: bin sum so far
  logic               s2_valid;
  logic signed [17:0] s2_sum_i;
  logic signed [17:0] s2_sum_q;
  logic [6:0]         s2_bx;
  logic [3:0]         s2_slot;
  logic [8:0]         s2_word;
  logic               s2_final;
  logic               s2_buf;
  logic               s2_last;
  logic               s2_clk;

  sce_clock_gate u_s2_gate (
    .clk       (clk),
    .enable    (s1_valid | rst),
    .test_mode (test_mode),
    .gated_clk (s2_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge s2_clk) begin
    s2_sum_i <= prior_i + 18'(s1_line_i);
    s2_sum_q <= prior_q + 18'(s1_line_q);
    s2_bx <= s1_bx;
    s2_slot <= s1_slot;
    s2_word <= s1_word;
    s2_final <= s1_yr == 3'd7;
    s2_buf <= s1_buf;
    s2_last <= s1_last;
  end

  // Normalized sample, (S + 32) >> 6
  logic [23:0] sample;

  assign sample = {12'((s2_sum_q + 18'sd32) >>> 6), 12'((s2_sum_i + 18'sd32) >>> 6)};

  // Source word, one clock gate per slot
  logic [9:0] slot_write;

  for (genvar s = 0; s < 10; s++) begin : g_slot
    logic        slot_clk;
    logic [23:0] value;

    assign slot_write[s] = s2_valid && s2_final && s2_slot == 4'(s);

    sce_clock_gate u_gate (
      .clk       (clk),
      .enable    (slot_write[s] | rst),
      .test_mode (test_mode),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      value <= sample;
    end

    assign wr_data[24*s +: 24] = value;
  end

  // Stage 3: word write
  always_ff @(posedge clk) begin
    if (rst) begin
      wr_en <= 1'b0;
      done <= 1'b0;
    end else begin
      wr_en <= slot_write[9];
      done <= slot_write[9] && s2_last;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_write[9]) begin
      wr_buf <= s2_buf;
      wr_word <= s2_word;
    end
  end

  assign done_buf = wr_buf;
  assign busy = in_frame || s1_valid || s2_valid || wr_en;

  // Row-sum macro, shared with the access window while binning is idle
  logic        rowsum_rd_en;
  logic [6:0]  rowsum_rd_addr;
  logic        rowsum_wr_en;
  logic [6:0]  rowsum_wr_addr;
  logic [63:0] rowsum_wdata;
  logic [31:0] win_stage;
  logic        bin_write;

  assign bin_write = s2_valid && !s2_final;

  always_comb begin
    if (win_en) begin
      rowsum_rd_en = !win_we;
      rowsum_rd_addr = win_addr;
      rowsum_wr_en = win_we && win_slice;
      rowsum_wr_addr = win_addr;
      rowsum_wdata = {win_wdata, win_stage};
    end else begin
      rowsum_rd_en = bin_step && yr_now != 3'd0;
      rowsum_rd_addr = bx_now;
      rowsum_wr_en = bin_write;
      rowsum_wr_addr = s2_bx;
      rowsum_wdata = {{14{s2_sum_q[17]}}, s2_sum_q, {14{s2_sum_i[17]}}, s2_sum_i};
    end
  end

  sce_regfile_128x64 u_rowsum (
    .clk       (clk),
    .test_mode (test_mode),
    .rd_en     (rowsum_rd_en),
    .rd_addr   (rowsum_rd_addr),
    .rd_data   (rowsum_rdata),
    .wr_en     (rowsum_wr_en),
    .wr_addr   (rowsum_wr_addr),
    .wr_data   (rowsum_wdata)
  );

  // Window staging and read slice
  logic win_read;
  logic win_read_slice;

  always_ff @(posedge clk) begin
    if (win_en && win_we && !win_slice) begin
      win_stage <= win_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      win_read <= 1'b0;
    end else begin
      win_read <= win_en && !win_we;
    end
  end

  always_ff @(posedge clk) begin
    if (win_en) begin
      win_read_slice <= win_slice;
    end
    if (win_read) begin
      win_rdata <= win_read_slice ? rowsum_rdata[63:32] : rowsum_rdata[31:0];
    end
  end

  // Checks
  // A window access is carried out in the cycle after its grant, so a west_sof may
  // arrive with it; binning touches the row sums only from a bin's eighth pixel on
  window_only_when_idle: assert property (@(posedge clk) rst !== 1'b0 || !win_en || !busy);

  no_rowsum_hazard: assert property (@(posedge clk)
    rst !== 1'b0 || !(rowsum_rd_en && rowsum_wr_en) || rowsum_rd_addr != rowsum_wr_addr);

endmodule
