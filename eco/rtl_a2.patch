--- a/rtl/partition/meter_partition.sv
+++ b/rtl/partition/meter_partition.sv
@@ -106,6 +106,7 @@
   logic [PORTS-1:0][1:0]         port_vlan;
   logic [PORTS-1:0][1:0]         port_pppoe;
   logic                          fcs_remove;
+  logic                          packets;
   logic                          state_ack;
   logic                          state_read;
   logic [63:0]                   state_result;
@@ -145,6 +146,7 @@
     .port_vlan        (port_vlan),
     .port_pppoe       (port_pppoe),
     .fcs_remove       (fcs_remove),
+    .packets          (packets),
     .state_ack        (state_ack),
     .state_read       (state_read),
     .state_result     (state_result),
@@ -169,6 +171,7 @@
     .port_vlan  (port_vlan),
     .port_pppoe (port_pppoe),
     .fcs_remove (fcs_remove),
+    .packets    (packets),
     .bytes      (wire_count)
   );
 
--- a/rtl/partition/partition_control.sv
+++ b/rtl/partition/partition_control.sv
@@ -47,6 +47,7 @@
   output logic [PORTS-1:0][1:0]          port_vlan,
   output logic [PORTS-1:0][1:0]          port_pppoe,
   output logic                           fcs_remove,
+  output logic                           packets,
 
   // Completions
   input  logic                           state_ack,
@@ -375,6 +376,15 @@
     end
   end
 
+  // Packet mode, LENGTH bit 1: a second spare flop on the free clock
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      packets <= 1'b0;
+    end else if (write_length) begin
+      packets <= request_data[1];
+    end
+  end
+
   // ---------------------------------------------------------------------------
   // Tick divider
   // ---------------------------------------------------------------------------
@@ -431,6 +441,7 @@
       register_data[8:0]   = tick_cycles;
     end else if (select_length) begin
       register_data[0]     = fcs_remove;
+      register_data[1]     = packets;
     end
   end
 
--- a/rtl/partition/wire_bytes.sv
+++ b/rtl/partition/wire_bytes.sv
@@ -15,6 +15,7 @@
   input  logic [PORTS-1:0][1:0]          port_vlan,
   input  logic [PORTS-1:0][1:0]          port_pppoe,
   input  logic                           fcs_remove,
+  input  logic                           packets,
   output logic [14:0]                    bytes
 );
 
@@ -112,8 +113,9 @@
     .gated_clk   (p2_clk)
   );
 
+  // In packet mode every frame costs 64, read where the clamp loads
   always_ff @(posedge p2_clk) begin
-    bytes <= total[15] ? 15'd0 : total[14:0];
+    bytes <= packets ? 15'd64 : total[15] ? 15'd0 : total[14:0];
   end
 
 endmodule
