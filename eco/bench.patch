diff -ruN a/tb/meter_check_pkg.sv b/tb/meter_check_pkg.sv
--- a/tb/meter_check_pkg.sv
+++ b/tb/meter_check_pkg.sv
@@ -86,8 +86,8 @@
   // Each meter keeps the set of words that the orders of accesses seen so
   // far allow. STATE and RATE accesses touch one meter, so the sets of
   // different meters are independent. Ports and the tick divider are kept
-  // once. A PORT write is placed by the observed wire bytes, and a CONTROL
-  // write must leave one tick sequence.
+  // once. A PORT or LENGTH write is placed by the observed wire bytes, and a
+  // CONTROL write must leave one tick sequence.
   class group_checker;
     int              group;
     meter_word_t     candidates[MODEL_METERS][$];
@@ -345,7 +345,8 @@
 
     // Ordinary pass over a window, with the meter of the access left out
     function void pass_window(cycle_record window[$], int skip_meter, int control_slot, bit [63:0] control_data,
-                              int port_slot, bit [3:0] port, bit [63:0] port_data, output longint ticks[$]);
+                              int setting_slot, bit [15:0] setting_address, bit [63:0] setting_data,
+                              output longint ticks[$]);
       ticks.delete();
       foreach (window[i]) begin
         ticks.push_back(scratch.tick);
@@ -355,8 +356,8 @@
         if (i == control_slot) begin
           scratch.control_write(control_data);
         end
-        if (i == port_slot) begin
-          scratch.port_write(port, port_data);
+        if (i == setting_slot) begin
+          void'(scratch.access(1'b1, setting_address, setting_data));
         end
         if (window[i].descriptor && window[i].meter != skip_meter) begin
           packet_on(window[i]);
@@ -373,7 +374,7 @@
       register_kind_t kind;
       int             meter;
       int             hits;
-      int             port_slot;
+      int             setting_slot;
       meter_word_t    words[$];
       meter_word_t    finish;
       string          detail;
@@ -406,7 +407,7 @@
       end
 
       // Reads and writes that leave the meters alone
-      if (kind != KIND_STATE && !(access.write && kind inside {KIND_RATE, KIND_PORT, KIND_CONTROL})) begin
+      if (kind != KIND_STATE && !(access.write && kind inside {KIND_RATE, KIND_PORT, KIND_CONTROL, KIND_LENGTH})) begin
         if (!access.write) begin
           bit [63:0] expected;
           expected = kind == KIND_RATE ? candidates[meter][0].rate : scratch.peek(access.address);
@@ -419,34 +420,36 @@
         return;
       end
 
-      // PORT write: the observed wire bytes place it
-      if (kind == KIND_PORT) begin
-        port_slot = -1;
+      // PORT or LENGTH write: the observed wire bytes place it
+      if (kind inside {KIND_PORT, KIND_LENGTH}) begin
+        partition_model written;
+        written = scratch.copy();
+        void'(written.access(1'b1, access.address, access.wdata));
+        setting_slot = -1;
         foreach (free_slots[a]) begin
           ok = 1;
           foreach (window[i]) begin
-            if (window[i].descriptor && window[i].port == access.address[3:0] && window[i].observed) begin
+            if (window[i].descriptor && window[i].observed) begin
               int old_bytes;
               int new_bytes;
               old_bytes = scratch.packet_bytes(window[i].port, window[i].length, window[i].header);
-              new_bytes = wire_bytes(window[i].length, window[i].header, access.wdata[5:0],
-                                     access.wdata[9:8], access.wdata[13:12]);
+              new_bytes = written.packet_bytes(window[i].port, window[i].length, window[i].header);
               if ((i < free_slots[a] ? old_bytes : new_bytes) != window[i].bytes) begin
                 ok = 0;
               end
             end
           end
           if (ok) begin
-            port_slot = free_slots[a];
+            setting_slot = free_slots[a];
             break;
           end
         end
-        if (port_slot < 0) begin
+        if (setting_slot < 0) begin
           fail($sformatf("group %0d %s: no order in edges %0d to %0d gives the observed wire bytes",
                          group, access.describe(), access.first_edge, access.last_edge));
-          port_slot = free_slots.size() > 0 ? free_slots[0] : 0;
+          setting_slot = free_slots.size() > 0 ? free_slots[0] : 0;
         end
-        pass_window(window, -1, -1, 0, port_slot, access.address[3:0], access.wdata, ticks);
+        pass_window(window, -1, -1, 0, setting_slot, access.address, access.wdata, ticks);
         return;
       end
 
diff -ruN a/tb/meter_model_tb.sv b/tb/meter_model_tb.sv
--- a/tb/meter_model_tb.sv
+++ b/tb/meter_model_tb.sv
@@ -78,12 +78,20 @@
     expect_value("keep code 3",              wire_bytes(64, single_tag, 20, 3, 3), 84);
     expect_value("empty frame",              wire_bytes(0, plain, 0, POP, POP), 0);
     expect_value("largest count",            wire_bytes(16383, plain, 63, PUSH, PUSH), 16458);
+    expect_value("fcs plain",                wire_bytes(64, plain, 20, 0, 0, 1), 80);
+    expect_value("fcs largest count",        wire_bytes(16383, plain, 63, PUSH, PUSH, 1), 16454);
+    expect_value("fcs QinQ session at 30",   wire_bytes(30, double_tag_session, 0, POP, POP, 1), 14);
+    expect_value("fcs below zero",           wire_bytes(3, plain, 0, 0, 0, 1), 0);
+    expect_value("fcs empty frame",          wire_bytes(0, plain, 0, POP, POP, 1), 0);
+    expect_value("fcs at zero",              wire_bytes(4, plain, 0, 0, 0, 1), 0);
+    expect_value("fcs one byte",             wire_bytes(5, plain, 0, 0, 0, 1), 1);
 
     // Address decode
     expect_value("kind 0x2030", register_kind(16'h2030), KIND_COUNTER_RESERVED);
     expect_value("kind 0x2040", register_kind(16'h2040), KIND_COUNTER_RESERVED);
     expect_value("kind 0x202F", register_kind(16'h202F), KIND_COUNTER);
-    expect_value("kind 0x0411", register_kind(16'h0411), KIND_PARTITION_RESERVED);
+    expect_value("kind 0x0411", register_kind(16'h0411), KIND_LENGTH);
+    expect_value("kind 0x0412", register_kind(16'h0412), KIND_PARTITION_RESERVED);
     expect_value("kind 0x1000", register_kind(16'h1000), KIND_PARTITION_RESERVED);
     expect_value("kind 0x41FF", register_kind(16'h41FF), KIND_STATE);
     expect_value("kind 0xC3FF", register_kind(16'hC3FF), KIND_RATE);
@@ -95,40 +103,75 @@
     model.end_cycle();
     expect_value("tick after 16 cycles", model.tick, 1);
 
-    // Credit and yellow at 1 byte per tick
+    // Credit and yellow at 1 byte per tick, from a committed bucket 20 bytes short
     model = new();
     model.port_write(0, 64'h0);
     model.rate_store(5, {16'd256, 16'd512, 16'd100, 16'd1000});
+    model.state_write(5, {24'(-5120), 24'd0, 16'h0});
     run_ticks(model, 10);
     model.packet(5, 0, 15, plain, color, bytes);
     expect_value("yellow color", color, YELLOW);
     expect_value("yellow bytes", bytes, 15);
     word = model.state_read(5);
-    expect_value("yellow tc", signed_bucket(word[63:40]), 2560);
+    expect_value("yellow tc", signed_bucket(word[63:40]), -2560);
     expect_value("yellow tp", signed_bucket(word[39:16]), 1280);
     expect_value("yellow ts", word[15:0], 10);
 
-    // Burst below the frame gives red
+    // Burst below the frame: the frame passes and overdraws both buckets
     model = new();
     model.port_write(0, 64'h0);
     model.rate_store(7, {16'd0, 16'd51200, 16'd0, 16'd1000});
     model.state_write(7, {24'd0, 24'd256000, 16'hFFFF});
     run_ticks(model, 1);
     model.packet(7, 0, 1100, plain, color, bytes);
-    expect_value("small burst color", color, RED);
+    expect_value("small burst color", color, GREEN);
     word = model.state_read(7);
-    expect_value("small burst tp", signed_bucket(word[39:16]), 256000);
+    expect_value("small burst tc", signed_bucket(word[63:40]), -281600);
+    expect_value("small burst tp", signed_bucket(word[39:16]), -25600);
 
     // Red keeps the credited bucket
     model = new();
     model.port_write(0, 64'h0);
     model.rate_store(9, {16'd0, 16'd12800, 16'd0, 16'd1000});
-    model.state_write(9, {24'd0, 24'd25600, 16'h0});
+    model.state_write(9, {24'd0, 24'(-25600), 16'h0});
     run_ticks(model, 1);
     model.packet(9, 0, 200, plain, color, bytes);
     expect_value("red color", color, RED);
     word = model.state_read(9);
-    expect_value("red tp", signed_bucket(word[39:16]), 38400);
+    expect_value("red tp", signed_bucket(word[39:16]), -12800);
+
+    // Review case SR-1: 50 bytes in both buckets, an 84-byte frame, -34 bytes left
+    model = new();
+    model.rate_store(3, {16'd0, 16'd0, 16'd1000, 16'd1000});
+    model.state_write(3, {24'd12800, 24'd12800, 16'h0});
+    model.packet(3, 0, 64, plain, color, bytes);
+    expect_value("SR-1 color", color, GREEN);
+    word = model.state_read(3);
+    expect_value("SR-1 tc", signed_bucket(word[63:40]), -8704);
+    expect_value("SR-1 tp", signed_bucket(word[39:16]), -8704);
+
+    // Conformance at zero and one unit below
+    model = new();
+    model.rate_store(4, {16'd0, 16'd0, 16'd1000, 16'd1000});
+    model.state_write(4, {24'd0, 24'(-1), 16'h0});
+    model.packet(4, 0, 64, plain, color, bytes);
+    expect_value("peak below zero", color, RED);
+    model.state_write(4, {24'(-1), 24'd0, 16'h0});
+    model.packet(4, 0, 64, plain, color, bytes);
+    expect_value("committed below zero", color, YELLOW);
+    model.state_write(4, {24'd0, 24'd0, 16'h0});
+    model.packet(4, 0, 64, plain, color, bytes);
+    expect_value("both at zero", color, GREEN);
+
+    // The largest frame on empty buckets leaves the floor
+    model = new();
+    model.port_write(1, {50'd0, 2'(PUSH), 2'd0, 2'(PUSH), 2'd0, 6'd63});
+    model.rate_store(6, {16'd0, 16'd0, 16'd32767, 16'd32767});
+    model.packet(6, 1, 16383, plain, color, bytes);
+    expect_value("floor color", color, GREEN);
+    word = model.state_read(6);
+    expect_value("floor tc", word[63:40], 24'hBFB600);
+    expect_value("floor tp", word[39:16], 24'hBFB600);
 
     // Burst field above 32767
     model = new();
@@ -175,8 +218,11 @@
     expect_value("port other bits", model.access(1'b0, 16'h0403, 0), 64'h333F);
     void'(model.access(1'b1, 16'h0410, 64'd4));
     expect_value("control 4", model.access(1'b0, 16'h0410, 0), 8);
-    void'(model.access(1'b1, 16'h0411, 64'd1));
-    expect_value("length reserved", model.access(1'b0, 16'h0411, 0), 0);
+    void'(model.access(1'b1, 16'h0411, 64'hFFFF_FFFF_FFFF_FFFF));
+    expect_value("length read back", model.access(1'b0, 16'h0411, 0), 1);
+    expect_value("control beside length", model.access(1'b0, 16'h0410, 0), 8);
+    void'(model.access(1'b1, 16'h0411, 64'hFFFF_FFFF_FFFF_FFFE));
+    expect_value("length other bits", model.access(1'b0, 16'h0411, 0), 0);
     expect_value("status reserved", model.access(1'b0, 16'h0412, 0), 0);
     void'(model.access(1'b1, 16'h0005, {24'd5120, 24'd2560, 16'hABCD}));
     expect_value("state write ts", model.access(1'b0, 16'h0005, 0), {24'd5120, 24'd2560, 16'h0000});
diff -ruN a/tb/meter_tb.sv b/tb/meter_tb.sv
--- a/tb/meter_tb.sv
+++ b/tb/meter_tb.sv
@@ -1020,10 +1020,15 @@
     end
   endtask
 
-  // Quiet register: RATE word of meter 511, which no descriptor of the reset tests uses
+  // Quiet register: RATE word of meter 511, which no descriptor of the reset
+  // tests uses, or LENGTH while the groups are idle
+  localparam bit [13:0] QUIET_RATE_OFFSET = 14'h03FF;
+
+  bit [13:0] quiet_offset = QUIET_RATE_OFFSET;
+
   task automatic quiet_transfer(int group, bit write, bit [63:0] data, int hold, output bit [63:0] rdata,
                                 output bit completed);
-    transfer(group, write, 14'h03FF, data, 1'b1, hold, rdata, completed);
+    transfer(group, write, quiet_offset, data, 1'b1, hold, rdata, completed);
   endtask
 
   task automatic quiet_expect(int group, bit [63:0] expected, bit [63:0] alternative, string label);
@@ -1034,8 +1039,8 @@
       fail($sformatf("%s: read of the quiet register did not complete", label));
     end
     else if (observed != expected && observed != alternative) begin
-      fail($sformatf("%s: group %0d RATE of meter 511 read 0x%016h, expected 0x%016h%s", label, group, observed,
-                     expected, alternative != expected ? $sformatf(" or 0x%016h", alternative) : ""));
+      fail($sformatf("%s: group %0d register 0x%04h read 0x%016h, expected 0x%016h%s", label, group, quiet_offset,
+                     observed, expected, alternative != expected ? $sformatf(" or 0x%016h", alternative) : ""));
     end
     quiet_rate[group] = observed;
   endtask
@@ -1095,32 +1100,37 @@
   // ---------------------------------------------------------------------------
   // One meter at every distance, small and large bursts
   // ---------------------------------------------------------------------------
-  task automatic test_distance();
+  // Frames on two meters at every distance, the others on a third meter or spread
+  task automatic distance_streams(int first_meter, int second_meter, int other_meter, int length_span);
     int distance;
     int meter;
-    for (int g = 0; g < GROUP_COUNT; g++) begin
-      write_rate(g, 7, 2000, 6000, 100, 600);
-      write_rate(g, 9, 40000, 65535, 40000, 65535);
-      write_rate(g, 3, 12000, 30000, 1500, 3000);
-      write_state(g, 3, 1000 * 256, 2000 * 256);
-      write_state(g, 9, 0, 40000 * 256);
-    end
-
     for (int d = 1; d <= 7; d++) begin
       for (int c = 0; c < 160; c++) begin
         for (int g = 0; g < GROUP_COUNT; g++) begin
           distance = ((d - 1 + g) % 7) + 1;
           if (c % distance == 0) begin
-            meter = ((c / distance) % 3 == 2) ? 3 : 7;
+            meter = ((c / distance) % 3 == 2) ? second_meter : first_meter;
           end
           else begin
-            meter = random_below(4) != 0 ? 9 : 100 + random_below(400);
+            meter = random_below(4) != 0 ? other_meter : 100 + random_below(400);
           end
-          push_packet(g, meter, random_below(16), 40 + random_below(1200), realistic_header());
+          push_packet(g, meter, random_below(16), 40 + random_below(length_span), realistic_header());
         end
       end
       wait_scripts();
     end
+  endtask
+
+  task automatic test_distance();
+    int meter;
+    for (int g = 0; g < GROUP_COUNT; g++) begin
+      write_rate(g, 7, 2000, 6000, 100, 600);
+      write_rate(g, 9, 40000, 65535, 40000, 65535);
+      write_rate(g, 3, 12000, 30000, 1500, 3000);
+      write_state(g, 3, 1000 * 256, 2000 * 256);
+      write_state(g, 9, 0, 40000 * 256);
+    end
+    distance_streams(7, 3, 9, 1200);
 
     for (int c = 0; c < 800; c++) begin
       for (int g = 0; g < GROUP_COUNT; g++) begin
@@ -1157,12 +1167,21 @@
     end
   endtask
 
+  // Place the first frame in slot 16 - d of a tick, which holds while tick_cycles keeps its reset value
+  task automatic align_to_tick_end(int group, int distance);
+    int skip;
+    @(negedge clk);
+    skip = int'((longint'(32 - distance) - (edge_count + 2 - ready_edge) % 16) % 16);
+    repeat (skip) begin
+      push_gap(group);
+    end
+  endtask
+
   // A full bucket loses one 60-byte frame and then refills, across one tick
   // boundary, to a fraction short of its burst just as the next frame on it
   // arrives d cycles later. The fraction walks one bit of the saturation
   // compare, and the read that follows shows the fraction bits.
   task automatic refill_at_burst(int group, int meter, int distance, int fraction, bit peak_side);
-    int skip;
     if (peak_side) begin
       write_rate(group, meter, 0, 60 * 256 - fraction, 0, 20000);
       write_state(group, meter, 0, 20000 * 256);
@@ -1171,14 +1190,13 @@
       write_rate(group, meter, 60 * 256 - fraction, 65535, 20000, 32767);
       write_state(group, meter, 20000 * 256, 32767 * 256);
     end
+    align_to_tick_end(group, distance);
+    frame_pair(group, meter, distance, 40);
+  endtask
 
-    // Place the first frame in slot 16 - d of a tick, which holds while tick_cycles keeps its reset value
-    @(negedge clk);
-    skip = int'((longint'(32 - distance) - (edge_count + 2 - ready_edge) % 16) % 16);
-    repeat (skip) begin
-      push_gap(group);
-    end
-    push_packet(group, meter, 0, 40, 0);
+  // A frame, d - 1 frames on other meters, a 9,000-byte frame on the first meter, then a read of it
+  task automatic frame_pair(int group, int meter, int distance, int first_length);
+    push_packet(group, meter, 0, first_length, 0);
     for (int f = 1; f < distance; f++) begin
       push_packet(group, 100 + f, 0, 64, 0);
     end
@@ -1754,7 +1772,7 @@
     access.number  = access_number;
     access.group   = group;
     access.write   = 1'b1;
-    access.address = {2'(group), 14'h03FF};
+    access.address = {2'(group), quiet_offset};
     access.wdata   = data;
     access.quiet   = 1'b1;
     access_number++;
@@ -1891,6 +1909,375 @@
     end
   endtask
 
+  // ---------------------------------------------------------------------------
+  // Overdraw of revision A1
+  // ---------------------------------------------------------------------------
+  localparam int LARGEST_LENGTH = 16383;
+  localparam int FLOOR_TICKS    = 66;
+
+  // Review case SR-1: both buckets at 50 bytes, no credit, burst 1,000 bytes
+  // and an 84-byte frame, which passes and leaves -34 bytes
+  task automatic overdraw_review_case(int group);
+    bit [63:0] word;
+    write_rate(group, 30, 0, 0, 1000, 1000);
+    write_state(group, 30, 50 * 256, 50 * 256);
+    push_packet(group, 30, 0, 64, 0);
+    wait_scripts();
+    read_register(group, 14'd30, word);
+    if (word[63:16] != {24'(-34 * 256), 24'(-34 * 256)}) begin
+      fail($sformatf("group %0d SR-1: buckets read 0x%06h 0x%06h, expected 0x%06h in both", group,
+                     word[63:40], word[39:16], 24'(-34 * 256)));
+    end
+  endtask
+
+  // The largest frame (16,383 bytes, gap 63, two pushes) on buckets credited
+  // to exactly zero leaves the floor of -16,458 bytes. Meter 33 has zero
+  // bursts, so that every credit saturates at zero, and it meets a second
+  // frame at each distance before refilling.
+  task automatic overdraw_floor();
+    bit [63:0] word;
+    for (int g = 0; g < GROUP_COUNT; g++) begin
+      write_port(g, 15, 63, 1, 1);
+      write_rate(g, 31, 0, 0, 32767, 32767);
+      write_state(g, 31, 0, 0);
+      write_rate(g, 32, 0, 0, 32767, 32767);
+      write_state(g, 32, 0, 32767 * 256);
+      write_rate(g, 33, 65535, 65535, 0, 0);
+    end
+    for (int g = 0; g < GROUP_COUNT; g++) begin
+      push_packet(g, 31, 15, LARGEST_LENGTH, 0);
+      push_packet(g, 32, 15, LARGEST_LENGTH, 0);
+      push_packet(g, 31, 0, 64, 0);
+      push_packet(g, 32, 0, 64, 0);
+    end
+    wait_scripts();
+    for (int g = 0; g < GROUP_COUNT; g++) begin
+      read_register(g, 14'd31, word);
+      if (word[63:16] != {24'hBFB600, 24'hBFB600}) begin
+        fail($sformatf("group %0d floor: buckets read 0x%06h 0x%06h, expected 0xBFB600 in both", g,
+                       word[63:40], word[39:16]));
+      end
+      read_state(g, 32);
+    end
+
+    for (int d = 1; d <= 7; d++) begin
+      for (int g = 0; g < GROUP_COUNT; g++) begin
+        push_packet(g, 33, 15, LARGEST_LENGTH, 0);
+        for (int f = 1; f < (d + g - 1) % 7 + 1; f++) begin
+          push_packet(g, 100 + f, 0, 64, 0);
+        end
+        push_packet(g, 33, 0, 64, 0);
+      end
+      wait_scripts();
+      wait_edges(FLOOR_TICKS * TICK_DEFAULT);
+    end
+
+    // Refill from the floor, in frames and then past the credit clamp
+    for (int g = 0; g < GROUP_COUNT; g++) begin
+      write_rate(g, 31, 65535, 65535, 32767, 32767);
+      write_rate(g, 32, 65535, 20000, 32767, 32767);
+    end
+    for (int i = 0; i < 24; i++) begin
+      for (int g = 0; g < GROUP_COUNT; g++) begin
+        push_packet(g, 31 + i % 2, random_below(15), 64 + random_below(64), realistic_header());
+      end
+      wait_scripts();
+      wait_edges(4 * TICK_DEFAULT - 1);
+    end
+    for (int g = 0; g < GROUP_COUNT; g++) begin
+      read_state(g, 31);
+      read_state(g, 32);
+    end
+
+    // Frames elsewhere leave one free cycle in 128, so that the sweep seldom
+    // reaches meter 31 and its next credit meets the clamp.
+    for (int g = 0; g < GROUP_COUNT; g++) begin
+      write_state(g, 31, 24'hBFB600, 24'hBFB600);
+      meter_base[g] = 100;
+      meter_span[g] = 400;
+      set_traffic(g, TRAFFIC_PERIODIC, 0);
+    end
+    wait_edges(260 * TICK_DEFAULT);
+    all_traffic(TRAFFIC_IDLE, 0);
+    for (int g = 0; g < GROUP_COUNT; g++) begin
+      push_packet(g, 31, 15, LARGEST_LENGTH, 0);
+    end
+    wait_scripts();
+    for (int g = 0; g < GROUP_COUNT; g++) begin
+      read_state(g, 31);
+    end
+  endtask
+
+  // An 84-byte frame leaves the tested bucket so that the next frame on the
+  // meter, d cycles later, sees it credited to offset units (-1, 0 or +1).
+  // Across a tick the bucket starts full at 20 bytes and the rate gives the
+  // missing 64 bytes in one tick. Within one tick the rate is zero and the
+  // bucket starts at 84 bytes plus the offset. The other bucket stays full.
+  task automatic overdraw_at_zero(int group, int meter, int distance, int offset, bit peak_side, bit across_tick);
+    int rate;
+    int burst;
+    int start;
+    rate  = across_tick ? 64 * 256 + offset : 0;
+    burst = across_tick ? 20 : 32767;
+    start = across_tick ? 20 * 256 : 84 * 256 + offset;
+    if (peak_side) begin
+      write_rate(group, meter, 65535, rate, 32767, burst);
+      write_state(group, meter, 32767 * 256, start);
+    end
+    else begin
+      write_rate(group, meter, rate, 65535, burst, 32767);
+      write_state(group, meter, start, 32767 * 256);
+    end
+    if (across_tick) begin
+      align_to_tick_end(group, distance);
+    end
+    frame_pair(group, meter, distance, 64);
+  endtask
+
+  task automatic test_overdraw();
+    for (int g = 0; g < GROUP_COUNT; g++) begin
+      overdraw_review_case(g);
+    end
+    overdraw_floor();
+
+    // Conformance at zero, one unit either side, both buckets, every distance
+    for (int across = 0; across < 2; across++) begin
+      for (int side = 0; side < 2; side++) begin
+        for (int offset = -1; offset <= 1; offset++) begin
+          for (int d = 1; d <= 7; d++) begin
+            overdraw_at_zero(d % GROUP_COUNT, 50 + d % GROUP_COUNT, d, offset, side == 1, across == 1);
+          end
+        end
+      end
+    end
+
+    // Streams of short frames that keep small buckets below zero
+    for (int g = 0; g < GROUP_COUNT; g++) begin
+      write_rate(g, 40, 20000, 65535, 50, 200);
+      write_rate(g, 41, 65535, 65535, 10, 20);
+      write_rate(g, 42, 6000, 30000, 300, 600);
+    end
+    distance_streams(40, 41, 42, 160);
+    for (int g = 0; g < GROUP_COUNT; g++) begin
+      read_state(g, 40);
+      read_state(g, 41);
+      read_state(g, 42);
+    end
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // FCS removal of revision A1
+  // ---------------------------------------------------------------------------
+  localparam bit [13:0] LENGTH_OFFSET = 14'h0411;
+
+  bit length_bit [GROUP_COUNT];
+
+  task automatic write_length(int group, bit [63:0] data);
+    write_register(group, LENGTH_OFFSET, data);
+    length_bit[group] = data[0];
+  endtask
+
+  // Only the placed free cycle may lie in the window of the write, so that
+  // the frames on either side of it show the old and the new count.
+  task automatic aimed_length_write(int group);
+    longint         free_edge [2];
+    longint         after_edge;
+    bit [63:0]      data;
+    register_access held;
+
+    data = {random_word(), random_word()};
+    data[0] = !length_bit[group];
+    set_traffic(group, TRAFFIC_BUSY, 0);
+    place_free_cycle(group, free_edge[0]);
+    wait_edges(3);
+    held = null;
+    fork
+      write_length(group, data);
+      begin
+        wait (current_request != null);
+        held = current_request;
+        wait_edges(RATE_LEAD);
+        place_free_cycle(group, free_edge[1]);
+      end
+    join
+    place_free_cycle(group, after_edge);
+    wait_edges(2);
+    set_traffic(group, TRAFFIC_RANDOM, 90);
+    if (held.first_edge <= free_edge[0] || held.last_edge < free_edge[1] || held.last_edge >= after_edge ||
+        after_edge - free_edge[0] >= FREE_PERIOD) begin
+      fail($sformatf("group %0d LENGTH write: window of edges %0d to %0d does not hold exactly the free cycle %0d",
+                     group, held.first_edge, held.last_edge, free_edge[1]));
+    end
+  endtask
+
+  // A LENGTH write raced against a reset, on idle groups. A clk reset clears
+  // the bit unless the write was acknowledged after the phase, and a reg_clk
+  // reset drops it only before its capture edge. The bit is then brought
+  // back to the checker's value, zero after a clk reset.
+  task automatic length_around_reset(string kind, int group, int delay);
+    bit [63:0]      value;
+    bit [63:0]      ignored;
+    bit             completed;
+    bit             expected;
+    bit             alternative;
+    register_access held;
+
+    value    = {random_word(), random_word()};
+    value[0] = !length_bit[group];
+    fork
+      quiet_transfer(group, 1'b1, value, 0, ignored, completed);
+      begin
+        wait (current_request != null);
+        held = current_request;
+        repeat (delay) @(posedge reg_clk);
+        #(0.3 + real'(random_below(4000)) / 1000.0);
+        case (kind)
+          "clk": pulse_clk_reset(8);
+          "reg": pulse_reg_reset(4);
+          default: begin
+            fork
+              pulse_clk_reset(8);
+              pulse_reg_reset(4);
+            join
+          end
+        endcase
+      end
+    join
+    wait_clk_ready();
+
+    case (kind)
+      "clk": begin
+        expected    = held.acknowledged && held.acknowledge_time < ready_time ? 1'b0 : value[0];
+        alternative = expected;
+      end
+      "reg": begin
+        expected    = value[0];
+        alternative = delay == 0 ? length_bit[group] : value[0];
+      end
+      default: begin
+        expected    = 1'b0;
+        alternative = value[0];
+      end
+    endcase
+    quiet_expect(group, 64'(expected), 64'(alternative), $sformatf("LENGTH %s reset %0d edges into a write", kind, delay));
+    if (kind != "reg") begin
+      length_bit[group] = 0;
+    end
+    quiet_transfer(group, 1'b1, 64'(length_bit[group]), 0, ignored, completed);
+  endtask
+
+  task automatic test_fcs();
+    bit [63:0] word;
+    bit [63:0] ignored;
+    bit        completed;
+    int        length;
+    longint    start;
+
+    // Bit 0 alone reads back, beside CONTROL and a reserved word
+    for (int g = 0; g < GROUP_COUNT; g++) begin
+      write_length(g, 64'hFFFF_FFFF_FFFF_FFFF);
+      read_register(g, LENGTH_OFFSET, word);
+      write_register(g, 14'h0410, 64'd16);
+      write_register(g, 14'h0412, 64'hFFFF_FFFF_FFFF_FFFF);
+      read_register(g, LENGTH_OFFSET, word);
+      write_length(g, 64'hFFFF_FFFF_FFFF_FFFE);
+      read_register(g, LENGTH_OFFSET, word);
+      read_register(g, 14'h0410, word);
+      write_length(g, g < 3 ? 64'h1 : 64'h0);
+    end
+
+    // Short frames on ports with no gap fall below zero before the clamp
+    for (int g = 0; g < GROUP_COUNT; g++) begin
+      write_port(g, 0, 0, 0, 0);
+      write_port(g, 1, 0, 2, 2);
+      write_port(g, 2, 0, 1, 1);
+      write_port(g, 3, 1, 2, 0);
+      write_rate(g, 60, 30000, 60000, 500, 1000);
+    end
+    for (int size = 0; size <= 6; size++) begin
+      for (int p = 0; p < 4; p++) begin
+        for (int g = 0; g < GROUP_COUNT; g++) begin
+          push_packet(g, 60, p, size, 3 * (size % 3));
+        end
+      end
+    end
+    for (int g = 0; g < GROUP_COUNT; g++) begin
+      push_packet(g, 60, 1, 16, 1);
+      push_packet(g, 60, 1, 26, 5);
+    end
+    wait_scripts();
+
+    // Every port under traffic, and writes among the frames
+    for (int g = 0; g < GROUP_COUNT; g++) begin
+      for (int p = 4; p < 16; p++) begin
+        write_port(g, p, p % 3 == 0 ? 0 : random_below(64), random_below(4), random_below(4));
+      end
+      header_mode[g] = 1;
+      length_mode[g] = 1;
+    end
+    random_start(4);
+    wait_edges(1500);
+    for (int g = 0; g < GROUP_COUNT; g++) begin
+      length_mode[g] = 0;
+    end
+    for (int i = 0; i < 2; i++) begin
+      for (int g = 0; g < GROUP_COUNT; g++) begin
+        aimed_length_write(g);
+      end
+    end
+    for (int g = 0; g < GROUP_COUNT; g++) begin
+      length_mode[g] = 1;
+      write_length(g, 64'h1);
+    end
+    wait_edges(500);
+
+    // Reset value: a clk reset clears the bit, a reg_clk reset keeps it
+    pulse_clk_reset(8);
+    wait_clk_ready();
+    for (int g = 0; g < GROUP_COUNT; g++) begin
+      length_bit[g] = 0;
+      read_register(g, LENGTH_OFFSET, word);
+      write_length(g, 64'h1);
+    end
+    wait_edges(300);
+    pulse_reg_reset(4);
+    for (int g = 0; g < GROUP_COUNT; g++) begin
+      read_register(g, LENGTH_OFFSET, word);
+    end
+    wait_edges(300);
+    fork
+      pulse_clk_reset(8);
+      pulse_reg_reset(4);
+    join
+    wait_clk_ready();
+    for (int g = 0; g < GROUP_COUNT; g++) begin
+      length_bit[g] = 0;
+      read_register(g, LENGTH_OFFSET, word);
+    end
+    wait_edges(300);
+
+    // Writes raced against each kind of reset, with the groups idle
+    drain();
+    quiet_offset = LENGTH_OFFSET;
+    start = reg_edge_count;
+    quiet_transfer(0, 1'b0, 64'h0, 0, ignored, completed);
+    length = int'(reg_edge_count - start);
+    for (int k = 0; k <= length + 1; k++) begin
+      length_around_reset("clk", k % GROUP_COUNT, k);
+      length_around_reset("reg", (k + 1) % GROUP_COUNT, k);
+      length_around_reset("both", (k + 2) % GROUP_COUNT, random_below(8));
+    end
+    quiet_offset = QUIET_RATE_OFFSET;
+
+    // Frames once more on the values the checker holds
+    for (int g = 0; g < GROUP_COUNT; g++) begin
+      read_register(g, LENGTH_OFFSET, word);
+      write_length(g, 64'(g % 2));
+      set_traffic(g, TRAFFIC_RANDOM, 80);
+    end
+    wait_edges(500);
+  endtask
+
   // ===========================================================================
   // Run control
   // ===========================================================================
@@ -1920,6 +2307,12 @@
       "reset_clk":  test_reset_clk();
       "reset_reg":  test_reset_reg();
       "reset_both": test_reset_both();
+      "overdraw":   test_overdraw();
+      "fcs":        test_fcs();
+      "revision_a1": begin
+        test_overdraw();
+        test_fcs();
+      end
       default:      fail($sformatf("unknown test %s", test_name));
     endcase
     drain();
