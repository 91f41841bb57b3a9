// Zone blend. At the end of each walk it takes the lane accumulators into
// holding registers, so the lanes go straight on with the next pair. One
// serial multiply-add then forms T = sum of weight times accumulator for I and
// then Q of each cell, most significant weight bit first (68 steps a part),
// rounds and saturates it to 12 bits and shifts the cell into the word
// register. The word is written once, after its tenth cell.
module sce_blend #(
  parameter int LANES = 8
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   test_mode,
  input  logic                   start,
  input  logic [8:0]             walk_start,
  input  logic                   hold,
  input  logic [LANES-1:0][43:0] acc_i,
  input  logic [LANES-1:0][43:0] acc_q,
  output logic                   pair_done,
  output logic                   est_wr_en,
  output logic                   est_wr_odd,
  output logic [7:0]             est_wr_addr,
  output logic [239:0]           est_wr_data,
  output logic                   frame_done
);

  localparam int CELLS = LANES / 4;
  localparam int WALKS = 2 / CELLS;
  localparam int LANE_BITS = $clog2(LANES);

  // T starts at 2^18 so that its 17 doublings leave the rounding half, 2^35
  localparam logic [60:0] HALF = 61'd1 << 18;

  // Weight of the right zones for column x, and of the upper zones for row y
  function automatic int horizontal_weight(input int x);
    int a;
    a = 2 * x - 19 - 40 * (x <= 29 ? 0 : x <= 49 ? 1 : 2);
    a = a < 0 ? 0 : a > 40 ? 40 : a;
    return (256 * a + 20) / 40;
  endfunction

  function automatic int vertical_weight(input int y);
    int b;
    b = y - 7 - 15 * (y <= 21 ? 0 : y <= 36 ? 1 : 2);
    b = b < 0 ? 0 : b > 15 ? 15 : b;
    return (512 * b + 15) / 30;
  endfunction

  function automatic logic [8:0] right_weight(input logic [6:0] x);
    right_weight = '0;
    for (int column = 0; column < 80; column++) begin
      if (x == 7'(column)) begin
        right_weight = 9'(horizontal_weight(column));
      end
    end
  endfunction

  function automatic logic [8:0] up_weight(input logic [5:0] y);
    up_weight = '0;
    for (int row = 0; row < 60; row++) begin
      if (y == 6'(row)) begin
        up_weight = 9'(vertical_weight(row));
      end
    end
  endfunction

  // Saturate T >> 36, which already holds the rounding half
  function automatic logic [11:0] saturate(input logic [24:0] quotient);
    if (quotient[24:11] == {14{quotient[11]}}) begin
      saturate = quotient[11:0];
    end else if (quotient[24]) begin
      saturate = 12'h800;
    end else begin
      saturate = 12'h7ff;
    end
  endfunction

  // Holding registers
  logic        hold_clk;
  logic [43:0] hold_i [LANES];
  logic [43:0] hold_q [LANES];

  sce_clock_gate u_hold_gate (
    .clk       (clk),
    .enable    (hold || rst),
    .test_mode (test_mode),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      hold_i[lane] <= acc_i[lane];
      hold_q[lane] <= acc_q[lane];
    end
  end

  // Sequence
  typedef enum logic [2:0] {
    IDLE,
    TABLE,
    WEIGHT,
    SUM,
    DRAIN,
    ROUND
  } state_t;

  state_t     state;
  logic [5:0] pair_row;
  logic [2:0] pair_word;
  logic [2:0] pair_slot;
  logic       walk;
  logic       pair_cell;
  logic [1:0] term;
  logic [4:0] weight_bit;
  logic       part;
  logic       add_en;
  logic       walk_end;
  logic       pair_cell_end;
  logic       word_end;
  logic       shift;
  logic       hold_end;

  // The cell of the hold, and with four lanes the walk (cell A, then B)
  assign shift = state == ROUND && part;
  assign hold_end = shift && pair_cell_end;

  if (CELLS == 2) begin : g_two_cells
    always_ff @(posedge clk) begin
      if (rst) begin
        pair_cell <= 1'b0;
      end else if (shift) begin
        pair_cell <= !pair_cell;
      end
    end
  end else begin : g_one_cell
    assign pair_cell = 1'b0;
  end

  if (WALKS == 2) begin : g_two_walks
    always_ff @(posedge clk) begin
      if (rst || start) begin
        walk <= 1'b0;
      end else if (hold_end) begin
        walk <= !walk;
      end
    end
  end else begin : g_one_walk
    assign walk = 1'b0;
  end

  assign walk_end = walk == 1'(WALKS - 1);
  assign pair_cell_end = pair_cell == 1'(CELLS - 1);
  assign word_end = walk_end && pair_cell_end && pair_slot == 3'd4;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      pair_row <= '0;
      pair_word <= '0;
      pair_slot <= '0;
      term <= '0;
      weight_bit <= '0;
      part <= 1'b0;
      add_en <= 1'b0;
      est_wr_en <= 1'b0;
      frame_done <= 1'b0;
    end else begin
      add_en <= state == SUM;
      est_wr_en <= 1'b0;
      frame_done <= 1'b0;
      if (start) begin
        pair_row <= walk_start[8:3];
        pair_word <= walk_start[2:0];
        pair_slot <= '0;
      end
      if (hold_end) begin
        est_wr_en <= word_end;
        frame_done <= word_end && pair_row == 6'd59 && pair_word == 3'd7;
      end
      if (hold_end && walk_end) begin
        pair_slot <= pair_slot == 3'd4 ? 3'd0 : pair_slot + 3'd1;
      end
      if (hold_end && walk_end && pair_slot == 3'd4) begin
        pair_word <= pair_word + 3'd1;
      end
      if (hold_end && walk_end && pair_slot == 3'd4 && pair_word == 3'd7) begin
        pair_row <= pair_row + 6'd1;
      end
      case (state)
        IDLE: begin
          if (hold) begin
            state <= TABLE;
          end
        end
        TABLE: begin
          term <= '0;
          state <= WEIGHT;
        end
        WEIGHT: begin
          term <= term + 2'd1;
          if (term == 2'd3) begin
            weight_bit <= 5'd16;
            state <= SUM;
          end
        end
        SUM: begin
          term <= term + 2'd1;
          if (term == 2'd3 && weight_bit != 5'd0) begin
            weight_bit <= weight_bit - 5'd1;
          end
          if (term == 2'd3 && weight_bit == 5'd0) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          state <= ROUND;
        end
        ROUND: begin
          part <= !part;
          if (!part) begin
            weight_bit <= 5'd16;
            state <= SUM;
          end else if (!pair_cell_end) begin
            state <= TABLE;
          end else begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign pair_done = hold && walk_end;

  // Weights, addend and T. The weights turn left one place per weight bit,
  // so the bit in use is always the top one, and after the 17 bits of a part
  // they stand as loaded.
  logic                 work_clk;
  logic [8:0]           h_right;
  logic [8:0]           v_up;
  logic [8:0]           h_left;
  logic [8:0]           v_low;
  logic [16:0]          weight_h;
  logic [16:0]          weight_v;
  logic [16:0]          weight [4];
  logic [6:0]           cell_x;
  logic [LANE_BITS-1:0] lane_index;
  logic [43:0]          term_acc;
  logic signed [43:0]   addend;
  logic                 add_double;
  logic signed [60:0]   total;
  logic [11:0]          result_i;

  sce_clock_gate u_work_gate (
    .clk       (clk),
    .enable    (state != IDLE || rst),
    .test_mode (test_mode),
    .gated_clk (work_clk)
  );

  assign cell_x = 7'(pair_word) * 7'd10 + 7'({pair_slot, 1'b0}) + 7'(pair_cell) + 7'(walk);
  assign h_left = 9'd256 - h_right;
  assign v_low = 9'd256 - v_up;
  assign weight_h = 17'(term[0] ? h_right : h_left);
  assign weight_v = 17'(term[1] ? v_up : v_low);
  assign lane_index = LANE_BITS'({pair_cell, term});
  assign term_acc = part ? hold_q[lane_index] : hold_i[lane_index];

  always_ff @(posedge work_clk) begin
    if (state == TABLE) begin
      h_right <= right_weight(cell_x);
      v_up <= up_weight(pair_row);
    end
    if (state == WEIGHT) begin
      weight[term] <= weight_h * weight_v;
    end else if (state == SUM && term == 2'd3) begin
      for (int index = 0; index < 4; index++) begin
        weight[index] <= {weight[index][15:0], weight[index][16]};
      end
    end
    addend <= weight[term][16] ? signed'(term_acc) : 44'sd0;
    add_double <= term == 2'd0;
    if (add_en) begin
      total <= (add_double ? total <<< 1 : total) + 61'(addend);
    end else if (state == TABLE || state == ROUND) begin
      total <= signed'(HALF);
    end
    if (state == ROUND && !part) begin
      result_i <= saturate(total[60:36]);
    end
  end

  // Word register, ten cells shifted in from the top
  logic word_clk;

  sce_clock_gate u_word_gate (
    .clk       (clk),
    .enable    (shift || rst),
    .test_mode (test_mode),
    .gated_clk (word_clk)
  );

  always_ff @(posedge word_clk) begin
    est_wr_data <= {saturate(total[60:36]), result_i, est_wr_data[239:24]};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      est_wr_addr <= '0;
      est_wr_odd <= 1'b0;
    end else if (hold_end && word_end) begin
      est_wr_addr <= {pair_row[5:1], pair_word};
      est_wr_odd <= pair_row[0];
    end
  end

  // The next hold comes a walk later, long after the blend is done
  blend_idle: assert property (@(posedge clk) rst !== 1'b0 || !hold || state == IDLE);

endmodule
