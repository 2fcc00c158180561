diff -ruN a/tb/meter_tb.sv b/tb/meter_tb.sv
--- a/tb/meter_tb.sv
+++ b/tb/meter_tb.sv
@@ -561,6 +561,17 @@
     end
   endtask
 
+  // Recent results by descriptor edge, and every result of one watched meter
+  cycle_record recent_result [GROUP_COUNT][RING_SIZE];
+  cycle_record watched       [GROUP_COUNT][$];
+  int          watch_meter   [GROUP_COUNT];
+
+  initial begin
+    for (int g = 0; g < GROUP_COUNT; g++) begin
+      watch_meter[g] = -1;
+    end
+  end
+
   task automatic monitor_results();
     cycle_record head;
     int          latency;
@@ -611,6 +622,10 @@
       head.observed = 1;
       head.color    = res_color[g];
       head.bytes    = res_bytes[g];
+      recent_result[g][head.edge_index % RING_SIZE] = head;
+      if (head.meter == watch_meter[g]) begin
+        watched[g].push_back(head);
+      end
     end
   endtask
 
@@ -2072,6 +2087,8 @@
 
   bit length_bit [GROUP_COUNT];
 
+  // The tests of this section keep bit 1 (packet mode of revision A2) clear,
+  // so that they run A2 as A1.
   task automatic write_length(int group, bit [63:0] data);
     write_register(group, LENGTH_OFFSET, data);
     length_bit[group] = data[0];
@@ -2087,6 +2104,7 @@
 
     data = {random_word(), random_word()};
     data[0] = !length_bit[group];
+    data[1] = 1'b0;
     set_traffic(group, TRAFFIC_BUSY, 0);
     place_free_cycle(group, free_edge[0]);
     wait_edges(3);
@@ -2124,6 +2142,7 @@
 
     value    = {random_word(), random_word()};
     value[0] = !length_bit[group];
+    value[1] = 1'b0;
     fork
       quiet_transfer(group, 1'b1, value, 0, ignored, completed);
       begin
@@ -2175,12 +2194,12 @@
 
     // Bit 0 alone reads back, beside CONTROL and a reserved word
     for (int g = 0; g < GROUP_COUNT; g++) begin
-      write_length(g, 64'hFFFF_FFFF_FFFF_FFFF);
+      write_length(g, 64'hFFFF_FFFF_FFFF_FFFD);
       read_register(g, LENGTH_OFFSET, word);
       write_register(g, 14'h0410, 64'd16);
       write_register(g, 14'h0412, 64'hFFFF_FFFF_FFFF_FFFF);
       read_register(g, LENGTH_OFFSET, word);
-      write_length(g, 64'hFFFF_FFFF_FFFF_FFFE);
+      write_length(g, 64'hFFFF_FFFF_FFFF_FFFC);
       read_register(g, LENGTH_OFFSET, word);
       read_register(g, 14'h0410, word);
       write_length(g, g < 3 ? 64'h1 : 64'h0);
@@ -2278,6 +2297,692 @@
     wait_edges(500);
   endtask
 
+  // ---------------------------------------------------------------------------
+  // Packet mode of revision A2
+  // ---------------------------------------------------------------------------
+  localparam int FRAME_COST  = 64;
+  localparam int FRAME_UNITS = FRAME_COST * 256;
+
+  bit packets_bit [GROUP_COUNT];
+
+  task automatic write_mode_word(int group, bit [63:0] data);
+    write_length(group, data);
+    packets_bit[group] = data[1];
+  endtask
+
+  // LENGTH word with the two bits given and the others random
+  task automatic write_mode(int group, bit packets, bit fcs);
+    bit [63:0] data;
+    data      = {random_word(), random_word()};
+    data[1:0] = {packets, fcs};
+    write_mode_word(group, data);
+  endtask
+
+  task automatic expect_register(int group, bit [13:0] offset, bit [63:0] expected, string label);
+    bit [63:0] word;
+    read_register(group, offset, word);
+    if (word != expected) begin
+      fail($sformatf("group %0d %s: register 0x%04h read 0x%016h, expected 0x%016h", group, label, offset,
+                     word, expected));
+    end
+  endtask
+
+  task automatic clear_mode_bits();
+    for (int g = 0; g < GROUP_COUNT; g++) begin
+      length_bit[g]  = 0;
+      packets_bit[g] = 0;
+    end
+  endtask
+
+  // Traffic settings back to their start values, with the groups idle
+  task automatic traffic_defaults();
+    drain();
+    for (int g = 0; g < GROUP_COUNT; g++) begin
+      meter_base[g]      = 0;
+      meter_span[g]      = 512;
+      focus_base[g]      = 0;
+      focus_span[g]      = 1;
+      focus_percent[g]   = 0;
+      focus_banks[g]     = 1;
+      follow_meter[g]    = -1;
+      follow_distance[g] = 0;
+      port_base[g]       = 0;
+      port_span[g]       = 16;
+      length_mode[g]     = 0;
+      length_value[g]    = 64;
+      header_mode[g]     = 0;
+      watch_meter[g]     = -1;
+      watched[g].delete();
+    end
+  endtask
+
+  // Result of the descriptor sampled at one edge, which must be a frame of the meter
+  function automatic cycle_record result_at(int group, longint sample_edge, int meter, string label);
+    cycle_record record;
+    record = recent_result[group][sample_edge % RING_SIZE];
+    if (record == null || record.edge_index != sample_edge || record.meter != meter) begin
+      fail($sformatf("group %0d %s: no result of a frame of meter %0d sampled at edge %0d", group, label, meter,
+                     sample_edge));
+      return null;
+    end
+    return record;
+  endfunction
+
+  // ---------------------------------------------------------------------------
+  // Mode set and cleared in mid-traffic
+  // ---------------------------------------------------------------------------
+  task automatic test_packet_mode();
+    traffic_defaults();
+    for (int g = 0; g < GROUP_COUNT; g++) begin
+      rate_meters(g, 0, 4);
+      write_port(g, 0, random_below(64), random_below(4), random_below(4));
+      write_port(g, 1, 0, 2, 2);
+      write_port(g, 2, 63, 1, 1);
+      focus_span[g]    = 4;
+      focus_percent[g] = 60;
+      port_span[g]     = 3;
+      header_mode[g]   = 1;
+      length_mode[g]   = 1;
+      set_traffic(g, TRAFFIC_RANDOM, 90);
+    end
+
+    // Modes at random slots among the frames, every bit pattern in turn
+    for (int i = 0; i < 5; i++) begin
+      for (int g = 0; g < GROUP_COUNT; g++) begin
+        write_mode(g, (i + g) % 4 >= 2, (i + g) % 2 == 1);
+        wait_edges(random_below(120));
+      end
+      if (i == 2) begin
+        for (int g = 0; g < GROUP_COUNT; g++) begin
+          length_mode[g] = 3;
+        end
+      end
+    end
+    wait_edges(200);
+    for (int g = 0; g < GROUP_COUNT; g++) begin
+      read_state(g, random_below(4));
+    end
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // One meter in every cycle, and at every distance
+  // ---------------------------------------------------------------------------
+  task automatic test_packet_hits();
+    // One meter in every cycle but one in 128, with the mode changed among its frames
+    traffic_defaults();
+    for (int g = 0; g < GROUP_COUNT; g++) begin
+      write_rate(g, 45, 20000, 50000, 640, 1920);
+      write_mode(g, 1'b1, g % 2 == 1);
+      meter_base[g]    = 45;
+      meter_span[g]    = 1;
+      focus_percent[g] = 0;
+      set_traffic(g, TRAFFIC_PERIODIC, 0);
+    end
+    wait_edges(200);
+    for (int g = 0; g < GROUP_COUNT; g++) begin
+      read_state(g, 45);
+      write_mode(g, 1'b0, 1'b1);
+    end
+    wait_edges(150);
+    for (int g = 0; g < GROUP_COUNT; g++) begin
+      write_mode(g, 1'b1, 1'b0);
+    end
+    wait_edges(200);
+    for (int g = 0; g < GROUP_COUNT; g++) begin
+      read_state(g, 45);
+    end
+
+    // Two meters at every distance, with buckets of a few frames
+    all_traffic(TRAFFIC_IDLE, 0);
+    for (int g = 0; g < GROUP_COUNT; g++) begin
+      write_rate(g, 40, 16384, 40000, 0, 128);
+      write_rate(g, 41, 65535, 65535, 64, 192);
+      write_rate(g, 42, 8000, 30000, 320, 640);
+    end
+    distance_streams(40, 41, 42, 1500);
+    for (int g = 0; g < GROUP_COUNT; g++) begin
+      read_state(g, 40);
+      read_state(g, 41);
+    end
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // LENGTH write between two frames of one meter
+  // ---------------------------------------------------------------------------
+  int slot_gap   [4] = '{20, 0, 63, 7};
+  int slot_vlan  [4] = '{0, 2, 1, 2};
+  int slot_pppoe [4] = '{0, 2, 1, 1};
+
+  function automatic int slot_cost(cycle_record record, bit packets, bit fcs);
+    if (packets) begin
+      return FRAME_COST;
+    end
+    return wire_bytes(record.length, record.header, 6'(slot_gap[record.port[1:0]]),
+                      2'(slot_vlan[record.port[1:0]]), 2'(slot_pppoe[record.port[1:0]]), fcs);
+  endfunction
+
+  // Review case PM-1. Every frame of the group is on one meter, and only the
+  // placed free cycle may lie in the window of the write, so that the write
+  // takes configuration slot m between frames in slots m - 1 and m + 1. The
+  // frame of slot m - 1 must take both old bits and that of slot m + 1 both
+  // new ones. Read one stage late, packets would reach the earlier frame.
+  task automatic aimed_mode_write(int group, int meter, bit packets, bit fcs);
+    longint         free_edge [2];
+    longint         after_edge;
+    bit             old_packets;
+    bit             old_fcs;
+    cycle_record    earlier;
+    cycle_record    later;
+    register_access held;
+
+    old_packets = packets_bit[group];
+    old_fcs     = length_bit[group];
+    set_traffic(group, TRAFFIC_BUSY, 0);
+    place_free_cycle(group, free_edge[0]);
+    wait_edges(3);
+    held = null;
+    fork
+      write_mode(group, packets, fcs);
+      begin
+        wait (current_request != null);
+        held = current_request;
+        wait_edges(RATE_LEAD);
+        place_free_cycle(group, free_edge[1]);
+      end
+    join
+    place_free_cycle(group, after_edge);
+    wait_edges(2);
+    set_traffic(group, TRAFFIC_IDLE, 0);
+    if (held.first_edge <= free_edge[0] || held.last_edge < free_edge[1] || held.last_edge >= after_edge ||
+        after_edge - free_edge[0] >= FREE_PERIOD) begin
+      fail($sformatf("group %0d PM-1 write of packets %0d fcs %0d: window of edges %0d to %0d does not hold exactly the free cycle %0d",
+                     group, packets, fcs, held.first_edge, held.last_edge, free_edge[1]));
+      return;
+    end
+
+    wait_edges(RESULT_LATENCY + 2);
+    earlier = result_at(group, free_edge[1] - 1, meter, "PM-1 frame before the write");
+    later   = result_at(group, free_edge[1] + 1, meter, "PM-1 frame after the write");
+    if (earlier != null && earlier.bytes != slot_cost(earlier, old_packets, old_fcs)) begin
+      fail($sformatf("group %0d PM-1 write of packets %0d fcs %0d in slot %0d: frame of slot %0d carries %0d bytes, expected %0d from the old packets %0d fcs %0d",
+                     group, packets, fcs, free_edge[1], earlier.edge_index, earlier.bytes,
+                     slot_cost(earlier, old_packets, old_fcs), old_packets, old_fcs));
+    end
+    if (later != null && later.bytes != slot_cost(later, packets, fcs)) begin
+      fail($sformatf("group %0d PM-1 write of packets %0d fcs %0d in slot %0d: frame of slot %0d carries %0d bytes, expected %0d from the new bits",
+                     group, packets, fcs, free_edge[1], later.edge_index, later.bytes, slot_cost(later, packets, fcs)));
+    end
+  endtask
+
+  // Frames of 100 to 200 bytes never cost 64 in byte mode, with or without fcs
+  task automatic test_packet_slots();
+    bit [1:0] modes [6] = '{2'b11, 2'b00, 2'b01, 2'b10, 2'b01, 2'b00};
+    traffic_defaults();
+    for (int g = 0; g < GROUP_COUNT; g++) begin
+      for (int p = 0; p < 4; p++) begin
+        write_port(g, p, slot_gap[p], slot_vlan[p], slot_pppoe[p]);
+      end
+      write_rate(g, 90 + g, 40000, 65535, 1280, 4000);
+      write_mode(g, 1'b0, 1'b0);
+      meter_base[g]   = 90 + g;
+      meter_span[g]   = 1;
+      port_span[g]    = 4;
+      header_mode[g]  = 1;
+      length_mode[g]  = 4;
+      length_value[g] = 100;
+    end
+    foreach (modes[i]) begin
+      for (int g = 0; g < GROUP_COUNT; g++) begin
+        aimed_mode_write(g, 90 + g, modes[i][1], modes[i][0]);
+      end
+    end
+    for (int g = 0; g < GROUP_COUNT; g++) begin
+      expect_register(g, LENGTH_OFFSET, 64'h0, "LENGTH after the slot writes");
+      read_state(g, 90 + g);
+    end
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Bursts in frames at rate 0
+  // ---------------------------------------------------------------------------
+  // Review case PM-2. Both buckets start full and are never credited, so a
+  // burst of bs passes floor(bs / 64) + 1 frames, counted on the committed
+  // bucket as green frames and on the peak bucket as frames that are not red.
+  // The other bucket holds 512 frames.
+  typedef struct {
+    int meter;
+    bit peak_side;
+    int burst;
+    int start;
+  } burst_case_t;
+
+  function automatic int burst_frames(int burst);
+    return (burst > BURST_LIMIT ? BURST_LIMIT : burst) / FRAME_COST + 1;
+  endfunction
+
+  task automatic start_burst(int group, burst_case_t burst_case);
+    if (burst_case.peak_side) begin
+      write_rate(group, burst_case.meter, 0, 0, BURST_LIMIT, burst_case.burst);
+      write_state(group, burst_case.meter, BURST_LIMIT * 256, burst_case.start);
+    end
+    else begin
+      write_rate(group, burst_case.meter, 0, 0, burst_case.burst, BURST_LIMIT);
+      write_state(group, burst_case.meter, burst_case.start, BURST_LIMIT * 256);
+    end
+  endtask
+
+  // Colors and buckets from a plain count of the units, then a STATE read
+  task automatic check_burst(int group, burst_case_t burst_case);
+    int        conforming;
+    int        leading;
+    longint    committed;
+    longint    peak;
+    longint    burst_size;
+    bit [1:0]  color;
+    bit [63:0] word;
+    string     label;
+
+    label      = $sformatf("group %0d PM-2 %s burst %0d on meter %0d", group, burst_case.peak_side ? "peak" : "committed",
+                           burst_case.burst, burst_case.meter);
+    conforming = burst_frames(burst_case.burst);
+    burst_size = burst_units(16'(burst_case.burst));
+    committed  = burst_case.peak_side ? BURST_LIMIT * 256 : burst_size;
+    peak       = burst_case.peak_side ? burst_size : BURST_LIMIT * 256;
+    if (burst_case.start < (burst_case.peak_side ? peak : committed)) begin
+      fail($sformatf("%s: bucket written below its burst", label));
+    end
+    if (watched[group].size() != conforming + 2) begin
+      fail($sformatf("%s: %0d results, expected %0d", label, watched[group].size(), conforming + 2));
+      return;
+    end
+
+    leading = 0;
+    for (int i = 0; i < watched[group].size(); i++) begin
+      if (peak < 0) begin
+        color = RED;
+      end
+      else if (committed < 0) begin
+        color = YELLOW;
+        peak  = peak - FRAME_UNITS;
+      end
+      else begin
+        color     = GREEN;
+        committed = committed - FRAME_UNITS;
+        peak      = peak - FRAME_UNITS;
+      end
+      if (watched[group][i].color != color || watched[group][i].bytes != FRAME_COST) begin
+        fail($sformatf("%s: frame %0d is %s with %0d bytes, expected %s with %0d", label, i + 1,
+                       color_name(watched[group][i].color), watched[group][i].bytes, color_name(color), FRAME_COST));
+        return;
+      end
+      if (leading == i && (burst_case.peak_side ? color != RED : color == GREEN)) begin
+        leading++;
+      end
+    end
+    if (leading != conforming) begin
+      fail($sformatf("%s: %0d frames conform, expected %0d", label, leading, conforming));
+    end
+
+    read_register(group, 14'(burst_case.meter), word);
+    if (word[63:16] != {24'(committed), 24'(peak)}) begin
+      fail($sformatf("%s: buckets read 0x%06h 0x%06h, expected 0x%06h 0x%06h", label, word[63:40], word[39:16],
+                     24'(committed), 24'(peak)));
+    end
+  endtask
+
+  // Bursts of 0, 64 and 32,767 on each bucket, and on the way 63, 127, 128,
+  // a field above 32,767 and a bucket written above its burst
+  task automatic test_packet_bursts();
+    burst_case_t cases [3][GROUP_COUNT];
+    cases[0] = '{'{70, 0, 0,     0},           '{71, 1, 0,     0},
+                 '{72, 0, 63,    63 * 256},    '{73, 1, 127,   127 * 256}};
+    cases[1] = '{'{74, 0, 64,    64 * 256},    '{75, 1, 64,    64 * 256},
+                 '{76, 0, 128,   128 * 256},   '{77, 0, 64,    24'h7FFFFF}};
+    cases[2] = '{'{78, 0, 32767, 32767 * 256}, '{79, 1, 32767, 32767 * 256},
+                 '{80, 0, 65535, 32767 * 256}, '{81, 1, 65535, 24'h7FFFFF}};
+
+    traffic_defaults();
+    for (int g = 0; g < GROUP_COUNT; g++) begin
+      write_mode(g, 1'b1, g % 2 == 0);
+    end
+    for (int round = 0; round < 3; round++) begin
+      for (int g = 0; g < GROUP_COUNT; g++) begin
+        start_burst(g, cases[round][g]);
+      end
+      for (int g = 0; g < GROUP_COUNT; g++) begin
+        watched[g].delete();
+        watch_meter[g] = cases[round][g].meter;
+        for (int f = 0; f < burst_frames(cases[round][g].burst) + 2; f++) begin
+          push_packet(g, cases[round][g].meter, random_below(16), random_below(16384), random_below(13));
+        end
+      end
+      wait_scripts();
+      wait_edges(RESULT_LATENCY + 2);
+      for (int g = 0; g < GROUP_COUNT; g++) begin
+        watch_meter[g] = -1;
+        check_burst(g, cases[round][g]);
+      end
+    end
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Register kinds in packet mode
+  // ---------------------------------------------------------------------------
+  task automatic test_packet_registers();
+    bit [63:0] word;
+    bit [1:0]  expected [3];
+
+    // LENGTH holds bits 1 and 0 and reads the others as zero
+    traffic_defaults();
+    write_mode_word(0, 64'hFFFF_FFFF_FFFF_FFFF);
+    write_register(0, 14'h0410, 64'd16);
+    write_register(0, 14'h0412, 64'hFFFF_FFFF_FFFF_FFFF);
+    expect_register(0, LENGTH_OFFSET, 64'h3, "LENGTH of all ones beside CONTROL and a reserved word");
+    expect_register(0, 14'h0410, 64'd16, "CONTROL beside LENGTH");
+    expect_register(0, 14'h0412, 64'h0, "reserved word beside LENGTH");
+    write_mode_word(0, 64'hAAAA_AAAA_AAAA_AAA8);
+    expect_register(0, LENGTH_OFFSET, 64'h0, "LENGTH cleared");
+    for (int g = 0; g < GROUP_COUNT; g++) begin
+      write_mode_word(g, 64'hFFFF_FFFF_FFFF_FFFE);
+      expect_register(g, LENGTH_OFFSET, 64'h2, "LENGTH of packets alone");
+      write_mode_word(g, 64'h5555_5555_5555_5555);
+      expect_register(g, LENGTH_OFFSET, 64'h1, "LENGTH of fcs alone");
+      write_mode(g, 1'b1, g % 2 == 1);
+    end
+
+    // A frame from empty buckets leaves -64 bytes, the next is yellow and then red
+    expected = '{GREEN, YELLOW, RED};
+    for (int g = 0; g < GROUP_COUNT; g++) begin
+      write_rate(g, 80, 0, 0, 1000, 1000);
+      write_state(g, 80, 0, FRAME_UNITS);
+      watched[g].delete();
+      watch_meter[g] = 80;
+      for (int f = 0; f < 3; f++) begin
+        push_packet(g, 80, random_below(16), random_below(16384), random_below(13));
+      end
+    end
+    wait_scripts();
+    wait_edges(RESULT_LATENCY + 2);
+    for (int g = 0; g < GROUP_COUNT; g++) begin
+      watch_meter[g] = -1;
+      if (watched[g].size() != 3) begin
+        fail($sformatf("group %0d: %0d results of meter 80, expected 3", g, watched[g].size()));
+        continue;
+      end
+      foreach (expected[i]) begin
+        if (watched[g][i].color != expected[i] || watched[g][i].bytes != FRAME_COST) begin
+          fail($sformatf("group %0d: frame %0d from empty buckets is %s with %0d bytes, expected %s with 64", g, i + 1,
+                         color_name(watched[g][i].color), watched[g][i].bytes, color_name(expected[i])));
+        end
+      end
+      read_register(g, 14'd80, word);
+      if (word[63:16] != {24'(-FRAME_UNITS), 24'(-FRAME_UNITS)}) begin
+        fail($sformatf("group %0d: buckets of meter 80 read 0x%06h 0x%06h, expected 0xFFC000 in both", g,
+                       word[63:40], word[39:16]));
+      end
+    end
+
+    // RATE write under heavy traffic, read back at once
+    for (int g = 0; g < GROUP_COUNT; g++) begin
+      rate_meters(g, 1, 3);
+      meter_base[g]    = 8;
+      meter_span[g]    = 500;
+      focus_base[g]    = 1;
+      focus_span[g]    = 3;
+      focus_percent[g] = 50;
+      set_traffic(g, TRAFFIC_RANDOM, 92);
+    end
+    for (int g = 0; g < GROUP_COUNT; g++) begin
+      write_register(g, 14'h0202, random_rate_word());
+      read_register(g, 14'h0202, word);
+    end
+
+    // STATE write with frames 1 to 7 cycles behind it, buckets near zero
+    for (int d = 1; d <= 7; d++) begin
+      follow_meter[d % GROUP_COUNT]    = 1;
+      follow_distance[d % GROUP_COUNT] = d;
+      write_state(d % GROUP_COUNT, 1, random_below(6 * FRAME_UNITS) - 2 * FRAME_UNITS, random_below(12 * FRAME_UNITS));
+      read_state(d % GROUP_COUNT, 1);
+    end
+    for (int g = 0; g < GROUP_COUNT; g++) begin
+      follow_meter[g] = -1;
+    end
+
+    // Accesses among frames on their meter in nearly every cycle
+    for (int g = 0; g < GROUP_COUNT; g++) begin
+      focus_base[g]    = 1 + g % 3;
+      focus_span[g]    = 1;
+      focus_percent[g] = 100;
+    end
+    for (int g = 0; g < GROUP_COUNT; g++) begin
+      read_state(g, 1 + g % 3);
+      write_state(g, 1 + g % 3, random_below(8 * FRAME_UNITS), random_below(16 * FRAME_UNITS));
+      write_register(g, 14'(14'h0200 + 1 + g % 3), random_rate_word());
+    end
+    for (int g = 0; g < GROUP_COUNT; g++) begin
+      read_state(g, 1 + g % 3);
+    end
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Byte counters in packet mode
+  // ---------------------------------------------------------------------------
+  // Sum of the three color words of one port
+  task automatic port_total(int group, int port, output bit [63:0] total);
+    bit [63:0] word;
+    total = 0;
+    for (int c = 0; c < 3; c++) begin
+      read_register(group, 14'(14'h2000 + 16 * c + port), word);
+      total += word;
+    end
+  endtask
+
+  // Frames on one port whose total is known from the mode alone
+  task automatic counted_frames(int group, int port, int count, bit packets, bit fcs, int gap,
+                                inout bit [63:0] expected);
+    int length;
+    for (int f = 0; f < count; f++) begin
+      length = 60 + random_below(1500);
+      push_packet(group, 300 + f % 4, port, length, 0);
+      expected += packets ? FRAME_COST : length + gap - (fcs ? 4 : 0);
+    end
+  endtask
+
+  task automatic test_packet_counters();
+    bit [63:0] total;
+    bit [63:0] expected [GROUP_COUNT];
+    int        offset;
+    int        group;
+
+    // Every frame adds 64, with one word hit in every cycle, read and cleared meanwhile
+    traffic_defaults();
+    for (int g = 0; g < GROUP_COUNT; g++) begin
+      write_mode(g, 1'b1, g % 2 == 1);
+      rate_meters(g, 0, 4);
+      meter_span[g] = 8;
+      port_base[g]  = 1;
+      port_span[g]  = 2;
+      set_traffic(g, TRAFFIC_PERIODIC, 0);
+    end
+    meter_base[0] = 200;
+    port_span[0]  = 1;
+    wait_edges(200);
+    for (int i = 0; i < 8; i++) begin
+      group  = i % GROUP_COUNT;
+      offset = group == 0 ? 14'h2021 : 14'h2000 + 16 * random_below(3) + 1 + random_below(2);
+      touch_register(group, i % 3 == 2, 14'(offset), {random_word(), random_word()});
+    end
+    drain();
+    for (int g = 0; g < GROUP_COUNT; g++) begin
+      for (int c = 0; c < 3; c++) begin
+        read_register(g, 14'(14'h2000 + 16 * c + 1), total);
+      end
+    end
+
+    // Port 9 counts wire bytes and then frames, and the reverse, from cleared words
+    for (int g = 0; g < GROUP_COUNT; g++) begin
+      write_port(g, 9, 20 + g, 0, 0);
+      for (int c = 0; c < 3; c++) begin
+        write_register(g, 14'(14'h2000 + 16 * c + 9), 64'h0);
+      end
+      write_mode(g, g % 2 == 1, 1'b0);
+      expected[g] = 0;
+      counted_frames(g, 9, 40, g % 2 == 1, 1'b0, 20 + g, expected[g]);
+    end
+    wait_scripts();
+    wait_edges(RESULT_LATENCY + 4);
+    for (int g = 0; g < GROUP_COUNT; g++) begin
+      write_mode(g, g % 2 == 0, 1'b1);
+      counted_frames(g, 9, 40, g % 2 == 0, 1'b1, 20 + g, expected[g]);
+    end
+    wait_scripts();
+    wait_edges(RESULT_LATENCY + 4);
+    for (int g = 0; g < GROUP_COUNT; g++) begin
+      port_total(g, 9, total);
+      if (total != expected[g]) begin
+        fail($sformatf("group %0d: port 9 counted %0d bytes across the mode change, expected %0d", g, total,
+                       expected[g]));
+      end
+    end
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Sweep refreshes in packet mode
+  // ---------------------------------------------------------------------------
+  // After a clk reset an idle partition refreshes meter j in slot 128 (j + 1),
+  // give or take the configuration slots. The meters of the test lie ahead of
+  // the pointer when they are set, and the groups stay idle until every one
+  // of them has been refreshed with buckets below their bursts.
+  localparam int SWEEP_FIRST_METER = 16;
+  localparam int SWEEP_METERS      = 2;
+
+  task automatic test_packet_sweep();
+    int     meter;
+    longint last_refresh;
+
+    traffic_defaults();
+    pulse_clk_reset(8);
+    wait_clk_ready();
+    clear_mode_bits();
+    for (int g = 0; g < GROUP_COUNT; g++) begin
+      write_mode(g, 1'b1, g % 2 == 1);
+    end
+    for (int i = 0; i < SWEEP_METERS; i++) begin
+      for (int g = 0; g < GROUP_COUNT; g++) begin
+        meter = SWEEP_FIRST_METER + GROUP_COUNT * i + g;
+        write_rate(g, meter, 150 + 150 * i, 300 + 200 * i, 320 * (i + 1), 640 * (i + 1));
+        write_state(g, meter, -FRAME_UNITS, random_below(FRAME_UNITS));
+      end
+    end
+    if ((edge_count - ready_edge) / 128 >= SWEEP_FIRST_METER) begin
+      fail($sformatf("sweep in packet mode: set-up ended at slot %0d, past the refresh of meter %0d",
+                     edge_count - ready_edge, SWEEP_FIRST_METER));
+    end
+    last_refresh = ready_edge + 128 * (SWEEP_FIRST_METER + GROUP_COUNT * SWEEP_METERS + 1) + 32;
+    while (edge_count < last_refresh) begin
+      @(posedge clk);
+    end
+
+    for (int i = 0; i < SWEEP_METERS; i++) begin
+      for (int g = 0; g < GROUP_COUNT; g++) begin
+        for (int f = 0; f < 4; f++) begin
+          push_packet(g, SWEEP_FIRST_METER + GROUP_COUNT * i + g, random_below(16), random_below(16384),
+                      random_below(13));
+        end
+      end
+    end
+    wait_scripts();
+    for (int i = 0; i < SWEEP_METERS; i++) begin
+      for (int g = 0; g < GROUP_COUNT; g++) begin
+        read_state(g, SWEEP_FIRST_METER + GROUP_COUNT * i + g);
+      end
+    end
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Reset of clk alone
+  // ---------------------------------------------------------------------------
+  // A LENGTH access raised in the initialization phase is served as it ends.
+  task automatic access_at_ready(int group, bit write, bit [63:0] data, output bit [63:0] word);
+    register_access held;
+    bit             completed;
+    held = null;
+    fork
+      transfer(group, write, LENGTH_OFFSET, data, 1'b0, 0, word, completed);
+      begin
+        wait (current_request != null);
+        held = current_request;
+      end
+    join
+    if (held.request_time >= ready_time || held.request_time < reset_low_time) begin
+      fail($sformatf("group %0d LENGTH access after reset: request not raised in the initialization phase", group));
+    end
+    if (held.first_edge != ready_edge) begin
+      fail($sformatf("group %0d LENGTH access after reset: window starts at edge %0d, the phase ends at %0d", group,
+                     held.first_edge, ready_edge));
+    end
+    $display("LENGTH %s raised in the initialization phase: acknowledged at edge %0d, %0d after the phase",
+             write ? "write" : "read", held.last_edge, held.last_edge - ready_edge);
+  endtask
+
+  task automatic test_packet_reset();
+    bit [63:0]   word;
+    cycle_record record;
+    int          checked;
+
+    // Both bits set under traffic
+    traffic_defaults();
+    for (int g = 0; g < GROUP_COUNT; g++) begin
+      write_mode(g, 1'b1, 1'b1);
+      rate_meters(g, 0, 4);
+      focus_span[g]    = 4;
+      focus_percent[g] = 60;
+      set_traffic(g, TRAFFIC_RANDOM, 70);
+    end
+    wait_edges(300);
+
+    // rst_n alone, a read waiting in the phase on an idle group, and the first frames at wire bytes
+    pulse_clk_reset(8);
+    cover_reset_edges();
+    set_traffic(0, TRAFFIC_IDLE, 0);
+    clear_mode_bits();
+    access_at_ready(0, 1'b0, 64'h0, word);
+    if (word != 0) begin
+      fail($sformatf("group 0 LENGTH read 0x%016h after a clk reset, expected 0", word));
+    end
+    if (edge_count >= ready_edge + RING_SIZE - 16) begin
+      fail("first frames after the clk reset no longer held for their check");
+    end
+    checked = 0;
+    for (longint e = ready_edge; e < ready_edge + 16; e++) begin
+      record = recent_result[1][e % RING_SIZE];
+      if (record != null && record.edge_index == e) begin
+        checked++;
+        if (record.bytes != wire_bytes(record.length, record.header, GAP_DEFAULT, 0, 0, 1'b0)) begin
+          fail($sformatf("group 1 frame of edge %0d after a clk reset carries %0d bytes, expected %0d wire bytes",
+                         e, record.bytes, wire_bytes(record.length, record.header, GAP_DEFAULT, 0, 0, 1'b0)));
+        end
+      end
+    end
+    if (checked == 0) begin
+      fail("no frame in the first 16 slots after the clk reset");
+    end
+    wait_edges(300);
+
+    // A write of both bits waiting in the phase, with frames from the first slot on
+    pulse_clk_reset(8);
+    cover_reset_edges();
+    set_traffic(2, TRAFFIC_RANDOM, 50);
+    clear_mode_bits();
+    access_at_ready(2, 1'b1, 64'h3, word);
+    length_bit[2]  = 1;
+    packets_bit[2] = 1;
+    wait_edges(300);
+    for (int g = 0; g < GROUP_COUNT; g++) begin
+      expect_register(g, LENGTH_OFFSET, g == 2 ? 64'h3 : 64'h0, "LENGTH after a clk reset");
+    end
+  endtask
+
   // ===========================================================================
   // Run control
   // ===========================================================================
@@ -2289,6 +2994,7 @@
     #(watchdog_ns);
     fail($sformatf("watchdog: test %s still running at %0.0f ns", test_name, watchdog_ns));
     $display("BENCH FAIL watchdog");
+    $error("test %s failed", test_name);
     $finish;
   end
 
@@ -2313,6 +3019,26 @@
         test_overdraw();
         test_fcs();
       end
+      "packet_mode":      test_packet_mode();
+      "packet_hits":      test_packet_hits();
+      "packet_slots":     test_packet_slots();
+      "packet_bursts":    test_packet_bursts();
+      "packet_registers": test_packet_registers();
+      "packet_counters":  test_packet_counters();
+      "packet_sweep":     test_packet_sweep();
+      "packet_reset":     test_packet_reset();
+      "revision_a2": begin
+        test_overdraw();
+        test_fcs();
+        test_packet_mode();
+        test_packet_hits();
+        test_packet_slots();
+        test_packet_bursts();
+        test_packet_registers();
+        test_packet_counters();
+        test_packet_sweep();
+        test_packet_reset();
+      end
       default:      fail($sformatf("unknown test %s", test_name));
     endcase
     drain();
@@ -2363,6 +3089,9 @@
     end
     else begin
       $display("BENCH FAIL %0d failures", failure_count);
+
+      // The exit status tells the failure as well as the log
+      $error("test %s failed", test_name);
     end
     $finish;
   endtask
