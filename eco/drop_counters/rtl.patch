diff -ruN a/rtl/flp_config.sv b/rtl/flp_config.sv
--- a/rtl/flp_config.sv
+++ b/rtl/flp_config.sv
@@ -44,6 +44,7 @@
   input  logic         match_error,
   input  logic [2:0]   descriptor_errors,
   input  logic [3:0]   overflow,
+  input  logic [15:0]  drops,
 
   // Memory test
   input  logic         bist_mode,
@@ -113,6 +114,7 @@
   logic       hit_status;
   logic       hit_bist_fail;
   logic       hit_counter;
+  logic       hit_drops;
   logic       hit_match;
   logic       hit_profile;
   logic       hit_descriptor;
@@ -129,6 +131,7 @@
   assign hit_status     = request_address == 16'h0002;
   assign hit_bist_fail  = request_address == 16'h0003;
   assign hit_counter    = request_address[15:2] == 14'h0004 && request_address[1:0] != 2'd3;
+  assign hit_drops      = request_address[15:2] == 14'h0005;
   assign hit_match      = request_address[15:6] == 10'h004 && request_address[1:0] != 2'd3;
   assign hit_profile    = request_address[15:3] == 13'h0040;
   assign hit_descriptor = request_address[15:12] == 4'h1 && request_address[9:8] == 2'd0;
@@ -149,6 +152,7 @@
   logic [15:0] descriptor_error_count;
   logic [3:0]  overflow_flags;
   logic [15:0] counter_value;
+  logic [15:0] drop_count [4];
 
   always_comb begin
     case (counter_select)
@@ -170,6 +174,7 @@
   logic        match_commit;
   logic        profile_commit;
   logic        counter_clear;
+  logic        drops_clear;
   logic        status_clear;
 
   assign executing = ~reset & (state == EXECUTE) & ~request_retracted;
@@ -185,6 +190,7 @@
     match_commit     = 1'b0;
     profile_commit   = 1'b0;
     counter_clear    = 1'b0;
+    drops_clear      = 1'b0;
     status_clear     = 1'b0;
 
     if (is_read || is_write) begin
@@ -201,6 +207,9 @@
       end else if (hit_counter) begin
         result_data   = {16'd0, counter_value};
         counter_clear = is_write;
+      end else if (hit_drops) begin
+        result_data = {16'd0, drop_count[counter_select]};
+        drops_clear = is_write;
       end else if (hit_match) begin
         case (match_word)
           2'd0: begin
@@ -475,6 +484,40 @@
     assign error_count[i] = count;
   end
 
+  // Drop counters
+  for (genvar i = 0; i < 4; i++) begin : g_drop_counter
+    logic        clear;
+    logic        counter_clk;
+    logic [3:0]  increment;
+    logic [15:0] count;
+    logic [16:0] sum;
+
+    assign increment = drops[4*i +: 4];
+    assign clear     = executing & drops_clear & (counter_select == 2'(i));
+    assign sum       = (clear ? 17'd0 : {1'b0, count}) + 17'(increment);
+
+    flp_clock_gate u_gate (
+      .clk         (clk),
+      .enable      (clear | (increment != 4'd0)),
+      .reset       (reset),
+      .test_enable (scan_en),
+      .gated_clk   (counter_clk)
+    );
+
+    // Count drops of the clearing cycle too, and stop at the top
+    always_ff @(posedge counter_clk) begin
+      if (reset) begin
+        count <= 16'd0;
+      end else if (sum[16]) begin
+        count <= 16'hFFFF;
+      end else begin
+        count <= sum[15:0];
+      end
+    end
+
+    assign drop_count[i] = count;
+  end
+
   // Overflow flags
   logic [3:0] overflow_clear;
 
diff -ruN a/rtl/flp_queue.sv b/rtl/flp_queue.sv
--- a/rtl/flp_queue.sv
+++ b/rtl/flp_queue.sv
@@ -19,6 +19,7 @@
   output logic [7:0]         q_action,
   output logic [7:0]         q_offset,
   output logic               overflow,
+  output logic [3:0]         drops,
 
   // Memory test
   input  logic               bist_mode,
@@ -297,6 +298,31 @@
     end
   end
 
+  // Count the dropped messages a cycle after the decision
+  // The count is the registered total less the records that the write
+  // stage loaded, which keeps it off the record pointers and the room
+  // compare, the block's slowest paths.
+  logic [3:0] hit_held;
+  logic       hit_clk;
+
+  flp_clock_gate u_hit_gate (
+    .clk         (clk),
+    .enable      (hit_total != 4'd0 || hit_held != 4'd0),
+    .reset       (reset),
+    .test_enable (scan_en),
+    .gated_clk   (hit_clk)
+  );
+
+  always_ff @(posedge hit_clk) begin
+    if (reset) begin
+      hit_held <= 4'd0;
+    end else begin
+      hit_held <= hit_total;
+    end
+  end
+
+  assign drops = hit_held - 4'($countones(slot_valid));
+
   // ---------------------------------------------------------------------
   // Record store
   // ---------------------------------------------------------------------
diff -ruN a/rtl/ribble_flp.sv b/rtl/ribble_flp.sv
--- a/rtl/ribble_flp.sv
+++ b/rtl/ribble_flp.sv
@@ -349,7 +349,8 @@
   );
 
   // Queues
-  logic [3:0] overflow;
+  logic [3:0]  overflow;
+  logic [15:0] drops;
 
   flp_queue #(
     .QUEUE_ID (0)
@@ -367,6 +368,7 @@
     .q_action     (q0_action),
     .q_offset     (q0_offset),
     .overflow     (overflow[0]),
+    .drops        (drops[3:0]),
     .bist_mode    (bist_mode),
     .bist_enable  (bist_enable),
     .bist_write   (bist_write),
@@ -394,6 +396,7 @@
     .q_action     (q1_action),
     .q_offset     (q1_offset),
     .overflow     (overflow[1]),
+    .drops        (drops[7:4]),
     .bist_mode    (bist_mode),
     .bist_enable  (bist_enable),
     .bist_write   (bist_write),
@@ -421,6 +424,7 @@
     .q_action     (q2_action),
     .q_offset     (q2_offset),
     .overflow     (overflow[2]),
+    .drops        (drops[11:8]),
     .bist_mode    (bist_mode),
     .bist_enable  (bist_enable),
     .bist_write   (bist_write),
@@ -448,6 +452,7 @@
     .q_action     (q3_action),
     .q_offset     (q3_offset),
     .overflow     (overflow[3]),
+    .drops        (drops[15:12]),
     .bist_mode    (bist_mode),
     .bist_enable  (bist_enable),
     .bist_write   (bist_write),
@@ -517,6 +522,7 @@
     .match_error         (match_error),
     .descriptor_errors   (descriptor_errors),
     .overflow            (overflow),
+    .drops               (drops),
     .bist_mode           (bist_mode),
     .bist_done           (bist_done),
     .bist_fail           (bist_fail),
