// Ring sequencer. It walks the cell pairs of a frame and, for each pair, all
// 4,800 sources in row-major order at one source a cycle. A pipeline turns
// every source into the rings of the cells served in this walk (a seven-digit
// integer root of s - 1 against r^2 - r), and registers the eight bank
// addresses and the lane selects in the ring-index register, which drives the
// kernel macros directly. Source words are requested early enough that the
// sample meets its coefficients at the lane operand registers.
module sce_sequencer #(
  parameter int LANES = 8
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  test_mode,
  input  logic                  start,
  input  logic [8:0]            walk_start,
  output logic                  src_rd_en,
  output logic [8:0]            src_rd_word,
  output logic                  fetch_valid,
  output logic                  fetch_first,
  output logic                  fetch_last,
  output logic [7:0]            bank_en,
  output logic [7:0][7:0]       bank_addr,
  output logic [LANES-1:0][2:0] lane_sel
);

  localparam int CELLS = LANES / 4;
  localparam int WALKS = 2 / CELLS;

  // Source counters to ring-index register
  localparam int DEPTH = 11;

  // Source counters to src_rd_en, so that the word reaches the unpacker one
  // cycle before its first sample is selected
  localparam int READ_STAGE = 9;

  // Walk counters
  logic       walking;
  logic [6:0] source_x;
  logic [5:0] source_y;
  logic [3:0] slot;
  logic [5:0] pair_column;
  logic [5:0] pair_y;
  logic       walk;
  logic       row_end;
  logic       pair_end;
  logic       walk_end;
  logic       frame_end;

  // With four lanes each pair is walked twice, for cell A and then cell B
  if (WALKS == 2) begin : g_two_walks
    always_ff @(posedge clk) begin
      if (rst || start) begin
        walk <= 1'b0;
      end else if (walking && pair_end) begin
        walk <= !walk;
      end
    end
  end else begin : g_one_walk
    assign walk = 1'b0;
  end

  assign row_end = source_x == 7'd79;
  assign pair_end = row_end && source_y == 6'd59;
  assign walk_end = walk == 1'(WALKS - 1);
  assign frame_end = pair_end && walk_end && pair_column == 6'd39 && pair_y == 6'd59;

  always_ff @(posedge clk) begin
    if (rst) begin
      walking <= 1'b0;
      source_x <= '0;
      source_y <= '0;
      slot <= '0;
      pair_column <= '0;
      pair_y <= '0;
    end else if (start) begin
      walking <= 1'b1;
      source_x <= '0;
      source_y <= '0;
      slot <= '0;
      pair_column <= 6'(walk_start[2:0]) * 6'd5;
      pair_y <= walk_start[8:3];
    end else if (walking) begin
      source_x <= row_end ? 7'd0 : source_x + 7'd1;
      if (row_end) begin
        source_y <= pair_end ? 6'd0 : source_y + 6'd1;
      end
      slot <= slot == 4'd9 ? 4'd0 : slot + 4'd1;
      if (pair_end && walk_end) begin
        pair_column <= pair_column == 6'd39 ? 6'd0 : pair_column + 6'd1;
      end
      if (pair_end && walk_end && pair_column == 6'd39) begin
        pair_y <= pair_y + 6'd1;
      end
      if (frame_end) begin
        walking <= 1'b0;
      end
    end
  end

  // Cells of this walk and their zone frame
  logic [6:0]            pair_x;
  logic [CELLS-1:0][6:0] cell_x;
  logic [1:0]            frame_x;
  logic [1:0]            frame_y;

  assign pair_x = {pair_column, 1'b0};

  for (genvar index = 0; index < CELLS; index++) begin : g_cell_x
    assign cell_x[index] = pair_x + 7'(index) + 7'(walk);
  end

  assign frame_x = pair_x <= 7'd29 ? 2'd0 : pair_x <= 7'd49 ? 2'd1 : 2'd2;
  assign frame_y = pair_y <= 6'd21 ? 2'd0 : pair_y <= 6'd36 ? 2'd1 : 2'd2;

  // Stage valids
  logic [DEPTH-1:1] valid_pipe;
  logic [READ_STAGE-1:1] read_pipe;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_pipe <= '0;
      read_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[DEPTH-2:1], walking};
      read_pipe <= {read_pipe[READ_STAGE-2:1], walking && slot == 4'd0};
    end
  end

  // Data stages run only while a source is in flight
  logic pipe_clk;

  sce_clock_gate u_pipe_gate (
    .clk       (clk),
    .enable    (walking || (|valid_pipe) || rst),
    .test_mode (test_mode),
    .gated_clk (pipe_clk)
  );

  // Distances, squares and s - 1
  logic [DEPTH-1:1]       first_pipe;
  logic [DEPTH-1:1]       last_pipe;
  logic [DEPTH-1:1][1:0]  frame_x_pipe;
  logic [DEPTH-1:1][1:0]  frame_y_pipe;
  logic [CELLS-1:0][6:0]  distance_x;
  logic [5:0]             distance_y;
  logic [CELLS-1:0][11:0] square_x;
  logic [10:0]            square_y;
  logic [CELLS-1:0][14:0] remainder_start;

  always_ff @(posedge pipe_clk) begin
    first_pipe <= {first_pipe[DEPTH-2:1], source_x == 7'd0 && source_y == 6'd0};
    last_pipe <= {last_pipe[DEPTH-2:1], pair_end};
    frame_x_pipe <= {frame_x_pipe[DEPTH-2:1], frame_x};
    frame_y_pipe <= {frame_y_pipe[DEPTH-2:1], frame_y};

    for (int index = 0; index < CELLS; index++) begin
      distance_x[index] <= source_x >= cell_x[index] ? source_x - cell_x[index] : cell_x[index] - source_x;
    end
    distance_y <= source_y >= pair_y ? source_y - pair_y : pair_y - source_y;

    // Bit 1 of a square is always clear and is not stored, and bit 0 equals
    // that of the distance
    for (int index = 0; index < CELLS; index++) begin
      square_x[index] <= {11'((13'(distance_x[index]) * 13'(distance_x[index])) >> 2), distance_x[index][0]};
    end
    square_y <= {10'((12'(distance_y) * 12'(distance_y)) >> 2), distance_y[0]};

    for (int index = 0; index < CELLS; index++) begin
      remainder_start[index] <= 15'({square_x[index][11:1], 1'b0, square_x[index][0]})
                              + 15'({square_y[10:1], 1'b0, square_y[0]}) - 15'd1;
    end
  end

  // Root digits, one a stage from the top. With r the digits found so far,
  // the candidate r + 2^k raises r^2 - r by r * 2^(k+1) + 4^k - 2^k. The two
  // terms share no bit, so the step is a concatenation and needs no adder.
  // The remainder (s - 1 - (r^2 - r)) stays negative only for s = 0.
  for (genvar stage = 0; stage < 7; stage++) begin : g_root
    localparam int DIGIT = 6 - stage;
    localparam logic [14:0] STEP_LOW = 15'((1 << (2 * DIGIT)) - (1 << DIGIT));

    logic [CELLS-1:0][14:0]    remainder_in;
    logic [CELLS-1:0][6:0]     root_in;
    logic [CELLS-1:0][14:0]    trial;
    logic [CELLS-1:0][stage:0] digits;

    for (genvar index = 0; index < CELLS; index++) begin : g_trial
      assign trial[index] = remainder_in[index] - ((15'(root_in[index]) << (DIGIT + 1)) | STEP_LOW);
    end

    if (stage == 0) begin : g_top
      assign remainder_in = remainder_start;
      assign root_in = '0;

      always_ff @(posedge pipe_clk) begin
        for (int index = 0; index < CELLS; index++) begin
          digits[index] <= !trial[index][14];
        end
      end
    end else begin : g_lower
      assign remainder_in = g_root[stage - 1].g_keep.remainder;

      for (genvar index = 0; index < CELLS; index++) begin : g_cell
        assign root_in[index] = 7'(g_root[stage - 1].digits[index]) << (DIGIT + 1);
      end

      always_ff @(posedge pipe_clk) begin
        for (int index = 0; index < CELLS; index++) begin
          digits[index] <= {g_root[stage - 1].digits[index], !trial[index][14]};
        end
      end
    end

    if (stage < 6) begin : g_keep
      logic [CELLS-1:0][14:0] remainder;

      always_ff @(posedge pipe_clk) begin
        for (int index = 0; index < CELLS; index++) begin
          remainder[index] <= trial[index][14] ? remainder_in[index] : trial[index];
        end
      end
    end
  end

  logic [CELLS-1:0][6:0] ring;

  assign ring = g_root[6].digits;

  // Bank addresses and lane selects
  logic [7:0]            bank_en_next;
  logic [7:0][7:0]       bank_addr_next;
  logic [LANES-1:0][2:0] lane_sel_next;
  logic [1:0]            zone_x [8];
  logic [1:0]            zone_y [8];
  logic [6:0]            bank_ring [8];

  // A bank serves the one zone of the frame with its parity, and the cell
  // whose ring has its parity. Rings of equal parity in a pair are equal.
  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      zone_x[bank] = frame_x_pipe[DEPTH-1] + 2'(frame_x_pipe[DEPTH-1][0] ^ bank[0]);
      zone_y[bank] = frame_y_pipe[DEPTH-1] + 2'(frame_y_pipe[DEPTH-1][0] ^ bank[1]);
      bank_en_next[bank] = 1'b0;
      bank_ring[bank] = '0;
      for (int index = CELLS - 1; index >= 0; index--) begin
        if (ring[index][0] == bank[2]) begin
          bank_en_next[bank] = valid_pipe[DEPTH-1];
          bank_ring[bank] = ring[index];
        end
      end
      bank_addr_next[bank] = {zone_y[bank][1], zone_x[bank][1], bank_ring[bank][6:1]};
    end
    for (int lane = 0; lane < LANES; lane++) begin
      lane_sel_next[lane] = {ring[lane / 4][0],
                             frame_y_pipe[DEPTH-1][0] ^ lane[1],
                             frame_x_pipe[DEPTH-1][0] ^ lane[0]};
    end
  end

  // Ring-index register
  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_valid <= 1'b0;
      bank_en <= '0;
    end else begin
      fetch_valid <= valid_pipe[DEPTH-1];
      bank_en <= bank_en_next;
    end
  end

  always_ff @(posedge pipe_clk) begin
    fetch_first <= first_pipe[DEPTH-1];
    fetch_last <= last_pipe[DEPTH-1];
    bank_addr <= bank_addr_next;
    lane_sel <= lane_sel_next;
  end

  // Source word requests
  always_ff @(posedge clk) begin
    if (rst) begin
      src_rd_en <= 1'b0;
      src_rd_word <= '0;
    end else begin
      src_rd_en <= read_pipe[READ_STAGE-1];
      if (start) begin
        src_rd_word <= '0;
      end else if (src_rd_en) begin
        src_rd_word <= src_rd_word == 9'd479 ? 9'd0 : src_rd_word + 9'd1;
      end
    end
  end

  // Expected bank and address of one lane, straight from the ring rule
  function automatic logic [10:0] expected_fetch(input int slot_index,
                                                 input logic [6:0] dx,
                                                 input logic [5:0] dy,
                                                 input logic [1:0] fx,
                                                 input logic [1:0] fy);
    int s;
    int expected_ring;
    int zx;
    int zy;
    s = int'(dx) * int'(dx) + int'(dy) * int'(dy);
    expected_ring = 127;
    for (int r = 126; r >= 0; r--) begin
      if (r * (r + 1) >= s) begin
        expected_ring = r;
      end
    end
    zx = int'(fx) + slot_index % 2;
    zy = int'(fy) + slot_index / 2;
    expected_fetch = {3'(4 * (expected_ring % 2) + 2 * (zy % 2) + zx % 2),
                      8'(128 * (zy / 2) + 64 * (zx / 2) + expected_ring / 2)};
  endfunction

  function automatic int magnitude(input int value);
    magnitude = value < 0 ? -value : value;
  endfunction

  // Distances and zone frame of the first stage follow the counters
  stage_one: assert property (@(posedge clk)
    rst !== 1'b0
    || !valid_pipe[1]
    || (int'(distance_y) == magnitude($past(int'(source_y) - int'(pair_y)))
        && frame_x_pipe[1] == ($past(pair_x) < 7'd30 ? 2'd0 : $past(pair_x) < 7'd50 ? 2'd1 : 2'd2)
        && frame_y_pipe[1] == ($past(pair_y) < 6'd22 ? 2'd0 : $past(pair_y) < 6'd37 ? 2'd1 : 2'd2)));

  for (genvar index = 0; index < CELLS; index++) begin : g_distance_check
    distance: assert property (@(posedge clk)
      rst !== 1'b0
      || !valid_pipe[1]
      || int'(distance_x[index]) == magnitude($past(int'(source_x) - int'(cell_x[index]))));
  end

  // Every fetch at the ring-index register matches the distances and frame
  // that entered the first stage ten edges earlier
  for (genvar lane = 0; lane < LANES; lane++) begin : g_ring_check
    ring_rule: assert property (@(posedge clk)
      rst !== 1'b0
      || !fetch_valid
      || ({lane_sel[lane], bank_addr[lane_sel[lane]]}
          == expected_fetch(lane % 4,
                            $past(distance_x[lane / 4], DEPTH - 1),
                            $past(distance_y, DEPTH - 1),
                            $past(frame_x_pipe[1], DEPTH - 1),
                            $past(frame_y_pipe[1], DEPTH - 1))
          && bank_en[lane_sel[lane]]));
  end

endmodule
