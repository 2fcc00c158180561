diff -ruN a/model/meter_model_pkg.sv b/model/meter_model_pkg.sv
--- a/model/meter_model_pkg.sv
+++ b/model/meter_model_pkg.sv
@@ -31,6 +31,7 @@
     KIND_RATE,
     KIND_PORT,
     KIND_CONTROL,
+    KIND_LENGTH,
     KIND_PARTITION_RESERVED,
     KIND_COUNTER,
     KIND_COUNTER_RESERVED
@@ -57,6 +58,9 @@
     if (partition_address == 14'h0410) begin
       return KIND_CONTROL;
     end
+    if (partition_address == 14'h0411) begin
+      return KIND_LENGTH;
+    end
     return KIND_PARTITION_RESERVED;
   endfunction
 
@@ -72,7 +76,7 @@
   endfunction
 
   function automatic int wire_bytes(bit [13:0] length, bit [255:0] header, bit [5:0] gap,
-                                    bit [1:0] vlan_action, bit [1:0] pppoe_action);
+                                    bit [1:0] vlan_action, bit [1:0] pppoe_action, bit fcs_removal = 1'b0);
     bit outer_tag;
     bit inner_tag;
     bit session;
@@ -102,7 +106,7 @@
       pppoe_adjust = -8;
     end
 
-    total = int'(length) + int'(gap) + vlan_adjust + pppoe_adjust;
+    total = int'(length) + int'(gap) + vlan_adjust + pppoe_adjust - (fcs_removal ? 4 : 0);
     return total < 0 ? 0 : total;
   endfunction
 
@@ -147,6 +151,7 @@
     bit [5:0]  gap          [MODEL_PORTS];
     bit [1:0]  vlan_action  [MODEL_PORTS];
     bit [1:0]  pppoe_action [MODEL_PORTS];
+    bit        fcs_removal;
     int        tick_cycles;
     int        tick_count;
     longint    tick;
@@ -167,6 +172,7 @@
         vlan_action[p]  = 0;
         pppoe_action[p] = 0;
       end
+      fcs_removal = 0;
       tick_cycles = TICK_DEFAULT;
       tick_count  = 0;
       tick        = 0;
@@ -182,6 +188,7 @@
       twin.gap          = gap;
       twin.vlan_action  = vlan_action;
       twin.pppoe_action = pppoe_action;
+      twin.fcs_removal  = fcs_removal;
       twin.tick_cycles  = tick_cycles;
       twin.tick_count   = tick_count;
       twin.tick         = tick;
@@ -193,7 +200,8 @@
       if (tick != other.tick || tick_count != other.tick_count || tick_cycles != other.tick_cycles) begin
         return 0;
       end
-      if (gap != other.gap || vlan_action != other.vlan_action || pppoe_action != other.pppoe_action) begin
+      if (gap != other.gap || vlan_action != other.vlan_action || pppoe_action != other.pppoe_action ||
+          fcs_removal != other.fcs_removal) begin
         return 0;
       end
       for (int m = 0; m < MODEL_METERS; m++) begin
@@ -226,7 +234,7 @@
     endfunction
 
     function int packet_bytes(bit [3:0] port, bit [13:0] length, bit [255:0] header);
-      return wire_bytes(length, header, gap[port], vlan_action[port], pppoe_action[port]);
+      return wire_bytes(length, header, gap[port], vlan_action[port], pppoe_action[port], fcs_removal);
     endfunction
 
     function void packet(bit [8:0] meter, bit [3:0] port, bit [13:0] length, bit [255:0] header,
@@ -237,10 +245,12 @@
       bytes = packet_bytes(port, length, header);
       size  = longint'(bytes) * 256;
       credit(meter, committed_credited, peak_credited);
-      if (peak_credited < size) begin
+
+      // A frame conforms to a bucket that is not negative and may overdraw it
+      if (peak_credited < 0) begin
         color = RED;
       end
-      else if (committed_credited < size) begin
+      else if (committed_credited < 0) begin
         color = YELLOW;
         peak_credited = peak_credited - size;
       end
@@ -299,6 +309,10 @@
       pppoe_action[port] = data[13:12];
     endfunction
 
+    function void length_write(bit [63:0] data);
+      fcs_removal = data[0];
+    endfunction
+
     function void control_write(bit [63:0] data);
       int value;
       value = data[8:0];
@@ -317,6 +331,7 @@
         KIND_RATE:    return rate[address[8:0]];
         KIND_PORT:    return port_word(address[3:0]);
         KIND_CONTROL: return 64'(tick_cycles);
+        KIND_LENGTH:  return 64'(fcs_removal);
         default:      return 0;
       endcase
     endfunction
@@ -339,6 +354,7 @@
         end
         KIND_PORT:    port_write(address[3:0], data);
         KIND_CONTROL: control_write(data);
+        KIND_LENGTH:  length_write(data);
         default: ;
       endcase
       return 0;
