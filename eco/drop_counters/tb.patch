diff -ruN a/tb/flp_config_collisions_tb.sv b/tb/flp_config_collisions_tb.sv
--- a/tb/flp_config_collisions_tb.sv
+++ b/tb/flp_config_collisions_tb.sv
@@ -9,6 +9,10 @@
   localparam logic [15:0] FRAME_ERRORS = 16'h0010;
   localparam logic [15:0] MATCH_ERRORS = 16'h0011;
   localparam logic [15:0] DESC_ERRORS  = 16'h0012;
+  localparam logic [15:0] DROPS_0      = 16'h0014;
+  localparam logic [15:0] DROPS_1      = 16'h0015;
+  localparam logic [15:0] DROPS_2      = 16'h0016;
+  localparam logic [15:0] DROPS_3      = 16'h0017;
 
   // The request toggle changes at a falling edge. Two synchronizer flops and
   // the capture edge follow, so the request executes in the fourth cycle.
@@ -21,7 +25,11 @@
     SOURCE_FRAME,
     SOURCE_MATCH,
     SOURCE_DESCRIPTOR,
-    SOURCE_OVERFLOW
+    SOURCE_OVERFLOW,
+    SOURCE_DROPS_0,
+    SOURCE_DROPS_1,
+    SOURCE_DROPS_2,
+    SOURCE_DROPS_3
   } source_t;
 
   // Ports
@@ -35,6 +43,7 @@
   logic        match_error;
   logic [2:0]  descriptor_errors;
   logic [3:0]  overflow;
+  logic [15:0] drops;
 
   // Tables and memory test held idle
   flp_config #(
@@ -72,6 +81,7 @@
     .match_error         (match_error),
     .descriptor_errors   (descriptor_errors),
     .overflow            (overflow),
+    .drops               (drops),
     .bist_mode           (1'b0),
     .bist_done           (1'b0),
     .bist_fail           (1'b0),
@@ -92,32 +102,58 @@
   int          event_cycles;
   int          hits;
   int          saturated;
-  logic [5:0]  decode;
+  logic [7:0]  decode;
   logic [1:0]  decode_select;
   logic        snapshot_due;
   logic [15:0] snapshot_address;
   logic [15:0] snapshot;
   logic        event_now;
 
-  assign event_now = frame_error | match_error | (descriptor_errors != 3'd0) | (overflow != 4'd0);
+  assign event_now = frame_error | match_error | (descriptor_errors != 3'd0) | (overflow != 4'd0)
+                     | (drops != 16'd0);
 
   function automatic logic [15:0] register_now(input logic [15:0] address);
     case (address)
       STATUS:       return {12'd0, dut.overflow_flags};
       FRAME_ERRORS: return dut.frame_errors;
       MATCH_ERRORS: return dut.match_errors;
+      DROPS_0:      return dut.drop_count[0];
+      DROPS_1:      return dut.drop_count[1];
+      DROPS_2:      return dut.drop_count[2];
+      DROPS_3:      return dut.drop_count[3];
       default:      return dut.descriptor_error_count;
     endcase
   endfunction
 
+  // Register that an event source counts into, and the source of a register
+  function automatic logic [15:0] fed_register(input source_t source);
+    case (source)
+      SOURCE_FRAME:      return FRAME_ERRORS;
+      SOURCE_MATCH:      return MATCH_ERRORS;
+      SOURCE_DESCRIPTOR: return DESC_ERRORS;
+      SOURCE_OVERFLOW:   return STATUS;
+      default:           return DROPS_0 + 16'(source - SOURCE_DROPS_0);
+    endcase
+  endfunction
+
+  function automatic source_t own_source(input logic [15:0] address);
+    case (address)
+      FRAME_ERRORS: return SOURCE_FRAME;
+      MATCH_ERRORS: return SOURCE_MATCH;
+      DESC_ERRORS:  return SOURCE_DESCRIPTOR;
+      STATUS:       return SOURCE_OVERFLOW;
+      default:      return source_t'(SOURCE_DROPS_0 + int'(address - DROPS_0));
+    endcase
+  endfunction
+
   always @(posedge clk) begin
     edge_count++;
     if (watching) begin
       if (dut.executing) begin
         execute_edge = edge_count;
         execute_cycles++;
-        decode = {dut.is_read, dut.is_write, dut.hit_status, dut.hit_counter, dut.status_clear,
-                  dut.counter_clear};
+        decode = {dut.is_read, dut.is_write, dut.hit_status, dut.hit_counter, dut.hit_drops,
+                  dut.status_clear, dut.counter_clear, dut.drops_clear};
         decode_select = dut.counter_select;
         snapshot_due = 1'b1;
       end
@@ -129,7 +165,9 @@
         hits++;
       end
     end
-    if (dut.g_counter[0].sum[16] || dut.g_counter[1].sum[16] || dut.g_counter[2].sum[16]) begin
+    if (dut.g_counter[0].sum[16] || dut.g_counter[1].sum[16] || dut.g_counter[2].sum[16]
+        || dut.g_drop_counter[0].sum[16] || dut.g_drop_counter[1].sum[16]
+        || dut.g_drop_counter[2].sum[16] || dut.g_drop_counter[3].sum[16]) begin
       saturated++;
     end
   end
@@ -167,6 +205,7 @@
     match_error       = (source == SOURCE_MATCH) && (amount != 4'd0);
     descriptor_errors = (source == SOURCE_DESCRIPTOR) ? amount[2:0] : 3'd0;
     overflow          = (source == SOURCE_OVERFLOW) ? amount : 4'd0;
+    drops             = (source >= SOURCE_DROPS_0) ? 16'(amount) << (4 * (source - SOURCE_DROPS_0)) : 16'd0;
   endtask
 
   function automatic logic [63:0] request(input logic [2:0] opcode, input logic [15:0] address,
@@ -212,7 +251,9 @@
   task automatic collide(input logic [2:0] opcode, input logic [15:0] address, input logic [31:0] data,
                          input source_t source, input logic [3:0] amount, input int offset,
                          output int measured, output logic [33:0] answer);
-    logic [5:0] want_decode;
+    logic [7:0] want_decode;
+    logic       counter;
+    logic       drop_counter;
 
     request_word = request(opcode, address, data);
     snapshot_address = address;
@@ -233,10 +274,13 @@
     check("execute cycles", execute_cycles, 1);
     check("event cycles", event_cycles, 1);
     check("answer status", 32'(answer[33:32]), 32'(STATUS_DONE));
-    want_decode = {opcode == OPCODE_READ, opcode == OPCODE_WRITE, address == STATUS, address != STATUS,
-                   opcode == OPCODE_WRITE && address == STATUS, opcode == OPCODE_WRITE && address != STATUS};
-    check("decode {read, write, status, counter, status clear, counter clear}", 32'(decode),
-          32'(want_decode));
+    drop_counter = address[15:2] == DROPS_0[15:2];
+    counter = address != STATUS && !drop_counter;
+    want_decode = {opcode == OPCODE_READ, opcode == OPCODE_WRITE, address == STATUS, counter, drop_counter,
+                   opcode == OPCODE_WRITE && address == STATUS, opcode == OPCODE_WRITE && counter,
+                   opcode == OPCODE_WRITE && drop_counter};
+    check("decode {read, write, status, counter, drops, status clear, counter clear, drops clear}",
+          32'(decode), 32'(want_decode));
     if (address != STATUS) begin
       check("counter select", 32'(decode_select), 32'(address[1:0]));
     end
@@ -260,12 +304,16 @@
   // Sweep one event around the execute cycle of a write or read. The
   // expected values follow the interface: events of earlier cycles come
   // first, then the access, then the events of its own cycle, then later
-  // ones. A read returns the value before its own cycle's events.
+  // ones. A read returns the value before its own cycle's events. An event
+  // from another queue's drops leaves the accessed register and counts in
+  // its own.
   task automatic sweep(input string name, input logic [2:0] opcode, input logic [15:0] address,
                        input logic [31:0] data, input source_t source, input logic [3:0] preset,
                        input int preset_cycles, input logic [3:0] amount);
     int in_cycle;
+    logic lands;
     in_cycle = 0;
+    lands = fed_register(source) == address;
     $display("collisions: %s, offsets %0d to %0d from the execute cycle", name, FIRST_OFFSET, LAST_OFFSET);
 
     for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++) begin
@@ -282,9 +330,9 @@
       reset_unit();
       start = 16'd0;
       repeat (preset_cycles) begin
-        drive_event(source, preset);
+        drive_event(own_source(address), preset);
         @(negedge clk);
-        drive_event(source, 4'd0);
+        drive_event(own_source(address), 4'd0);
         start = apply(address, start, preset);
       end
       @(negedge clk);
@@ -298,16 +346,16 @@
       check($sformatf("%s, probe hits", point), hits, (measured == 0) ? 1 : 0);
 
       // Expected values
-      value_before = (measured < 0) ? apply(address, start, amount) : start;
+      value_before = (measured < 0 && lands) ? apply(address, start, amount) : start;
       if (opcode == OPCODE_WRITE) begin
         value_after = (address == STATUS) ? (value_before & ~data[15:0]) : 16'd0;
       end else begin
         value_after = value_before;
       end
-      if (measured == 0) begin
+      if (measured == 0 && lands) begin
         value_after = apply(address, value_after, amount);
       end
-      value_end = (measured > 0) ? apply(address, value_after, amount) : value_after;
+      value_end = (measured > 0 && lands) ? apply(address, value_after, amount) : value_after;
 
       if (opcode == OPCODE_READ) begin
         check($sformatf("%s, read answer", point), answer[31:0], {16'd0, value_before});
@@ -315,6 +363,11 @@
       check($sformatf("%s, value after the execute edge", point), 32'(snapshot), 32'(value_after));
       access(OPCODE_READ, address, 32'd0, readback);
       check($sformatf("%s, value read at the end", point), readback[31:0], {16'd0, value_end});
+      if (!lands) begin
+        access(OPCODE_READ, fed_register(source), 32'd0, readback);
+        check($sformatf("%s, event's own register at the end", point), readback[31:0],
+              {16'd0, apply(fed_register(source), 16'd0, amount)});
+      end
 
       if (opcode == OPCODE_READ) begin
         $display("collisions: %s: read 0x%0h, 0x%0h after the edge, 0x%0h at the end", point,
@@ -346,6 +399,20 @@
     request_word = 64'd0;
     drive_event(SOURCE_FRAME, 4'd0);
 
+    // Drop counter writes, up to twelve drops a cycle
+    sweep("DROPS_0 write, 12 drops", OPCODE_WRITE, DROPS_0, 32'hFFFF_FFFF, SOURCE_DROPS_0, 4'd5, 2, 4'd12);
+    sweep("DROPS_1 write, 7 drops", OPCODE_WRITE, DROPS_1, 32'd0, SOURCE_DROPS_1, 4'd3, 1, 4'd7);
+    sweep("DROPS_2 write, a drop", OPCODE_WRITE, DROPS_2, 32'h0000_8000, SOURCE_DROPS_2, 4'd12, 3, 4'd1);
+    sweep("DROPS_3 write, 9 drops", OPCODE_WRITE, DROPS_3, 32'h1234_5678, SOURCE_DROPS_3, 4'd1, 1, 4'd9);
+    sweep("DROPS_1 write, queue 2 drops", OPCODE_WRITE, DROPS_1, 32'd0, SOURCE_DROPS_2, 4'd6, 1, 4'd4);
+
+    // Drop counter reads
+    sweep("DROPS_0 read, 3 drops", OPCODE_READ, DROPS_0, 32'd0, SOURCE_DROPS_0, 4'd2, 1, 4'd3);
+    sweep("DROPS_1 read, 12 drops", OPCODE_READ, DROPS_1, 32'd0, SOURCE_DROPS_1, 4'd11, 2, 4'd12);
+    sweep("DROPS_2 read, 6 drops", OPCODE_READ, DROPS_2, 32'd0, SOURCE_DROPS_2, 4'd4, 1, 4'd6);
+    sweep("DROPS_3 read, a drop", OPCODE_READ, DROPS_3, 32'd0, SOURCE_DROPS_3, 4'd8, 1, 4'd1);
+    sweep("DROPS_3 read, queue 0 drops", OPCODE_READ, DROPS_3, 32'd0, SOURCE_DROPS_0, 4'd2, 1, 4'd5);
+
     // Counter writes
     sweep("DESC_ERRORS write, 3 descriptor errors", OPCODE_WRITE, DESC_ERRORS, 32'hFFFF_FFFF,
           SOURCE_DESCRIPTOR, 4'd2, 2, 4'd3);
diff -ruN a/tb/ribble_flp_tb.sv b/tb/ribble_flp_tb.sv
--- a/tb/ribble_flp_tb.sv
+++ b/tb/ribble_flp_tb.sv
@@ -173,6 +173,8 @@
     int gap;
     bit use_credits;
     int credits[QUEUE_COUNT];
+    int pulse_queue = -1;
+    int pulse_offsets[$];
   endclass
 
   // Own ring request and its answer
@@ -299,6 +301,8 @@
     // Consumers
     int ready_percent[QUEUE_COUNT];
     bit queue_ready[QUEUE_COUNT];
+    int ready_pulses[QUEUE_COUNT][$];
+    bit drops_expected;
 
     // Queue monitor
     bit previous_valid[QUEUE_COUNT];
@@ -367,6 +371,9 @@
               credits[q] -= current_flit.credits[q];
             end
           end
+          foreach (current_flit.pulse_offsets[i]) begin
+            ready_pulses[current_flit.pulse_queue].push_back(core_edge + 1 + current_flit.pulse_offsets[i]);
+          end
           flit_active = 1;
           flit_beat = 0;
         end else begin
@@ -444,6 +451,11 @@
       drive_beat();
       for (int q = 0; q < QUEUE_COUNT; q++) begin
         queue_ready[q] = (ready_percent[q] >= 100) || chance(ready_percent[q]);
+
+        // Take one message at each edge that a flit asked for
+        while (ready_pulses[q].size() > 0 && ready_pulses[q][0] <= core_edge + 1) begin
+          queue_ready[q] |= ready_pulses[q].pop_front() == core_edge + 1;
+        end
       end
       q0_ready = queue_ready[0];
       -> drive_pins;
@@ -897,6 +909,24 @@
       ring_read(ADDRESS_STATUS, value);
       $display("counters: framing %0d, match %0d, descriptor %0d, overflow %04b",
                model.frame_errors, model.match_errors, model.descriptor_errors, model.overflow);
+      check_drops();
+    endtask
+
+    // Read every drop counter, which stays 0 while the partner keeps to its credits
+    task check_drops();
+      logic [31:0] value[QUEUE_COUNT];
+      for (int q = 0; q < QUEUE_COUNT; q++) begin
+        ring_read(ADDRESS_DROPS + 16'(q), value[q]);
+        if (!drops_expected && value[q] != 32'd0) begin
+          fail($sformatf("DROPS_%0d reads %0d, though no queue may drop", q, value[q]));
+        end
+      end
+      $display("drops: q0 %0d, q1 %0d, q2 %0d, q3 %0d", value[0], value[1], value[2], value[3]);
+    endtask
+
+    // Clear one drop counter with a write of any value
+    task clear_drops(int q);
+      ring_write(ADDRESS_DROPS + 16'(q), random_word());
     endtask
 
     task set_parity(int parity);
@@ -1671,7 +1701,7 @@
     endtask
 
     // Core reset alone in mid-traffic, with a ring access in the first ring cycle after the release
-    task core_reset_round(int parity, bit near_edge);
+    task core_reset_round(int parity, bit near_edge, bit read_drops = 0);
       logic [31:0] value;
       logic [31:0] shift;
       int status;
@@ -1764,7 +1794,11 @@
       // Release with a ring access in the first ring cycle after it
       shift = 32'(9 + parity);
       @(posedge ring_clk);
-      ring_send(OPCODE_WRITE, profile_address(6), shift, 0, tag);
+      if (read_drops) begin
+        ring_send(OPCODE_READ, ADDRESS_DROPS + 16'(2 * parity + 1), 32'h0, 0, tag);
+      end else begin
+        ring_send(OPCODE_WRITE, profile_address(6), shift, 0, tag);
+      end
       #(RING_PERIOD * 0.5);
       @(posedge core_clk);
       #(core_period * 0.4);
@@ -1777,7 +1811,12 @@
         fail("bench timing: the access missed the first ring edge after the release");
       end
       $display("access in the first ring cycle after the release answered %s", status_name(status));
-      if (status == STATUS_DONE) begin
+      if (status == STATUS_DONE && read_drops) begin
+        $display("DROPS_%0d read %0d in the first ring cycle after the release", 2 * parity + 1, value);
+        if (value != 32'd0) begin
+          fail($sformatf("DROPS_%0d read %0d right after the core reset", 2 * parity + 1, value));
+        end
+      end else if (status == STATUS_DONE) begin
         model.profile_shift[6] = shift[3:0];
       end else if (status != STATUS_ERROR) begin
         fail($sformatf("first access after the core reset answered %s", status_name(status)));
@@ -1796,6 +1835,7 @@
       end
       ring_read(ADDRESS_DESC_ERRORS, value);
       ring_read(ADDRESS_STATUS, value);
+      check_drops();
       for (int entry = 0; entry < 2; entry++) begin
         ring_read(match_address(entry, 2), value);
         ring_read(match_address(entry, 0), value);
@@ -1823,6 +1863,40 @@
       check_counters();
     endtask
 
+    // Stall every queue and overflow it by 4, 7, 10 and 13 messages, then
+    // release the queues with the drops kept
+    task overflow_all();
+      int list[$];
+      int start_drops[QUEUE_COUNT];
+      logic [31:0] value;
+      $display("every queue stalled, 4, 7, 10 and 13 messages dropped");
+      drops_expected = 1;
+      start_drops = model.drops;
+      set_ready(0);
+      wait_core(8);
+      for (int q = 0; q < QUEUE_COUNT; q++) begin
+        for (int n = 0; n < 44 + q; n++) begin
+          list.push_back(FORMAT_TRIPLE_Q0 + q);
+        end
+      end
+      send_slot_list(list, 0);
+      wait_sent();
+      wait_core(30);
+      for (int q = 0; q < QUEUE_COUNT; q++) begin
+        if (model.records[q] != QUEUE_RECORDS || model.drops[q] - start_drops[q] != 3 * q + 4) begin
+          fail($sformatf("bench stimulus left q%0d with %0d records and %0d drops", q,
+                         model.records[q], model.drops[q] - start_drops[q]));
+        end
+      end
+      check_drops();
+      set_ready(100);
+      drain();
+      restore_credits();
+      ring_write(ADDRESS_STATUS, 32'h0000_000F);
+      ring_read(ADDRESS_STATUS, value);
+      check_drops();
+    endtask
+
     // The link restores 128 credits for each queue, and the queues take them all
     task check_restored_credits();
       int split[4] = '{FORMAT_SPLIT_THREE, FORMAT_SPLIT_THREE, FORMAT_SPLIT_THREE, FORMAT_SPLIT_THREE};
@@ -2120,11 +2194,18 @@
       end
       drain();
       check_counters();
+
+      // Drops, then a core reset in mid-traffic that clears them, with a drop
+      // counter read in the first ring cycle after the release
+      overflow_all();
+      core_reset_round(0, 0, 1);
+      overflow_all();
+      core_reset_round(1, 0, 1);
     endtask
 
     // Ring reset alone in mid-traffic, with nothing, a profile write or a waiting
     // descriptor write in the core, and a request at the fifth edge after the release
-    task ring_reset_round(int parity, int in_flight);
+    task ring_reset_round(int parity, int in_flight, bit read_drops = 0);
       logic [31:0] value;
       int status;
       int tag;
@@ -2171,6 +2252,9 @@
       ring_rst_n = 1'b0;
       -> drive_pins;
       node_buffer_valid = 0;
+      if (read_drops) begin
+        $display("ring reset asserted with %0d flits waiting to be sent", flit_plan.size());
+      end
       #0.05;
       if (ring_out_valid !== 1'b0) begin
         fail("ring_out_valid not low at once after the ring reset assertion");
@@ -2193,7 +2277,11 @@
       wait_ring(3);
       ring_send(OPCODE_WRITE, profile_address(7), 32'd14, 0, ignored_tag);
       own[ignored_tag].discarded = 1;
-      ring_send(OPCODE_READ, profile_address(7), 32'h0, descriptor_write, first_tag);
+      if (read_drops) begin
+        ring_send(OPCODE_READ, ADDRESS_DROPS + 16'(2 * parity), 32'h0, 0, first_tag);
+      end else begin
+        ring_send(OPCODE_READ, profile_address(7), 32'h0, descriptor_write, first_tag);
+      end
 
       // End the traffic once the core has seen the read, so that the discarded
       // write is granted while the read waits for its answer. Ended earlier, the
@@ -2207,6 +2295,9 @@
       end
       if (in_flight == RING_IDLE) begin
         ring_finish(first_tag, value);
+        if (read_drops) begin
+          $display("DROPS_%0d read %0d at the fifth ring edge after the release", 2 * parity, value);
+        end
       end else begin
         ring_wait(first_tag, status, value);
       end
@@ -2463,6 +2554,20 @@
       drain();
       ring_read(desc_address(1, 9, 0), value);
       check_counters();
+
+      // Drops, then ring resets in mid-traffic that keep them, with a drop
+      // counter read at the fifth ring edge after each release
+      overflow_all();
+      set_ready(70);
+      for (int parity = 1; parity >= 0; parity--) begin
+        for (int n = 0; n < 60; n++) begin
+          send_full_load_flit(random_below(4));
+        end
+        wait_core(60);
+        ring_reset_round(parity, RING_IDLE, 1);
+      end
+      drain();
+      check_counters();
     endtask
 
     // Registers, staging and the ring chain
@@ -2988,6 +3093,104 @@
       ring_read(ADDRESS_STATUS, value);
     endtask
 
+    // Fill a stalled q0 to some records, then send twelve messages for it in
+    // each of some beats, with single transfers at chosen edges after the
+    // first of them. A transfer up to edge b + 5 makes room for the beat
+    // sampled at edge b, and one at b + 6 comes too late for it.
+    task twelve_into_q0(int first_beat, int last_beat, int held, int pulses[$], int dropped);
+      int list[$];
+      int formats[16];
+      int start_drops;
+      int start_transfers;
+      flit_item item;
+      logic [31:0] value;
+      $display("q0 stalled at %0d records, twelve messages in beats %0d to %0d, %0d transfers",
+               held, first_beat, last_beat, pulses.size());
+      ready_percent[0] = 0;
+      wait_core(8);
+      for (int n = 0; n < held / 3; n++) begin
+        list.push_back(FORMAT_TRIPLE_Q0);
+      end
+      for (int n = 0; n < held % 3; n++) begin
+        list.push_back(FORMAT_ALL_Q0);
+      end
+      send_slot_list(list, 0);
+      for (int m = 0; m < 16; m++) begin
+        formats[m] = (m / 4 >= first_beat && m / 4 <= last_beat) ? FORMAT_TRIPLE_Q0 : FORMAT_HIGH_PAIR;
+      end
+      send_slot_flit(formats, 0, 0);
+      item = flit_plan[flit_plan.size() - 1];
+      item.pulse_queue = 0;
+      foreach (pulses[i]) begin
+        item.pulse_offsets.push_back(first_beat + pulses[i]);
+      end
+      start_drops = model.drops[0];
+      start_transfers = transfers[0];
+      wait_sent();
+      wait_core(30);
+      if (transfers[0] - start_transfers != pulses.size()) begin
+        fail($sformatf("bench timing: q0 made %0d transfers, expected %0d", transfers[0] - start_transfers,
+                       pulses.size()));
+      end
+      if (model.drops[0] - start_drops != dropped) begin
+        fail($sformatf("bench timing: q0 dropped %0d messages, expected %0d", model.drops[0] - start_drops,
+                       dropped));
+      end
+      ring_read(ADDRESS_DROPS, value);
+      ready_percent[0] = 100;
+      drain();
+    endtask
+
+    // Bring every drop counter to its top with twelve drops a beat
+    task saturate_drops();
+      int beats[4] = '{FORMAT_TRIPLE_Q0, FORMAT_TRIPLE_Q1, FORMAT_TRIPLE_Q2, FORMAT_TRIPLE_Q3};
+      flit_item item;
+      $display("every queue stalled, twelve messages a beat");
+      set_ready(0);
+      wait_core(8);
+
+      // Fill the queues, then clear the counters
+      for (int n = 0; n < 11; n++) begin
+        send_work_flit(beats, 0, 0);
+      end
+      wait_sent();
+      wait_core(30);
+      for (int q = 0; q < QUEUE_COUNT; q++) begin
+        clear_drops(q);
+      end
+      check_drops();
+
+      // Bring each counter to 65532 in steps of twelve
+      $display("5461 flits that drop twelve messages a queue");
+      send_work_flit(beats, 0, 0);
+      item = flit_plan[flit_plan.size() - 1];
+      for (int n = 1; n < 5461; n++) begin
+        flit_plan.push_back(item);
+      end
+      wait_sent();
+      wait_core(30);
+      check_drops();
+
+      // Twelve more stop at 65535, and later drops leave it there
+      flit_plan.push_back(item);
+      wait_sent();
+      wait_core(30);
+      check_drops();
+      for (int q = 0; q < QUEUE_COUNT; q++) begin
+        if (model.drops[q] != COUNTER_MAX) begin
+          fail($sformatf("bench stimulus did not saturate DROPS_%0d", q));
+        end
+      end
+      flit_plan.push_back(item);
+      flit_plan.push_back(item);
+      wait_sent();
+      wait_core(30);
+      check_drops();
+      set_ready(100);
+      drain();
+      restore_credits();
+    endtask
+
     // Stalled consumers overflow the queues
     task test_overflow();
       logic [31:0] value;
@@ -3009,9 +3212,11 @@
                             FORMAT_TRIPLE_Q0, FORMAT_EACH, FORMAT_EACH, FORMAT_EACH,
                             FORMAT_EMPTY, FORMAT_EMPTY, FORMAT_EMPTY, FORMAT_EMPTY,
                             FORMAT_HIGH_PAIR, FORMAT_HIGH_PAIR, FORMAT_HIGH_PAIR, FORMAT_HIGH_PAIR};
+      int no_pulses[$];
 
       load_work_tables();
       set_ready(100);
+      drops_expected = 1;
 
       // The second of two messages in lanes 0 and 2 is dropped, right behind the fill
       overflow_q0(127, lanes_zero_two, 0);
@@ -3020,6 +3225,17 @@
       overflow_q0(126, part_lane, 6);
       check_counters();
 
+      // Twelve messages a beat into less room, with transfers around the decision
+      twelve_into_q0(1, 1, 123, {6}, 7);
+      twelve_into_q0(1, 1, 123, {5, 6}, 6);
+      twelve_into_q0(3, 3, 120, {4, 6}, 3);
+      twelve_into_q0(2, 3, 124, {6}, 19);
+      twelve_into_q0(0, 0, 127, no_pulses, 11);
+      check_drops();
+      clear_drops(0);
+      check_drops();
+      restore_credits();
+
       ready_percent[0] = 0;
       ready_percent[1] = 100;
       ready_percent[2] = 0;
@@ -3050,6 +3266,9 @@
       set_ready(100);
       drain();
       restore_credits();
+      check_drops();
+      clear_drops(2);
+      check_drops();
 
       // Clear the flags one at a time
       ring_write(ADDRESS_STATUS, 32'h0000_0000);
@@ -3090,6 +3309,14 @@
       restore_credits();
       ring_write(ADDRESS_STATUS, 32'h0000_0008);
       ring_read(ADDRESS_STATUS, value);
+      check_drops();
+      clear_drops(1);
+      check_drops();
+
+      // Drop counters stop at their top, and clear from there
+      saturate_drops();
+      clear_drops(3);
+      check_drops();
 
       // A core reset clears the rest
       pulse_core_reset(20);
@@ -3602,6 +3829,7 @@
       core_judging = 0;
       ring_judging = 0;
       core_reset_event = 0;
+      drops_expected = 0;
       flit_active = 0;
       gap_left = 0;
       link_enabled = 0;
