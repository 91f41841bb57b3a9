// Register-ring node and its crossing into the core. In ring_clk the node
// forwards packets one cycle after they arrive, takes the packets addressed to
// it and inserts its response between forwarded packets. A request crosses to
// clk by a four-phase handshake whose data is held while the request is high.
// The core side is reset with the ring side and answers for a core in reset itself.
module sce_ring_node (
  // ring side
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  // core side
  input  logic        clk,
  input  logic        link_rst,
  input  logic        core_rst,
  output logic        acc_valid,
  output logic [7:0]  acc_cmd,
  output logic [15:0] acc_addr,
  output logic [31:0] acc_wdata,
  input  logic        acc_done,
  input  logic [2:0]  acc_status,
  input  logic [31:0] acc_rdata
);

  localparam logic [2:0] STATUS_IN_RESET = 3'd4;
  localparam logic [2:0] STATUS_ABORTED  = 3'd5;

  localparam logic [1:0] KIND_FORWARD = 2'd0;
  localparam logic [1:0] KIND_TAKE    = 2'd1;
  localparam logic [1:0] KIND_DROP    = 2'd2;

  // ---------------------------------------------------------------- ring_clk

  logic [2:0]  byte_count;
  logic [1:0]  kind;
  logic        request;
  logic        ack_synced;
  logic        response_pending;
  logic        sending;
  logic [2:0]  send_count;
  logic [7:0]  request_cmd;
  logic [15:0] request_addr;
  logic [31:0] request_data;
  logic [2:0]  response_status;
  logic [31:0] response_data;

  // Packet framing
  logic       first_byte;
  logic [1:0] byte_kind;
  logic       node_idle;
  logic       forward_byte;
  logic       take_byte;
  logic       forwarding;
  logic       send_start;

  assign node_idle = !request && !ack_synced && !response_pending && !sending;
  assign first_byte = ring_in_valid && byte_count == 3'd0;

  always_comb begin
    byte_kind = kind;
    if (first_byte) begin
      if (sending) begin
        byte_kind = KIND_DROP;
      end else if (ring_in_data != 8'h00) begin
        byte_kind = KIND_FORWARD;
      end else if (node_idle) begin
        byte_kind = KIND_TAKE;
      end else begin
        byte_kind = KIND_DROP;
      end
    end
  end

  assign forward_byte = ring_in_valid && byte_kind == KIND_FORWARD;
  assign take_byte = ring_in_valid && byte_kind == KIND_TAKE;

  // A response starts only between forwarded packets
  assign forwarding = (byte_count != 3'd0 && kind == KIND_FORWARD) || forward_byte;
  assign send_start = response_pending && !sending && !forwarding;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      byte_count <= 3'd0;
      kind <= KIND_DROP;
    end else if (ring_in_valid) begin
      byte_count <= byte_count + 3'd1;
      kind <= byte_kind;
    end
  end

  // Request fields, stable while the request is high
  always_ff @(posedge ring_clk) begin
    if (take_byte) begin
      case (byte_count)
        3'd1: request_cmd <= ring_in_data;
        3'd2: request_addr[15:8] <= ring_in_data;
        3'd3: request_addr[7:0] <= ring_in_data;
        3'd4: request_data[31:24] <= ring_in_data;
        3'd5: request_data[23:16] <= ring_in_data;
        3'd6: request_data[15:8] <= ring_in_data;
        3'd7: request_data[7:0] <= ring_in_data;
        default: ;
      endcase
    end
  end

  // Handshake, ring half
  logic ack;

  sce_sync2 u_ack_sync (
    .clk (ring_clk),
    .rst (ring_rst),
    .d   (ack),
    .q   (ack_synced)
  );

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      request <= 1'b0;
    end else if (take_byte && byte_count == 3'd7) begin
      request <= 1'b1;
    end else if (ack_synced) begin
      request <= 1'b0;
    end
  end

  // Response capture under the synchronized acknowledge
  logic [2:0]  link_status;
  logic [31:0] link_rdata;

  always_ff @(posedge ring_clk) begin
    if (request && ack_synced) begin
      response_status <= link_status;
      response_data <= link_rdata;
    end
  end

  // Response bytes
  logic        request_is_write;
  logic [31:0] echo_data;
  logic [7:0]  send_byte;

  assign request_is_write = request_cmd == 8'h01 || request_cmd == 8'h03;
  assign echo_data = request_is_write ? request_data : response_data;

  always_comb begin
    case (send_count)
      3'd0: send_byte = 8'hFF;
      3'd1: send_byte = {5'd0, response_status};
      3'd2: send_byte = request_addr[15:8];
      3'd3: send_byte = request_addr[7:0];
      3'd4: send_byte = echo_data[31:24];
      3'd5: send_byte = echo_data[23:16];
      3'd6: send_byte = echo_data[15:8];
      default: send_byte = echo_data[7:0];
    endcase
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      response_pending <= 1'b0;
      sending <= 1'b0;
      send_count <= 3'd0;
    end else begin
      if (request && ack_synced) begin
        response_pending <= 1'b1;
      end
      if (send_start) begin
        sending <= 1'b1;
        send_count <= 3'd1;
      end else if (sending) begin
        send_count <= send_count + 3'd1;
        if (send_count == 3'd7) begin
          sending <= 1'b0;
          response_pending <= 1'b0;
        end
      end
    end
  end

  // Output register
  logic       hop_byte;
  logic [7:0] forward_data;

  assign hop_byte = first_byte && ring_in_data != 8'hFF;
  assign forward_data = hop_byte ? ring_in_data - 8'd1 : ring_in_data;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= 8'h00;
    end else begin
      ring_out_valid <= forward_byte || send_start || sending;
      if (forward_byte) begin
        ring_out_data <= forward_data;
      end else if (send_start || sending) begin
        ring_out_data <= send_byte;
      end
    end
  end

  // -------------------------------------------------------------------- clk

  // LINK_ACK is the only state with bit 2 set, and that bit is the acknowledge
  localparam logic [2:0] LINK_IDLE = 3'b000;
  localparam logic [2:0] LINK_WAIT = 3'b001;
  localparam logic [2:0] LINK_DONE = 3'b011;
  localparam logic [2:0] LINK_ACK  = 3'b100;

  logic [2:0] link_state;
  logic       request_synced;
  logic       core_in_reset;

  sce_sync2 u_request_sync (
    .clk (clk),
    .rst (link_rst),
    .d   (request),
    .q   (request_synced)
  );

  // The core reset asserts at any moment, so the link samples it once in its own
  // reset domain and decides only on that sample
  always_ff @(posedge clk) begin
    if (link_rst) begin
      core_in_reset <= 1'b1;
    end else begin
      core_in_reset <= core_rst;
    end
  end

  // Request data is captured by the register file under acc_valid
  assign acc_valid = link_state == LINK_IDLE && request_synced && !core_in_reset;
  assign acc_cmd = request_cmd;
  assign acc_addr = request_addr;
  assign acc_wdata = request_data;

  // A core reset during the access aborts it, and a late completion is ignored. The
  // completion waits a cycle in LINK_DONE, so that a reset asserted in the execution
  // cycle, which the sample shows one edge later, still aborts it.
  logic link_abort;
  logic link_complete;

  assign link_abort = core_in_reset && (link_state == LINK_WAIT || link_state == LINK_DONE
                                        || (link_state == LINK_IDLE && request_synced));
  assign link_complete = link_state == LINK_WAIT && !core_in_reset && acc_done;

  always_ff @(posedge clk) begin
    if (link_rst) begin
      link_state <= LINK_IDLE;
    end else begin
      case (link_state)
        LINK_IDLE: begin
          if (link_abort) begin
            link_state <= LINK_ACK;
          end else if (request_synced) begin
            link_state <= LINK_WAIT;
          end
        end
        LINK_WAIT: begin
          if (link_abort) begin
            link_state <= LINK_ACK;
          end else if (link_complete) begin
            link_state <= LINK_DONE;
          end
        end
        LINK_DONE: begin
          link_state <= LINK_ACK;
        end
        default: begin
          if (!request_synced) begin
            link_state <= LINK_IDLE;
          end
        end
      endcase
    end
  end

  assign ack = link_state[2];

  // Response held while ack is high
  always_ff @(posedge clk) begin
    if (link_abort) begin
      link_status <= link_state == LINK_IDLE ? STATUS_IN_RESET : STATUS_ABORTED;
      link_rdata <= 32'h0000_0000;
    end else if (link_complete) begin
      link_status <= acc_status;
      link_rdata <= acc_rdata;
    end
  end

  // Checks
  hold_request_data: assert property (@(posedge ring_clk)
    ring_rst !== 1'b0 || $past(request) !== 1'b1
    || {request_cmd, request_addr, request_data} === $past({request_cmd, request_addr, request_data}));

  hold_response_data: assert property (@(posedge clk)
    link_rst !== 1'b0 || $past(ack) !== 1'b1 || ack !== 1'b1
    || {link_status, link_rdata} === $past({link_status, link_rdata}));

endmodule
