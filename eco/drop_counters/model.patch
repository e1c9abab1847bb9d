diff -ruN a/model/flp_model_pkg.sv b/model/flp_model_pkg.sv
--- a/model/flp_model_pkg.sv
+++ b/model/flp_model_pkg.sv
@@ -33,6 +33,7 @@
   localparam logic [15:0] ADDRESS_FRAME_ERRORS = 16'h0010;
   localparam logic [15:0] ADDRESS_MATCH_ERRORS = 16'h0011;
   localparam logic [15:0] ADDRESS_DESC_ERRORS = 16'h0012;
+  localparam logic [15:0] ADDRESS_DROPS = 16'h0014;
   localparam logic [15:0] ADDRESS_MATCH = 16'h0100;
   localparam logic [15:0] ADDRESS_PROFILE = 16'h0200;
   localparam logic [15:0] ADDRESS_DESC = 16'h1000;
@@ -44,6 +45,7 @@
     REGISTER_STATUS,
     REGISTER_BIST_FAIL,
     REGISTER_COUNTER,
+    REGISTER_DROPS,
     REGISTER_MATCH,
     REGISTER_PROFILE,
     REGISTER_DESC
@@ -71,6 +73,13 @@
     bit empty_queue;
   } flp_message_t;
 
+  // Drops of one queue in one beat
+  typedef struct {
+    int count_edge;
+    int queue;
+    int amount;
+  } flp_drop_t;
+
   // One 21-bit message field of a descriptor
   typedef struct {
     int length;
@@ -251,6 +260,9 @@
     int framed_flits;
 
     // Queues
+    flp_message_t steering[$];
+    flp_drop_t drop_counts[$];
+    int drops[QUEUE_COUNT];
     flp_message_t expected[QUEUE_COUNT][$];
     int records[QUEUE_COUNT];
     int last_transfer_edge[QUEUE_COUNT];
@@ -319,7 +331,10 @@
         last_transfer_edge[q] = -1000;
         dropped_messages[q] = 0;
         delivered[q] = 0;
+        drops[q] = 0;
       end
+      steering.delete();
+      drop_counts.delete();
       for (int i = 0; i < 16; i++) begin
         match_enable[i] = 0;
       end
@@ -501,6 +516,7 @@
 
     // Framer: one call for every core edge
     function void beat(bit taken, bit valid, bit first, logic [511:0] data, int edge_number);
+      steer(edge_number);
       if (!taken) begin
         open_beats = 0;
         return;
@@ -543,7 +559,7 @@
       end
     endfunction
 
-    // Queue the records of a whole flit, dropping those past 128 held
+    // Pass the records of a whole flit to the steer stage
     function void commit(flp_flit_result result);
       flit_count++;
       if (!result.matched) begin
@@ -566,23 +582,58 @@
       // Messages are in beat, slot and field order already
       foreach (result.messages[i]) begin
         flp_message_t message;
-        int q;
         message = result.messages[i];
+        message.flit_number = flit_count;
+        message.beat_edge = beat_edges[message.beat];
+        steering.push_back(message);
+      end
+    endfunction
+
+    // Keep or drop the messages of each beat, and count the drops
+    // A beat sampled at edge b is decided at edge b + 6 against the records
+    // left after the transfers up to edge b + 5, and its drops count at edge
+    // b + 7. The bench calls this for every core edge ahead of the edge's
+    // transfers.
+    function void steer(int edge_number);
+      while (drop_counts.size() > 0 && drop_counts[0].count_edge <= edge_number) begin
+        flp_drop_t counted;
+        counted = drop_counts.pop_front();
+        drops[counted.queue] = (drops[counted.queue] + counted.amount >= COUNTER_MAX)
+                               ? COUNTER_MAX : drops[counted.queue] + counted.amount;
+      end
+      while (steering.size() > 0 && steering[0].beat_edge + 6 <= edge_number) begin
+        flp_message_t message;
+        int q;
+        message = steering.pop_front();
         q = message.queue;
         if (records[q] >= QUEUE_RECORDS) begin
           overflow[q] = 1'b1;
           dropped_messages[q]++;
+          count_drop(message.beat_edge + 7, q);
           continue;
         end
         records[q]++;
-        message.flit_number = flit_count;
-        message.beat_edge = beat_edges[message.beat];
         message.empty_queue = (expected[q].size() == 0)
                               && (last_transfer_edge[q] <= message.beat_edge);
         expected[q].push_back(message);
       end
     endfunction
 
+    // Add one drop to the count of its beat
+    function void count_drop(int count_edge, int q);
+      flp_drop_t counted;
+      foreach (drop_counts[i]) begin
+        if (drop_counts[i].count_edge == count_edge && drop_counts[i].queue == q) begin
+          drop_counts[i].amount++;
+          return;
+        end
+      end
+      counted.count_edge = count_edge;
+      counted.queue = q;
+      counted.amount = 1;
+      drop_counts.push_back(counted);
+    endfunction
+
     // Transfer on a queue port; returns an empty string when it matches
     function string transfer(int q, logic [127:0] data, logic [7:0] action, logic [7:0] offset,
                              int edge_number, output flp_message_t head);
@@ -605,7 +656,7 @@
 
     function int outstanding();
       int total;
-      total = 0;
+      total = steering.size();
       for (int q = 0; q < QUEUE_COUNT; q++) begin
         total += expected[q].size();
       end
@@ -630,6 +681,9 @@
       end else if (address >= ADDRESS_FRAME_ERRORS && address <= ADDRESS_DESC_ERRORS) begin
         target.kind = REGISTER_COUNTER;
         target.index = int'(address - ADDRESS_FRAME_ERRORS);
+      end else if (address >= ADDRESS_DROPS && address < ADDRESS_DROPS + 16'd4) begin
+        target.kind = REGISTER_DROPS;
+        target.index = int'(address - ADDRESS_DROPS);
       end else if (address >= ADDRESS_MATCH && address < ADDRESS_MATCH + 16'd64) begin
         if (address[1:0] != 2'd3) begin
           target.kind = REGISTER_MATCH;
@@ -712,6 +766,9 @@
             default: descriptor_errors = 0;
           endcase
         end
+        REGISTER_DROPS: begin
+          drops[target.index] = 0;
+        end
         REGISTER_MATCH: begin
           if (target.word < 2) begin
             staging[target.word] = data;
@@ -762,6 +819,9 @@
         REGISTER_COUNTER: begin
           read_data = 32'(counter_value(target.index));
         end
+        REGISTER_DROPS: begin
+          read_data = 32'(drops[target.index]);
+        end
         REGISTER_MATCH: begin
           case (target.word)
             0: begin
