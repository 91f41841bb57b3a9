// Runs of the LANES = 4 build, outside the sign-off runs

localparam int LANES_WALK_END = 479;
localparam int LANES_WALK_MID = 162;
localparam int LANES_MID_WORDS = 3;
localparam int LANES_SHORT_FRAME = 4000;
localparam int LANES_PATTERN = 120;

function automatic int walk_word_macro(int buffer, int i);
  return 4 + 2 * buffer + (i / 8) % 2;
endfunction

task automatic check_pair_spacing(logic [31:0] first_count, logic [31:0] first_stamp,
                                  logic [31:0] last_count, logic [31:0] last_stamp, string what);
  if (last_count - first_count < 2) fail($sformatf("%s: only %0d pairs apart", what, last_count - first_count));
  if (last_stamp - first_stamp != PAIR_CYCLES * (last_count - first_count))
    fail($sformatf("%s: %0d cycles for %0d pairs, expected %0d each", what, last_stamp - first_stamp,
                   last_count - first_count, PAIR_CYCLES));
endtask


// Walks of the last five pairs and of three words across a zone frame change
task automatic test_lanes_walk();
  logic [31:0] status;
  logic [31:0] count [4];
  logic [31:0] stamp [4];
  logic [255:0] marker;
  int estimate;
  int after;

  load_words("lanes4_source.hex", SOURCE_WORDS, SOURCE_A);
  load_words("lanes4_estimate.hex", 512, ESTIMATE_A);
  load_kernel_table("lanes4_kernels.hex");
  load_kernels();
  load_source(0, SOURCE_A);

  // The words beside both walks keep what the window wrote
  after = LANES_WALK_MID + LANES_MID_WORDS;
  marker = {16'h0, {10{24'h5A3C96}}};
  mem_write_word(walk_word_macro(0, LANES_WALK_END - 1), walk_word_address(LANES_WALK_END - 1), marker);
  mem_write_word(walk_word_macro(1, LANES_WALK_MID - 1), walk_word_address(LANES_WALK_MID - 1), marker);
  mem_write_word(walk_word_macro(1, after), walk_word_address(after), marker);

  // The last five pairs end the frame in E0
  reg_write(REG_WALK_START, LANES_WALK_END);
  command(OP_COMMIT_SOURCE, 0, ST_OK);
  wait_status(32'h0000_0203, 32'h0000_0203, 200.0, 20000.0, "engine taking source buffer 0", status);
  find_estimate(status, ESTIMATE_COMPUTING, 0, estimate);
  wait_pairs(1, 1000.0, 40000.0);
  read_pair_stamp(count[0], stamp[0]);
  wait_status(32'h0000_0200, 32'h0, 2000.0, 100000.0, "engine finishing the frame", status);
  read_pair_stamp(count[1], stamp[1]);
  if (count[1] != PAIRS - 5 * LANES_WALK_END) fail($sformatf("PAIR_COUNT %0d after the walk", count[1]));
  check_pair_spacing(count[0], stamp[0], count[1], stamp[1], "walk of the last five pairs");
  if (status != 32'h0000_0020) fail($sformatf("STATUS %08h after the walk", status));
  reg_expect(REG_FRAME_COUNT, 1, "FRAME_COUNT");
  check_walk_word(0, LANES_WALK_END, ESTIMATE_A, "last five pairs");
  mem_check_word(walk_word_macro(0, LANES_WALK_END - 1), walk_word_address(LANES_WALK_END - 1), marker,
                 "word before the walk start");

  // The same grid from word 162 into E1, stopped by a core reset before word 165 is written
  reg_write(REG_WALK_START, LANES_WALK_MID);
  command(OP_COMMIT_SOURCE, 0, ST_OK);
  wait_status(32'h0000_02FF, 32'h0000_0263, 200.0, 20000.0, "engine taking source buffer 0 into E1", status);
  find_estimate(status, ESTIMATE_COMPUTING, 1, estimate);
  wait_pairs(count[1] + 1, 1000.0, 40000.0);
  read_pair_stamp(count[2], stamp[2]);
  wait_pairs(count[1] + 5 * LANES_MID_WORDS + 1, 2000.0, 200000.0);
  read_pair_stamp(count[3], stamp[3]);
  check_pair_spacing(count[2], stamp[2], count[3], stamp[3], "walk of cell row 20");
  reg_expect(REG_STATUS, 32'h0000_0263, "STATUS during the walk of cell row 20");
  reg_expect(REG_FRAME_COUNT, 1, "FRAME_COUNT during the walk of cell row 20");
  if (count[3] > count[1] + 5 * LANES_MID_WORDS + 3)
    fail($sformatf("PAIR_COUNT %0d read too late to stop the walk before word %0d", count[3], after));
  core_reset(50.0);

  for (int i = LANES_WALK_MID; i < after; i++)
    check_walk_word(1, i, ESTIMATE_A, "walk across the zone frame change in cell row 20");
  mem_check_word(walk_word_macro(1, LANES_WALK_MID - 1), walk_word_address(LANES_WALK_MID - 1), marker,
                 "word before the walk start");
  mem_check_word(walk_word_macro(1, after), walk_word_address(after), marker, "word after the core reset");
endtask


// Every first-pass frame after an accepted one is discarded
task automatic test_lanes_flow();
  logic [31:0] status;

  load_flow("lanes4", 16);
  reg_write(REG_WALK_START, LANES_WALK_END);
  reg_write(REG_CTRL, ENABLE);
  check_flow(0);

  // Frame 0 goes to S0 and is computed; frame 1 is discarded although S1 is free
  west_start(LANES_PATTERN);
  west_wait_pixels(1000);
  check_flow(1);
  west_wait_done();
  west_start(LANES_PATTERN + 1, LANES_SHORT_FRAME);
  west_wait_pixels(1000);
  check_flow(2);
  west_wait_done();

  // Frame 2 goes to S1 while S0 is computed; frame 3 is discarded although S0 is free,
  // and its extra eol counts as no error
  west_start(LANES_PATTERN + 2);
  west_wait_pixels(1000);
  wait_status(32'h0000_0200, 32'h0, 2000.0, 100000.0, "engine finishing frame 0", status);
  check_flow(3);
  reg_expect(REG_FRAME_COUNT, 1, "FRAME_COUNT after frame 0");
  reg_expect(REG_PAIR_COUNT, PAIRS - 5 * LANES_WALK_END, "PAIR_COUNT after frame 0");
  west_wait_done();
  west_start(LANES_PATTERN + 3, LANES_SHORT_FRAME, DEFECT_EXTRA_EOL, 100);
  west_wait_done();
  wait_cycles(20);
  check_flow(4);

  // Frame 4 is a commit, which waits in S0 for an estimate buffer
  command(OP_COMMIT_SOURCE, 0, ST_OK);
  check_flow(5);
  wait_status(32'h0000_0200, 32'h0, 2000.0, 100000.0, "engine finishing frame 2", status);
  check_flow(6);
  reg_expect(REG_FRAME_COUNT, 2, "FRAME_COUNT after frame 2");
  reg_expect(REG_PAIR_COUNT, 2 * (PAIRS - 5 * LANES_WALK_END), "PAIR_COUNT after frame 2");

  // The commit does not count as a first-pass frame, so frame 5 is accepted. Frame 6 cuts
  // it short and is discarded, since a malformed frame counts as accepted.
  west_start(LANES_PATTERN + 5, LANES_SHORT_FRAME);
  west_wait_pixels(1000);
  check_flow(7);
  west_wait_done();
  west_start(LANES_PATTERN + 6, LANES_SHORT_FRAME);
  west_wait_pixels(1000);
  check_flow(8);
  west_wait_done();

  // Frame 7 misses the eol of its second line, and frame 8 after it is discarded
  west_start(LANES_PATTERN + 7, 2 * WIDTH + 100, DEFECT_MISSING_EOL, 2 * WIDTH - 1);
  west_wait_done();
  wait_cycles(20);
  check_flow(9);
  west_start(LANES_PATTERN + 8, LANES_SHORT_FRAME);
  west_wait_pixels(1000);
  reg_write(REG_CTRL, 0);
  check_flow(10);
  west_wait_done();

  // Frame 9 starts with ENABLE clear, so frame 10 is accepted; frame 11 cuts it short
  west_start(LANES_PATTERN + 9, LANES_SHORT_FRAME);
  west_wait_pixels(1000);
  reg_write(REG_CTRL, ENABLE);
  check_flow(11);
  west_wait_done();
  west_start(LANES_PATTERN + 10, LANES_SHORT_FRAME);
  west_wait_pixels(1000);
  check_flow(12);
  west_wait_done();
  west_start(LANES_PATTERN + 11, LANES_SHORT_FRAME);
  west_wait_pixels(1000);
  check_flow(13);
  west_wait_done();

  // A core reset in accepted frame 12; the first frame after it is accepted again
  west_start(LANES_PATTERN + 12);
  west_wait_pixels(1000);
  check_flow(14);
  core_reset(50.0);
  reg_write(REG_CTRL, ENABLE);
  west_start(LANES_PATTERN + 13, LANES_SHORT_FRAME);
  west_wait_done();
  west_start(LANES_PATTERN + 14, LANES_SHORT_FRAME);
  west_wait_pixels(1000);
  check_flow(15);
  west_wait_done();
endtask
