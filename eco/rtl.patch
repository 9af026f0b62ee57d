diff -ru a/rtl/top/due_top.sv b/rtl/top/due_top.sv
--- a/rtl/top/due_top.sv	2026-12-25 21:37:14.762831666 +0000
+++ b/rtl/top/due_top.sv	2026-12-25 21:37:14.964512415 +0000
@@ -205,6 +205,7 @@
   logic [7:0][2:0]   capture_lane;
   logic [7:0][21:0]  advance;
   logic              counter_clear;
+  logic [7:0]        lane_counter_clear;
   logic              swap_request;
   logic              tick_load;
   logic              frame_load;
@@ -439,6 +440,7 @@
     .capture_lane      (capture_lane),
     .advance           (advance),
     .counter_clear     (counter_clear),
+    .lane_counter_clear (lane_counter_clear),
     .swap_request      (swap_request),
     .tick_load         (tick_load),
     .frame_load        (frame_load),
@@ -594,7 +596,7 @@
   due_top_verdict u_verdict0 (
     .clk                (bank_clk),
     .reset              (core_reset_west),
-    .counter_clear      (counter_clear),
+    .counter_clear      (counter_clear | lane_counter_clear[0]),
     .tick               (time_now[0]),
     .verdict_valid      (verdict_valid[0]),
     .verdict_class      (verdict_class[0]),
@@ -658,7 +660,7 @@
   due_top_verdict u_verdict1 (
     .clk                (bank_clk),
     .reset              (core_reset_west),
-    .counter_clear      (counter_clear),
+    .counter_clear      (counter_clear | lane_counter_clear[1]),
     .tick               (time_now[1]),
     .verdict_valid      (verdict_valid[1]),
     .verdict_class      (verdict_class[1]),
@@ -722,7 +724,7 @@
   due_top_verdict u_verdict2 (
     .clk                (bank_clk),
     .reset              (core_reset_west),
-    .counter_clear      (counter_clear),
+    .counter_clear      (counter_clear | lane_counter_clear[2]),
     .tick               (time_now[2]),
     .verdict_valid      (verdict_valid[2]),
     .verdict_class      (verdict_class[2]),
@@ -786,7 +788,7 @@
   due_top_verdict u_verdict3 (
     .clk                (bank_clk),
     .reset              (core_reset_west),
-    .counter_clear      (counter_clear),
+    .counter_clear      (counter_clear | lane_counter_clear[3]),
     .tick               (time_now[3]),
     .verdict_valid      (verdict_valid[3]),
     .verdict_class      (verdict_class[3]),
@@ -850,7 +852,7 @@
   due_top_verdict u_verdict4 (
     .clk                (bank_clk),
     .reset              (core_reset_east),
-    .counter_clear      (counter_clear),
+    .counter_clear      (counter_clear | lane_counter_clear[4]),
     .tick               (time_now[4]),
     .verdict_valid      (verdict_valid[4]),
     .verdict_class      (verdict_class[4]),
@@ -914,7 +916,7 @@
   due_top_verdict u_verdict5 (
     .clk                (bank_clk),
     .reset              (core_reset_east),
-    .counter_clear      (counter_clear),
+    .counter_clear      (counter_clear | lane_counter_clear[5]),
     .tick               (time_now[5]),
     .verdict_valid      (verdict_valid[5]),
     .verdict_class      (verdict_class[5]),
@@ -978,7 +980,7 @@
   due_top_verdict u_verdict6 (
     .clk                (bank_clk),
     .reset              (core_reset_east),
-    .counter_clear      (counter_clear),
+    .counter_clear      (counter_clear | lane_counter_clear[6]),
     .tick               (time_now[6]),
     .verdict_valid      (verdict_valid[6]),
     .verdict_class      (verdict_class[6]),
@@ -1042,7 +1044,7 @@
   due_top_verdict u_verdict7 (
     .clk                (bank_clk),
     .reset              (core_reset_east),
-    .counter_clear      (counter_clear),
+    .counter_clear      (counter_clear | lane_counter_clear[7]),
     .tick               (time_now[7]),
     .verdict_valid      (verdict_valid[7]),
     .verdict_class      (verdict_class[7]),
diff -ru a/rtl/top/due_top_registers.sv b/rtl/top/due_top_registers.sv
--- a/rtl/top/due_top_registers.sv	2026-12-25 21:37:14.763338669 +0000
+++ b/rtl/top/due_top_registers.sv	2026-12-25 21:37:14.963703460 +0000
@@ -45,6 +45,7 @@
 
   // Actions
   output logic            counter_clear,
+  output logic [7:0]      lane_counter_clear,
   output logic            swap_request,
   output logic            tick_load,
   output logic            frame_load,
@@ -52,7 +53,7 @@
   output logic [7:0]      capture_arm
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h44554501;
+  localparam logic [31:0] ID_VALUE = 32'h44554502;
 
   logic        write;
   logic        read;
@@ -100,6 +101,7 @@
         6'h0A: read_data = {23'd0, list_length0};
         6'h0B: read_data = {23'd0, list_length1};
         6'h0C: read_data = {16'd0, sched_lead};
+        6'h0D: read_data = 32'd0;
         default: mapped = 1'b0;
       endcase
     end
@@ -182,6 +184,17 @@
     end
   end
 
+  // Pulse one lane's clear, and drop it in the next cycle
+  // The enable leaves the pulse behind a local clock gate, as the top's other
+  // registers are, since it is open only for the write and the cycle after.
+  always_ff @(posedge clk) begin
+    if (core_reset | config_reset) begin
+      lane_counter_clear <= 8'd0;
+    end else if ((write & (word == 6'h0D)) | (|lane_counter_clear)) begin
+      lane_counter_clear <= {8{write & (word == 6'h0D)}} & request_data[7:0];
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (write) begin
       load_value <= request_data;
