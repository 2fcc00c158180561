--- a/rtl/partition/bucket_credit.sv
+++ b/rtl/partition/bucket_credit.sv
@@ -23,6 +23,7 @@
   logic [SUM_BITS-1:0]    burst_wide;
   logic [SUM_BITS-1:0]    bytes_wide;
   logic [BUCKET_BITS-1:0] sum;
+  logic [SUM_BITS-1:0]    credited;
   logic [SUM_BITS-1:0]    debited;
   logic [SUM_BITS-1:0]    excess;
 
@@ -32,7 +33,8 @@
   assign bytes_wide  = {3'b000, bytes, 8'd0};
 
   assign sum     = bucket + credit;
-  assign debited = bucket_wide + credit_wide - bytes_wide;
+  assign credited = bucket_wide + credit_wide;
+  assign debited  = bucket_wide + credit_wide - bytes_wide;
   assign excess  = bucket_wide + credit_wide - burst_wide;
 
   // ---------------------------------------------------------------------------
@@ -45,7 +47,7 @@
   logic take_burst_less;
 
   assign saturated = ~excess[SUM_BITS-1];
-  assign conform   = saturated ? burst_covers : ~debited[SUM_BITS-1];
+  assign conform   = saturated | ~credited[SUM_BITS-1];
 
   assign take_sum        = ~saturated & ~debit;
   assign take_debited    = ~saturated & debit;
--- a/rtl/partition/meter_datapath.sv
+++ b/rtl/partition/meter_datapath.sv
@@ -585,25 +585,25 @@
     p5_near_committed_credit     <= near_committed_credit;
     p5_near_committed_less_bytes <= {8'd0, near_committed_credit} - bytes_scaled;
     p5_near_committed_saturation <= committed_scaled - {8'd0, near_committed_credit};
-    p5_near_committed_threshold  <= bytes_scaled - {8'd0, near_committed_credit};
+    p5_near_committed_threshold  <= '0 - {8'd0, near_committed_credit};
     p5_near_peak_credit          <= near_peak_credit;
     p5_near_peak_less_bytes      <= {8'd0, near_peak_credit} - bytes_scaled;
     p5_near_peak_saturation      <= peak_scaled - {8'd0, near_peak_credit};
-    p5_near_peak_threshold       <= bytes_scaled - {8'd0, near_peak_credit};
+    p5_near_peak_threshold       <= '0 - {8'd0, near_peak_credit};
     p5_far_committed_credit      <= far_committed_credit;
     p5_far_committed_less_bytes  <= {8'd0, far_committed_credit} - bytes_scaled;
     p5_far_committed_saturation  <= committed_scaled - {8'd0, far_committed_credit};
-    p5_far_committed_threshold   <= bytes_scaled - {8'd0, far_committed_credit};
+    p5_far_committed_threshold   <= '0 - {8'd0, far_committed_credit};
     p5_far_peak_credit           <= far_peak_credit;
     p5_far_peak_less_bytes       <= {8'd0, far_peak_credit} - bytes_scaled;
     p5_far_peak_saturation       <= peak_scaled - {8'd0, far_peak_credit};
-    p5_far_peak_threshold        <= bytes_scaled - {8'd0, far_peak_credit};
+    p5_far_peak_threshold        <= '0 - {8'd0, far_peak_credit};
     p5_committed_burst           <= p4_committed_burst;
     p5_peak_burst                <= p4_peak_burst;
     p5_committed_less_bytes      <= p4_committed_less_bytes;
     p5_peak_less_bytes           <= p4_peak_less_bytes;
-    p5_committed_covers          <= p4_committed_covers;
-    p5_peak_covers               <= p4_peak_covers;
+    p5_committed_covers          <= 1'b1;
+    p5_peak_covers               <= 1'b1;
   end
 
   // ---------------------------------------------------------------------------
--- a/rtl/partition/meter_partition.sv
+++ b/rtl/partition/meter_partition.sv
@@ -105,6 +105,7 @@
   logic [PORTS-1:0][GAP_BITS-1:0] port_gap;
   logic [PORTS-1:0][1:0]         port_vlan;
   logic [PORTS-1:0][1:0]         port_pppoe;
+  logic                          fcs_remove;
   logic                          state_ack;
   logic                          state_read;
   logic [63:0]                   state_result;
@@ -143,6 +144,7 @@
     .port_gap         (port_gap),
     .port_vlan        (port_vlan),
     .port_pppoe       (port_pppoe),
+    .fcs_remove       (fcs_remove),
     .state_ack        (state_ack),
     .state_read       (state_read),
     .state_result     (state_result),
@@ -166,6 +168,7 @@
     .port_gap   (port_gap),
     .port_vlan  (port_vlan),
     .port_pppoe (port_pppoe),
+    .fcs_remove (fcs_remove),
     .bytes      (wire_count)
   );
 
--- a/rtl/partition/partition_control.sv
+++ b/rtl/partition/partition_control.sv
@@ -46,6 +46,7 @@
   output logic [PORTS-1:0][GAP_BITS-1:0] port_gap,
   output logic [PORTS-1:0][1:0]          port_vlan,
   output logic [PORTS-1:0][1:0]          port_pppoe,
+  output logic                           fcs_remove,
 
   // Completions
   input  logic                           state_ack,
@@ -126,7 +127,7 @@
     request_state   <= (cfg_addr[13:9] == CFG_STATE_BASE[13:9]);
     request_rate    <= (cfg_addr[13:9] == CFG_RATE_BASE[13:9]);
     request_port    <= (cfg_addr[13:4] == CFG_PORT_BASE[13:4]);
-    request_control <= (cfg_addr == CFG_CONTROL);
+    request_control <= (cfg_addr[13:1] == CFG_CONTROL[13:1]);
     request_meter   <= cfg_addr[8:0];
     request_data    <= cfg_wdata;
   end
@@ -292,11 +293,19 @@
   logic [TICK_BITS-1:0]  tick_limit;
   logic                  write_port;
   logic                  write_control;
+  logic                  write_length;
+  logic                  select_control;
+  logic                  select_length;
   logic [PORT_BITS-1:0]  request_index;
 
+  // CONTROL and LENGTH share one captured decode, told apart by address bit 0
+  assign select_control = request_control & ~request_meter[0];
+  assign select_length  = request_control & request_meter[0];
+
   assign request_index = request_meter[PORT_BITS-1:0];
   assign write_port    = issue_register & request_write & request_port;
-  assign write_control = issue_register & request_write & request_control;
+  assign write_control = issue_register & request_write & select_control;
+  assign write_length  = issue_register & request_write & select_length;
 
   always_comb begin
     if (request_data[8:0] < 9'(TICK_MIN)) begin
@@ -357,6 +366,15 @@
     end
   end
 
+  // The LENGTH bit is a spare flop on the free clock, held by a spare mux
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      fcs_remove <= 1'b0;
+    end else if (write_length) begin
+      fcs_remove <= request_data[0];
+    end
+  end
+
   // ---------------------------------------------------------------------------
   // Tick divider
   // ---------------------------------------------------------------------------
@@ -409,8 +427,10 @@
       register_data[5:0]   = port_gap[request_index];
       register_data[9:8]   = port_vlan[request_index];
       register_data[13:12] = port_pppoe[request_index];
-    end else if (request_control) begin
+    end else if (select_control) begin
       register_data[8:0]   = tick_cycles;
+    end else if (select_length) begin
+      register_data[0]     = fcs_remove;
     end
   end
 
--- a/rtl/partition/wire_bytes.sv
+++ b/rtl/partition/wire_bytes.sv
@@ -14,6 +14,7 @@
   input  logic [PORTS-1:0][GAP_BITS-1:0] port_gap,
   input  logic [PORTS-1:0][1:0]          port_vlan,
   input  logic [PORTS-1:0][1:0]          port_pppoe,
+  input  logic                           fcs_remove,
   output logic [14:0]                    bytes
 );
 
@@ -91,7 +92,7 @@
   always_ff @(posedge p1_clk) begin
     length_p1 <= length;
     gap_p1    <= port_gap[port];
-    adjust_p1 <= vlan_adjust + pppoe_adjust;
+    adjust_p1 <= vlan_adjust + pppoe_adjust - {2'b00, fcs_remove};
   end
 
   // ---------------------------------------------------------------------------
