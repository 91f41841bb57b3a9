// Register file and access dispatch. Each ring access is captured, decoded in
// the next cycle and executed in the one after: registers answer at once,
// commands are granted by frame control in the same cycle, and memory accesses
// go to the access window of frame control and wait for its answer.
module sce_regs #(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_mode,

  // ring accesses
  input  logic        acc_valid,
  input  logic [7:0]  acc_cmd,
  input  logic [15:0] acc_addr,
  input  logic [31:0] acc_wdata,
  output logic        acc_done,
  output logic [2:0]  acc_status,
  output logic [31:0] acc_rdata,

  // configuration
  output logic        enable,
  output logic        bypass,
  output logic        north_en_next,
  output logic [8:0]  walk_start,
  output logic        ctrl_write,

  // commands
  output logic        cmd_valid,
  output logic [1:0]  cmd_op,
  output logic        cmd_buf,
  input  logic        cmd_grant,

  // access window
  output logic        win_req,
  output logic        win_we,
  output logic [4:0]  win_macro,
  output logic [7:0]  win_word,
  output logic [2:0]  win_slice,
  output logic [31:0] win_wdata,
  input  logic        win_done,
  input  logic        win_busy,
  input  logic [31:0] win_rdata,

  // status
  input  logic [7:0]  buffer_state,
  input  logic        bin_busy,
  input  logic        engine_busy,
  input  logic        north_active,
  input  logic [15:0] west_seq,
  input  logic [15:0] north_seq,
  input  logic [15:0] drop_count,
  input  logic [15:0] error_count,
  input  logic        pair_done,
  input  logic        frame_done
);

  localparam logic [2:0] STATUS_OK          = 3'd0;
  localparam logic [2:0] STATUS_BUSY        = 3'd1;
  localparam logic [2:0] STATUS_BAD_ADDRESS = 3'd2;
  localparam logic [2:0] STATUS_BAD_COMMAND = 3'd3;
  localparam logic [2:0] STATUS_REFUSED     = 3'd6;

  localparam logic [1:0] STATE_IDLE   = 2'd0;
  localparam logic [1:0] STATE_DECODE = 2'd1;
  localparam logic [1:0] STATE_EXEC   = 2'd2;
  localparam logic [1:0] STATE_WAIT   = 2'd3;

  localparam logic [31:0] ID_VALUE = 32'h5CE0_0000 + 32'(LANES);

  logic [1:0] state;

  // Request capture
  logic        capture_clk;
  logic [7:0]  req_cmd;
  logic [15:0] req_addr;
  logic [31:0] req_wdata;

  sce_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (acc_valid | rst),
    .test_mode (test_mode),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    req_cmd <= acc_cmd;
    req_addr <= acc_addr;
    req_wdata <= acc_wdata;
  end

  // Decode
  logic       cmd_known;
  logic       is_reg;
  logic       is_write;
  logic       reg_exists;
  logic       reg_writable;
  logic       walk_refused;
  logic       mem_exists;
  logic [2:0] decode_status;

  assign cmd_known = req_cmd >= 8'h01 && req_cmd <= 8'h04;
  assign is_reg = req_cmd == 8'h01 || req_cmd == 8'h02;
  assign is_write = req_cmd == 8'h01 || req_cmd == 8'h03;
  assign reg_exists = req_addr[15:4] == 12'h000 && req_addr[3:0] <= 4'hB;
  assign reg_writable = req_addr[3:0] == 4'h1 || req_addr[3:0] == 4'h2 || req_addr[3:0] == 4'h4;
  assign walk_refused = req_addr[3:0] == 4'h2 && req_wdata > 32'd479;

  // Macros 0..7 have eight slices, 8..15 one, and 16 has 128 words of two slices
  always_comb begin
    if (req_addr[15:14] == 2'b00) begin
      mem_exists = 1'b1;
    end else if (req_addr[15:14] == 2'b01) begin
      mem_exists = req_addr[2:0] == 3'd0;
    end else if (req_addr[15:11] == 5'd16) begin
      mem_exists = !req_addr[10] && req_addr[2:1] == 2'b00;
    end else begin
      mem_exists = 1'b0;
    end
  end

  always_comb begin
    if (!cmd_known) begin
      decode_status = STATUS_BAD_COMMAND;
    end else if (is_reg && !reg_exists) begin
      decode_status = STATUS_BAD_ADDRESS;
    end else if (is_reg && is_write && !reg_writable) begin
      decode_status = STATUS_BAD_ADDRESS;
    end else if (is_reg && is_write && walk_refused) begin
      decode_status = STATUS_REFUSED;
    end else if (!is_reg && !mem_exists) begin
      decode_status = STATUS_BAD_ADDRESS;
    end else begin
      decode_status = STATUS_OK;
    end
  end

  logic [2:0] exec_status;
  logic       exec_reg;
  logic       exec_write;

  always_ff @(posedge clk) begin
    if (state == STATE_DECODE) begin
      exec_status <= decode_status;
      exec_reg <= is_reg;
      exec_write <= is_write;
    end
  end

  // Sequence
  logic exec_ok;
  logic exec_register;

  assign exec_ok = state == STATE_EXEC && exec_status == STATUS_OK;
  assign exec_register = exec_ok && exec_reg;
  assign win_req = exec_ok && !exec_reg;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= STATE_IDLE;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (acc_valid) begin
            state <= STATE_DECODE;
          end
        end
        STATE_DECODE: begin
          state <= STATE_EXEC;
        end
        STATE_EXEC: begin
          state <= win_req ? STATE_WAIT : STATE_IDLE;
        end
        default: begin
          if (win_done) begin
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  // Writable registers
  logic [2:0] ctrl;
  logic       write_ctrl;
  logic       write_walk;

  assign write_ctrl = exec_register && exec_write && req_addr[3:0] == 4'h1;
  assign write_walk = exec_register && exec_write && req_addr[3:0] == 4'h2;
  assign ctrl_write = write_ctrl;

  always_ff @(posedge clk) begin
    if (rst) begin
      ctrl <= 3'd0;
      walk_start <= 9'd0;
    end else begin
      if (write_ctrl) begin
        ctrl <= req_wdata[2:0];
      end
      if (write_walk) begin
        walk_start <= req_wdata[8:0];
      end
    end
  end

  assign enable = ctrl[0];
  assign bypass = ctrl[1];
  assign north_en_next = write_ctrl ? req_wdata[2] : ctrl[2];

  // Commands
  assign cmd_valid = exec_register && exec_write && req_addr[3:0] == 4'h4;
  assign cmd_op = req_wdata[1:0];
  assign cmd_buf = req_wdata[4];

  // Engine rate and time
  logic [31:0] cycle;
  logic [31:0] pair_count;
  logic [31:0] pair_stamp;
  logic [31:0] frame_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      cycle <= 32'd0;
      pair_count <= 32'd0;
      pair_stamp <= 32'd0;
      frame_count <= 32'd0;
    end else begin
      cycle <= cycle + 32'd1;
      if (pair_done) begin
        pair_count <= pair_count + 32'd1;
        pair_stamp <= cycle;
      end
      if (frame_done) begin
        frame_count <= frame_count + 32'd1;
      end
    end
  end

  // Read
  logic [31:0] reg_rdata;

  always_comb begin
    case (req_addr[3:0])
      4'h0: reg_rdata = ID_VALUE;
      4'h1: reg_rdata = {29'd0, ctrl};
      4'h2: reg_rdata = {23'd0, walk_start};
      4'h3: reg_rdata = {21'd0, north_active, engine_busy, bin_busy, buffer_state};
      4'h5: reg_rdata = {16'd0, drop_count};
      4'h6: reg_rdata = {16'd0, error_count};
      4'h7: reg_rdata = {north_seq, west_seq};
      4'h8: reg_rdata = pair_count;
      4'h9: reg_rdata = pair_stamp;
      4'hA: reg_rdata = cycle;
      4'hB: reg_rdata = frame_count;
      default: reg_rdata = 32'd0;
    endcase
  end

  // Window request fields stay in the capture register until the answer
  assign win_we = exec_write;
  assign win_macro = req_addr[15:11];
  assign win_word = req_addr[10:3];
  assign win_slice = req_addr[2:0];
  assign win_wdata = req_wdata;

  // Answer
  always_comb begin
    acc_done = 1'b0;
    acc_status = STATUS_OK;
    acc_rdata = 32'd0;
    if (state == STATE_EXEC && !win_req) begin
      acc_done = 1'b1;
      acc_status = exec_status;
      if (cmd_valid && !cmd_grant) begin
        acc_status = STATUS_REFUSED;
      end
      if (exec_register && !exec_write) begin
        acc_rdata = reg_rdata;
      end
    end else if (state == STATE_WAIT && win_done) begin
      acc_done = 1'b1;
      acc_status = win_busy ? STATUS_BUSY : STATUS_OK;
      if (!exec_write && !win_busy) begin
        acc_rdata = win_rdata;
      end
    end
  end

  // Checks
  one_access_at_a_time: assert property (@(posedge clk) rst !== 1'b0 || !acc_valid || state == STATE_IDLE);

endmodule
