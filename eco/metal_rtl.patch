--- a/rtl/sce_frame_ctrl.sv
+++ b/rtl/sce_frame_ctrl.sv
@@ -107,6 +107,7 @@
   localparam logic [1:0] EST_COMPLETE   = 2'd2;
   localparam logic [1:0] EST_CORRECTING = 2'd3;
 
+  localparam logic [1:0] OP_CLEAR_COUNTS    = 2'd0;
   localparam logic [1:0] OP_SKIP            = 2'd1;
   localparam logic [1:0] OP_COMMIT_SOURCE   = 2'd2;
   localparam logic [1:0] OP_COMMIT_ESTIMATE = 2'd3;
@@ -200,6 +201,7 @@
   logic skip;
   logic commit_source;
   logic commit_estimate;
+  logic clear_counts;
 
   assign skip_ok = north_started && !north_waiting && !north_first && !north_numbered;
   // A committed estimate takes a newer number than every frame waiting for a buffer,
@@ -212,6 +214,7 @@
       OP_SKIP: cmd_grant = skip_ok;
       OP_COMMIT_SOURCE: cmd_grant = commit_source_ok;
       OP_COMMIT_ESTIMATE: cmd_grant = commit_estimate_ok;
+      OP_CLEAR_COUNTS: cmd_grant = 1'b1;
       default: cmd_grant = 1'b0;
     endcase
   end
@@ -219,6 +222,8 @@
   assign skip = cmd_valid && cmd_op == OP_SKIP && skip_ok;
   assign commit_source = cmd_valid && cmd_op == OP_COMMIT_SOURCE && commit_source_ok;
   assign commit_estimate = cmd_valid && cmd_op == OP_COMMIT_ESTIMATE && commit_estimate_ok;
+  // CLEAR_COUNTS (release 1.4) is always granted and wins over an event at its edge
+  assign clear_counts = cmd_valid && cmd_op == OP_CLEAR_COUNTS;
 
   // Engine start: oldest full source, lowest free estimate
   logic [1:0]  src_full;
@@ -380,7 +385,7 @@
   assign error_sum = {1'b0, error_count} + 17'(bin_errors);
 
   always_ff @(posedge clk) begin
-    if (rst) begin
+    if (rst || clear_counts) begin
       drop_count <= 16'd0;
       error_count <= 16'd0;
     end else begin
--- a/rtl/sce_regs.sv
+++ b/rtl/sce_regs.sv
@@ -67,7 +67,9 @@
   localparam logic [1:0] STATE_EXEC   = 2'd2;
   localparam logic [1:0] STATE_WAIT   = 2'd3;
 
-  localparam logic [31:0] ID_VALUE = 32'h5CE0_0000 + 32'(LANES);
+  // ID: 31..16 0x5CE0, 15..8 the revision (1 from release 1.4), 7..0 LANES
+  localparam logic [7:0]  REVISION = 8'd1;
+  localparam logic [31:0] ID_VALUE = {16'h5CE0, REVISION, 8'(LANES)};
 
   logic [1:0] state;
 
