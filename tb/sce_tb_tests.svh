// Test runs, one task per +test= name

localparam int PARTIAL_TRANSFERS = 12 * WIDTH / 2;
localparam int NORTH_PATTERN = 5;
localparam int WALK_EXTREME = 479;
localparam int WALK_BOUNDARY = 478;
localparam int BOUNDARY_FIRST_TRANSFER = 468 * WIDTH / 2;
localparam int ESTIMATE_WORDS = 480;
localparam int WALK_CROSS = 303;
localparam int CROSS_WORDS = 3;
localparam int WEST_CUT = 101;
localparam int WEST_CROSS = 102;
localparam int CROSS_CUT_PIXEL = 11 * WIDTH + 200;

int source_sample_words [4] = '{0, 255, 256, 479};

// Both resets asserted at start, then released; outputs are judged once the resets have acted
task automatic start_up();
  rst_n = 1'b0;
  ring_rst_n = 1'b0;
  repeat (4) @(posedge ring_clk);
  judge_core = 1'b1;
  judge_ring = 1'b1;
  @(negedge ring_clk);
  ring_rst_n = 1'b1;
  @(posedge clk);
  #(period_ns * 0.4);
  rst_n = 1'b1;
  repeat (3) @(posedge ring_clk);
  reg_expect(REG_ID, ID_VALUE, "ID");
endtask

// Core reset between clk edges; memories keep their contents
task automatic core_reset(real hold_ns);
  @(posedge clk);
  #(period_ns * 0.37);
  rst_n = 1'b0;
  streams_stop();
  #(hold_ns);
  rst_n = 1'b1;
  staging_forget();
  repeat (3) @(posedge clk);
  #(40.0);
endtask

// Forwarded bytes leave one ring_clk cycle after they arrive, hop counts 1..0xFE one lower
task automatic check_forwarded(string what);
  ring_byte_t sent;
  ring_byte_t received;
  logic [7:0] expected;

  ring_wait_sent();
  repeat (4) @(posedge ring_clk);
  if (ring_rx.size() != ring_sent.size())
    fail($sformatf("%s: %0d bytes forwarded of %0d", what, ring_rx.size(), ring_sent.size()));
  for (int i = 0; i < ring_sent.size(); i++) begin
    sent = ring_sent[i];
    received = ring_rx[i];
    expected = sent.data;
    if (i % 8 == 0 && sent.data != 8'h00 && sent.data != 8'hFF) expected = sent.data - 8'd1;
    if (received.stamp != sent.stamp + 1)
      fail($sformatf("%s: byte %0d of packet %0d left %0d ring cycles after it arrived",
                     what, i % 8, i / 8, received.stamp - sent.stamp));
    if (received.data != expected)
      fail($sformatf("%s: byte %0d of packet %0d: expected %02h, got %02h",
                     what, i % 8, i / 8, expected, received.data));
  end
  ring_rx.delete();
  ring_sent.delete();
  ring_keep_sent = 1'b0;
endtask

function automatic logic [63:0] random_packet(logic [7:0] hop);
  return {hop, 8'($urandom), 16'($urandom), 32'($urandom)};
endfunction

function automatic logic [255:0] random_word();
  logic [255:0] word;
  for (int i = 0; i < 8; i++) word[32 * i +: 32] = $urandom;
  return word;
endfunction

// The buffer in a given state; where both were free, S0 and E0 come first
task automatic find_source(logic [31:0] status, int state, int wanted, output int buffer);
  if (source_state(status, 0) == state) buffer = 0;
  else if (source_state(status, 1) == state) buffer = 1;
  else fail($sformatf("no source buffer in state %0d (STATUS %08h)", state, status));
  if (buffer != wanted) fail($sformatf("source buffer S%0d in state %0d, not S%0d (STATUS %08h)", buffer, state, wanted, status));
endtask

task automatic find_estimate(logic [31:0] status, int state, int wanted, output int buffer);
  if (estimate_state(status, 0) == state) buffer = 0;
  else if (estimate_state(status, 1) == state) buffer = 1;
  else fail($sformatf("no estimate buffer in state %0d (STATUS %08h)", state, status));
  if (buffer != wanted) fail($sformatf("estimate buffer E%0d in state %0d, not E%0d (STATUS %08h)", buffer, state, wanted, status));
endtask


// 1: the last five pairs of a window-loaded grid of -2048 samples with coefficients of
// -32768, where every cell saturates, while S1 takes the next west frames
task automatic test_engine_walk();
  logic [31:0] status;
  logic [31:0] count [2];
  logic [31:0] stamp [2];
  logic [255:0] marker;
  int estimate;

  load_words("extreme_source.hex", SOURCE_WORDS, SOURCE_A);
  load_words("extreme_estimate.hex", 512, ESTIMATE_A);
  load_kernel_table("extreme_kernels.hex");
  load_kernels();
  load_source(0, SOURCE_A);
  foreach (source_sample_words[k]) check_source_word(0, source_sample_words[k], SOURCE_A, "source of -2048 samples");

  // The word before the walk start keeps what the window wrote
  marker = {16'h0, {10{24'hA5C3E1}}};
  mem_write_word(5, walk_word_address(WALK_EXTREME - 1), marker);

  reg_write(REG_WALK_START, WALK_EXTREME);
  command(OP_COMMIT_SOURCE, 0, ST_OK);
  reg_expect(REG_SEQUENCE, 32'h0000_0001, "SEQUENCE after COMMIT_SOURCE");
  wait_status(32'h0000_0203, 32'h0000_0203, 200.0, 20000.0, "engine taking source buffer 0", status);
  find_estimate(status, ESTIMATE_COMPUTING, 0, estimate);
  if (status[3:0] != 4'h3 || estimate_state(status, 1 - estimate) != ESTIMATE_FREE || status[10] || status[8])
    fail($sformatf("STATUS %08h while the engine walks", status));

  // A frame cut in bin row 1 by an early west_sof, then the frame it starts
  load_words("cross_source.hex", SOURCE_WORDS, SOURCE_B);
  load_words("cross_estimate.hex", 512, ESTIMATE_B);
  load_flow("walk", 4);
  reg_write(REG_CTRL, ENABLE);
  west_gap_percent = 1;
  west_start(WEST_CUT, PIXELS, DEFECT_EARLY_SOF, CROSS_CUT_PIXEL, WEST_CROSS);
  west_wait_pixels(CROSS_CUT_PIXEL + 1000);
  check_flow(0);

  wait_pairs(1, 500.0, 20000.0);
  read_pair_stamp(count[0], stamp[0]);
  wait_status(32'h0000_0200, 32'h0, 500.0, 100000.0, "engine finishing walk word 479", status);
  read_pair_stamp(count[1], stamp[1]);
  if (count[1] != PAIRS - 5 * WALK_EXTREME) fail($sformatf("PAIR_COUNT %0d after the walk", count[1]));
  if (stamp[1] - stamp[0] != PAIR_CYCLES * (count[1] - count[0]))
    fail($sformatf("%0d cycles for %0d pairs", stamp[1] - stamp[0], count[1] - count[0]));
  check_flow(1);
  reg_expect(REG_FRAME_COUNT, 1, "FRAME_COUNT");

  check_walk_word(estimate, WALK_EXTREME, ESTIMATE_A, "extreme estimate");
  mem_check_word(5, walk_word_address(WALK_EXTREME - 1), marker, "word before the walk start");

  test_cross_walk();
endtask

// In cell row 59 the lower zones weigh nothing, so a second walk covers the last word of
// row 37 and the first two of row 38, on the grid binned into S1. A core reset ends the walk
// after three words, and the memories are read back.
task automatic test_cross_walk();
  localparam int PAIRS_BEFORE = PAIRS - 5 * WALK_EXTREME;
  logic [31:0] status;

  // Its kernels go in while S1 is binned
  load_kernel_table("cross_kernels.hex");
  load_kernels();
  reg_write(REG_WALK_START, WALK_CROSS);
  west_wait_done();
  wait_status(32'h0000_020C, 32'h0000_020C, 200.0, 20000.0, "engine taking source buffer 1", status);
  check_flow(2);

  // The word that ends cell row 37 must not end the frame
  wait_pairs(PAIRS_BEFORE + 7, 1000.0, 1.0e5);
  check_flow(2);
  reg_expect(REG_FRAME_COUNT, 1, "FRAME_COUNT after walk word 303");

  // Word 305 is written within 5,000 cycles of its last pair, word 306 not before three pairs later
  wait_pairs(PAIRS_BEFORE + 5 * CROSS_WORDS + 2, 1000.0, 1.0e5);
  core_reset(50.0);
  check_flow(3);
  check_source_rows(1, SOURCE_B, "frame binned into S1 after an early west_sof");
  for (int i = WALK_CROSS; i < WALK_CROSS + CROSS_WORDS; i++)
    check_walk_word(1, i, ESTIMATE_B, "walk across cell rows 37 and 38");
endtask


// 2: window load and readback of every macro, staging, BUSY and BAD_ADDRESS
function automatic int macro_depth(int macro);
  return (macro == 16) ? 128 : 256;
endfunction

function automatic int macro_slices(int macro);
  if (macro == 16) return 2;
  if (macro >= 8) return 1;
  return 8;
endfunction

task automatic mem_write_slices(int macro, int word, logic [255:0] data);
  for (int slice = 0; slice < macro_slices(macro); slice++) mem_write(macro, word, slice, data[32 * slice +: 32]);
endtask

task automatic mem_check_slices(int macro, int word, logic [255:0] expected, string what);
  logic [31:0] data;
  for (int slice = 0; slice < macro_slices(macro); slice++) begin
    mem_read(macro, word, slice, data);
    if (data != expected[32 * slice +: 32])
      fail($sformatf("%s: macro %0d word %0d slice %0d: expected %08h, got %08h",
                     what, macro, word, slice, expected[32 * slice +: 32], data));
  end
endtask

task automatic test_window();
  int words [17][3];
  logic [255:0] written [17][3];
  logic [255:0] staged;
  logic [255:0] other;
  logic [255:0] earlier;
  logic [31:0] data;
  logic [31:0] status;

  // Three words of every macro, all slices, then read back
  for (int macro = 0; macro <= 16; macro++) begin
    words[macro][0] = 0;
    words[macro][1] = macro_depth(macro) - 1;
    words[macro][2] = 1 + $urandom_range(macro_depth(macro) - 3);
    for (int k = 0; k < 3; k++) begin
      written[macro][k] = random_word();
      mem_write_slices(macro, words[macro][k], written[macro][k]);
    end
  end
  for (int macro = 0; macro <= 16; macro++)
    for (int k = 0; k < 3; k++)
      mem_check_slices(macro, words[macro][k], written[macro][k], "window readback");

  // Slices staged for one word land in the word of the last slice
  staged = random_word();
  earlier = random_word();
  other = random_word();
  mem_write_word(0, 10, earlier);
  mem_write_word(3, 20, other);
  for (int slice = 0; slice < 7; slice++) mem_write(0, 10, slice, staged[32 * slice +: 32]);
  mem_check_word(3, 20, other, "word before its last slice");
  mem_check_word(0, 10, earlier, "word of the staged slices");
  mem_write(3, 20, 7, staged[255:224]);
  mem_check_word(3, 20, staged, "word committed by the last slice");
  mem_check_word(0, 10, earlier, "word of the staged slices after the commit");

  // Source, estimate and row sums stage separately
  staged = random_word();
  other = random_word();
  earlier = random_word();
  for (int slice = 0; slice < 7; slice++) mem_write(4, 1, slice, staged[32 * slice +: 32]);
  mem_write(16, 5, 0, earlier[31:0]);
  mem_write_word(1, 2, other);
  mem_write(6, 3, 7, staged[255:224]);
  mem_check_word(6, 3, staged, "estimate word staged around a source write");
  mem_check_word(1, 2, other, "source word written between estimate slices");
  other = random_word();
  mem_write_word(5, 7, other);
  mem_write(16, 9, 1, earlier[63:32]);
  mem_check_slices(16, 9, earlier, "row-sum word staged around an estimate write");
  mem_check_word(5, 7, other, "estimate word written between row-sum slices");

  // No such macro, word or slice; nothing changes and the staging register keeps its slices
  for (int macro = 17; macro < 32; macro += 7) begin
    mem_read(macro, 0, 0, data, ST_BAD_ADDRESS);
    mem_write(macro, 0, 0, $urandom, ST_BAD_ADDRESS);
  end
  mem_read(16, 128, 0, data, ST_BAD_ADDRESS);
  mem_read(16, 255, 1, data, ST_BAD_ADDRESS);
  for (int slice = 2; slice < 8; slice++) mem_read(16, 5, slice, data, ST_BAD_ADDRESS);
  earlier = random_word();
  for (int bank = 1; bank < 8; bank++) begin
    mem_write(8 + bank, 7, 0, earlier[32 * bank +: 32]);
    mem_write(8 + bank, 7, bank, $urandom, ST_BAD_ADDRESS);
    mem_read(8 + bank, 7, bank, data, ST_BAD_ADDRESS);
    mem_read(8 + bank, 7, 0, data);
    if (data != earlier[32 * bank +: 32]) fail($sformatf("kernel bank %0d changed by a BAD_ADDRESS write", bank));
  end
  staged = random_word();
  mem_write(16, 4, 0, staged[31:0]);
  mem_write(16, 200, 1, $urandom, ST_BAD_ADDRESS);
  mem_write(16, 4, 3, $urandom, ST_BAD_ADDRESS);
  mem_write(16, 4, 1, staged[63:32]);
  mem_check_slices(16, 4, staged, "row-sum word after refused writes");

  // Binning owns the source buffers and the row sums while it receives a frame. It writes the
  // first bin rows of its buffer and the row sums, so the refused writes go to words it leaves alone.
  // This first frame after reset finds every buffer free and goes into S0.
  reg_write(REG_CTRL, ENABLE);
  west_start(80, 41 * WIDTH, DEFECT_MISSING_EOL, 40 * WIDTH + WIDTH - 1);
  west_wait_pixels(200);
  reg_expect(REG_STATUS, 32'h0000_0101, "STATUS while binning the first frame");
  reg_expect(REG_SEQUENCE, 32'h0000_0001, "SEQUENCE while binning the first frame");
  for (int macro = 0; macro < 4; macro++) begin
    mem_read(macro, words[macro][1], 0, data, ST_BUSY);
    mem_write(macro, words[macro][1], 7, $urandom, ST_BUSY);
  end
  mem_read(16, words[16][1], 0, data, ST_BUSY);
  mem_write(16, words[16][1], 1, $urandom, ST_BUSY);
  mem_check_slices(8, words[8][0], written[8][0], "kernel bank while binning");
  mem_check_slices(4, words[4][0], written[4][0], "estimate while binning");
  reg_read(REG_STATUS, status);
  if (!status[8]) fail("the frame ended before the BUSY checks were done");
  west_wait_done();
  wait_cycles(20);
  reg_expect(REG_STATUS, 0, "STATUS after the malformed frame");
  for (int macro = 0; macro < 4; macro++)
    mem_check_slices(macro, words[macro][1], written[macro][1], "source word after a BUSY write");

  // What binning leaves in the row sums is not specified, so the word is written again
  written[16][1] = random_word();
  mem_write_slices(16, words[16][1], written[16][1]);

  // The correction pass owns its estimate buffer; north frame 0 belongs to the malformed frame
  command(OP_COMMIT_ESTIMATE, 0, ST_OK);
  mem_check_slices(4, words[4][0], written[4][0], "complete estimate buffer");
  command(OP_SKIP, 0, ST_OK);
  reg_write(REG_CTRL, NORTH_EN);
  north_pause_at = 100;
  north_queue(81, CHECK_NONE);
  north_wait_transfers(100);
  reg_expect(REG_STATUS, 32'h0000_0430, "STATUS with the correction pass started");
  mem_read(4, words[4][0], 0, data, ST_BUSY);
  mem_write(5, words[5][0], 7, $urandom, ST_BUSY);
  mem_check_slices(6, words[6][0], written[6][0], "free estimate buffer during a correction pass");

  // The engine owns the kernels, the estimates and its source buffer; a refused write keeps the staged slices
  staged = random_word();
  for (int slice = 0; slice < 7; slice++) mem_write(0, 30, slice, staged[32 * slice +: 32]);
  reg_write(REG_WALK_START, 239);
  command(OP_COMMIT_SOURCE, 1, ST_OK);
  wait_status(32'h0000_02CC, 32'h0000_024C, 100.0, 10000.0, "engine taking source buffer 1", status);
  for (int bank = 0; bank < 8; bank += 3) mem_read(8 + bank, words[8 + bank][0], 0, data, ST_BUSY);
  mem_write(12, words[12][0], 0, $urandom, ST_BUSY);
  mem_read(6, words[6][0], 0, data, ST_BUSY);
  mem_read(7, words[7][0], 3, data, ST_BUSY);
  mem_write(7, words[7][0], 7, $urandom, ST_BUSY);
  mem_read(2, words[2][0], 0, data, ST_BUSY);
  mem_write(3, words[3][0], 3, $urandom, ST_BUSY);
  mem_check_slices(1, words[1][0], written[1][0], "free source buffer while the engine walks");
  mem_check_slices(16, words[16][1], written[16][1], "row sums while the engine walks");
  mem_write(0, 30, 7, staged[255:224]);
  mem_check_word(0, 30, staged, "source word staged around a refused write");

  // After a core reset every refused write shows no effect
  core_reset(50.0);
  mem_check_slices(12, words[12][0], written[12][0], "kernel word after a BUSY write");
  mem_check_slices(3, words[3][0], written[3][0], "source word after a BUSY write");
  mem_check_slices(5, words[5][0], written[5][0], "estimate word after a BUSY write");
endtask


// 3: each reset alone in mid-traffic, accesses right after each reset, core reset across ring accesses
int sweep_answers [3] = '{0, 0, 0};

task automatic reset_during_access(int kind, real offset_ns, real hold_ns, output logic [7:0] status);
  logic [7:0] code;
  logic [15:0] address;
  logic [31:0] data;
  logic [31:0] read_data;
  logic [31:0] value;
  real lead;
  real asserted;
  real answered;
  bit effect;
  string where;

  case (kind)
    0: begin code = CMD_REG_READ; address = REG_ID; data = 0; end
    1: begin code = CMD_REG_WRITE; address = REG_CTRL; data = ENABLE | BYPASS; end
    default: begin code = CMD_REG_WRITE; address = REG_COMMAND; data = OP_COMMIT_ESTIMATE; end
  endcase
  where = $sformatf("command %02h to %04h with rst_n asserted %0.1f ns after the first request byte for %0.0f ns",
                    code, address, offset_ns, hold_ns);

  // The request's first byte crosses the port lead + 15 ns after this edge. The lead, a
  // whole number of ring_clk cycles, leaves room for a reset that comes before the request.
  lead = (offset_ns < -15.0) ? 10.0 * $ceil((-15.0 - offset_ns) / 10.0) : 0.0;
  @(negedge ring_clk);
  fork
    begin
      #(lead);
      ring_access(code, address, data, status, read_data);
      answered = $realtime;
    end
    begin
      // Reset edges land between clk edges, since an edge on both at once is a race
      #(lead + 15.0 + offset_ns);
      @(negedge clk);
      rst_n = 1'b0;
      asserted = $realtime;
      #(hold_ns);
      @(negedge clk);
      rst_n = 1'b1;
    end
  join
  repeat (3) @(posedge clk);
  #(60.0);

  if (status != ST_OK && status != ST_IN_RESET && status != ST_ABORTED)
    fail($sformatf("%s: status %0d", where, status));
  sweep_answers[status == ST_OK ? 0 : status == ST_IN_RESET ? 1 : 2]++;
  if (hold_ns >= 250.0 && offset_ns <= 20.0 && status != ST_IN_RESET)
    fail($sformatf("%s: status %0d, not IN_RESET", where, status));
  if ((offset_ns + hold_ns <= -100.0 || asserted > answered) && status != ST_OK)
    fail($sformatf("%s: status %0d, not OK", where, status));

  if (kind == 0) begin
    if (status == ST_OK && read_data != ID_VALUE) fail($sformatf("%s: ID read as %08h", where, read_data));
    effect = 1'b0;
  end else if (kind == 1) begin
    reg_read(REG_CTRL, value);
    if (value != 0 && value != data) fail($sformatf("%s: CTRL %08h afterwards", where, value));
    effect = (value == data);
  end else begin
    reg_read(REG_STATUS, value);
    effect = (estimate_state(value, 0) == ESTIMATE_COMPLETE);
    if (value != (effect ? 32'h0000_0020 : 32'h0)) fail($sformatf("%s: STATUS %08h afterwards", where, value));
    reg_expect(REG_SEQUENCE, effect ? 32'h1 : 32'h0, {where, ": SEQUENCE"});
  end

  if (effect && status != ST_OK) fail($sformatf("%s: answered %0d but took effect after the reset", where, status));
  if (effect && asserted > answered) fail($sformatf("%s: the write was done again after the reset", where));
  if (!effect && kind != 0 && offset_ns + hold_ns <= -100.0) fail($sformatf("%s: the write was lost", where));

  core_reset(20.0);
endtask

task automatic test_resets();
  logic [31:0] status;
  logic [31:0] value;
  logic [7:0] code;
  longint released;
  longint taken_before;

  load_flow("resets", 1);

  // Binning, engine and correction pass all busy
  reg_write(REG_WALK_START, 239);
  command(OP_COMMIT_ESTIMATE, 0, ST_OK);
  command(OP_COMMIT_SOURCE, 1, ST_OK);
  reg_write(REG_CTRL, ENABLE | NORTH_EN);
  east_ready_percent = 80;
  west_start(70);
  north_queue(71, CHECK_NONE);
  west_wait_pixels(3000);
  north_wait_transfers(3000);
  reg_read(REG_STATUS, status);
  if (status[10:8] != 3'b111) fail($sformatf("STATUS %08h: binning, engine and correction not all busy", status));

  // Core reset between edges, west and north transfers pending
  @(posedge clk);
  #(period_ns * 0.37);
  rst_n = 1'b0;
  streams_stop();

  // The ring node keeps forwarding and answers IN_RESET
  ring_keep_sent = 1'b1;
  ring_push_packet(random_packet(8'h03), 2);
  check_forwarded("forwarding during a core reset");
  ring_access(CMD_REG_READ, REG_CTRL, 0, code, value);
  if (code != ST_IN_RESET) fail($sformatf("REG_READ during a core reset answered %0d", code));
  ring_access(CMD_REG_WRITE, REG_WALK_START, 32'h33, code, value);
  if (code != ST_IN_RESET) fail($sformatf("REG_WRITE during a core reset answered %0d", code));

  // A new frame's first pixel and a north transfer wait at the ports
  west_start(72);
  north_queue(73, CHECK_PASS);
  wait_cycles(20);
  #(period_ns * 0.21);
  rst_n = 1'b1;
  released = cycle;

  // A ring access sent at once; the frame taken in the first ready cycle is discarded (ENABLE is 0)
  reg_expect(REG_CTRL, 0, "CTRL after the core reset");
  reg_read(REG_CYCLE, value);
  if (value > cycle - released + 4) fail($sformatf("CYCLE %0d only %0d cycles after the reset", value, cycle - released));
  check_flow(0);
  reg_expect(REG_WALK_START, 0, "WALK_START after the core reset");
  reg_expect(REG_ERROR_COUNT, 0, "ERROR_COUNT after the core reset");
  reg_expect(REG_PAIR_COUNT, 0, "PAIR_COUNT after the core reset");
  reg_expect(REG_PAIR_STAMP, 0, "PAIR_STAMP after the core reset");
  reg_expect(REG_FRAME_COUNT, 0, "FRAME_COUNT after the core reset");

  // NORTH_EN is 0 after the reset; in bypass the north frame then passes unchanged
  north_expect_stall(500, "NORTH_EN is 0 after a core reset");
  reg_write(REG_CTRL, NORTH_EN | BYPASS);
  north_wait_transfers(2000);

  // Ring reset in the middle of a request: no response, no effect, the core keeps working
  ring_push_packet({8'h00, CMD_REG_WRITE, REG_WALK_START, 32'h11});
  while (ring_tx.size() > 4) @(posedge ring_clk);
  taken_before = north_taken;
  ring_reset(40.0);
  reg_expect(REG_WALK_START, 0, "WALK_START after a request cut by a ring reset");

  // Ring reset once the request has arrived: no response, effect either way
  value = 0;
  for (int delay = 0; delay < 5; delay++) begin
    logic [31:0] written;
    logic [31:0] now;
    written = 32'h20 + 32'(delay);
    ring_push_packet({8'h00, CMD_REG_WRITE, REG_WALK_START, written});
    ring_wait_sent();
    repeat (delay) @(posedge ring_clk);
    ring_reset(40.0);
    reg_expect(REG_CTRL, NORTH_EN | BYPASS, "CTRL after a ring reset");
    reg_read(REG_WALK_START, now);
    if (now != value && now != written)
      fail($sformatf("WALK_START %08h after a ring reset during a write of %08h", now, written));
    value = now;
  end

  // Ring reset during a response and during a forwarded packet
  ring_push_packet({8'h00, CMD_REG_READ, REG_ID, 32'h0});
  while (ring_rx.size() < 3) @(posedge ring_clk);
  ring_reset(40.0);
  reg_expect(REG_ID, ID_VALUE, "ID after a ring reset during a response");
  ring_push_packet(random_packet(8'h05));
  while (ring_rx.size() < 3) @(posedge ring_clk);
  ring_reset(40.0);
  reg_expect(REG_ID, ID_VALUE, "ID after a ring reset during forwarding");
  if (north_taken - taken_before < 100) fail("the correction pass stalled during ring resets");
  north_pause();
  east_wait_drained();

  // Core reset at every phase of a ring read and a ring write
  core_reset(50.0);
  for (real offset = -200.0; offset <= 300.0; offset += 23.0)
    for (int variant = 0; variant < 4; variant++)
      reset_during_access(variant % 3, offset, variant < 3 ? 300.0 : 15.0, code);

  // Where IN_RESET gives way the access has reached the core, and a reset a few
  // clk cycles later must find it in flight
  for (int kind = 0; kind < 2; kind++) begin
    real low;
    real high;
    low = 0.0;
    high = 250.0;
    repeat (10) begin
      reset_during_access(kind, (low + high) / 2.0, 300.0, code);
      if (code == ST_IN_RESET) low = (low + high) / 2.0;
      else high = (low + high) / 2.0;
    end
    for (real offset = low - 1.0; offset <= low + 5.0; offset += 0.2)
      reset_during_access(kind, offset, 300.0, code);
  end
  note($sformatf("core reset across accesses: %0d OK, %0d IN_RESET, %0d ABORTED",
                 sweep_answers[0], sweep_answers[1], sweep_answers[2]));
  if (sweep_answers[2] == 0) fail("no access was answered ABORTED");
endtask


// 4: malformed first-pass frames, ERROR_COUNT and their place in the north order
task automatic test_malformed();
  load_flow("malformed", 8);

  reg_write(REG_CTRL, NORTH_EN);
  reg_write(REG_WALK_START, 239);
  check_flow(0);

  // A frame that starts with ENABLE clear is discarded; setting ENABLE during it changes
  // nothing, and a west_sof before its end is no framing error
  west_start(9, 2000);
  west_wait_pixels(1000);
  check_flow(1);
  reg_write(REG_CTRL, ENABLE | NORTH_EN);
  west_wait_done();

  // Missing eol, extra eol, then an early west_sof that starts a new frame
  west_start(10, WIDTH + 639 + 201, DEFECT_MISSING_EOL, WIDTH + 639);
  west_wait_done();
  wait_cycles(20);
  check_flow(2);
  west_start(11, 2 * WIDTH + 17 + 101, DEFECT_EXTRA_EOL, 2 * WIDTH + 17);
  west_wait_done();
  wait_cycles(20);
  check_flow(3);
  west_start(12, PIXELS, DEFECT_EARLY_SOF, 3 * WIDTH + 300, 13);
  west_wait_pixels(3 * WIDTH + 300 + 500);
  check_flow(4);

  // The discarded frame is skipped, the first malformed one passes unchanged, the other
  // two are skipped, and the frame being binned waits
  command(OP_SKIP, 0, ST_OK);
  north_queue(14);
  north_wait_transfers(1000);
  check_flow(5);
  north_wait_frames(1);
  east_wait_drained();
  command(OP_SKIP, 0, ST_OK);
  command(OP_SKIP, 0, ST_OK);
  check_flow(6);
  command(OP_SKIP, 0, ST_REFUSED);
  north_queue(17, CHECK_NONE);
  north_expect_stall(2000, "its first-pass frame is still being binned");
  check_flow(7);
  if (!west_active) fail("the frame started by the early west_sof ended before the checks");
endtask


// 5: enable and bypass changes, drops, west_ready, and the pairing of later north frames
task automatic test_frame_flow();
  load_words("estimate_b.hex", 512, ESTIMATE_B);
  load_east_table("east_b.hex", PARTIAL_TRANSFERS, CHECK_TABLE_B);
  load_flow("frames", 8);

  // A bypass frame before any first-pass frame passes and takes no number; BYPASS
  // cleared during it acts on the next frame
  reg_write(REG_CTRL, BYPASS | NORTH_EN);
  reg_write(REG_WALK_START, 239);
  check_flow(0);
  north_queue(30);
  north_wait_transfers(1000);
  reg_write(REG_CTRL, NORTH_EN);

  // Frames 0 and 1 carry estimates A and B; frame 2 fills S1, which waits for an estimate buffer
  command(OP_COMMIT_ESTIMATE, 0, ST_OK);
  command(OP_COMMIT_ESTIMATE, 1, ST_OK);
  command(OP_COMMIT_SOURCE, 1, ST_OK);
  check_flow(1);

  // Frame 3 is binned though ENABLE is cleared during it
  reg_write(REG_CTRL, ENABLE | NORTH_EN);
  west_start(35);
  west_wait_pixels(1000);
  check_flow(2);
  reg_write(REG_CTRL, NORTH_EN);

  // North frame 0 passes in bypass, so only estimate B is loaded. A complete buffer takes
  // window writes while the engine is idle, so it goes in during the bypass frames.
  load_estimate(1, 7, ESTIMATE_B);
  north_wait_frames(1);
  east_wait_drained();
  wait_cycles(20);
  check_flow(3);

  // North frame 0 in bypass frees estimate A, and the engine takes frame 2
  reg_write(REG_CTRL, BYPASS | NORTH_EN);
  north_queue(32);
  north_wait_transfers(1000);
  check_flow(4);
  reg_write(REG_CTRL, NORTH_EN);
  north_wait_frames(2);
  west_wait_done();
  east_wait_drained();
  wait_cycles(50);
  check_flow(5);

  // North frame 1 is corrected with estimate B
  north_queue(NORTH_PATTERN, CHECK_TABLE_B, 0, PARTIAL_TRANSFERS - 1);
  north_wait_transfers(100);
  check_flow(6);

  // With both source buffers taken a frame is discarded; west_ready stays high
  reg_write(REG_CTRL, ENABLE | NORTH_EN);
  west_start(36);
  west_wait_pixels(1000);
  check_flow(7);
  north_wait_transfers(PARTIAL_TRANSFERS);
  north_pause();
  east_wait_drained();
endtask


// 6: SKIP refused during a started correction pass and granted before one
localparam int RACE_TRANSFERS = 160;

// SKIP against the first transfer of north frame 0: a granted SKIP must give the
// transfers to frame 1 (the whole-frame estimate in E1), a refused one leaves them to
// frame 0 (estimate A)
task automatic skip_race(real delay_ns, output logic [7:0] status);
  logic [31:0] echo;
  int table_base;

  core_reset(20.0);
  command(OP_COMMIT_ESTIMATE, 0, ST_OK);
  command(OP_COMMIT_ESTIMATE, 1, ST_OK);
  reg_write(REG_CTRL, NORTH_EN);
  east_captured.delete();
  east_capture = 1'b1;

  // The SKIP request's last byte crosses the port 285 ns after this edge, the north frame is offered delay_ns later
  @(negedge ring_clk);
  fork
    begin
      #200.0;
      ring_access(CMD_REG_WRITE, REG_COMMAND, OP_SKIP, status, echo);
    end
    begin
      #(285.0 + delay_ns);
      north_queue(NORTH_PATTERN, CHECK_NONE);
    end
  join
  while (north_t < RACE_TRANSFERS) @(posedge clk);
  north_pause();
  east_wait_drained();
  east_capture = 1'b0;

  if (status != ST_OK && status != ST_REFUSED)
    fail($sformatf("SKIP against a north frame offered %0.2f ns after its last byte answered %0d", delay_ns, status));
  table_base = (status == ST_OK) ? TRANSFERS : 0;
  for (int i = 0; i < RACE_TRANSFERS; i++)
    if (east_captured[i] != east_table[table_base + i])
      fail($sformatf("SKIP answered %0d against a north frame offered %0.2f ns after its last byte, but east word %0d is %012h, not %012h",
                     status, delay_ns, i, east_captured[i], east_table[table_base + i]));
endtask

// COMMIT_ESTIMATE against a discarded west frame. Each takes its own west sequence number, in
// either order, and after RACE_FRAMES one-pixel frames those numbers carry into bit 4.
localparam int RACE_FRAMES = 16;
localparam int RING_PERIOD_PS = 10000;

// clk and ring_clk come back to the same phase every least common multiple of their periods.
// Races started at that point meet the same edges, so a bisection ends on the clk cycle in
// which the commit arrives.
task automatic align_clocks();
  longint clk_ps;
  longint a;
  longint b;
  longint rest;
  longint common;
  longint now_ps;

  clk_ps = longint'(period_ns * 1000.0);
  a = clk_ps;
  b = RING_PERIOD_PS;
  while (b != 0) begin
    rest = a % b;
    a = b;
    b = rest;
  end
  common = clk_ps / a * RING_PERIOD_PS;
  now_ps = longint'($realtime * 1000.0);
  #(real'(common - now_ps % common) / 1000.0);
endtask

task automatic commit_race(real delay_ns, int frames, output bit sof_first);
  logic [7:0] status;
  logic [31:0] echo;
  logic [31:0] value;

  core_reset(20.0);
  for (int i = 0; i < frames; i++) begin
    west_start(90, 1);
    west_wait_done();
  end
  align_clocks();

  // The commit's last byte crosses the port 285 ns after this edge, the west_sof is offered delay_ns later
  @(negedge ring_clk);
  fork
    begin
      #200.0;
      ring_access(CMD_REG_WRITE, REG_COMMAND, OP_COMMIT_ESTIMATE, status, echo);
    end
    begin
      #(285.0 + delay_ns);
      west_start(91, 1);
    end
  join
  west_wait_done();
  if (status != ST_OK)
    fail($sformatf("COMMIT_ESTIMATE against a west_sof offered %0.2f ns after its last byte answered %0d", delay_ns, status));

  // With no frames before, SKIP frees the estimate only where it took number 0
  sof_first = 1'b0;
  if (frames == 0) begin
    command(OP_SKIP, 0, ST_OK);
    reg_read(REG_STATUS, value);
    if (value != 32'h0 && value != 32'h20) fail($sformatf("STATUS %08h after the SKIP of frame 0", value));
    sof_first = (value == 32'h20);
  end else begin
    check_flow(7);
  end
endtask

task automatic test_skip();
  load_words("estimate_a.hex", 512, ESTIMATE_A);
  load_words("correct_estimate.hex", 512, ESTIMATE_B);
  load_east_table("east_a.hex", PARTIAL_TRANSFERS, CHECK_TABLE_A);
  load_east_table("correct_east.hex", TRANSFERS, CHECK_TABLE_B);
  load_flow("skip", 8);
  load_estimate(1, 239, ESTIMATE_B);

  command(OP_SKIP, 0, ST_REFUSED);
  command(OP_COMMIT_ESTIMATE, 0, ST_OK);
  command(OP_COMMIT_ESTIMATE, 1, ST_OK);
  check_flow(0);
  command(OP_SKIP, 0, ST_OK);
  check_flow(1);

  // The next north frame is frame 1, corrected in full with the estimate in E1, with random
  // gaps and east back-pressure
  reg_write(REG_CTRL, NORTH_EN);
  east_ready_percent = 90;
  north_gap_percent = 3;
  north_queue(NORTH_PATTERN, CHECK_TABLE_B);
  north_wait_transfers(1000);
  command(OP_SKIP, 0, ST_REFUSED);
  check_flow(2);

  // E0 was freed unread; estimate A, which the races expect of north frame 0, goes in meanwhile
  load_estimate(0, 7, ESTIMATE_A);
  north_wait_frames(1);
  east_wait_drained();
  wait_cycles(20);
  check_flow(3);

  // The races need the first transfer of a frame at a known time
  east_ready_percent = 100;
  north_gap_percent = 0;

  // No frame 2 yet; then frame 2 complete and frame 3 still computed
  command(OP_SKIP, 0, ST_REFUSED);
  command(OP_COMMIT_ESTIMATE, 1, ST_OK);
  reg_write(REG_WALK_START, 239);
  command(OP_COMMIT_SOURCE, 0, ST_OK);
  wait_cycles(20);
  check_flow(4);
  command(OP_SKIP, 0, ST_OK);
  check_flow(5);
  command(OP_SKIP, 0, ST_REFUSED);
  check_flow(6);

  // The order of a SKIP and the first transfer of its frame is free, but the outcome must
  // agree with the transfers. Early frames refuse the SKIP, late ones follow a granted one.
  begin
    logic [7:0] status;
    real early;
    real late;
    early = -35.0;
    late = 45.0;
    skip_race(early, status);
    if (status != ST_REFUSED) fail("SKIP granted although its north frame started 35 ns before it arrived");
    skip_race(late, status);
    if (status != ST_OK) fail("SKIP refused although its north frame started 45 ns after it arrived");
    repeat (8) begin
      skip_race((early + late) / 2.0, status);
      if (status == ST_OK) late = (early + late) / 2.0;
      else early = (early + late) / 2.0;
    end
    for (real delay = early - 0.75; delay <= late + 0.75; delay += 0.25) skip_race(delay, status);
    note($sformatf("SKIP and the first north transfer meet between %0.2f and %0.2f ns after the last byte", early, late));
  end

  // Bisection on the order of a COMMIT_ESTIMATE and a west_sof. The last two offsets lie less
  // than a clk period apart, so one of them brings both into the same cycle, and that race
  // runs again after RACE_FRAMES discarded frames.
  begin
    real early;
    real late;
    bit sof_first;
    early = -40.0;
    late = 60.0;
    commit_race(early, 0, sof_first);
    if (!sof_first) fail("COMMIT_ESTIMATE took number 0 although the west_sof came 40 ns before it");
    commit_race(late, 0, sof_first);
    if (sof_first) fail("a west_sof took number 0 although it came 60 ns after the COMMIT_ESTIMATE");
    repeat (9) begin
      commit_race((early + late) / 2.0, 0, sof_first);
      if (sof_first) early = (early + late) / 2.0;
      else late = (early + late) / 2.0;
    end
    commit_race(early, RACE_FRAMES, sof_first);
    commit_race(late, RACE_FRAMES, sof_first);
    note($sformatf("COMMIT_ESTIMATE and a west_sof meet between %0.2f and %0.2f ns after the last byte", early, late));
  end
endtask


// 7: a walk across a frame boundary, two frames back to back
task automatic test_frame_boundary();
  localparam int FRAME_PAIRS = PAIRS - 5 * WALK_BOUNDARY;
  logic [31:0] status;
  logic [31:0] count [3];
  logic [31:0] stamp [3];
  int first;
  int second;
  longint overhead;

  load_kernel_table("boundary_kernels.hex");
  load_words("boundary_source_a.hex", SOURCE_WORDS, SOURCE_A);
  load_words("boundary_source_b.hex", SOURCE_WORDS, SOURCE_B);
  load_words("boundary_estimate_a.hex", 512, ESTIMATE_A);
  load_words("boundary_estimate_b.hex", 512, ESTIMATE_B);
  load_east_table("boundary_east.hex", TRANSFERS, CHECK_TABLE_A);
  load_flow("boundary", 3);

  // Cell row 58 and row 59 up to the walk start go into both estimate buffers; the walks
  // write the rest of row 59 (walk words 464..479 are cell rows 58 and 59)
  load_kernels();
  staging_forget();
  for (int buffer = 0; buffer < 2; buffer++)
    for (int i = 464; i < WALK_BOUNDARY; i++)
      mem_store_word(4 + 2 * buffer + (i / 8) % 2, walk_word_address(i),
                     table_word(ESTIMATE_A, 256 * ((i / 8) % 2) + walk_word_address(i)));
  load_source(0, SOURCE_A);
  load_source(1, SOURCE_B);

  // Frame B is full before frame A starts, so the engine goes straight on
  reg_write(REG_WALK_START, WALK_BOUNDARY);
  command(OP_COMMIT_SOURCE, 0, ST_OK);
  command(OP_COMMIT_SOURCE, 1, ST_OK);
  check_flow(0);
  reg_read(REG_STATUS, status);
  find_estimate(status, ESTIMATE_COMPUTING, 0, first);
  wait_pairs(1, 1000.0, 20000.0);
  read_pair_stamp(count[0], stamp[0]);

  // Close to the end of frame A, then across the boundary
  wait_pairs(FRAME_PAIRS - 4, 2000.0, 1.0e6);
  read_pair_stamp(count[1], stamp[1]);
  if (count[1] >= FRAME_PAIRS) fail($sformatf("PAIR_COUNT %0d already past frame A", count[1]));
  if (stamp[1] - stamp[0] != PAIR_CYCLES * (count[1] - count[0]))
    fail($sformatf("%0d cycles for %0d pairs in frame A", stamp[1] - stamp[0], count[1] - count[0]));
  wait_status(32'h3 << (4 + 2 * first), 32'(ESTIMATE_COMPLETE) << (4 + 2 * first), 500.0, 1.0e5,
              "end of frame A", status);
  check_flow(1);
  reg_expect(REG_FRAME_COUNT, 1, "FRAME_COUNT after frame A");
  reg_read(REG_STATUS, status);
  find_estimate(status, ESTIMATE_COMPUTING, 1, second);
  wait_pairs(FRAME_PAIRS + 3, 2000.0, 1.0e5);
  read_pair_stamp(count[2], stamp[2]);
  overhead = longint'(stamp[2] - stamp[1]) - longint'(PAIR_CYCLES) * longint'(count[2] - count[1]);
  note($sformatf("%0d cycles between frames beyond the pair spacing", overhead));
  if (overhead < 0 || overhead > FRAME_START_DRAIN)
    fail($sformatf("%0d cycles of frame end and start between pair %0d and pair %0d", overhead, count[1], count[2]));

  // North frame 0 reads estimate A while the engine computes frame B, which ends first
  reg_write(REG_CTRL, NORTH_EN);
  north_queue(52, CHECK_TABLE_A, BOUNDARY_FIRST_TRANSFER, TRANSFERS - 1);
  north_wait_transfers(1000);
  reg_read(REG_STATUS, status);
  if (!status[9] || estimate_state(status, first) != ESTIMATE_CORRECTING)
    fail($sformatf("STATUS %08h: frame B and the correction pass are not both running", status));

  // Frame B ends first, and its estimate is read back while the north frame goes on
  wait_status(32'h0000_0200, 32'h0, 1000.0, 1.0e5, "end of frame B", status);
  if (estimate_state(status, second) != ESTIMATE_COMPLETE || !status[10])
    fail($sformatf("STATUS %08h at the end of frame B", status));
  reg_expect(REG_FRAME_COUNT, 2, "FRAME_COUNT after frame B");
  reg_expect(REG_PAIR_COUNT, 2 * FRAME_PAIRS, "PAIR_COUNT after frame B");
  for (int i = 464; i < ESTIMATE_WORDS; i++) check_walk_word(second, i, ESTIMATE_B, "estimate of frame B");
  reg_read(REG_STATUS, status);
  if (!status[10]) fail("the north frame ended before frame B was read back");

  // Estimate A once the north frame is done
  north_wait_frames(1);
  east_wait_drained();
  wait_cycles(20);
  check_flow(2);
  reg_read(REG_STATUS, status);
  if (status != (32'(ESTIMATE_COMPLETE) << (4 + 2 * second))) fail($sformatf("STATUS %08h after the north frame", status));
  for (int i = 464; i < ESTIMATE_WORDS; i++) check_walk_word(first, i, ESTIMATE_A, "estimate of frame A");
endtask


// 8: a binned frame walked with full-range coefficients while the next frame is binned and
// a north frame corrected; pair spacing and the power window. Cells of walk words 243 and 244
// weigh all four zones. A core reset ends the run, and the two words and the binned grid are
// read back.
localparam int WEST_WORKLOAD = 61;
localparam int WALK_WORKLOAD = 243;
localparam int WORKLOAD_WORDS = 2;

task automatic test_workload();
  logic [31:0] status;
  logic [31:0] count [2];
  logic [31:0] stamp [2];
  longint pairs;
  longint cycles;
  int estimate;
  real busy_from;
  real busy_to;

  load_words("workload_source.hex", SOURCE_WORDS, SOURCE_A);
  load_words("estimate_a.hex", 512, ESTIMATE_A);
  load_words("workload_estimate.hex", 512, ESTIMATE_B);
  load_east_table("east_a.hex", PARTIAL_TRANSFERS, CHECK_TABLE_A);
  load_kernel_table("workload_kernels.hex");
  load_flow("workload", 3);

  // E0 takes number 0 ahead of the first frame; E0 and the kernels go in while S0 is binned
  command(OP_COMMIT_ESTIMATE, 0, ST_OK);
  reg_write(REG_WALK_START, WALK_WORKLOAD);
  reg_write(REG_CTRL, ENABLE);
  west_gap_percent = 0;
  west_start(WEST_WORKLOAD);
  load_estimate(0, 7, ESTIMATE_A);
  load_kernels();
  check_flow(0);

  // The next frame follows at once into S1, the engine walks S0 into E1, north frame 0 starts
  west_wait_done();
  west_gap_percent = 3;
  west_start(WEST_WORKLOAD + 1);
  wait_status(32'h0000_0203, 32'h0000_0203, 200.0, 20000.0, "engine taking source buffer 0", status);
  find_estimate(status, ESTIMATE_COMPUTING, 1, estimate);
  reg_write(REG_CTRL, ENABLE | NORTH_EN);
  east_ready_percent = 90;
  north_queue(NORTH_PATTERN, CHECK_TABLE_A, 0, PARTIAL_TRANSFERS - 1);
  wait_pairs(1, 500.0, 20000.0);
  check_flow(1);

  // Busy window: pairs follow each other every 4,800 cycles while all three units work
  busy_from = $realtime;
  read_pair_stamp(count[0], stamp[0]);
  wait_cycles(8 * PAIR_CYCLES);
  read_pair_stamp(count[1], stamp[1]);
  busy_to = $realtime;
  check_flow(2);
  if (!west_active || north_frames_done != 0) fail("binning or the correction pass ended within the busy window");
  pairs = count[1] - count[0];
  cycles = stamp[1] - stamp[0];
  if (pairs < 5) fail($sformatf("only %0d pairs in %0d cycles", pairs, 8 * PAIR_CYCLES));
  $display("FIGURE pair_cycles %0d", (cycles + pairs / 2) / pairs);
  if (cycles != PAIR_CYCLES * pairs) fail($sformatf("%0d cycles for %0d pairs", cycles, pairs));
  $display("FIGURE busy_from_ns %0.1f", busy_from);
  $display("FIGURE busy_to_ns %0.1f", busy_to);

  // The coefficients loaded are those of the compared words, so the window must end within them
  if (count[1] >= 5 * WORKLOAD_WORDS)
    fail($sformatf("the walk passed the compared words within the busy window (PAIR_COUNT %0d)", count[1]));

  // Word 244 is written within a pair of its last one
  wait_pairs(5 * WORKLOAD_WORDS + 2, 1000.0, 1.0e5);
  north_pause();
  east_wait_drained();
  core_reset(50.0);
  for (int i = WALK_WORKLOAD; i < WALK_WORKLOAD + WORKLOAD_WORDS; i++)
    check_walk_word(estimate, i, ESTIMATE_B, "estimate of the binned frame");

  // The reset frees S0, which still holds the grid of frame 1
  check_source_word(0, 0, SOURCE_A, "bins of -2048 samples");
  check_source_word(0, 1, SOURCE_A, "bins of 2047 samples");
  check_source_rows(0, SOURCE_A, "binned source grid");
endtask


// 9: ring protocol and every register
task automatic test_ring();
  logic [7:0] code;
  logic [31:0] value;
  logic [31:0] first_cycle;
  logic [31:0] second_cycle;
  longint first_bench;
  longint second_bench;
  longint drift;
  logic [63:0] packet;
  bit received;
  logic [15:0] read_only [9] = '{REG_ID, REG_STATUS, REG_DROP_COUNT, REG_ERROR_COUNT, REG_SEQUENCE,
                                 REG_PAIR_COUNT, REG_PAIR_STAMP, REG_CYCLE, REG_FRAME_COUNT};
  logic [15:0] missing [5] = '{16'h000C, 16'h000F, 16'h0100, 16'h8000, 16'hFFFF};
  logic [7:0] unknown [5] = '{8'h00, 8'h05, 8'h42, 8'h80, 8'hFF};
  logic [7:0] commands [8] = '{8'h00, 8'h01, 8'h13, 8'h13, 8'h03, 8'h02, 8'h02, 8'h01};
  logic [7:0] answers [8] = '{ST_REFUSED, ST_REFUSED, ST_OK, ST_REFUSED, ST_OK, ST_OK, ST_REFUSED, ST_OK};

  // Reset values
  reg_expect(REG_ID, ID_VALUE, "ID");
  reg_expect(REG_CTRL, 0, "CTRL");
  reg_expect(REG_WALK_START, 0, "WALK_START");
  reg_expect(REG_STATUS, 0, "STATUS");
  reg_expect(REG_COMMAND, 0, "COMMAND");
  reg_expect(REG_DROP_COUNT, 0, "DROP_COUNT");
  reg_expect(REG_ERROR_COUNT, 0, "ERROR_COUNT");
  reg_expect(REG_SEQUENCE, 0, "SEQUENCE");
  reg_expect(REG_PAIR_COUNT, 0, "PAIR_COUNT");
  reg_expect(REG_PAIR_STAMP, 0, "PAIR_STAMP");
  reg_expect(REG_FRAME_COUNT, 0, "FRAME_COUNT");

  // CYCLE follows clk
  reg_read(REG_CYCLE, first_cycle);
  first_bench = cycle;
  if (first_cycle > first_bench) fail($sformatf("CYCLE %0d after %0d clk cycles", first_cycle, first_bench));
  wait_cycles(5000);
  reg_read(REG_CYCLE, second_cycle);
  second_bench = cycle;
  drift = longint'(second_cycle - first_cycle) - (second_bench - first_bench);
  if (drift > 30 || drift < -30)
    fail($sformatf("CYCLE advanced %0d in %0d clk cycles", second_cycle - first_cycle, second_bench - first_bench));

  // Read-write registers, with idle cycles inside the requests
  ring_access(CMD_REG_WRITE, REG_CTRL, 32'hFFFF_FFFF, code, value, 3);
  if (code != ST_OK) fail($sformatf("CTRL write answered %0d", code));
  reg_expect(REG_CTRL, 32'h7, "CTRL after writing all ones");
  reg_write(REG_CTRL, BYPASS);
  reg_expect(REG_CTRL, BYPASS, "CTRL");
  reg_write(REG_CTRL, 0);
  reg_write(REG_WALK_START, 479);
  reg_expect(REG_WALK_START, 479, "WALK_START");
  reg_write(REG_WALK_START, 480, ST_REFUSED);
  reg_write(REG_WALK_START, 511, ST_REFUSED);
  reg_write(REG_WALK_START, 32'h0001_0005, ST_REFUSED);
  reg_expect(REG_WALK_START, 479, "WALK_START after refused writes");
  ring_access(CMD_REG_WRITE, REG_WALK_START, 32'h15A, code, value, 2);
  reg_expect(REG_WALK_START, 32'h15A, "WALK_START");
  reg_write(REG_WALK_START, 0);

  // Read-only and missing registers
  foreach (read_only[i]) reg_write(read_only[i], 32'h1234_5678, ST_BAD_ADDRESS);
  reg_expect(REG_ID, ID_VALUE, "ID after a write");
  reg_expect(REG_STATUS, 0, "STATUS after a write");
  reg_expect(REG_DROP_COUNT, 0, "DROP_COUNT after a write");
  reg_expect(REG_SEQUENCE, 0, "SEQUENCE after a write");
  reg_expect(REG_PAIR_STAMP, 0, "PAIR_STAMP after a write");
  reg_read(REG_CYCLE, value);
  if (value - second_cycle > 100000) fail($sformatf("CYCLE %08h after a write", value));
  foreach (missing[i]) begin
    ring_access(CMD_REG_READ, missing[i], 0, code, value);
    if (code != ST_BAD_ADDRESS) fail($sformatf("REG_READ of 0x%04h answered %0d", missing[i], code));
    reg_write(missing[i], 32'hFFFF_FFFF, ST_BAD_ADDRESS);
  end

  // Unknown commands
  foreach (unknown[i]) begin
    ring_access(unknown[i], REG_CTRL, 32'h0000_0007, code, value);
    if (code != ST_BAD_COMMAND) fail($sformatf("command 0x%02h answered %0d", unknown[i], code));
  end
  reg_expect(REG_CTRL, 0, "CTRL after unknown commands");

  // Forwarding with every hop count
  ring_keep_sent = 1'b1;
  for (int hop = 1; hop <= 255; hop++) begin
    ring_push_packet(random_packet(8'(hop)), 2);
    repeat ($urandom_range(3)) ring_tx.push_back('{1'b0, 8'h00});
  end
  check_forwarded("forwarding");

  // A response waits until a forwarded packet has passed
  ring_push_packet({8'h00, CMD_REG_READ, REG_ID, 32'h0});
  ring_wait_sent();
  ring_keep_sent = 1'b1;
  ring_push_packet(random_packet(8'h09), 3);
  ring_wait_sent();
  for (int wait_count = 0; wait_count < RESPONSE_TIMEOUT && ring_rx.size() < 16; wait_count++)
    @(posedge ring_clk);
  if (ring_rx.size() != 16) fail($sformatf("%0d bytes after a request and a forwarded packet", ring_rx.size()));
  for (int i = 0; i < 8; i++) begin
    if (ring_rx[i].stamp != ring_sent[i].stamp + 1 ||
        ring_rx[i].data != (i == 0 ? ring_sent[i].data - 8'd1 : ring_sent[i].data))
      fail($sformatf("forwarded byte %0d disturbed by a pending response", i));
  end
  for (int i = 0; i < 8; i++) void'(ring_rx.pop_front());
  ring_sent.delete();
  ring_keep_sent = 1'b0;
  ring_wait_response(packet, received, 10);
  if (!received || packet != {8'hFF, ST_OK, REG_ID, ID_VALUE})
    fail($sformatf("response %016h after a forwarded packet", packet));

  // COMMAND operations against the frame-flow model
  load_flow("commands", 8);
  foreach (commands[i]) begin
    reg_write(REG_COMMAND, 32'(commands[i]), answers[i]);
    wait_cycles(20);
    check_flow(i);
  end
  reg_expect(REG_COMMAND, 0, "COMMAND reads as 0");

  // Pair registers once the engine runs
  wait_cycles(2 * PAIR_CYCLES);
  reg_read(REG_PAIR_COUNT, value);
  if (value < 1 || value > 3) fail($sformatf("PAIR_COUNT %0d after two pairs' time", value));
  reg_read(REG_PAIR_STAMP, first_cycle);
  reg_read(REG_CYCLE, second_cycle);
  if (first_cycle == 0 || first_cycle > second_cycle || second_cycle - first_cycle > 3 * PAIR_CYCLES)
    fail($sformatf("PAIR_STAMP %0d with CYCLE %0d", first_cycle, second_cycle));
  reg_expect(REG_FRAME_COUNT, 0, "FRAME_COUNT during the first frame");
endtask


// Whole frame from WALK_START = 0, outside the sign-off runs
task automatic test_full_frame();
  logic [31:0] status;
  logic [31:0] started;
  logic [31:0] finished;
  logic [31:0] stamp;
  int estimate;

  load_words("walk_source.hex", SOURCE_WORDS, SOURCE_A);
  load_words("walk_estimate.hex", 512, ESTIMATE_A);
  load_kernel_table("full_kernels.hex");
  load_kernels();
  load_source(0, SOURCE_A);
  reg_write(REG_WALK_START, 0);

  // The figure runs from a CYCLE read before the commit to one after the engine is idle
  reg_read(REG_CYCLE, started);
  command(OP_COMMIT_SOURCE, 0, ST_OK);
  wait_status(32'h0000_0200, 32'h0000_0200, 100.0, 10000.0, "engine taking the frame", status);
  find_estimate(status, ESTIMATE_COMPUTING, 0, estimate);
  #(period_ns * (PAIRS * PAIR_CYCLES - 20000));
  wait_status(32'h0000_0200, 32'h0, 1.0, 1.0e6, "end of the full frame", status);
  reg_read(REG_CYCLE, finished);
  reg_read(REG_PAIR_STAMP, stamp);
  $display("FIGURE frame_cycles %0d", finished - started);
  note($sformatf("last pair done %0d cycles after the CYCLE read before the commit", stamp - started));
  if (finished - started > 11_525_000) fail($sformatf("%0d cycles for a frame", finished - started));
  reg_expect(REG_PAIR_COUNT, PAIRS, "PAIR_COUNT");
  reg_expect(REG_FRAME_COUNT, 1, "FRAME_COUNT");
  if (estimate_state(status, estimate) != ESTIMATE_COMPLETE) fail($sformatf("STATUS %08h after the frame", status));

  for (int i = 0; i < ESTIMATE_WORDS; i++) check_walk_word(estimate, i, ESTIMATE_A, "full-frame estimate");
endtask
