// Correction pass. Each north transfer (two pixels of one row) gets its window
// position from the frame counters, and when the window first reaches a new
// estimate word the two rows of that word are read into row registers, the
// last cell of the previous word being kept. Six stages interpolate vertically
// and horizontally, round and subtract. The pipeline never stalls, so the north
// port only takes a transfer while the output queue has room for it.
module sce_correct (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_mode,

  // north and east ports
  input  logic         north_valid,
  input  logic [47:0]  north_data,
  output logic         north_ready,
  input  logic         north_en_next,

  output logic         east_valid,
  output logic [47:0]  east_data,
  input  logic         east_ready,

  // frame control
  input  logic         north_go,
  input  logic         north_pass,
  input  logic         north_buf,
  output logic         north_first,
  output logic         north_last,
  output logic         north_active,

  // estimate reads, data one cycle later
  output logic         rd_en,
  output logic         rd_buf,
  output logic [7:0]   rd_addr_even,
  output logic [7:0]   rd_addr_odd,
  input  logic [239:0] rd_even,
  input  logic [239:0] rd_odd
);

  localparam int DEPTH = 8;

  logic taken;
  logic popped;

  assign taken = north_valid && north_ready;
  assign popped = east_valid && east_ready;

  // Frame and position of the next transfer
  logic       active;
  logic       frame_pass;
  logic       frame_buf;
  logic [8:0] px_half;
  logic [8:0] py;
  logic       at_last;
  logic       pass_now;

  assign at_last = px_half == 9'd319 && py == 9'd479;
  assign north_first = taken && !active;
  assign north_last = taken && active && at_last;
  assign north_active = active;
  assign pass_now = active ? frame_pass : north_pass;

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      frame_pass <= 1'b1;
      frame_buf <= 1'b0;
      px_half <= 9'd0;
      py <= 9'd0;
    end else if (taken) begin
      if (!active) begin
        active <= 1'b1;
        frame_pass <= north_pass;
        frame_buf <= north_buf;
      end else if (at_last) begin
        active <= 1'b0;
      end
      if (at_last) begin
        px_half <= 9'd0;
        py <= 9'd0;
      end else if (px_half == 9'd319) begin
        px_half <= 9'd0;
        py <= py + 9'd1;
      end else begin
        px_half <= px_half + 9'd1;
      end
    end
  end

  // Window column: U = 2x - 7 for the even pixel x = 2 px_half
  logic signed [11:0] u;
  logic signed [7:0]  fx;
  logic [6:0]         cx;
  logic [4:0]         wx0;
  logic [4:0]         wx1;

  assign u = 12'(signed'({1'b0, px_half, 2'b00})) - 12'sd7;
  assign fx = u[11:4];

  // The odd pixel shares the window, since U mod 16 is at most 13 for an even x
  always_comb begin
    if (fx < 0) begin
      cx = 7'd0;
      wx0 = 5'd0;
      wx1 = 5'd0;
    end else if (fx > 8'sd78) begin
      cx = 7'd78;
      wx0 = 5'd16;
      wx1 = 5'd16;
    end else begin
      cx = fx[6:0];
      wx0 = {1'b0, u[3:0]};
      wx1 = {1'b0, u[3:0]} + 5'd2;
    end
  end

  // Word and slot of cell cx, and the word of cell cx + 1
  logic [2:0] word;
  logic [2:0] read_word;
  logic [3:0] slot;
  logic [3:0] slot_next;
  logic       word_edge;

  always_comb begin
    word = 3'd0;
    read_word = 3'd0;
    for (int w = 1; w < 8; w++) begin
      if (cx >= 7'(10 * w)) begin
        word = 3'(w);
      end
      if (cx >= 7'(10 * w - 1)) begin
        read_word = 3'(w);
      end
    end
  end

  assign slot = 4'(cx - 7'(10 * word));
  assign word_edge = read_word != word;
  assign slot_next = word_edge ? 4'd0 : slot + 4'd1;

  // Window rows: V = 2y - 7
  logic signed [10:0] v;
  logic signed [6:0]  fy;
  logic [5:0]         cy;
  logic [4:0]         wy;

  assign v = 11'(signed'({1'b0, py, 1'b0})) - 11'sd7;
  assign fy = v[10:4];

  always_comb begin
    if (fy < 0) begin
      cy = 6'd0;
      wy = 5'd0;
    end else if (fy > 7'sd58) begin
      cy = 6'd58;
      wy = 5'd16;
    end else begin
      cy = fy[5:0];
      wy = {1'b0, v[3:0]};
    end
  end

  // Row cy lies in the macro of its parity, row cy + 1 in the other
  logic [4:0] even_index;
  logic [4:0] odd_index;

  assign even_index = 5'((cy + 6'd1) >> 1);
  assign odd_index = cy[5:1];

  // A row start reads word 0, later words are read where the window first reaches them
  logic [2:0] loaded_word;
  logic       need_read;

  assign need_read = !pass_now && (px_half == 9'd0 || read_word != loaded_word);

  always_ff @(posedge clk) begin
    if (rst) begin
      loaded_word <= 3'd0;
    end else if (taken && need_read) begin
      loaded_word <= read_word;
    end
  end

  // Stage 0: input register, estimate read
  logic        r0_valid;
  logic [47:0] r0_data;
  logic        r0_pass;
  logic        r0_read;
  logic        r0_buf;
  logic [7:0]  r0_addr_even;
  logic [7:0]  r0_addr_odd;
  logic [3:0]  r0_slot;
  logic [3:0]  r0_slot_next;
  logic        r0_edge;
  logic        r0_cy_odd;
  logic [4:0]  r0_wx0;
  logic [4:0]  r0_wx1;
  logic [4:0]  r0_wy;
  logic        r0_clk;

  sce_clock_gate u_r0_gate (
    .clk       (clk),
    .enable    (taken | rst),
    .test_mode (test_mode),
    .gated_clk (r0_clk)
  );

  always_ff @(posedge r0_clk) begin
    r0_data <= north_data;
    r0_pass <= pass_now;
    r0_read <= need_read;
    r0_buf <= active ? frame_buf : north_buf;
    r0_addr_even <= {even_index, read_word};
    r0_addr_odd <= {odd_index, read_word};
    r0_slot <= slot;
    r0_slot_next <= slot_next;
    r0_edge <= word_edge;
    r0_cy_odd <= cy[0];
    r0_wx0 <= wx0;
    r0_wx1 <= wx1;
    r0_wy <= wy;
  end

  assign rd_en = r0_valid && r0_read;
  assign rd_buf = r0_buf;
  assign rd_addr_even = r0_addr_even;
  assign rd_addr_odd = r0_addr_odd;

  // Stage 1: estimate words arrive
  logic        r1_load;
  logic [47:0] r1_data;
  logic        r1_pass;
  logic [3:0]  r1_slot;
  logic [3:0]  r1_slot_next;
  logic        r1_edge;
  logic        r1_cy_odd;
  logic [4:0]  r1_wx0;
  logic [4:0]  r1_wx1;
  logic [4:0]  r1_wy;
  logic        r1_clk;

  sce_clock_gate u_r1_gate (
    .clk       (clk),
    .enable    (r0_valid | rst),
    .test_mode (test_mode),
    .gated_clk (r1_clk)
  );

  always_ff @(posedge r1_clk) begin
    r1_load <= r0_read;
    r1_data <= r0_data;
    r1_pass <= r0_pass;
    r1_slot <= r0_slot;
    r1_slot_next <= r0_slot_next;
    r1_edge <= r0_edge;
    r1_cy_odd <= r0_cy_odd;
    r1_wx0 <= r0_wx0;
    r1_wx1 <= r0_wx1;
    r1_wy <= r0_wy;
  end

  // Estimate row registers. Of the previous word only cell 9 is still needed.
  logic         r1_valid;
  logic [239:0] row_even;
  logic [239:0] row_odd;
  logic [23:0]  last_even;
  logic [23:0]  last_odd;
  logic         row_clk;

  sce_clock_gate u_row_gate (
    .clk       (clk),
    .enable    ((r1_valid && r1_load) | rst),
    .test_mode (test_mode),
    .gated_clk (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row_even <= rd_even;
    row_odd <= rd_odd;
    last_even <= row_even[239:216];
    last_odd <= row_odd[239:216];
  end

  // Stage 2: window cells
  logic        r2_valid;
  logic [47:0] r2_data;
  logic        r2_pass;
  logic [3:0]  r2_slot;
  logic [3:0]  r2_slot_next;
  logic        r2_edge;
  logic        r2_cy_odd;
  logic [4:0]  r2_wx0;
  logic [4:0]  r2_wx1;
  logic [4:0]  r2_wy;
  logic        r2_clk;

  sce_clock_gate u_r2_gate (
    .clk       (clk),
    .enable    (r1_valid | rst),
    .test_mode (test_mode),
    .gated_clk (r2_clk)
  );

  always_ff @(posedge r2_clk) begin
    r2_data <= r1_data;
    r2_pass <= r1_pass;
    r2_slot <= r1_slot;
    r2_slot_next <= r1_slot_next;
    r2_edge <= r1_edge;
    r2_cy_odd <= r1_cy_odd;
    r2_wx0 <= r1_wx0;
    r2_wx1 <= r1_wx1;
    r2_wy <= r1_wy;
  end

  logic [23:0] even_left;
  logic [23:0] even_right;
  logic [23:0] odd_left;
  logic [23:0] odd_right;

  assign even_left = r2_edge ? last_even : row_even[24*r2_slot +: 24];
  assign even_right = row_even[24*r2_slot_next +: 24];
  assign odd_left = r2_edge ? last_odd : row_odd[24*r2_slot +: 24];
  assign odd_right = row_odd[24*r2_slot_next +: 24];

  // (16 - w) a + w b is computed as 16 a + w (b - a), with b - a taken here
  logic [23:0]      top_left;
  logic [23:0]      top_right;
  logic [23:0]      bottom_left;
  logic [23:0]      bottom_right;
  logic [1:0][12:0] step_left;
  logic [1:0][12:0] step_right;

  assign top_left = r2_cy_odd ? odd_left : even_left;
  assign top_right = r2_cy_odd ? odd_right : even_right;
  assign bottom_left = r2_cy_odd ? even_left : odd_left;
  assign bottom_right = r2_cy_odd ? even_right : odd_right;

  for (genvar c = 0; c < 2; c++) begin : g_step
    logic signed [11:0] a_left;
    logic signed [11:0] a_right;
    logic signed [11:0] b_left;
    logic signed [11:0] b_right;

    assign a_left = top_left[12*c +: 12];
    assign a_right = top_right[12*c +: 12];
    assign b_left = bottom_left[12*c +: 12];
    assign b_right = bottom_right[12*c +: 12];
    assign step_left[c] = 13'(b_left) - 13'(a_left);
    assign step_right[c] = 13'(b_right) - 13'(a_right);
  end

  // Stage 3: vertical interpolation
  logic             r3_valid;
  logic [47:0]      r3_data;
  logic             r3_pass;
  logic [23:0]      r3_top_left;
  logic [23:0]      r3_top_right;
  logic [1:0][12:0] r3_step_left;
  logic [1:0][12:0] r3_step_right;
  logic [4:0]       r3_wx0;
  logic [4:0]       r3_wx1;
  logic [4:0]       r3_wy;
  logic             r3_clk;

  sce_clock_gate u_r3_gate (
    .clk       (clk),
    .enable    (r2_valid | rst),
    .test_mode (test_mode),
    .gated_clk (r3_clk)
  );

  always_ff @(posedge r3_clk) begin
    r3_data <= r2_data;
    r3_pass <= r2_pass;
    r3_top_left <= top_left;
    r3_top_right <= top_right;
    r3_step_left <= step_left;
    r3_step_right <= step_right;
    r3_wx0 <= r2_wx0;
    r3_wx1 <= r2_wx1;
    r3_wy <= r2_wy;
  end

  logic signed [5:0] weight_bottom;
  logic [1:0][15:0]  column_left;
  logic [1:0][15:0]  column_right;

  assign weight_bottom = signed'({1'b0, r3_wy});

  // The result lies between two 12-bit cells times 16, so 16 bits hold it and the terms may wrap
  for (genvar c = 0; c < 2; c++) begin : g_column
    logic signed [11:0] a_left;
    logic signed [11:0] a_right;
    logic signed [12:0] d_left;
    logic signed [12:0] d_right;
    logic signed [15:0] left;
    logic signed [15:0] right;

    assign a_left = r3_top_left[12*c +: 12];
    assign a_right = r3_top_right[12*c +: 12];
    assign d_left = r3_step_left[c];
    assign d_right = r3_step_right[c];
    assign left = (16'(a_left) <<< 4) + 16'(d_left) * weight_bottom;
    assign right = (16'(a_right) <<< 4) + 16'(d_right) * weight_bottom;
    assign column_left[c] = left;
    assign column_right[c] = right;
  end

  // Stage 4: horizontal interpolation and rounding
  logic             r4_valid;
  logic [47:0]      r4_data;
  logic             r4_pass;
  logic [1:0][15:0] r4_left;
  logic [1:0][15:0] r4_right;
  logic [4:0]       r4_wx0;
  logic [4:0]       r4_wx1;
  logic             r4_clk;

  sce_clock_gate u_r4_gate (
    .clk       (clk),
    .enable    (r3_valid | rst),
    .test_mode (test_mode),
    .gated_clk (r4_clk)
  );

  always_ff @(posedge r4_clk) begin
    r4_data <= r3_data;
    r4_pass <= r3_pass;
    r4_left <= column_left;
    r4_right <= column_right;
    r4_wx0 <= r3_wx0;
    r4_wx1 <= r3_wx1;
  end

  logic [3:0][11:0] estimate;

  for (genvar p = 0; p < 2; p++) begin : g_pixel
    logic signed [5:0] weight_right;

    assign weight_right = signed'({1'b0, p == 0 ? r4_wx0 : r4_wx1});

    for (genvar c = 0; c < 2; c++) begin : g_component
      logic signed [15:0] left;
      logic signed [15:0] right;
      logic signed [19:0] sum;

      assign left = r4_left[c];
      assign right = r4_right[c];
      assign sum = (20'(left) <<< 4) + (20'(right) - 20'(left)) * weight_right + 20'sd128;
      assign estimate[2*p + c] = 12'(sum >>> 8);
    end
  end

  // Stage 5: subtraction
  logic             r5_valid;
  logic [47:0]      r5_data;
  logic             r5_pass;
  logic [3:0][11:0] r5_estimate;
  logic             r5_clk;

  sce_clock_gate u_r5_gate (
    .clk       (clk),
    .enable    (r4_valid | rst),
    .test_mode (test_mode),
    .gated_clk (r5_clk)
  );

  always_ff @(posedge r5_clk) begin
    r5_data <= r4_data;
    r5_pass <= r4_pass;
    r5_estimate <= estimate;
  end

  logic [47:0] corrected;

  for (genvar k = 0; k < 4; k++) begin : g_subtract
    logic signed [11:0] sample;
    logic signed [11:0] scatter;
    logic signed [12:0] difference;

    assign sample = r5_data[12*k +: 12];
    assign scatter = r5_estimate[k];
    assign difference = 13'(sample) - 13'(scatter);

    always_comb begin
      if (r5_pass) begin
        corrected[12*k +: 12] = sample;
      end else if (difference > 13'sd2047) begin
        corrected[12*k +: 12] = 12'h7FF;
      end else if (difference < -13'sd2048) begin
        corrected[12*k +: 12] = 12'h800;
      end else begin
        corrected[12*k +: 12] = difference[11:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      r0_valid <= 1'b0;
      r1_valid <= 1'b0;
      r2_valid <= 1'b0;
      r3_valid <= 1'b0;
      r4_valid <= 1'b0;
      r5_valid <= 1'b0;
    end else begin
      r0_valid <= taken;
      r1_valid <= r0_valid;
      r2_valid <= r1_valid;
      r3_valid <= r2_valid;
      r4_valid <= r3_valid;
      r5_valid <= r4_valid;
    end
  end

  // Output queue
  logic [DEPTH-1:0][47:0] queue;
  logic [2:0]             write_pointer;
  logic [2:0]             read_pointer;
  logic [3:0]             queue_count;
  logic                   queue_write;
  logic                   queue_read;

  assign queue_write = r5_valid;
  assign queue_read = queue_count != 4'd0 && (!east_valid || popped);

  for (genvar k = 0; k < DEPTH; k++) begin : g_queue
    logic        entry_clk;
    logic [47:0] entry;

    sce_clock_gate u_gate (
      .clk       (clk),
      .enable    ((queue_write && write_pointer == 3'(k)) | rst),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= corrected;
    end

    assign queue[k] = entry;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      queue_count <= 4'd0;
    end else begin
      if (queue_write) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (queue_read) begin
        read_pointer <= read_pointer + 3'd1;
      end
      queue_count <= queue_count + 4'(queue_write) - 4'(queue_read);
    end
  end

  // East register
  logic east_clk;

  sce_clock_gate u_east_gate (
    .clk       (clk),
    .enable    (queue_read | rst),
    .test_mode (test_mode),
    .gated_clk (east_clk)
  );

  always_ff @(posedge east_clk) begin
    east_data <= queue[read_pointer];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      east_valid <= 1'b0;
    end else begin
      east_valid <= queue_read || (east_valid && !popped);
    end
  end

  // Ready: every transfer taken must find room in the queue or the east register
  logic [3:0] in_flight;
  logic       room;
  logic       active_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_flight <= 4'd0;
    end else begin
      in_flight <= in_flight + 4'(taken) - 4'(popped);
    end
  end

  always_comb begin
    case ({taken, popped})
      2'b10: room = in_flight <= 4'(DEPTH - 1);
      2'b01: room = in_flight <= 4'(DEPTH + 1);
      default: room = in_flight <= 4'(DEPTH);
    endcase
  end

  assign active_next = north_first || (active && !north_last);

  // NORTH_EN is taken as it is written, so that it gates the port at once
  always_ff @(posedge clk) begin
    if (rst) begin
      north_ready <= 1'b0;
    end else begin
      north_ready <= north_en_next && room && (active_next || (!active && !taken && north_go));
    end
  end

  // Checks
  queue_never_overflows: assert property (@(posedge clk)
    rst !== 1'b0 || !queue_write || queue_read || queue_count < 4'(DEPTH));

  nothing_lost: assert property (@(posedge clk) rst !== 1'b0 || in_flight <= 4'(DEPTH + 1));

endmodule
