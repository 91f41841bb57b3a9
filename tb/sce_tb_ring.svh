// Register-ring host: packets, registers and the memory access window

// Commands, status codes and registers
localparam logic [7:0] CMD_REG_WRITE = 8'h01;
localparam logic [7:0] CMD_REG_READ = 8'h02;
localparam logic [7:0] CMD_MEM_WRITE = 8'h03;
localparam logic [7:0] CMD_MEM_READ = 8'h04;

localparam logic [7:0] ST_OK = 8'h00;
localparam logic [7:0] ST_BUSY = 8'h01;
localparam logic [7:0] ST_BAD_ADDRESS = 8'h02;
localparam logic [7:0] ST_BAD_COMMAND = 8'h03;
localparam logic [7:0] ST_IN_RESET = 8'h04;
localparam logic [7:0] ST_ABORTED = 8'h05;
localparam logic [7:0] ST_REFUSED = 8'h06;

localparam logic [15:0] REG_ID = 16'h0000;
localparam logic [15:0] REG_CTRL = 16'h0001;
localparam logic [15:0] REG_WALK_START = 16'h0002;
localparam logic [15:0] REG_STATUS = 16'h0003;
localparam logic [15:0] REG_COMMAND = 16'h0004;
localparam logic [15:0] REG_DROP_COUNT = 16'h0005;
localparam logic [15:0] REG_ERROR_COUNT = 16'h0006;
localparam logic [15:0] REG_SEQUENCE = 16'h0007;
localparam logic [15:0] REG_PAIR_COUNT = 16'h0008;
localparam logic [15:0] REG_PAIR_STAMP = 16'h0009;
localparam logic [15:0] REG_CYCLE = 16'h000A;
localparam logic [15:0] REG_FRAME_COUNT = 16'h000B;

localparam logic [31:0] ENABLE = 32'h1;
localparam logic [31:0] BYPASS = 32'h2;
localparam logic [31:0] NORTH_EN = 32'h4;

localparam int OP_SKIP = 1;
localparam int OP_COMMIT_SOURCE = 2;
localparam int OP_COMMIT_ESTIMATE = 3;

// Buffer states in STATUS
localparam int SOURCE_FREE = 0;
localparam int SOURCE_FILLING = 1;
localparam int SOURCE_FULL = 2;
localparam int SOURCE_COMPUTING = 3;
localparam int ESTIMATE_FREE = 0;
localparam int ESTIMATE_COMPUTING = 1;
localparam int ESTIMATE_COMPLETE = 2;
localparam int ESTIMATE_CORRECTING = 3;

localparam int RESPONSE_TIMEOUT = 400;

function automatic int source_state(logic [31:0] status, int buffer);
  return int'(status[2 * buffer +: 2]);
endfunction

function automatic int estimate_state(logic [31:0] status, int buffer);
  return int'(status[4 + 2 * buffer +: 2]);
endfunction

// Bytes on the ring, stamped with the ring_clk edge at which they cross the port
typedef struct packed {
  logic       valid;
  logic [7:0] data;
} ring_slot_t;

typedef struct {
  longint     stamp;
  logic [7:0] data;
} ring_byte_t;

ring_slot_t ring_tx[$];
ring_byte_t ring_rx[$];
ring_byte_t ring_sent[$];
bit         ring_keep_sent = 1'b0;
longint     ring_cycle = 0;
bit         judge_ring = 1'b0;
event       ring_received;

always @(posedge ring_clk) begin
  ring_byte_t received;

  ring_cycle = ring_cycle + 1;

  if (judge_ring) begin
    if ($isunknown(ring_out_valid)) fail("ring_out_valid is unknown");
    if (!ring_rst_n && ring_out_valid) fail("ring_out_valid high while ring_rst_n is asserted");
    if (ring_out_valid) begin
      if ($isunknown(ring_out_data)) fail("ring_out_data unknown while ring_out_valid is high");
      received.stamp = ring_cycle;
      received.data = ring_out_data;
      ring_rx.push_back(received);
      -> ring_received;
    end
  end
end

// Bytes change 1 ns after the ring_clk edge, so that a request queued at the edge that
// brings the last byte of a response crosses at the next edge. Idle cycles carry random
// data, which the node must ignore.
always @(posedge ring_clk) begin
  ring_slot_t slot;
  ring_byte_t sent;

  #1.0;
  if (ring_tx.size() != 0) begin
    slot = ring_tx.pop_front();
    ring_in_valid = slot.valid;
    ring_in_data = slot.valid ? slot.data : 8'($urandom);
    if (slot.valid && ring_keep_sent) begin
      sent.stamp = ring_cycle + 1;
      sent.data = slot.data;
      ring_sent.push_back(sent);
    end
  end else begin
    ring_in_valid = 1'b0;
    ring_in_data = 8'($urandom);
  end
end

task automatic ring_push_packet(logic [63:0] packet, int gap_max = 0);
  ring_slot_t slot;
  for (int i = 0; i < 8; i++) begin
    slot.valid = 1'b1;
    slot.data = packet[63 - 8 * i -: 8];
    ring_tx.push_back(slot);
    if (gap_max > 0 && i < 7) begin
      slot.valid = 1'b0;
      slot.data = 8'h00;
      repeat ($urandom_range(gap_max)) ring_tx.push_back(slot);
    end
  end
endtask

task automatic ring_wait_sent();
  while (ring_tx.size() != 0) @(posedge ring_clk);
endtask

// A response is eight bytes on consecutive ring_clk cycles, starting with 0xFF
task automatic ring_wait_response(output logic [63:0] packet, output bit received, input int timeout);
  longint deadline;
  ring_byte_t item;
  longint first;

  packet = '0;
  deadline = ring_cycle + timeout;

  // The byte event ends the wait at the edge of the last byte, in whichever order the
  // processes run there
  while (ring_rx.size() < 8 && ring_cycle < deadline) @(posedge ring_clk or ring_received);
  received = (ring_rx.size() >= 8);
  if (!received) return;
  for (int i = 0; i < 8; i++) begin
    item = ring_rx.pop_front();
    if (i == 0) first = item.stamp;
    else if (item.stamp != first + i)
      fail($sformatf("response byte %0d came %0d ring cycles after byte 0", i, item.stamp - first));
    packet[63 - 8 * i -: 8] = item.data;
  end
endtask

// One process carries out every access, so that its code exists once; ring_access hands it over
logic [7:0]  host_command;
logic [15:0] host_address;
logic [31:0] host_data;
int          host_gap;
logic [7:0]  host_status;
logic [31:0] host_read_data;
event        host_go;
event        host_done;

initial forever begin
  logic [63:0] packet;
  bit received;

  @(host_go);
  if (ring_rx.size() != 0)
    fail($sformatf("unexpected ring byte 0x%02h before a request", ring_rx[0].data));
  ring_wait_sent();
  ring_push_packet({8'h00, host_command, host_address, host_data}, host_gap);
  ring_wait_response(packet, received, RESPONSE_TIMEOUT + 8 * host_gap);
  if (!received)
    fail($sformatf("no response to command 0x%02h at address 0x%04h", host_command, host_address));
  if (packet[63:56] != 8'hFF) fail($sformatf("response byte 0 is 0x%02h, not 0xFF", packet[63:56]));
  if (packet[47:32] != host_address)
    fail($sformatf("response to 0x%04h names address 0x%04h", host_address, packet[47:32]));
  host_status = packet[55:48];
  host_read_data = packet[31:0];

  if (host_command == CMD_REG_WRITE || host_command == CMD_MEM_WRITE) begin
    if (host_read_data != host_data)
      fail($sformatf("write response at 0x%04h (status %0d) gives data %08h, not the written %08h",
                     host_address, host_status, host_read_data, host_data));
  end else if (host_status != ST_OK && host_status != ST_ABORTED && host_read_data != 32'h0) begin
    fail($sformatf("response to command 0x%02h at 0x%04h with status %0d gives data %08h, not 0",
                   host_command, host_address, host_status, host_read_data));
  end
  -> host_done;
end

task automatic ring_access(input logic [7:0] command, input logic [15:0] address, input logic [31:0] data,
                           output logic [7:0] status, output logic [31:0] read_data, input int gap_max = 0);
  host_command = command;
  host_address = address;
  host_data = data;
  host_gap = gap_max;
  -> host_go;
  @(host_done);
  status = host_status;
  read_data = host_read_data;
endtask

// Registers
task automatic reg_read(logic [15:0] address, output logic [31:0] value);
  logic [7:0] status;
  ring_access(CMD_REG_READ, address, 32'h0, status, value);
  if (status != ST_OK) fail($sformatf("REG_READ of 0x%04h answered status %0d", address, status));
endtask

task automatic reg_write(logic [15:0] address, logic [31:0] value, logic [7:0] expected = ST_OK);
  logic [7:0] status;
  logic [31:0] echo;
  ring_access(CMD_REG_WRITE, address, value, status, echo);
  if (status != expected)
    fail($sformatf("REG_WRITE of %08h to 0x%04h: expected status %0d, got %0d", value, address, expected, status));
endtask

task automatic reg_expect(logic [15:0] address, logic [31:0] expected, string name);
  logic [31:0] value;
  reg_read(address, value);
  if (value != expected) fail($sformatf("%s: expected %08h, got %08h", name, expected, value));
endtask

task automatic command(int operation, int buffer, logic [7:0] expected);
  reg_write(REG_COMMAND, 32'(operation) | (32'(buffer) << 4), expected);
endtask

// Poll STATUS until (STATUS & mask) == value
task automatic wait_status(logic [31:0] mask, logic [31:0] value, real poll_ns, real timeout_ns,
                           string what, output logic [31:0] status);
  real deadline;
  deadline = $realtime + timeout_ns;
  forever begin
    reg_read(REG_STATUS, status);
    if ((status & mask) == value) break;
    if ($realtime > deadline) fail($sformatf("%s: STATUS still %08h", what, status));
    #(poll_ns);
  end
endtask

// PAIR_COUNT and the PAIR_STAMP of that pair, read so that no pair ends between them
task automatic read_pair_stamp(output logic [31:0] count, output logic [31:0] stamp);
  logic [31:0] again;
  for (int attempt = 0; attempt < 4; attempt++) begin
    reg_read(REG_PAIR_COUNT, count);
    reg_read(REG_PAIR_STAMP, stamp);
    reg_read(REG_PAIR_COUNT, again);
    if (again == count) return;
  end
  fail("PAIR_COUNT keeps changing while PAIR_STAMP is read");
endtask

task automatic wait_pairs(int count, real poll_ns, real timeout_ns);
  logic [31:0] value;
  real deadline;
  deadline = $realtime + timeout_ns;
  forever begin
    reg_read(REG_PAIR_COUNT, value);
    if (value >= count) break;
    if ($realtime > deadline) fail($sformatf("PAIR_COUNT still %0d, waiting for %0d", value, count));
    #(poll_ns);
  end
endtask

// Access window
function automatic logic [15:0] window_address(int macro, int word, int slice);
  return 16'((macro << 11) | (word << 3) | slice);
endfunction

// The bench follows what each staging register holds, so that a word load can skip the
// slices already staged. A load starts from nothing known.
logic [255:0] staging_shadow [3];
logic [7:0]   staging_known [3] = '{8'h0, 8'h0, 8'h0};

function automatic int staging_group(int macro);
  if (macro < 4) return 0;
  if (macro < 8) return 1;
  if (macro == 16) return 2;
  return -1;
endfunction

task automatic staging_forget();
  for (int group = 0; group < 3; group++) staging_known[group] = 8'h0;
endtask

task automatic mem_write(int macro, int word, int slice, logic [31:0] data, logic [7:0] expected = ST_OK);
  logic [7:0] status;
  logic [31:0] echo;
  int group;
  ring_access(CMD_MEM_WRITE, window_address(macro, word, slice), data, status, echo);
  if (status != expected)
    fail($sformatf("MEM_WRITE macro %0d word %0d slice %0d: expected status %0d, got %0d",
                   macro, word, slice, expected, status));
  group = staging_group(macro);
  if (group >= 0 && status == ST_OK && slice < 8) begin
    staging_shadow[group][32 * slice +: 32] = data;
    staging_known[group][slice] = 1'b1;
  end
endtask

task automatic mem_read(int macro, int word, int slice, output logic [31:0] data, input logic [7:0] expected = ST_OK);
  logic [7:0] status;
  ring_access(CMD_MEM_READ, window_address(macro, word, slice), 32'h0, status, data);
  if (status != expected)
    fail($sformatf("MEM_READ macro %0d word %0d slice %0d: expected status %0d, got %0d",
                   macro, word, slice, expected, status));
endtask

task automatic mem_write_word(int macro, int word, logic [255:0] data);
  for (int slice = 0; slice < 8; slice++) mem_write(macro, word, slice, data[32 * slice +: 32]);
endtask

// Only the slices that differ from the staging register, then the last slice
task automatic mem_store_word(int macro, int word, logic [255:0] data);
  int group;
  group = staging_group(macro);
  for (int slice = 0; slice < 7; slice++)
    if (!staging_known[group][slice] || staging_shadow[group][32 * slice +: 32] != data[32 * slice +: 32])
      mem_write(macro, word, slice, data[32 * slice +: 32]);
  mem_write(macro, word, 7, data[255:224]);
endtask

task automatic mem_check_word(int macro, int word, logic [255:0] expected, string what);
  logic [31:0] data;
  for (int slice = 0; slice < 8; slice++) begin
    mem_read(macro, word, slice, data);
    if (data != expected[32 * slice +: 32])
      fail($sformatf("%s: macro %0d word %0d slice %0d: expected %08h, got %08h",
                     what, macro, word, slice, expected[32 * slice +: 32], data));
  end
endtask

// Case tables: four tables of 256-bit words, kernel words with a load flag in bit 32
localparam int SOURCE_A = 0;
localparam int SOURCE_B = 1;
localparam int ESTIMATE_A = 2;
localparam int ESTIMATE_B = 3;

logic [255:0] word_table [0:2047];
logic [32:0]  kernel_table [0:2047];
logic [127:0] flow_table [0:31];
string        flow_name = "";

task automatic load_words(string name, int count, int table_index);
  string path;
  path = {CASES, name};
  for (int i = 0; i < 512; i++) word_table[512 * table_index + i] = '1;
  $readmemh(path, word_table, 512 * table_index);
  if (word_table[512 * table_index + count - 1] === '1)
    fail($sformatf("case file %s is missing or short", path));
endtask

function automatic logic [255:0] table_word(int table_index, int i);
  return word_table[512 * table_index + i];
endfunction

task automatic load_kernel_table(string name);
  string path;
  int loaded;
  path = {CASES, name};
  for (int i = 0; i < 2048; i++) kernel_table[i] = '0;
  $readmemh(path, kernel_table);
  loaded = 0;
  for (int i = 0; i < 2048; i++) loaded += int'(kernel_table[i][32]);
  if (loaded == 0) fail($sformatf("case file %s is missing or empty", path));
endtask

task automatic load_flow(string name, int count);
  string path;
  path = {CASES, "flow_", name, ".hex"};
  flow_name = name;
  for (int i = 0; i < 32; i++) flow_table[i] = '1;
  $readmemh(path, flow_table);
  if (flow_table[count - 1] === '1) fail($sformatf("case file %s is missing or short", path));
endtask

// STATUS, SEQUENCE, DROP_COUNT and ERROR_COUNT against the frame-flow model
task automatic check_flow(int index);
  logic [15:0] addresses [4] = '{REG_STATUS, REG_SEQUENCE, REG_DROP_COUNT, REG_ERROR_COUNT};
  string names [4] = '{"STATUS", "SEQUENCE", "DROP_COUNT", "ERROR_COUNT"};
  logic [127:0] expected;
  logic [31:0] value;
  logic [31:0] wanted;

  expected = flow_table[index];
  for (int field = 0; field < 4; field++) begin
    wanted = expected[32 * field +: 32];
    reg_read(addresses[field], value);
    if (value != wanted)
      fail($sformatf("checkpoint %0d of flow_%s: %s expected %08h, got %08h",
                     index, flow_name, names[field], wanted, value));
  end
endtask

// Buffers through the window. Source word w of buffer b sits in macro 2b + w div 256.
task automatic load_source(int buffer, int table_index);
  staging_forget();
  for (int w = 0; w < SOURCE_WORDS; w++) mem_store_word(2 * buffer + w / 256, w % 256, table_word(table_index, w));
endtask

task automatic check_source_word(int buffer, int w, int table_index, string what);
  mem_check_word(2 * buffer + w / 256, w % 256, table_word(table_index, w), what);
endtask

// One word of every bin row, walking through the eight word columns, and two of its
// slices; the rows of one word column cover all eight slices between them
task automatic check_source_rows(int buffer, int table_index, string what);
  int w;
  int slice;
  logic [31:0] data;
  logic [255:0] expected;
  for (int row = 0; row < 60; row++) begin
    w = 8 * row + row % 8;
    expected = table_word(table_index, w);
    for (int k = 0; k < 2; k++) begin
      slice = (row / 8 + 4 * k) % 8;
      mem_read(2 * buffer + w / 256, w % 256, slice, data);
      if (data != expected[32 * slice +: 32])
        fail($sformatf("%s: bin row %0d, source word %0d slice %0d: expected %08h, got %08h",
                       what, row, w, slice, expected[32 * slice +: 32], data));
    end
  end
endtask

// Estimate tables list the even-row macro (0..255), then the odd-row macro
task automatic load_estimate(int buffer, int last_address, int table_index);
  staging_forget();
  for (int parity = 0; parity < 2; parity++)
    for (int address = 0; address <= last_address; address++)
      mem_store_word(4 + 2 * buffer + parity, address, table_word(table_index, 256 * parity + address));
endtask

// Walk word i holds pairs 5i..5i+4: cell row i div 8, word column i mod 8
function automatic int walk_word_address(int i);
  return 8 * (i / 16) + i % 8;
endfunction

task automatic check_walk_word(int buffer, int i, int table_index, string what);
  int parity;
  int address;
  parity = (i / 8) % 2;
  address = walk_word_address(i);
  mem_check_word(4 + 2 * buffer + parity, address, table_word(table_index, 256 * parity + address),
                 $sformatf("%s, walk word %0d", what, i));
endtask

// Kernel banks: the words that the case file flags
task automatic load_kernels();
  for (int bank = 0; bank < 8; bank++)
    for (int address = 0; address < 256; address++)
      if (kernel_table[256 * bank + address][32])
        mem_write(8 + bank, address, 0, kernel_table[256 * bank + address][31:0]);
endtask

// Ring reset alone: the host drops what it was sending
task automatic ring_reset(real hold_ns);
  @(posedge ring_clk);
  #(2.3);
  ring_rst_n = 1'b0;
  ring_tx.delete();
  #(hold_ns);
  if (ring_rx.size() != 0) ring_rx.delete();
  ring_rst_n = 1'b1;
  @(posedge ring_clk);
  @(negedge ring_clk);
endtask
