--- a/tb/sce_tb.sv
+++ b/tb/sce_tb.sv
@@ -111,6 +111,7 @@
   `include "sce_tb_stream.svh"
   `include "sce_tb_ring.svh"
   `include "sce_tb_tests.svh"
+  `include "sce_tb_sat.svh"
 `ifdef SCE_TB_LANES
   `include "sce_tb_lanes.svh"
 `endif
@@ -147,6 +148,7 @@
       "frame_boundary": limit_us = 8000.0;
       "workload":       limit_us = 1000.0;
       "ring":           limit_us = 500.0;
+      "sat_count":      limit_us = 1500.0;
       "full_frame":     limit_us = 15000.0;
 `ifdef SCE_TB_LANES
       "lanes_walk":     limit_us = 2000.0;
@@ -249,6 +251,14 @@
       finish_run();
     end
   end
+
+  initial begin
+    wait (started);
+    if (test_name == "sat_count") begin
+      test_sat_count();
+      finish_run();
+    end
+  end
 
   initial begin
     wait (started);
--- a/tb/sce_tb_ring.svh
+++ b/tb/sce_tb_ring.svh
@@ -26,6 +26,7 @@
 localparam logic [15:0] REG_PAIR_STAMP = 16'h0009;
 localparam logic [15:0] REG_CYCLE = 16'h000A;
 localparam logic [15:0] REG_FRAME_COUNT = 16'h000B;
+localparam logic [15:0] REG_SAT_COUNT = 16'h000C;
 
 localparam logic [31:0] ENABLE = 32'h1;
 localparam logic [31:0] BYPASS = 32'h2;
--- a/tb/sce_tb_sat.svh
+++ b/tb/sce_tb_sat.svh
@@ -0,0 +1,312 @@
+// SAT_COUNT: accesses placed against the north port, counts tied to their frames, and the sat_count run
+
+// Clock alignment makes the ring crossing repeat, so an access sent at an alignment point
+// executes a fixed number of clk edges later. A read of CYCLE sent there measures that number.
+// In align_clocks the simulator may drop the fraction of a ns from $realtime, which moves the
+// alignment point with the time of the call, so every alignment here starts at a ring_clk edge.
+longint access_edges = -1;
+longint placed_edge = 0;
+
+task automatic align_from_ring_edge();
+  @(posedge ring_clk);
+  align_clocks();
+endtask
+
+task automatic measure_access();
+  logic [31:0] value;
+  longint start;
+
+  align_from_ring_edge();
+  start = cycle;
+  reg_read(REG_CYCLE, value);
+  access_edges = core_ready_edge + longint'(value) - start;
+  note($sformatf("an access sent at a clock alignment point executes %0d clk edges later", access_edges));
+  if (access_edges < 20 || access_edges > 1000)
+    fail($sformatf("an aligned access executes %0d clk edges after it is sent", access_edges));
+endtask
+
+// The next access, sent at once, executes in the cycle that ends with edge placed_edge
+task automatic align_access();
+  if (access_edges < 0) fail("an access was placed before its delay was measured");
+  align_from_ring_edge();
+  placed_edge = cycle + access_edges;
+endtask
+
+// Returns between clk edge `target` and the next one
+task automatic wait_edge(longint target);
+  if (cycle > target) fail($sformatf("edge %0d has passed (now %0d)", target, cycle));
+  while (cycle < target) @(negedge clk);
+endtask
+
+// The north frame stands before its last transfer with nothing on the port
+task automatic north_hold_last();
+  north_pause_at = TRANSFERS - 1;
+endtask
+
+task automatic north_wait_held();
+  while (north_t != north_pause_at || north_valid) @(negedge clk);
+endtask
+
+// Lets the port take the held transfer at clk edge `target` and go on up to transfer `upto` - 1
+task automatic north_release_at(longint target, int upto);
+  wait_edge(target - 2);
+  north_pause_at = upto;
+endtask
+
+task automatic expect_last_edge(longint target, string what);
+  if (north_last_edge != target)
+    fail($sformatf("%s: the last north transfer was taken at edge %0d, not at the planned %0d",
+                   what, north_last_edge, target));
+endtask
+
+// An access executed in the cycle that ends with edge E + offset, E being the edge at which the
+// port takes the held last transfer
+task automatic access_at_frame_end(logic [7:0] code, logic [15:0] address, logic [31:0] data, int offset,
+                                   output logic [7:0] status, output logic [31:0] value);
+  longint final_edge;
+  align_access();
+  final_edge = placed_edge - offset;
+  fork
+    ring_access(code, address, data, status, value);
+    north_release_at(final_edge, TRANSFERS);
+  join
+  expect_last_edge(final_edge, $sformatf("command %02h to 0x%04h at E+%0d", code, address, offset));
+endtask
+
+task automatic read_at_frame_end(logic [15:0] address, int offset, output logic [31:0] value);
+  logic [7:0] status;
+  access_at_frame_end(CMD_REG_READ, address, 32'h0, offset, status, value);
+  if (status != ST_OK) fail($sformatf("REG_READ of 0x%04h at E+%0d answered status %0d", address, offset, status));
+endtask
+
+// A CTRL write executed in the cycle that ends with edge F - lead, F being the edge at which the
+// port takes the first transfer of the frame held at the port
+task automatic write_at_frame_start(logic [31:0] value, int lead, int upto);
+  longint first_edge;
+  align_access();
+  first_edge = placed_edge + lead;
+  fork
+    reg_write(REG_CTRL, value);
+    north_release_at(first_edge, upto);
+  join
+  if (north_first_edge != first_edge)
+    fail($sformatf("CTRL write at F-%0d: the first north transfer was taken at edge %0d, not at %0d",
+                   lead, north_first_edge, first_edge));
+endtask
+
+// A read whose execution cycle is cut by a core reset asserted after the edge before it must
+// be answered ABORTED with data 0
+task automatic read_cut_by_reset(logic [15:0] address);
+  logic [7:0] status;
+  logic [31:0] value;
+  align_access();
+  fork
+    ring_access(CMD_REG_READ, address, 32'h0, status, value);
+    begin
+      wait_edge(placed_edge - 1);
+      rst_n = 1'b0;
+      streams_stop();
+      #(50.0);
+      @(negedge clk);
+      rst_n = 1'b1;
+    end
+  join
+  staging_forget();
+  repeat (3) @(posedge clk);
+  #(40.0);
+  if (status != ST_ABORTED || value != 32'h0)
+    fail($sformatf("read of 0x%04h cut by a core reset answered %0d with data %08h, not ABORTED with 0",
+                   address, status, value));
+endtask
+
+// Counts and the SEQUENCE they belong to, per checkpoint
+logic [63:0] count_table [0:15];
+string       count_name = "";
+
+task automatic load_counts(string name, int count);
+  string path;
+  path = {CASES, "sat_", name, ".hex"};
+  count_name = name;
+  for (int i = 0; i < 16; i++) count_table[i] = '1;
+  $readmemh(path, count_table);
+  if (count_table[count - 1] === '1) fail($sformatf("case file %s is missing or short", path));
+endtask
+
+function automatic logic [31:0] table_count(int index);
+  return count_table[index][31:0];
+endfunction
+
+function automatic logic [31:0] table_sequence(int index);
+  return count_table[index][63:32];
+endfunction
+
+// SEQUENCE, SAT_COUNT and SEQUENCE again; where both north numbers agree, the count belongs to
+// the frame before that number
+task automatic read_tied_count(output logic [31:0] numbers, output logic [31:0] count);
+  logic [31:0] again;
+  for (int attempt = 0; attempt < 4; attempt++) begin
+    reg_read(REG_SEQUENCE, numbers);
+    reg_read(REG_SAT_COUNT, count);
+    reg_read(REG_SEQUENCE, again);
+    if (again[31:16] == numbers[31:16]) return;
+    numbers = again;
+  end
+  fail("the north number keeps changing while SAT_COUNT is read");
+endtask
+
+task automatic check_count(int index);
+  logic [31:0] numbers;
+  logic [31:0] count;
+  read_tied_count(numbers, count);
+  if (numbers != table_sequence(index) || count != table_count(index))
+    fail($sformatf("checkpoint %0d of sat_%s: SEQUENCE %08h with SAT_COUNT %08h, expected %08h with %08h",
+                   index, count_name, numbers, count, table_sequence(index), table_count(index)));
+endtask
+
+task automatic expect_count(logic [31:0] value, int index, string what);
+  if (value != table_count(index))
+    fail($sformatf("%s: SAT_COUNT %08h, expected %08h", what, value, table_count(index)));
+endtask
+
+
+// 10: SAT_COUNT of corrected, bypassed and clean frames with the clip estimate in E0, the exact
+// publishing edge, BYPASS against a frame's first transfer, back-pressure and resets
+localparam int CUT_TRANSFERS = 5000;
+localparam int STALL_CYCLES = 1000;
+
+task automatic test_sat_count();
+  logic [31:0] value;
+  logic [7:0] status;
+  longint final_edge;
+
+  load_counts("count", 7);
+  load_words("sat_estimate.hex", 512, ESTIMATE_A);
+  load_east_table("sat_east_mixed.hex", PARTIAL_TRANSFERS, CHECK_TABLE_A);
+  load_east_table("sat_east_limit.hex", PARTIAL_TRANSFERS, CHECK_TABLE_B);
+  check_count(0);
+  measure_access();
+  load_estimate(0, 239, ESTIMATE_A);
+
+  // A frame that clips everywhere, cut by a core reset; reads during the reset are IN_RESET
+  reg_write(REG_CTRL, NORTH_EN);
+  command(OP_COMMIT_ESTIMATE, 0, ST_OK);
+  north_queue(CLIP_ALL);
+  north_wait_transfers(CUT_TRANSFERS);
+  reg_expect(REG_SAT_COUNT, table_count(0), "SAT_COUNT in the frame cut by a core reset");
+  @(posedge clk);
+  #(period_ns * 0.37);
+  rst_n = 1'b0;
+  streams_stop();
+  ring_access(CMD_REG_READ, REG_SAT_COUNT, 32'h0, status, value);
+  if (status != ST_IN_RESET) fail($sformatf("SAT_COUNT read during a core reset answered %0d", status));
+  @(negedge clk);
+  rst_n = 1'b1;
+  repeat (3) @(posedge clk);
+  #(40.0);
+  check_count(1);
+
+  // Frame 0, mixed: BYPASS set in the cycle that takes its first transfer acts from frame 1 on.
+  // A ring reset leaves the count in progress.
+  command(OP_COMMIT_ESTIMATE, 0, ST_OK);
+  reg_write(REG_CTRL, NORTH_EN);
+  north_pause_at = 0;
+  north_queue(CLIP_MIXED, CHECK_TABLE_A, 0, PARTIAL_TRANSFERS - 1);
+  write_at_frame_start(NORTH_EN | BYPASS, 0, TRANSFERS - 1);
+  north_wait_transfers(20000);
+  ring_reset(40.0);
+  reg_expect(REG_SAT_COUNT, table_count(1), "SAT_COUNT during frame 0");
+
+  // East stalled from three cycles before the last transfer: the count is complete at E+7
+  north_wait_held();
+  align_access();
+  final_edge = placed_edge - 8;
+  fork
+    reg_read(REG_SAT_COUNT, value);
+    begin
+      wait_edge(final_edge - 4);
+      east_ready_percent = 0;
+      north_release_at(final_edge, TRANSFERS);
+    end
+  join
+  expect_last_edge(final_edge, "SAT_COUNT read at E+8 with the east port stalled");
+  if (east_expect.size() == 0) fail("the east port delivered frame 0 before the stall");
+  expect_count(value, 2, "read at E+8 with the east port stalled");
+  wait_edge(final_edge + STALL_CYCLES);
+  east_ready_percent = 100;
+  east_wait_drained();
+  check_count(2);
+
+  // Frame 1 in E1: BYPASS set two cycles before its first transfer, so it passes unchanged.
+  // North_ready is low in the cycle after a CTRL write while no north frame is in progress, so a
+  // write one cycle before the first transfer cannot be made. A ring reset and a write to
+  // SAT_COUNT leave the held count.
+  reg_write(REG_CTRL, NORTH_EN);
+  command(OP_COMMIT_ESTIMATE, 1, ST_OK);
+  north_pause_at = 0;
+  north_queue(CLIP_MIXED);
+  write_at_frame_start(NORTH_EN | BYPASS, 2, TRANSFERS - 1);
+  reg_write(REG_CTRL, NORTH_EN);
+  command(OP_COMMIT_ESTIMATE, 0, ST_OK);
+  ring_reset(40.0);
+  reg_expect(REG_SAT_COUNT, table_count(2), "SAT_COUNT after a ring reset in frame 1");
+  reg_write(REG_SAT_COUNT, 32'hFFFF_FFFF, ST_BAD_ADDRESS);
+  reg_expect(REG_SAT_COUNT, table_count(2), "SAT_COUNT after a write to it");
+
+  // Frame 2 clips everywhere and follows frame 1 back to back, so its first transfers come
+  // before frame 1 publishes; frame 1 still holds the old count at E+7
+  north_queue(CLIP_ALL);
+  north_wait_held();
+  read_at_frame_end(REG_SAT_COUNT, 7, value);
+  expect_count(value, 2, "read at E+7 of frame 1");
+  if (north_first_edge - north_last_edge > 6)
+    fail($sformatf("frame 2 started %0d edges after frame 1 ended, after its publishing edge",
+                   north_first_edge - north_last_edge));
+  north_hold_last();
+  check_count(3);
+  reg_expect(REG_SAT_COUNT, table_count(3), "SAT_COUNT during frame 2");
+
+  // Frame 3 in E1 is skipped at E+3 of frame 2, which still publishes at E+7
+  command(OP_COMMIT_ESTIMATE, 1, ST_OK);
+  north_wait_held();
+  access_at_frame_end(CMD_REG_WRITE, REG_COMMAND, OP_SKIP, 3, status, value);
+  if (status != ST_OK) fail($sformatf("SKIP at E+3 of frame 2 answered %0d", status));
+  check_count(4);
+
+  // Frame 4 puts every output at a limit and clips nowhere; the north number is new at E+1
+  command(OP_COMMIT_ESTIMATE, 0, ST_OK);
+  north_hold_last();
+  north_queue(CLIP_LIMIT, CHECK_TABLE_B, 0, PARTIAL_TRANSFERS - 1);
+  north_wait_transfers(1000);
+  reg_expect(REG_SAT_COUNT, table_count(4), "SAT_COUNT during frame 4");
+  north_wait_held();
+  read_at_frame_end(REG_SEQUENCE, 1, value);
+  if (value != table_sequence(5)) fail($sformatf("SEQUENCE %08h at E+1 of frame 4, expected %08h", value, table_sequence(5)));
+  east_wait_drained();
+  check_count(5);
+
+  // Frame 5 clips everywhere. A one-cycle core reset asserted after its last transfer ends
+  // before E+7 and must still cancel the publication; the read it cuts is ABORTED with data 0.
+  command(OP_COMMIT_ESTIMATE, 0, ST_OK);
+  north_hold_last();
+  north_queue(CLIP_ALL);
+  north_wait_held();
+  align_access();
+  final_edge = placed_edge - 3;
+  fork
+    ring_access(CMD_REG_READ, REG_SAT_COUNT, 32'h0, status, value);
+    begin
+      north_release_at(final_edge, TRANSFERS);
+      wait_edge(final_edge + 2);
+      rst_n = 1'b0;
+      streams_stop();
+      @(negedge clk);
+      rst_n = 1'b1;
+    end
+  join
+  expect_last_edge(final_edge, "frame 5 cut by a core reset after its last transfer");
+  if (status != ST_ABORTED || value != 32'h0)
+    fail($sformatf("SAT_COUNT read cut by a core reset answered %0d with data %08h", status, value));
+  staging_forget();
+  wait_cycles(20);
+  check_count(6);
+endtask
--- a/tb/sce_tb_stream.svh
+++ b/tb/sce_tb_stream.svh
@@ -19,9 +19,39 @@
   return {q[11:0], i[11:0]};
 endfunction
 
+// North patterns from CLIP_ALL on go with an estimate of I = 1 and Q = -1 in every cell, against
+// which I clips only at -2048 and Q only at 2047, and -2047 and 2046 put the output at the limit
+// without clipping. CLIP_MIXED clips the samples that a mask of the transfer names (bit 2j + part
+// for pixel 2t + j), with t mod CLIP_PERIOD as the mask up to 15 and 15 after it.
+localparam int CLIP_ALL = 200;
+localparam int CLIP_LIMIT = 201;
+localparam int CLIP_MIXED = 202;
+localparam int CLIP_PERIOD = 26;
+
+function automatic logic [23:0] clip_pixel(int pattern, int x, int y);
+  int t;
+  logic [3:0] mask;
+  bit at_limit;
+  int i;
+  int q;
+  t = (y * WIDTH + x) / 2;
+  if (pattern == CLIP_ALL) mask = 4'hF;
+  else if (pattern == CLIP_LIMIT) mask = 4'h0;
+  else mask = 4'((t % CLIP_PERIOD < 16) ? t % CLIP_PERIOD : 15);
+  at_limit = (pattern == CLIP_LIMIT) || (t / CLIP_PERIOD) % 3 == 0;
+  if (mask[2 * (x % 2)]) i = -2048;
+  else if (at_limit) i = -2047;
+  else i = (x * 13 + y * 7 + (x * y) % 97) % 4095 - 2047;
+  if (mask[2 * (x % 2) + 1]) q = 2047;
+  else if (at_limit) q = 2046;
+  else q = (x * 17 + y * 5 + (x * y) % 89) % 4095 - 2048;
+  return {q[11:0], i[11:0]};
+endfunction
+
 function automatic logic [23:0] north_pixel(int pattern, int x, int y);
   int i;
   int q;
+  if (pattern >= CLIP_ALL) return clip_pixel(pattern, x, y);
   i = (x * 13 + y * 7 + (x * y) % 97 + pattern * 59) % 4096 - 2048;
   q = (x * 17 + y * 5 + (x * y) % 89 + pattern * 23) % 4096 - 2048;
   return {q[11:0], i[11:0]};
@@ -70,6 +100,8 @@
 int     north_gap_percent = 0;
 longint north_taken = 0;
 int     north_frames_done = 0;
+longint north_first_edge = 0;
+longint north_last_edge = 0;
 
 // East sink and its expected words
 typedef struct {
@@ -87,11 +119,17 @@
 
 logic [47:0] east_table [0:2*TRANSFERS-1];
 
-// Output checks start once the first reset has acted
+// Output checks start once the first reset has acted. The first edge with west_ready high
+// ends the core's first cycle out of reset, in which CYCLE reads 0.
 bit judge_core = 1'b0;
 int release_edges = 0;
+bit core_ready_seen = 1'b0;
+longint core_ready_edge = 0;
 
-always @(negedge rst_n) release_edges = 0;
+always @(negedge rst_n) begin
+  release_edges = 0;
+  core_ready_seen = 1'b0;
+end
 
 always @(posedge clk) begin
   north_frame_t frame;
@@ -112,6 +150,10 @@
     if (rst_n && release_edges >= 3 && !west_ready)
       fail($sformatf("west_ready low at the clk edge %0d after rst_n was released", release_edges));
   end
+  if (west_ready === 1'b1 && !core_ready_seen) begin
+    core_ready_seen = 1'b1;
+    core_ready_edge = cycle;
+  end
 
   // West transfer
   if (west_valid && west_ready) begin
@@ -136,8 +178,10 @@
     end
     east_expect.push_back(expected);
     north_taken = north_taken + 1;
+    if (north_t == 0) north_first_edge = cycle;
     north_t = north_t + 1;
     if (north_t == TRANSFERS) begin
+      north_last_edge = cycle;
       void'(north_frames.pop_front());
       north_frames_done = north_frames_done + 1;
       north_t = 0;
--- a/tb/sce_tb_tests.svh
+++ b/tb/sce_tb_tests.svh
@@ -459,6 +459,8 @@
   if (code != ST_IN_RESET) fail($sformatf("REG_READ during a core reset answered %0d", code));
   ring_access(CMD_REG_WRITE, REG_WALK_START, 32'h33, code, value);
   if (code != ST_IN_RESET) fail($sformatf("REG_WRITE during a core reset answered %0d", code));
+  ring_access(CMD_REG_READ, REG_SAT_COUNT, 0, code, value);
+  if (code != ST_IN_RESET) fail($sformatf("SAT_COUNT read during a core reset answered %0d", code));
 
   // A new frame's first pixel and a north transfer wait at the ports
   west_start(72);
@@ -478,6 +480,7 @@
   reg_expect(REG_PAIR_COUNT, 0, "PAIR_COUNT after the core reset");
   reg_expect(REG_PAIR_STAMP, 0, "PAIR_STAMP after the core reset");
   reg_expect(REG_FRAME_COUNT, 0, "FRAME_COUNT after the core reset");
+  reg_expect(REG_SAT_COUNT, 0, "SAT_COUNT after a core reset in mid-frame");
 
   // NORTH_EN is 0 after the reset; in bypass the north frame then passes unchanged
   north_expect_stall(500, "NORTH_EN is 0 after a core reset");
@@ -550,7 +553,11 @@
 
 // 4: malformed first-pass frames, ERROR_COUNT and their place in the north order
 task automatic test_malformed();
+  logic [31:0] value;
+
   load_flow("malformed", 8);
+  load_counts("malformed", 1);
+  measure_access();
 
   reg_write(REG_CTRL, NORTH_EN);
   reg_write(REG_WALK_START, 239);
@@ -580,11 +587,19 @@
   // The discarded frame is skipped, the first malformed one passes unchanged, the other
   // two are skipped, and the frame being binned waits
   command(OP_SKIP, 0, ST_OK);
+  north_hold_last();
   north_queue(14);
   north_wait_transfers(1000);
   check_flow(5);
+
+  // The north number is still the old one in the cycle that takes the last transfer, and the
+  // frame without estimate counts 0
+  north_wait_held();
+  read_at_frame_end(REG_SEQUENCE, 0, value);
+  if (value != flow_table[5][63:32]) fail($sformatf("SEQUENCE %08h at E of north frame 1", value));
   north_wait_frames(1);
   east_wait_drained();
+  check_count(0);
   command(OP_SKIP, 0, ST_OK);
   command(OP_SKIP, 0, ST_OK);
   check_flow(6);
@@ -601,6 +616,7 @@
   load_words("estimate_b.hex", 512, ESTIMATE_B);
   load_east_table("east_b.hex", PARTIAL_TRANSFERS, CHECK_TABLE_B);
   load_flow("frames", 8);
+  load_counts("frames", 2);
 
   // A bypass frame before any first-pass frame passes and takes no number; BYPASS
   // cleared during it acts on the next frame
@@ -631,6 +647,7 @@
   east_wait_drained();
   wait_cycles(20);
   check_flow(3);
+  check_count(0);
 
   // North frame 0 in bypass frees estimate A, and the engine takes frame 2
   reg_write(REG_CTRL, BYPASS | NORTH_EN);
@@ -643,6 +660,7 @@
   east_wait_drained();
   wait_cycles(50);
   check_flow(5);
+  check_count(1);
 
   // North frame 1 is corrected with estimate B
   north_queue(NORTH_PATTERN, CHECK_TABLE_B, 0, PARTIAL_TRANSFERS - 1);
@@ -778,7 +796,9 @@
   load_east_table("east_a.hex", PARTIAL_TRANSFERS, CHECK_TABLE_A);
   load_east_table("correct_east.hex", TRANSFERS, CHECK_TABLE_B);
   load_flow("skip", 8);
+  load_counts("skip", 1);
   load_estimate(1, 239, ESTIMATE_B);
+  measure_access();
 
   command(OP_SKIP, 0, ST_REFUSED);
   command(OP_COMMIT_ESTIMATE, 0, ST_OK);
@@ -792,6 +812,7 @@
   reg_write(REG_CTRL, NORTH_EN);
   east_ready_percent = 90;
   north_gap_percent = 3;
+  north_hold_last();
   north_queue(NORTH_PATTERN, CHECK_TABLE_B);
   north_wait_transfers(1000);
   command(OP_SKIP, 0, ST_REFUSED);
@@ -799,10 +820,21 @@
 
   // E0 was freed unread; estimate A, which the races expect of north frame 0, goes in meanwhile
   load_estimate(0, 7, ESTIMATE_A);
+
+  // SAT_COUNT still reads 0 at E+6 of the frame, then the frame's count, clipped in I and Q
+  begin
+    logic [31:0] value;
+    north_wait_held();
+    north_gap_percent = 0;
+    east_wait_drained();
+    read_at_frame_end(REG_SAT_COUNT, 6, value);
+    if (value != 0) fail($sformatf("SAT_COUNT %08h at E+6 of the first north frame", value));
+  end
   north_wait_frames(1);
   east_wait_drained();
   wait_cycles(20);
   check_flow(3);
+  check_count(0);
 
   // The races need the first transfer of a frame at a known time
   east_ready_percent = 100;
@@ -820,6 +852,11 @@
   command(OP_SKIP, 0, ST_REFUSED);
   check_flow(6);
 
+  // A read of the held count whose execution cycle is cut by a core reset
+  reg_expect(REG_SAT_COUNT, table_count(0), "SAT_COUNT before a read cut by a core reset");
+  read_cut_by_reset(REG_SAT_COUNT);
+  reg_expect(REG_SAT_COUNT, 0, "SAT_COUNT after a core reset");
+
   // The order of a SKIP and the first transfer of its frame is free, but the outcome must
   // agree with the transfers. Early frames refuse the SKIP, late ones follow a granted one.
   begin
@@ -1046,9 +1083,10 @@
   longint drift;
   logic [63:0] packet;
   bit received;
-  logic [15:0] read_only [9] = '{REG_ID, REG_STATUS, REG_DROP_COUNT, REG_ERROR_COUNT, REG_SEQUENCE,
-                                 REG_PAIR_COUNT, REG_PAIR_STAMP, REG_CYCLE, REG_FRAME_COUNT};
-  logic [15:0] missing [5] = '{16'h000C, 16'h000F, 16'h0100, 16'h8000, 16'hFFFF};
+  logic [15:0] read_only [10] = '{REG_ID, REG_STATUS, REG_DROP_COUNT, REG_ERROR_COUNT, REG_SEQUENCE,
+                                  REG_PAIR_COUNT, REG_PAIR_STAMP, REG_CYCLE, REG_FRAME_COUNT, REG_SAT_COUNT};
+  logic [15:0] missing [7] = '{16'h000D, 16'h000F, 16'h0100, 16'h010C, 16'h8000, 16'hFF0C, 16'hFFFF};
+  logic [255:0] word;
   logic [7:0] unknown [5] = '{8'h00, 8'h05, 8'h42, 8'h80, 8'hFF};
   logic [7:0] commands [8] = '{8'h00, 8'h01, 8'h13, 8'h13, 8'h03, 8'h02, 8'h02, 8'h01};
   logic [7:0] answers [8] = '{ST_REFUSED, ST_REFUSED, ST_OK, ST_REFUSED, ST_OK, ST_OK, ST_REFUSED, ST_OK};
@@ -1065,6 +1103,7 @@
   reg_expect(REG_PAIR_COUNT, 0, "PAIR_COUNT");
   reg_expect(REG_PAIR_STAMP, 0, "PAIR_STAMP");
   reg_expect(REG_FRAME_COUNT, 0, "FRAME_COUNT");
+  reg_expect(REG_SAT_COUNT, 0, "SAT_COUNT");
 
   // CYCLE follows clk
   reg_read(REG_CYCLE, first_cycle);
@@ -1101,6 +1140,7 @@
   reg_expect(REG_DROP_COUNT, 0, "DROP_COUNT after a write");
   reg_expect(REG_SEQUENCE, 0, "SEQUENCE after a write");
   reg_expect(REG_PAIR_STAMP, 0, "PAIR_STAMP after a write");
+  reg_expect(REG_SAT_COUNT, 0, "SAT_COUNT after a write");
   reg_read(REG_CYCLE, value);
   if (value - second_cycle > 100000) fail($sformatf("CYCLE %08h after a write", value));
   foreach (missing[i]) begin
@@ -1109,6 +1149,13 @@
     reg_write(missing[i], 32'hFFFF_FFFF, ST_BAD_ADDRESS);
   end
 
+  // As a window address 0x000C is slice 4 of word 1 in macro 0
+  word = random_word();
+  mem_write_word(0, 1, word);
+  ring_access(CMD_MEM_READ, REG_SAT_COUNT, 0, code, value);
+  if (code != ST_OK || value != word[159:128])
+    fail($sformatf("MEM_READ of 0x000C answered %0d with %08h, not slice 4 of word 1 (%08h)", code, value, word[159:128]));
+
   // Unknown commands
   foreach (unknown[i]) begin
     ring_access(unknown[i], REG_CTRL, 32'h0000_0007, code, value);
