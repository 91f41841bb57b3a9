--- a/tb/sce_tb.sv
+++ b/tb/sce_tb.sv
@@ -115,6 +115,7 @@
 `ifdef SCE_TB_LANES
   `include "sce_tb_lanes.svh"
 `endif
+  `include "sce_tb_rules.svh"
 
   // Clock generators; ring_clk starts at an odd phase to keep the domains apart
   initial begin
@@ -154,6 +155,7 @@
       "lanes_walk":     limit_us = 2000.0;
       "lanes_flow":     limit_us = 3000.0;
 `endif
+      "rules":          limit_us = 1000.0;
       default: begin
         $display("BENCH FAIL: unknown or missing +test=%s", test_name);
         $finish;
@@ -286,4 +288,12 @@
   end
 `endif
 
+  initial begin
+    wait (started);
+    if (test_name == "rules") begin
+      test_rules();
+      finish_run();
+    end
+  end
+
 endmodule
--- a/tb/sce_tb_rules.svh
+++ b/tb/sce_tb_rules.svh
@@ -0,0 +1,419 @@
+// The rules run: ring resets in an access, COMMIT_ESTIMATE order, and commits and window writes against a west_sof
+
+localparam int RULES_WEST = 140;
+localparam int RULES_NORTH = 141;
+localparam real LAST_BYTE_NS = 80.0;
+localparam int PULSE_BEFORE = 10;
+localparam int PULSE_AFTER = 25;
+localparam int SOF_MARGIN = 6;
+localparam int NORTH_BOUND = 40000;
+
+real pulse_widths [5] = '{0.8, 1.6, 2.4, 3.2, 4.0};
+
+// Clk edges against simulated time, from one falling edge: rising edge clk_mark came half a
+// period before it
+longint clk_mark = 0;
+real    clk_mark_ns = 0.0;
+
+task automatic mark_clk();
+  @(negedge clk);
+  clk_mark = cycle;
+  clk_mark_ns = $realtime - period_ns / 2.0;
+endtask
+
+function automatic real edge_time(longint number);
+  return clk_mark_ns + real'(number - clk_mark) * period_ns;
+endfunction
+
+function automatic longint first_edge_after(real time_ns);
+  return clk_mark + longint'($floor((time_ns - clk_mark_ns) / period_ns)) + 1;
+endfunction
+
+// A request pushed at a rising ring_clk edge has its last byte taken eight ring_clk edges
+// later, and executes crossing_edges clk edges after the first clk edge that follows
+longint crossing_edges = -1;
+longint byte_edge = 0;
+longint exec_edge = 0;
+real    request_sent_ns = 0.0;
+
+task automatic plan_request();
+  mark_clk();
+  @(posedge ring_clk);
+  request_sent_ns = $realtime;
+  byte_edge = first_edge_after(request_sent_ns + LAST_BYTE_NS);
+  exec_edge = byte_edge + crossing_edges;
+endtask
+
+task automatic measure_crossing();
+  logic [31:0] value;
+  plan_request();
+  reg_read(REG_CYCLE, value);
+  crossing_edges = core_ready_edge + longint'(value) - byte_edge;
+  note($sformatf("an access executes %0d clk edges after the clk edge that follows its last byte", crossing_edges));
+  if (crossing_edges < 1 || crossing_edges > 40)
+    fail($sformatf("an access executes %0d clk edges after its last byte", crossing_edges));
+endtask
+
+function automatic string edge_name(longint offset);
+  if (offset == 0) return "C";
+  if (offset > 0) return $sformatf("C+%0d", offset);
+  return $sformatf("C%0d", offset);
+endfunction
+
+// The west port takes a one-pixel frame (a west_sof) at clk edge target
+task automatic west_sof_at(longint target);
+  longint taken;
+  wait_edge(target - 2);
+  taken = west_taken;
+  west_start(RULES_WEST, 1);
+  while (west_taken == taken) @(negedge clk);
+  if (cycle != target) fail($sformatf("the west_sof was taken at edge %0d, not at the planned %0d", cycle, target));
+endtask
+
+task automatic rules_fresh_start();
+  ring_reset(40.0);
+  core_reset(20.0);
+  if (crossing_edges < 0) measure_crossing();
+endtask
+
+
+// 1: short ring resets around the last byte of a SKIP (kind 0) or of a kernel write (kind 1)
+localparam int PULSE_SKIP = 0;
+localparam int PULSE_KERNEL = 1;
+
+int pulse_trials [2] = '{0, 0};
+int pulse_effects [2] = '{0, 0};
+
+// ring_rst_n low for width_ns from the falling clk edge before edge byte_edge + offset. A pulse
+// that would take in a rising ring_clk edge is left out, since the ring side would see it.
+task automatic ring_pulse_trial(int kind, int offset, real width_ns, inout logic [31:0] known);
+  logic [63:0] request;
+  logic [63:0] response;
+  bit received;
+  real start_ns;
+  real ring_edge_ns;
+  logic [31:0] value;
+  logic [31:0] expected;
+  string access_name;
+  string value_name;
+  string what;
+
+  // Two frames ahead of the north number, so that a SKIP done twice is granted twice
+  if (kind == PULSE_SKIP) begin
+    while (16'(known[15:0] - known[31:16]) < 2) begin
+      west_start(RULES_WEST, 1);
+      west_wait_done();
+      known[15:0] = known[15:0] + 16'd1;
+    end
+    request = {8'h00, CMD_REG_WRITE, REG_COMMAND, 32'(OP_SKIP)};
+    expected = known + 32'h0001_0000;
+    access_name = "SKIP";
+    value_name = "SEQUENCE";
+  end else begin
+    expected = 32'hB000_0000 | 32'(pulse_trials[kind]) << 8 | 32'(offset + PULSE_BEFORE);
+    request = {8'h00, CMD_MEM_WRITE, window_address(8, 3, 0), expected};
+    access_name = "kernel write";
+    value_name = "kernel word";
+  end
+  what = $sformatf("%s cut by a %0.1f ns ring reset at edge %0d from its last byte",
+                   access_name, width_ns, offset);
+
+  plan_request();
+  start_ns = edge_time(byte_edge + offset) - period_ns / 2.0;
+  ring_edge_ns = request_sent_ns;
+  while (ring_edge_ns <= start_ns) ring_edge_ns += 10.0;
+  if (ring_edge_ns < start_ns + width_ns) return;
+  pulse_trials[kind]++;
+
+  ring_push_packet(request);
+  wait_edge(byte_edge + offset - 1);
+  if ($realtime - start_ns > 0.001 || start_ns - $realtime > 0.001)
+    fail($sformatf("%s: the pulse came at %0.3f ns, not at %0.3f", what, $realtime, start_ns));
+  ring_rst_n = 1'b0;
+  ring_tx.delete();
+  #(width_ns);
+  ring_rst_n = 1'b1;
+
+  wait_cycles(40);
+  if (ring_rx.size() != 0) fail($sformatf("%s: %0d ring bytes came out", what, ring_rx.size()));
+  if (kind == PULSE_SKIP) ring_push_packet({8'h00, CMD_REG_READ, REG_SEQUENCE, 32'h0});
+  else ring_push_packet({8'h00, CMD_MEM_READ, window_address(8, 3, 0), 32'h0});
+  ring_wait_response(response, received, RESPONSE_TIMEOUT);
+  if (!received) fail($sformatf("%s: no response to the next access", what));
+  if (response[55:48] != ST_OK) fail($sformatf("%s: the next access answered %0d", what, response[55:48]));
+  value = response[31:0];
+  if (value != known && value != expected)
+    fail($sformatf("%s: %s %08h, expected %08h or %08h", what, value_name, value, known, expected));
+  if (value == expected) pulse_effects[kind]++;
+  known = value;
+endtask
+
+task automatic rules_ring_reset_pulse();
+  logic [31:0] sequence_value;
+  logic [31:0] kernel_word;
+
+  rules_fresh_start();
+  west_start(RULES_WEST, 1);
+  west_wait_done();
+  west_start(RULES_WEST, 1);
+  west_wait_done();
+  reg_expect(REG_SEQUENCE, 32'h0000_0002, "SEQUENCE after two discarded frames");
+  sequence_value = 32'h0000_0002;
+  mem_write(8, 3, 0, 32'h0BAD_F00D);
+  kernel_word = 32'h0BAD_F00D;
+
+  foreach (pulse_widths[w])
+    for (int offset = -PULSE_BEFORE; offset <= PULSE_AFTER; offset++) begin
+      ring_pulse_trial(PULSE_SKIP, offset, pulse_widths[w], sequence_value);
+      ring_pulse_trial(PULSE_KERNEL, offset, pulse_widths[w], kernel_word);
+    end
+  note($sformatf("ring reset pulses: %0d SKIPs (%0d took effect), %0d kernel writes (%0d took effect)",
+                 pulse_trials[PULSE_SKIP], pulse_effects[PULSE_SKIP],
+                 pulse_trials[PULSE_KERNEL], pulse_effects[PULSE_KERNEL]));
+  foreach (pulse_effects[kind])
+    if (pulse_effects[kind] == 0 || pulse_effects[kind] == pulse_trials[kind])
+      fail("the pulses did not fall both before and after the cut accesses took effect");
+endtask
+
+
+// 2: COMMIT_ESTIMATE with a first-pass frame in S0, and the frame then taken by the engine
+task automatic rules_commit_estimate_order();
+  logic [7:0] status;
+  logic [31:0] echo;
+  logic [31:0] value;
+  longint last_pixel;
+  longint taken;
+
+  rules_fresh_start();
+  command(OP_COMMIT_ESTIMATE, 0, ST_OK);
+  reg_expect(REG_STATUS, 32'h0000_0020, "STATUS after COMMIT_ESTIMATE with both source buffers free");
+  core_reset(20.0);
+
+  // Frame 0 into S0, with a walk of one estimate word
+  reg_write(REG_WALK_START, WALK_EXTREME);
+  reg_write(REG_CTRL, ENABLE | NORTH_EN);
+  west_start(RULES_WEST);
+  west_wait_pixels(1000);
+  reg_expect(REG_STATUS, 32'h0000_0101, "STATUS while binning frame 0");
+  reg_expect(REG_SEQUENCE, 32'h0000_0001, "SEQUENCE while binning frame 0");
+  for (int buffer = 0; buffer < 2; buffer++) begin
+    ring_access(CMD_REG_WRITE, REG_COMMAND, 32'(OP_COMMIT_ESTIMATE) | 32'(buffer) << 4, status, echo);
+    if (status != ST_REFUSED)
+      fail($sformatf("COMMIT_ESTIMATE of E%0d while frame 0 fills S0 answered %0d, not REFUSED", buffer, status));
+  end
+  reg_expect(REG_STATUS, 32'h0000_0101, "STATUS after the refused commits");
+  reg_expect(REG_SEQUENCE, 32'h0000_0001, "SEQUENCE after the refused commits");
+
+  // Frame 0 goes to the engine with E0, and north frame 0 waits only for its estimate
+  west_wait_done();
+  last_pixel = cycle;
+  wait_status(32'h0000_0200, 32'h0000_0200, 100.0, 20000.0, "engine taking frame 0", value);
+  if (value != 32'h0000_0213) fail($sformatf("STATUS %08h with the engine on frame 0", value));
+  taken = north_taken;
+  north_pause_at = 8;
+  north_queue(RULES_NORTH, CHECK_NONE);
+  while (north_taken == taken && cycle < last_pixel + NORTH_BOUND) @(posedge clk);
+  if (north_taken == taken)
+    fail($sformatf("north frame 0 not taken within %0d clk cycles of the last pixel of frame 0", NORTH_BOUND));
+  note($sformatf("north frame 0 taken %0d clk cycles after the last pixel of frame 0", cycle - last_pixel));
+  north_wait_transfers(7);
+  reg_expect(REG_STATUS, 32'h0000_0430, "STATUS with north frame 0 corrected");
+endtask
+
+
+// 3: COMMIT_SOURCE and source and row-sum writes against a discarded west_sof
+task automatic commit_against_sof(int offset);
+  logic [7:0] status;
+  logic [31:0] echo;
+  string what;
+
+  core_reset(20.0);
+  command(OP_COMMIT_ESTIMATE, 0, ST_OK);
+  command(OP_COMMIT_ESTIMATE, 1, ST_OK);
+  plan_request();
+  what = $sformatf("COMMIT_SOURCE of S0 at edge C, discarded west_sof at %s", edge_name(offset));
+  fork
+    ring_access(CMD_REG_WRITE, REG_COMMAND, 32'(OP_COMMIT_SOURCE), status, echo);
+    west_sof_at(exec_edge + offset);
+  join
+  if (status != ST_OK) fail($sformatf("%s: answered %0d", what, status));
+  reg_expect(REG_STATUS, 32'h0000_00A2, what);
+  reg_expect(REG_SEQUENCE, 32'h0000_0004, what);
+endtask
+
+task automatic window_against_sof(int macro, int slice, int offset, logic [31:0] data);
+  logic [7:0] status;
+  logic [31:0] echo;
+  plan_request();
+  fork
+    ring_access(CMD_MEM_WRITE, window_address(macro, 5, slice), data, status, echo);
+    west_sof_at(exec_edge + offset);
+  join
+  if (status != ST_OK)
+    fail($sformatf("MEM_WRITE of macro %0d word 5 slice %0d at edge C, discarded west_sof at %s: answered %0d",
+                   macro, slice, edge_name(offset), status));
+endtask
+
+task automatic rules_commit_source_sof();
+  logic [31:0] value;
+  logic [31:0] data;
+  int first;
+
+  rules_fresh_start();
+  first = -(crossing_edges + SOF_MARGIN);
+  for (int offset = first; offset <= SOF_MARGIN; offset++) commit_against_sof(offset);
+
+  core_reset(20.0);
+  for (int offset = first; offset <= SOF_MARGIN; offset++) begin
+    data = 32'h5000_0000 | 32'(offset - first);
+    window_against_sof(0, 7, offset, data);
+    window_against_sof(16, 1, offset, ~data);
+  end
+  mem_read(0, 5, 7, value);
+  if (value != data)
+    fail($sformatf("source macro 0 word 5 slice 7 reads %08h, not the last written %08h", value, data));
+  mem_read(16, 5, 1, value);
+  if (value != ~data)
+    fail($sformatf("row sums word 5 slice 1 read %08h, not the last written %08h", value, ~data));
+  reg_expect(REG_SEQUENCE, 32'(2 * (SOF_MARGIN - first + 1)), "SEQUENCE after the window writes");
+endtask
+
+
+// 4: row-sum word write whose slice 1 executes at edge C, west_sof around C
+task automatic rowsum_against_sof(int offset, bit accepted);
+  logic [7:0] status;
+  logic [31:0] echo;
+  logic [31:0] low;
+  logic [31:0] high;
+  logic [31:0] value;
+  string kind;
+  string what;
+
+  kind = "a discarded";
+  if (accepted) kind = "an accepted";
+  what = $sformatf("row sums word 5 with slice 1 written at edge C, %s west_sof at %s", kind, edge_name(offset));
+  low = 32'h3000_0000 | 32'(offset + 100) << 4 | 32'(accepted);
+  high = ~low;
+  mem_write(16, 5, 0, low);
+  if (accepted) reg_write(REG_CTRL, ENABLE);
+  plan_request();
+  fork
+    ring_access(CMD_MEM_WRITE, window_address(16, 5, 1), high, status, echo);
+    west_sof_at(exec_edge + offset);
+  join
+  if (status != ST_OK) fail($sformatf("%s: answered %0d", what, status));
+
+  // The accepted frame holds binning until a core reset ends it
+  if (accepted) core_reset(20.0);
+  mem_read(16, 5, 0, value);
+  if (value != low) fail($sformatf("%s: slice 0 reads %08h, not %08h", what, value, low));
+  mem_read(16, 5, 1, value);
+  if (value != high) fail($sformatf("%s: slice 1 reads %08h, not %08h", what, value, high));
+endtask
+
+task automatic rules_rowsum_window_sof();
+  rules_fresh_start();
+
+  // Offsets run from late to early, so that a west_sof at edge C is tried before one at C-1
+  for (int offset = SOF_MARGIN; offset >= -(crossing_edges + SOF_MARGIN); offset--) rowsum_against_sof(offset, 1'b0);
+  for (int offset = 0; offset <= 2; offset++) rowsum_against_sof(offset, 1'b1);
+endtask
+
+
+// 5: ring_rst_n falling just before each clk edge in the life of a SKIP
+localparam real SPLIT_EARLY_NS = 0.020;
+localparam real SPLIT_HOLD_NS = 30.0;
+localparam int SPLIT_BEFORE = 4;
+localparam int SPLIT_AFTER = 1;
+localparam int SPLIT_LIMIT = 200;
+
+int split_trials = 0;
+int split_left_out = 0;
+int split_once = 0;
+string split_first = "";
+string split_last = "";
+
+// ring_rst_n falls SPLIT_EARLY_NS before edge byte_edge + offset and is held for SPLIT_HOLD_NS.
+// That is less than the 40 ps by which tests/split_model.py delays part of the link's
+// reset, so that the copy it makes sees a split at that edge. answered tells whether the
+// response had been leaving for SPLIT_AFTER ring_clk cycles when the reset fell.
+task automatic split_trial(int offset, output bit answered);
+  logic [31:0] value;
+  longint target;
+  real fall_ns;
+  string what;
+
+  rules_fresh_start();
+  west_start(RULES_WEST, 1);
+  west_wait_done();
+  west_start(RULES_WEST, 1);
+  west_wait_done();
+  if (split_trials == 0) reg_expect(REG_SEQUENCE, 32'h0000_0002, "SEQUENCE after two discarded frames");
+
+  plan_request();
+  target = byte_edge + offset;
+  split_last = edge_name(target - exec_edge);
+  if (split_trials == 0) split_first = split_last;
+  what = $sformatf("SKIP with ring_rst_n falling %0.0f ps before edge %s", SPLIT_EARLY_NS * 1000.0, split_last);
+  ring_push_packet({8'h00, CMD_REG_WRITE, REG_COMMAND, 32'(OP_SKIP)});
+  wait_edge(target - 1);
+  fall_ns = edge_time(target) - SPLIT_EARLY_NS;
+  #(fall_ns - $realtime);
+  if (clk !== 1'b0 || cycle != target - 1 || $realtime - fall_ns > 0.0005 || fall_ns - $realtime > 0.0005)
+    fail($sformatf("%s: the reset came at %0.3f ns, not at %0.3f", what, $realtime, fall_ns));
+  ring_rst_n = 1'b0;
+  ring_tx.delete();
+  answered = ring_rx.size() != 0 && ring_cycle - ring_rx[0].stamp >= SPLIT_AFTER;
+  #(SPLIT_HOLD_NS);
+  ring_rx.delete();
+  ring_rst_n = 1'b1;
+  @(posedge ring_clk);
+  @(negedge ring_clk);
+  split_trials++;
+
+  reg_read(REG_SEQUENCE, value);
+  if (value == 32'h0000_0002) split_left_out++;
+  else if (value == 32'h0001_0002) split_once++;
+  else fail($sformatf("%s: SEQUENCE %08h, expected 00000002 or 00010002", what, value));
+endtask
+
+task automatic rules_ring_reset_split();
+  bit answered;
+
+  // The sweep ends once the response is leaving, well after the ring side saw the acknowledge
+  answered = 1'b0;
+  for (int offset = -SPLIT_BEFORE; !answered; offset++) begin
+    if (offset > SPLIT_LIMIT)
+      fail($sformatf("no response to the SKIP within %0d clk edges of its last byte", SPLIT_LIMIT));
+    split_trial(offset, answered);
+  end
+  note($sformatf("ring resets before edges %s to %s of a SKIP: left out %0d times, done once %0d times",
+                 split_first, split_last, split_left_out, split_once));
+  if (split_left_out == 0 || split_once == 0)
+    fail("the ring resets did not fall both before and after the SKIP took effect");
+endtask
+
+
+// The rules run: its cases in turn, or the one that +case= names
+task automatic test_rules();
+  string name;
+  string names [5] = '{"ring_reset_pulse", "commit_estimate_order", "commit_source_sof", "rowsum_window_sof",
+                       "ring_reset_split"};
+  bit found;
+
+  if (!$value$plusargs("case=%s", name)) name = "";
+  found = 1'b0;
+  foreach (names[i]) begin
+    if (name != "" && name != names[i]) continue;
+    found = 1'b1;
+    case (i)
+      0: rules_ring_reset_pulse();
+      1: rules_commit_estimate_order();
+      2: rules_commit_source_sof();
+      3: rules_rowsum_window_sof();
+      default: rules_ring_reset_split();
+    endcase
+    $display("rules: %s pass", names[i]);
+  end
+  if (!found) fail($sformatf("unknown +case=%s", name));
+endtask
