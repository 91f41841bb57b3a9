--- a/tb/sce_tb.sv
+++ b/tb/sce_tb.sv
@@ -19,7 +19,10 @@
   localparam int PAIRS = 2400;
   localparam int PAIR_CYCLES = 4800 * 8 / LANES;
   localparam int FRAME_START_DRAIN = 5000;
-  localparam logic [31:0] ID_VALUE = 32'h5CE0_0000 + 32'(LANES);
+  // ID reads REVISION in 15..8: 1 from release 1.4 on. +revision=0 runs the bench against
+  // the earlier releases' ID and operation 0.
+  int id_revision = 1;
+  logic [31:0] id_value;
 
   localparam string CASES = "tests/cases/";
 
@@ -112,6 +115,7 @@
   `include "sce_tb_ring.svh"
   `include "sce_tb_tests.svh"
   `include "sce_tb_sat.svh"
+  `include "sce_tb_clear.svh"
 `ifdef SCE_TB_LANES
   `include "sce_tb_lanes.svh"
 `endif
@@ -137,6 +141,8 @@
     real limit_us;
 
     if (!$value$plusargs("test=%s", test_name)) test_name = "";
+    void'($value$plusargs("revision=%d", id_revision));
+    id_value = 32'h5CE0_0000 | (32'(id_revision & 8'hFF) << 8) | 32'(LANES);
     limit_us = 0.0;
     case (test_name)
       "engine_walk":    limit_us = 1500.0;
@@ -149,6 +155,7 @@
       "workload":       limit_us = 1000.0;
       "ring":           limit_us = 500.0;
       "sat_count":      limit_us = 1500.0;
+      "clear_counts":   limit_us = 1000.0;
       "full_frame":     limit_us = 15000.0;
 `ifdef SCE_TB_LANES
       "lanes_walk":     limit_us = 2000.0;
@@ -259,6 +266,14 @@
       finish_run();
     end
   end
+
+  initial begin
+    wait (started);
+    if (test_name == "clear_counts") begin
+      test_clear_counts();
+      finish_run();
+    end
+  end
 
   initial begin
     wait (started);
--- a/tb/sce_tb_clear.svh
+++ b/tb/sce_tb_clear.svh
@@ -0,0 +1,491 @@
+// CLEAR_COUNTS and REVISION (release 1.4): clears placed against west events at the clear's
+// edge C, a count held at 0xFFFF, back-to-back clears, core and ring resets, and ID
+
+localparam int OP_CLEAR_COUNTS = 0;
+localparam int CLEAR_PATTERN = 120;
+localparam int SATURATING_FRAMES = 65540;
+
+// What DROP_COUNT and ERROR_COUNT must read, followed from the west events of the run (Frame
+// flow in the specification). A west_sof first ends a frame still being received as malformed;
+// the new frame is accepted when ENABLE is set (no source buffer is ever full in this run) and
+// discarded otherwise.
+int shadow_drops = 0;
+int shadow_errors = 0;
+bit shadow_filling = 1'b0;
+bit shadow_enable = 1'b0;
+bit shadow_accepted = 1'b0;
+
+function automatic int count_up(int count);
+  return (count < 32'hFFFF) ? count + 1 : count;
+endfunction
+
+function automatic void shadow_sof();
+  bit accept;
+  if (shadow_filling) shadow_errors = count_up(shadow_errors);
+  accept = shadow_enable && !(LANES == 4 && shadow_accepted);
+  shadow_accepted = accept;
+  shadow_filling = accept;
+  if (!accept) shadow_drops = count_up(shadow_drops);
+endfunction
+
+function automatic void shadow_malformed();
+  if (shadow_filling) shadow_errors = count_up(shadow_errors);
+  shadow_filling = 1'b0;
+endfunction
+
+function automatic void shadow_clear();
+  shadow_drops = 0;
+  shadow_errors = 0;
+endfunction
+
+function automatic void shadow_core_reset();
+  shadow_clear();
+  shadow_filling = 1'b0;
+  shadow_enable = 1'b0;
+  shadow_accepted = 1'b0;
+endfunction
+
+task automatic expect_counts(string what);
+  logic [31:0] drops;
+  logic [31:0] errors;
+  reg_read(REG_DROP_COUNT, drops);
+  reg_read(REG_ERROR_COUNT, errors);
+  if (drops != 32'(shadow_drops) || errors != 32'(shadow_errors))
+    fail($sformatf("%s: DROP_COUNT %08h and ERROR_COUNT %08h, expected %08h and %08h",
+                   what, drops, errors, shadow_drops, shadow_errors));
+endtask
+
+task automatic set_ctrl(logic [31:0] value);
+  reg_write(REG_CTRL, value);
+  shadow_enable = value[0];
+endtask
+
+task automatic clear_counts(logic [31:0] value, string what);
+  reg_write(REG_COMMAND, value, ST_OK);
+  shadow_clear();
+  expect_counts(what);
+endtask
+
+// West events: a one-pixel frame (a west_sof), or a two-pixel frame whose second pixel carries
+// a west_eol that does not belong there (malformed there, if the frame was accepted)
+localparam int EVENT_SOF = 0;
+localparam int EVENT_MALFORMED = 1;
+
+task automatic west_event(int kind);
+  if (kind == EVENT_SOF) west_start(CLEAR_PATTERN, 1);
+  else west_start(CLEAR_PATTERN, 2, DEFECT_EXTRA_EOL, 1);
+  west_wait_done();
+  shadow_sof();
+  if (kind == EVENT_MALFORMED) shadow_malformed();
+endtask
+
+// A count takes a west event one clk edge after the port takes the pixel that causes it, and
+// every clear is placed against events from that. The run measures the delay with reads and
+// fails on any other value. A read returns a count as held in the cycle in which it executes,
+// so one that executes in the cycle ending with edge P returns the events of edges up to P - 1.
+localparam int EVENT_EDGES = 1;
+int event_edges [2] = '{-1, -1};
+
+// The event's last pixel (the west_sof, or the pixel with the stray west_eol) taken at port edge target
+task automatic west_event_taken_at(int kind, longint target);
+  wait_edge(target - (kind == EVENT_SOF ? 2 : 3));
+  if (kind == EVENT_SOF) west_start(CLEAR_PATTERN, 1);
+  else west_start(CLEAR_PATTERN, 2, DEFECT_EXTRA_EOL, 1);
+  west_wait_done();
+  if (west_last_edge != target)
+    fail($sformatf("the west event was taken at edge %0d, not at the planned %0d", west_last_edge, target));
+endtask
+
+// The event counted at clk edge target
+task automatic west_event_at(int kind, longint target);
+  if (event_edges[kind] != EVENT_EDGES) fail("a west event was placed before its delay was checked");
+  west_event_taken_at(kind, target - EVENT_EDGES);
+endtask
+
+// Reads placed against an event taken lag + 1 edges before the read's edge: the first lag at
+// which the read finds the event is the delay. Discarded frames need ENABLE clear, malformed
+// ones ENABLE set; no frame is being received.
+task automatic measure_event_edges(int kind);
+  logic [7:0] status;
+  logic [31:0] value;
+  int earlier;
+  string name;
+  name = (kind == EVENT_SOF) ? "discarded" : "malformed";
+  for (int lag = 0; lag < 4 && event_edges[kind] < 0; lag++) begin
+    earlier = (kind == EVENT_SOF) ? shadow_drops : shadow_errors;
+    align_access();
+    fork
+      ring_access(CMD_REG_READ, kind == EVENT_SOF ? REG_DROP_COUNT : REG_ERROR_COUNT, 32'h0, status, value);
+      west_event_taken_at(kind, placed_edge - 1 - lag);
+    join
+    if (status != ST_OK) fail($sformatf("count read answered %0d", status));
+    shadow_sof();
+    if (kind == EVENT_MALFORMED) shadow_malformed();
+    if (value == 32'(earlier + 1)) event_edges[kind] = lag;
+    else if (value != 32'(earlier))
+      fail($sformatf("count %08h read against a %s frame, expected %08h or %08h", value, name, earlier, earlier + 1));
+  end
+  if (event_edges[kind] < 0) fail($sformatf("a %s frame is not counted within 4 edges of its pixel", name));
+  if (event_edges[kind] != EVENT_EDGES)
+    fail($sformatf("a %s frame counts %0d clk edges after the port takes its pixel, not %0d",
+                   name, event_edges[kind], EVENT_EDGES));
+  else
+    note($sformatf("a %s frame counts %0d clk edge after the port takes its pixel", name, event_edges[kind]));
+endtask
+
+// One-pixel frames back to back, one west_sof in every clk cycle
+task automatic west_sofs(int count);
+  longint start;
+  start = west_taken;
+  west_burst = count;
+  while (west_taken < start + count) @(posedge clk);
+  for (int i = 0; i < count; i++) shadow_sof();
+endtask
+
+// Both counts above 0 and different, ENABLE clear and no frame being received
+task automatic make_counts();
+  if (!shadow_enable) set_ctrl(ENABLE);
+  west_event(EVENT_SOF);
+  set_ctrl(0);
+  west_event(EVENT_SOF);
+  west_event(EVENT_SOF);
+  if (shadow_drops == shadow_errors) west_event(EVENT_SOF);
+  if (shadow_drops == 0 || shadow_errors == 0 || shadow_drops == shadow_errors)
+    fail($sformatf("make_counts left DROP_COUNT %0d and ERROR_COUNT %0d", shadow_drops, shadow_errors));
+endtask
+
+// A second measure of the access latency, at a port: while no north frame runs, north_ready is
+// low in the cycle after a CTRL write. A CTRL write sent at a clock alignment point must show
+// that low cycle after the edge at which a read sent there executes (measure_access), so a
+// wrong latency fails here rather than placing the clears wrongly.
+task automatic calibrate_with_ctrl();
+  logic [7:0] status;
+  logic [31:0] echo;
+  longint low_edges[$];
+
+  reg_write(REG_CTRL, NORTH_EN | BYPASS);
+  wait_cycles(10);
+  if (north_ready !== 1'b1) fail("north_ready low with NORTH_EN and BYPASS set and no north frame");
+  align_access();
+  fork
+    ring_access(CMD_REG_WRITE, REG_CTRL, NORTH_EN | BYPASS, status, echo);
+    begin
+      // north_ready seen between edge k and k + 1 is the value taken at edge k + 1
+      wait_edge(placed_edge - 20);
+      while (cycle < placed_edge + 20) begin
+        if (north_ready !== 1'b1) low_edges.push_back(cycle + 1);
+        @(negedge clk);
+      end
+    end
+  join
+  if (status != ST_OK) fail($sformatf("CTRL write for the calibration answered %0d", status));
+  if (low_edges.size() != 1 || low_edges[0] != placed_edge + 1)
+    fail($sformatf("CTRL write planned to execute in the cycle ending with edge %0d: north_ready low at %0d edges, the first %0d",
+                   placed_edge, low_edges.size(), low_edges.size() != 0 ? low_edges[0] : -1));
+  note($sformatf("a CTRL write sent at an alignment point executes at edge +%0d, as a read does", access_edges));
+  set_ctrl(0);
+endtask
+
+// A clear whose execution cycle ends with edge C, against a west event at edge C + offset.
+// Events at C or before are cleared; later ones count from 0.
+task automatic clear_against_event(int kind, int offset, string what);
+  logic [7:0] status;
+  logic [31:0] echo;
+  longint target;
+
+  align_access();
+  target = placed_edge + offset;
+  fork
+    ring_access(CMD_REG_WRITE, REG_COMMAND, OP_CLEAR_COUNTS, status, echo);
+    west_event_at(kind, target);
+  join
+  if (status != ST_OK) fail($sformatf("%s: CLEAR_COUNTS answered %0d", what, status));
+  // The frame's west_sof comes one edge before a stray west_eol
+  if (kind == EVENT_MALFORMED && offset - 1 <= 0) shadow_sof();
+  if (offset <= 0) begin
+    if (kind == EVENT_SOF) shadow_sof();
+    else shadow_malformed();
+    shadow_clear();
+  end else begin
+    shadow_clear();
+    if (kind == EVENT_MALFORMED && offset - 1 > 0) shadow_sof();
+    if (kind == EVENT_SOF) shadow_sof();
+    else shadow_malformed();
+  end
+  expect_counts(what);
+endtask
+
+// A ring reset asserted offset_ns after the ring_clk edge that takes the last byte of a clear:
+// no response, and both counts cleared or neither. Returns 0 for neither, 1 for both cleared.
+task automatic clear_cut_by_ring_reset(real offset_ns, output int cleared);
+  logic [31:0] drops;
+  logic [31:0] errors;
+
+  align_from_ring_edge();
+  ring_push_packet({8'h00, CMD_REG_WRITE, REG_COMMAND, 32'(OP_CLEAR_COUNTS)});
+  ring_wait_sent();
+  #(offset_ns);
+  if (ring_rx.size() != 0) fail($sformatf("a response began %0.2f ns after a clear's last byte", offset_ns));
+  ring_rst_n = 1'b0;
+  ring_tx.delete();
+  #(40.0);
+  ring_rst_n = 1'b1;
+  repeat (40) @(posedge ring_clk);
+  if (ring_rx.size() != 0)
+    fail($sformatf("%0d bytes came after a ring reset %0.2f ns after a clear's last byte", ring_rx.size(), offset_ns));
+  reg_read(REG_DROP_COUNT, drops);
+  reg_read(REG_ERROR_COUNT, errors);
+  if (drops == 0 && errors == 0) begin
+    cleared = 1;
+    shadow_clear();
+  end else if (drops == 32'(shadow_drops) && errors == 32'(shadow_errors)) begin
+    cleared = 0;
+  end else begin
+    fail($sformatf("ring reset %0.2f ns after a clear's last byte: DROP_COUNT %08h and ERROR_COUNT %08h, from %08h and %08h",
+                   offset_ns, drops, errors, shadow_drops, shadow_errors));
+  end
+endtask
+
+// A clear whose request reaches the core side in the cycle that ends with edge C - 2, around the
+// end of a core reset released lead edges before that. The node decides there, by the core's
+// synchronized reset, which west_ready shows: IN_RESET while west_ready is low, OK otherwise. A
+// one-pixel frame waits on the port through the reset, so that it is discarded in the first
+// cycle out of reset and counted before edge C: an OK clears it, IN_RESET leaves DROP_COUNT 1.
+task automatic clear_at_reset_end(int lead, output int granted, output longint ready_lag);
+  logic [7:0] status;
+  logic [7:0] expected;
+  logic [31:0] echo;
+  longint decision_edge;
+  string what;
+
+  @(posedge clk);
+  #(period_ns * 0.37);
+  rst_n = 1'b0;
+  streams_stop();
+  shadow_core_reset();
+  west_start(CLEAR_PATTERN, 1);
+  align_access();
+  decision_edge = placed_edge - 2;
+  fork
+    ring_access(CMD_REG_WRITE, REG_COMMAND, OP_CLEAR_COUNTS, status, echo);
+    begin
+      // Released at a falling clk edge, half a cycle from either rising edge
+      wait_edge(decision_edge - lead);
+      rst_n = 1'b1;
+    end
+  join
+  staging_forget();
+  west_wait_done();
+  if (west_last_edge != core_ready_edge)
+    fail($sformatf("the frame held through a core reset was taken at edge %0d, west_ready rose at %0d",
+                   west_last_edge, core_ready_edge));
+  shadow_sof();
+
+  what = $sformatf("clear seen by the core side in the cycle ending with edge %0d, west_ready high from edge %0d",
+                   decision_edge, core_ready_edge);
+  ready_lag = core_ready_edge - decision_edge;
+  expected = (ready_lag < 0) ? ST_OK : ST_IN_RESET;
+  if (status != expected) fail($sformatf("%s: answered %0d, not %0d", what, status, expected));
+  granted = (status == ST_OK);
+  if (granted) shadow_clear();
+  expect_counts(what);
+endtask
+
+// 11: CLEAR_COUNTS (release 1.4)
+task automatic test_clear_counts();
+  logic [7:0] status;
+  logic [31:0] echo;
+  logic [31:0] kept [4];
+  logic [31:0] value;
+  logic [15:0] others [4] = '{REG_CTRL, REG_WALK_START, REG_STATUS, REG_SEQUENCE};
+  longint first_edge;
+  int cleared;
+  int outcomes [2];
+  bit boundary_seen [2];
+  longint ready_lag;
+
+  // ID with REVISION 1, counts 0 after reset; the access latency, measured twice, and the delay
+  // from a west pixel to its count. The measures leave both counts above 0, and a first clear
+  // sets both to 0.
+  reg_expect(REG_ID, id_value, "ID");
+  expect_counts("counts after reset");
+  measure_access();
+  calibrate_with_ctrl();
+  measure_event_edges(EVENT_SOF);
+  set_ctrl(ENABLE);
+  measure_event_edges(EVENT_MALFORMED);
+  set_ctrl(0);
+  expect_counts("counts after the delay measures");
+  clear_counts(32'(OP_CLEAR_COUNTS), "counts after a first clear");
+
+  // Both counts above 0 again: three discarded frames, two malformed ones, and a frame being received
+  west_event(EVENT_SOF);
+  west_event(EVENT_SOF);
+  west_event(EVENT_SOF);
+  set_ctrl(ENABLE);
+  west_event(EVENT_MALFORMED);
+  west_event(EVENT_MALFORMED);
+  west_event(EVENT_SOF);
+  reg_write(REG_WALK_START, 32'd123);
+  expect_counts("counts before a clear");
+
+  // The other operations, granted or refused, with bit 4 either way, and register writes leave them
+  command(OP_SKIP, 0, ST_OK);
+  command(OP_COMMIT_SOURCE, 0, ST_REFUSED);
+  command(OP_COMMIT_SOURCE, 1, ST_REFUSED);
+  command(OP_COMMIT_ESTIMATE, 1, ST_REFUSED);
+  command(OP_COMMIT_ESTIMATE, 0, ST_REFUSED);
+  command(OP_SKIP, 1, ST_OK);
+  reg_write(REG_DROP_COUNT, 32'h0, ST_BAD_ADDRESS);
+  reg_write(REG_ERROR_COUNT, 32'h0, ST_BAD_ADDRESS);
+  expect_counts("counts after SKIP, COMMIT_SOURCE, COMMIT_ESTIMATE and writes to the counts");
+
+  // A clear: OK, both counts 0, nothing else changes
+  foreach (others[i]) reg_read(others[i], kept[i]);
+  clear_counts(32'(OP_CLEAR_COUNTS), "counts after CLEAR_COUNTS");
+  foreach (others[i]) begin
+    reg_read(others[i], value);
+    if (value != kept[i]) fail($sformatf("register 0x%04h %08h after CLEAR_COUNTS, %08h before", others[i], value, kept[i]));
+  end
+  reg_expect(REG_COMMAND, 0, "COMMAND reads as 0");
+
+  // Bit 4 and the bits above it have no effect
+  west_event(EVENT_SOF);
+  set_ctrl(0);
+  west_event(EVENT_SOF);
+  expect_counts("counts before a clear with bit 4 set");
+  clear_counts(32'h0000_0010, "counts after CLEAR_COUNTS with bit 4 set");
+  make_counts();
+  clear_counts(32'hFFFF_FFEC, "counts after CLEAR_COUNTS with bits 31..5, 3 and 2 set");
+
+  // Events at the clear's edge C are lost, one edge later they count 1
+  make_counts();
+  clear_against_event(EVENT_SOF, 0, "frame discarded at the clear's edge");
+  make_counts();
+  clear_against_event(EVENT_SOF, 1, "frame discarded one edge after the clear's edge");
+  make_counts();
+  set_ctrl(ENABLE);
+  clear_against_event(EVENT_MALFORMED, 0, "frame found malformed at the clear's edge");
+  make_counts();
+  set_ctrl(ENABLE);
+  clear_against_event(EVENT_MALFORMED, 1, "frame found malformed one edge after the clear's edge");
+
+  // Both at one edge: a west_sof with ENABLE clear ends a frame being received
+  make_counts();
+  set_ctrl(ENABLE);
+  west_event(EVENT_SOF);
+  set_ctrl(0);
+  clear_against_event(EVENT_SOF, 0, "malformed and discarded frames at the clear's edge");
+  set_ctrl(ENABLE);
+  west_event(EVENT_SOF);
+  set_ctrl(0);
+  clear_against_event(EVENT_SOF, 1, "malformed and discarded frames one edge after the clear's edge");
+
+  // Two clears back to back, with a discarded frame one edge after the first's edge C
+  make_counts();
+  align_access();
+  first_edge = placed_edge;
+  fork
+    begin
+      command(OP_CLEAR_COUNTS, 0, ST_OK);
+      command(OP_CLEAR_COUNTS, 0, ST_OK);
+    end
+    west_event_at(EVENT_SOF, first_edge + 1);
+  join
+  shadow_clear();
+  shadow_sof();
+  shadow_clear();
+  expect_counts("counts after two clears back to back");
+
+  // A ring reset while a clear's request is in the ring crossing: no response, and both counts
+  // cleared or neither. The request is sent at a clock alignment point, so the crossing meets
+  // the same clk edges each time, and offsets step by a quarter of a clk period until the clear
+  // is taken four times in a row; both outcomes must be seen.
+  outcomes = '{0, 0};
+  make_counts();
+  begin
+    int taken_run;
+    taken_run = 0;
+    for (real offset = 0.1; offset < 20.0 && taken_run < 4; offset += period_ns / 4.0) begin
+      clear_cut_by_ring_reset(offset, cleared);
+      outcomes[cleared]++;
+      taken_run = cleared ? taken_run + 1 : 0;
+      if (cleared) make_counts();
+    end
+  end
+  note($sformatf("ring reset after a clear's last byte: %0d times neither count cleared, %0d times both",
+                 outcomes[0], outcomes[1]));
+  if (outcomes[0] == 0 || outcomes[1] == 0) fail("the ring resets did not cut a clear in the ring crossing");
+
+  // Counts held at 0xFFFF: one-pixel frames on consecutive cycles, discarded, then each found
+  // malformed by the next one's west_sof
+  west_sofs(SATURATING_FRAMES);
+  expect_counts("DROP_COUNT held at 0xFFFF");
+  set_ctrl(ENABLE);
+  west_sofs(SATURATING_FRAMES);
+  expect_counts("ERROR_COUNT held at 0xFFFF");
+  if (shadow_drops != 32'hFFFF || shadow_errors != 32'hFFFF) fail("the counts did not reach 0xFFFF");
+  set_ctrl(0);
+  clear_against_event(EVENT_SOF, 1, "counts from 0xFFFF, with malformed and discarded frames one edge after the clear");
+
+  // A clear whose execution cycle is cut by a core reset is ABORTED; the counts are 0 after
+  make_counts();
+  align_access();
+  fork
+    ring_access(CMD_REG_WRITE, REG_COMMAND, OP_CLEAR_COUNTS, status, echo);
+    begin
+      wait_edge(placed_edge - 1);
+      rst_n = 1'b0;
+      streams_stop();
+      #(50.0);
+      @(negedge clk);
+      rst_n = 1'b1;
+    end
+  join
+  shadow_core_reset();
+  staging_forget();
+  repeat (3) @(posedge clk);
+  #(40.0);
+  if (status != ST_ABORTED) fail($sformatf("CLEAR_COUNTS cut by a core reset answered %0d", status));
+  expect_counts("counts after a clear cut by a core reset");
+
+  // A clear during a core reset is IN_RESET. A clear as the first access after it is OK and
+  // clears the frames discarded since (the reset clears ENABLE). A malformed frame would need
+  // ENABLE set, and so an access before the clear.
+  make_counts();
+  @(posedge clk);
+  #(period_ns * 0.37);
+  rst_n = 1'b0;
+  streams_stop();
+  shadow_core_reset();
+  #(50.0);
+  ring_access(CMD_REG_WRITE, REG_COMMAND, OP_CLEAR_COUNTS, status, echo);
+  if (status != ST_IN_RESET) fail($sformatf("CLEAR_COUNTS during a core reset answered %0d", status));
+  #(50.0);
+  @(posedge clk);
+  #(period_ns * 0.21);
+  rst_n = 1'b1;
+  staging_forget();
+  west_event(EVENT_SOF);
+  west_event(EVENT_SOF);
+  clear_counts(32'(OP_CLEAR_COUNTS), "counts after a clear as the first access after a core reset");
+  west_event(EVENT_SOF);
+  expect_counts("counts after a discarded frame after the core reset");
+
+  // Clears that reach the core side a few cycles either side of the end of a core reset. The link
+  // sees the release one edge after west_ready, so IN_RESET in that first cycle and OK in the next.
+  outcomes = '{0, 0};
+  boundary_seen = '{0, 0};
+  for (int lead = 6; lead >= 0; lead--) begin
+    clear_at_reset_end(lead, cleared, ready_lag);
+    outcomes[cleared]++;
+    if (ready_lag == -1) boundary_seen[0] = 1;
+    if (ready_lag == 0) boundary_seen[1] = 1;
+  end
+  note($sformatf("clears at the end of a core reset: %0d OK, %0d IN_RESET", outcomes[1], outcomes[0]));
+  if (!boundary_seen[0] || !boundary_seen[1])
+    fail("no clear reached the core side in the first or the second cycle with west_ready high");
+  west_event(EVENT_SOF);
+  expect_counts("counts after a discarded frame after the last core reset");
+  reg_expect(REG_ID, id_value, "ID at the end");
+endtask
--- a/tb/sce_tb_stream.svh
+++ b/tb/sce_tb_stream.svh
@@ -79,6 +79,8 @@
 int     west_next_pattern = 0;
 int     west_gap_percent = 0;
 longint west_taken = 0;
+longint west_last_edge = 0;
+int     west_burst = 0;
 
 // North source state; a frame is a descriptor in north_frames
 localparam int CHECK_PASS = 0;
@@ -158,6 +160,7 @@
   // West transfer
   if (west_valid && west_ready) begin
     west_taken = west_taken + 1;
+    west_last_edge = cycle;
     west_index = west_index + 1;
     if (west_index >= west_end) west_active = 1'b0;
   end
@@ -218,6 +221,13 @@
     west_eol <= (x == WIDTH - 1);
     if (west_defect == DEFECT_MISSING_EOL && west_index == west_defect_index) west_eol <= 1'b0;
     if (west_defect == DEFECT_EXTRA_EOL && west_index == west_defect_index) west_eol <= 1'b1;
+  end else if (!west_active && west_burst > 0) begin
+    // One-pixel frames on consecutive cycles: every pixel is a west_sof
+    west_valid <= 1'b1;
+    west_data <= 24'h0;
+    west_sof <= 1'b1;
+    west_eol <= 1'b0;
+    west_burst = west_burst - 1;
   end else begin
     west_valid <= 1'b0;
     west_sof <= 1'b0;
--- a/tb/sce_tb_tests.svh
+++ b/tb/sce_tb_tests.svh
@@ -27,7 +27,7 @@
   #(period_ns * 0.4);
   rst_n = 1'b1;
   repeat (3) @(posedge ring_clk);
-  reg_expect(REG_ID, ID_VALUE, "ID");
+  reg_expect(REG_ID, id_value, "ID");
 endtask
 
 // Core reset between clk edges; memories keep their contents
@@ -403,7 +403,7 @@
     fail($sformatf("%s: status %0d, not OK", where, status));
 
   if (kind == 0) begin
-    if (status == ST_OK && read_data != ID_VALUE) fail($sformatf("%s: ID read as %08h", where, read_data));
+    if (status == ST_OK && read_data != id_value) fail($sformatf("%s: ID read as %08h", where, read_data));
     effect = 1'b0;
   end else if (kind == 1) begin
     reg_read(REG_CTRL, value);
@@ -515,11 +515,11 @@
   ring_push_packet({8'h00, CMD_REG_READ, REG_ID, 32'h0});
   while (ring_rx.size() < 3) @(posedge ring_clk);
   ring_reset(40.0);
-  reg_expect(REG_ID, ID_VALUE, "ID after a ring reset during a response");
+  reg_expect(REG_ID, id_value, "ID after a ring reset during a response");
   ring_push_packet(random_packet(8'h05));
   while (ring_rx.size() < 3) @(posedge ring_clk);
   ring_reset(40.0);
-  reg_expect(REG_ID, ID_VALUE, "ID after a ring reset during forwarding");
+  reg_expect(REG_ID, id_value, "ID after a ring reset during forwarding");
   if (north_taken - taken_before < 100) fail("the correction pass stalled during ring resets");
   north_pause();
   east_wait_drained();
@@ -1092,7 +1092,7 @@
   logic [7:0] answers [8] = '{ST_REFUSED, ST_REFUSED, ST_OK, ST_REFUSED, ST_OK, ST_OK, ST_REFUSED, ST_OK};
 
   // Reset values
-  reg_expect(REG_ID, ID_VALUE, "ID");
+  reg_expect(REG_ID, id_value, "ID");
   reg_expect(REG_CTRL, 0, "CTRL");
   reg_expect(REG_WALK_START, 0, "WALK_START");
   reg_expect(REG_STATUS, 0, "STATUS");
@@ -1135,7 +1135,7 @@
 
   // Read-only and missing registers
   foreach (read_only[i]) reg_write(read_only[i], 32'h1234_5678, ST_BAD_ADDRESS);
-  reg_expect(REG_ID, ID_VALUE, "ID after a write");
+  reg_expect(REG_ID, id_value, "ID after a write");
   reg_expect(REG_STATUS, 0, "STATUS after a write");
   reg_expect(REG_DROP_COUNT, 0, "DROP_COUNT after a write");
   reg_expect(REG_SEQUENCE, 0, "SEQUENCE after a write");
@@ -1189,10 +1189,12 @@
   ring_sent.delete();
   ring_keep_sent = 1'b0;
   ring_wait_response(packet, received, 10);
-  if (!received || packet != {8'hFF, ST_OK, REG_ID, ID_VALUE})
+  if (!received || packet != {8'hFF, ST_OK, REG_ID, id_value})
     fail($sformatf("response %016h after a forwarded packet", packet));
 
-  // COMMAND operations against the frame-flow model
+  // COMMAND operations against the frame-flow model. From release 1.4 on operation 0 is
+  // CLEAR_COUNTS, granted always; the counts are 0 here, so the flow is the same either way.
+  if (id_revision >= 1) answers[0] = ST_OK;
   load_flow("commands", 8);
   foreach (commands[i]) begin
     reg_write(REG_COMMAND, 32'(commands[i]), answers[i]);
