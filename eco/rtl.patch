--- a/rtl/sce.sv
+++ b/rtl/sce.sv
@@ -139,6 +139,7 @@
   logic [15:0] error_count;
   logic        pair_done;
   logic        frame_done;
+  logic [19:0] sat_count;
 
   sce_regs #(
     .LANES (LANES)
@@ -180,7 +181,8 @@
     .drop_count   (drop_count),
     .error_count  (error_count),
     .pair_done    (pair_done),
-    .frame_done   (frame_done)
+    .frame_done   (frame_done),
+    .sat_count    (sat_count)
   );
 
   // Binning
@@ -313,7 +315,8 @@
     .rd_addr_even (corr_addr_even),
     .rd_addr_odd  (corr_addr_odd),
     .rd_even      (corr_even_data),
-    .rd_odd       (corr_odd_data)
+    .rd_odd       (corr_odd_data),
+    .sat_count    (sat_count)
   );
 
   // Frame control and the buffer macros
--- a/rtl/sce_correct.sv
+++ b/rtl/sce_correct.sv
@@ -33,7 +33,10 @@
   output logic [7:0]   rd_addr_even,
   output logic [7:0]   rd_addr_odd,
   input  logic [239:0] rd_even,
-  input  logic [239:0] rd_odd
+  input  logic [239:0] rd_odd,
+
+  // samples clipped in the last north frame
+  output logic [19:0]  sat_count
 );
 
   localparam int DEPTH = 8;
@@ -472,6 +475,7 @@
   end
 
   logic [47:0] corrected;
+  logic [3:0]  clip;
 
   for (genvar k = 0; k < 4; k++) begin : g_subtract
     logic signed [11:0] sample;
@@ -493,6 +497,35 @@
         corrected[12*k +: 12] = difference[11:0];
       end
     end
+
+    assign clip[k] = r5_valid && !r5_pass && (difference > 13'sd2047 || difference < -13'sd2048);
+  end
+
+  // Saturation count. The frame's last transfer reaches the subtraction
+  // stage five cycles after r0, so north_last is delayed to meet it there.
+  logic [5:0]  last_delay;
+  logic [2:0]  clip_sum;
+  logic        clip_last;
+  logic [19:0] clip_total;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      last_delay <= 6'd0;
+      clip_sum <= 3'd0;
+      clip_last <= 1'b0;
+      clip_total <= 20'd0;
+      sat_count <= 20'd0;
+    end else begin
+      last_delay <= {last_delay[4:0], north_last};
+      clip_sum <= 3'(clip[0]) + 3'(clip[1]) + 3'(clip[2]) + 3'(clip[3]);
+      clip_last <= last_delay[5];
+      if (clip_last) begin
+        clip_total <= 20'd0;
+        sat_count <= clip_total + 20'(clip_sum);
+      end else begin
+        clip_total <= clip_total + 20'(clip_sum);
+      end
+    end
   end
 
   always_ff @(posedge clk) begin
@@ -616,6 +649,8 @@
   queue_never_overflows: assert property (@(posedge clk)
     rst !== 1'b0 || !queue_write || queue_read || queue_count < 4'(DEPTH));
 
+  last_meets_subtraction: assert property (@(posedge clk) rst !== 1'b0 || !last_delay[5] || r5_valid);
+
   nothing_lost: assert property (@(posedge clk) rst !== 1'b0 || in_flight <= 4'(DEPTH + 1));
 
 endmodule
--- a/rtl/sce_regs.sv
+++ b/rtl/sce_regs.sv
@@ -52,7 +52,8 @@
   input  logic [15:0] drop_count,
   input  logic [15:0] error_count,
   input  logic        pair_done,
-  input  logic        frame_done
+  input  logic        frame_done,
+  input  logic [19:0] sat_count
 );
 
   localparam logic [2:0] STATUS_OK          = 3'd0;
@@ -102,7 +103,7 @@
   assign cmd_known = req_cmd >= 8'h01 && req_cmd <= 8'h04;
   assign is_reg = req_cmd == 8'h01 || req_cmd == 8'h02;
   assign is_write = req_cmd == 8'h01 || req_cmd == 8'h03;
-  assign reg_exists = req_addr[15:4] == 12'h000 && req_addr[3:0] <= 4'hB;
+  assign reg_exists = req_addr[15:4] == 12'h000 && req_addr[3:0] <= 4'hC;
   assign reg_writable = req_addr[3:0] == 4'h1 || req_addr[3:0] == 4'h2 || req_addr[3:0] == 4'h4;
   assign walk_refused = req_addr[3:0] == 4'h2 && req_wdata > 32'd479;
 
@@ -252,6 +253,7 @@
       4'h9: reg_rdata = pair_stamp;
       4'hA: reg_rdata = cycle;
       4'hB: reg_rdata = frame_count;
+      4'hC: reg_rdata = {12'd0, sat_count};
       default: reg_rdata = 32'd0;
     endcase
   end
