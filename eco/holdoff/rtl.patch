diff --git a/rtl/hit_refine.v b/rtl/hit_refine.v
index 0f9cf0f..0e81994 100644
--- a/rtl/hit_refine.v
+++ b/rtl/hit_refine.v
@@ -15,6 +15,7 @@ module hit_refine (
     input  wire [4:0]   offset,
     input  wire [127:0] refine,
     input  wire [10:0]  time_clear,
+    input  wire [15:0]  holdoff,
 
     output wire         trig_valid,
     output wire [47:0]  trig_time
@@ -235,11 +236,18 @@ module hit_refine (
         end
     endgenerate
 
+    // trigger holdoff
+    // the zero flag has a flop of its own, so that the issue gate waits on no 16-bit compare
+    reg [15:0] holdoff_count;
+    reg        holdoff_zero;
+
+    wire holdoff_run = out_rst_n & arm;
+
     // timestamp
     // arm gates the output too, for disarming to act in the next cycle
     // the output registers take the reset straight from the synchronizer, one cycle ahead
     // of the row registers, to hold trig_valid low from the second cycle of reset
-    wire        issue = out_rst_n & arm & place_valid;
+    wire        issue = holdoff_run & place_valid & holdoff_zero;
     wire [42:0] time_high = place_position[5] ? cycle_before : cycle_count;
 
     // held inverted, for the flops to drive the ports without an inverter
@@ -251,6 +259,20 @@ module hit_refine (
         trig_time_n <= issue ? ~{time_high, place_position[4:0]} : {48{1'b1}};
     end
 
+    // the count loads H in the issuing cycle and blocks the H cycles after it
+    always @(posedge clk) begin
+        if (!holdoff_run) begin
+            holdoff_count <= 16'd0;
+            holdoff_zero <= 1'b1;
+        end else if (issue) begin
+            holdoff_count <= holdoff;
+            holdoff_zero <= (holdoff == 16'd0);
+        end else begin
+            holdoff_count <= holdoff_count - {15'd0, ~holdoff_zero};
+            holdoff_zero <= holdoff_zero | (holdoff_count == 16'd1);
+        end
+    end
+
     assign trig_valid = ~trig_valid_n;
     assign trig_time = ~trig_time_n;
 
diff --git a/rtl/top_config.v b/rtl/top_config.v
index d2a22f7..f5d8463 100644
--- a/rtl/top_config.v
+++ b/rtl/top_config.v
@@ -21,10 +21,11 @@ module top_config (
     output wire [15:0]  select,
     output wire [31:0]  delay,
     output wire [19:0]  offset,
-    output wire [511:0] refine
+    output wire [511:0] refine,
+    output wire [63:0]  holdoff
 );
 
-    localparam BLOCK_ID = 32'h5452_4701;
+    localparam BLOCK_ID = 32'h5452_4702;
 
     // address decode
     wire       is_tile = ~access_addr[15] & (access_addr[11:8] == 4'd0);
@@ -146,6 +147,7 @@ module top_config (
             wire clk_delay;
             wire clk_offset;
             wire clk_refine;
+            wire clk_holdoff;
 
             // SELECT is held twice and REFINE eight times, each copy serving part of the
             // channel's logic, to keep every register under 16 loads
@@ -154,6 +156,7 @@ module top_config (
             reg [7:0]   delay_q;
             reg [4:0]   offset_q;
             reg [127:0] refine_q;
+            reg [15:0]  holdoff_q;
 
             clock_gate u_gate_arm (
                 .clk         (clk),
@@ -190,6 +193,13 @@ module top_config (
                 .gated_clk   (clk_refine)
             );
 
+            clock_gate u_gate_holdoff (
+                .clk         (clk),
+                .enable      ((write & (index == 4'd5)) | ~row_rst_n),
+                .test_enable (scan_en),
+                .gated_clk   (clk_holdoff)
+            );
+
             always @(posedge clk_arm) begin
                 arm_q <= row_rst_n & wdata[0];
             end
@@ -210,11 +220,16 @@ module top_config (
                 refine_q <= row_rst_n ? {8{wdata[15:0]}} : 128'd0;
             end
 
+            always @(posedge clk_holdoff) begin
+                holdoff_q <= row_rst_n ? wdata : 16'd0;
+            end
+
             assign arm[c] = arm_q;
             assign select[4*c +: 4] = select_q;
             assign delay[8*c +: 8] = delay_q;
             assign offset[5*c +: 5] = offset_q;
             assign refine[128*c +: 128] = refine_q;
+            assign holdoff[16*c +: 16] = holdoff_q;
 
             // read back
             reg [15:0] read_mux;
@@ -226,6 +241,7 @@ module top_config (
                     4'd2:    read_mux = {8'd0, delay_q};
                     4'd3:    read_mux = {11'd0, offset_q};
                     4'd4:    read_mux = refine_q[15:0];
+                    4'd5:    read_mux = holdoff_q;
                     default: read_mux = 16'd0;
                 endcase
             end
diff --git a/rtl/trig_top.v b/rtl/trig_top.v
index 7a45d0f..5ca923d 100644
--- a/rtl/trig_top.v
+++ b/rtl/trig_top.v
@@ -92,6 +92,7 @@ module trig_top #(
     wire [31:0]  delay;
     wire [19:0]  offset;
     wire [511:0] refine;
+    wire [63:0]  holdoff;
 
     reg_port u_reg_port (
         .reg_clk      (reg_clk),
@@ -132,7 +133,8 @@ module trig_top #(
         .select       (select),
         .delay        (delay),
         .offset       (offset),
-        .refine       (refine)
+        .refine       (refine),
+        .holdoff      (holdoff)
     );
 
     // tiles, tile 0 at the south
@@ -328,6 +330,7 @@ module trig_top #(
         .offset      (offset[4:0]),
         .refine      (refine[127:0]),
         .time_clear  (clear_count[10:0]),
+        .holdoff     (holdoff[15:0]),
         .trig_valid  (trig_valid[0]),
         .trig_time   (trig_time[47:0])
     );
@@ -369,6 +372,7 @@ module trig_top #(
         .offset      (offset[9:5]),
         .refine      (refine[255:128]),
         .time_clear  (clear_count[21:11]),
+        .holdoff     (holdoff[31:16]),
         .trig_valid  (trig_valid[1]),
         .trig_time   (trig_time[95:48])
     );
@@ -410,6 +414,7 @@ module trig_top #(
         .offset      (offset[14:10]),
         .refine      (refine[383:256]),
         .time_clear  (clear_count[32:22]),
+        .holdoff     (holdoff[47:32]),
         .trig_valid  (trig_valid[2]),
         .trig_time   (trig_time[143:96])
     );
@@ -451,6 +456,7 @@ module trig_top #(
         .offset      (offset[19:15]),
         .refine      (refine[511:384]),
         .time_clear  (clear_count[43:33]),
+        .holdoff     (holdoff[63:48]),
         .trig_valid  (trig_valid[3]),
         .trig_time   (trig_time[191:144])
     );
