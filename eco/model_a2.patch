diff -ruN a/model/meter_model_pkg.sv b/model/meter_model_pkg.sv
--- a/model/meter_model_pkg.sv
+++ b/model/meter_model_pkg.sv
@@ -152,6 +152,7 @@
     bit [1:0]  vlan_action  [MODEL_PORTS];
     bit [1:0]  pppoe_action [MODEL_PORTS];
     bit        fcs_removal;
+    bit        packet_mode;
     int        tick_cycles;
     int        tick_count;
     longint    tick;
@@ -173,6 +174,7 @@
         pppoe_action[p] = 0;
       end
       fcs_removal = 0;
+      packet_mode = 0;
       tick_cycles = TICK_DEFAULT;
       tick_count  = 0;
       tick        = 0;
@@ -189,6 +191,7 @@
       twin.vlan_action  = vlan_action;
       twin.pppoe_action = pppoe_action;
       twin.fcs_removal  = fcs_removal;
+      twin.packet_mode  = packet_mode;
       twin.tick_cycles  = tick_cycles;
       twin.tick_count   = tick_count;
       twin.tick         = tick;
@@ -201,7 +204,7 @@
         return 0;
       end
       if (gap != other.gap || vlan_action != other.vlan_action || pppoe_action != other.pppoe_action ||
-          fcs_removal != other.fcs_removal) begin
+          fcs_removal != other.fcs_removal || packet_mode != other.packet_mode) begin
         return 0;
       end
       for (int m = 0; m < MODEL_METERS; m++) begin
@@ -233,7 +236,11 @@
       peak_credited      = credit_bucket(peak[meter], rate[meter][47:32], rate[meter][15:0], elapsed);
     endfunction
 
+    // In packet mode every frame costs a fixed 64, whatever its length
     function int packet_bytes(bit [3:0] port, bit [13:0] length, bit [255:0] header);
+      if (packet_mode) begin
+        return 64;
+      end
       return wire_bytes(length, header, gap[port], vlan_action[port], pppoe_action[port], fcs_removal);
     endfunction
 
@@ -311,6 +318,7 @@
 
     function void length_write(bit [63:0] data);
       fcs_removal = data[0];
+      packet_mode = data[1];
     endfunction
 
     function void control_write(bit [63:0] data);
@@ -331,7 +339,7 @@
         KIND_RATE:    return rate[address[8:0]];
         KIND_PORT:    return port_word(address[3:0]);
         KIND_CONTROL: return 64'(tick_cycles);
-        KIND_LENGTH:  return 64'(fcs_removal);
+        KIND_LENGTH:  return 64'({packet_mode, fcs_removal});
         default:      return 0;
       endcase
     endfunction
