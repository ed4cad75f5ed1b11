diff -ru a/model/ssu_model_pkg.sv b/model/ssu_model_pkg.sv
--- a/model/ssu_model_pkg.sv
+++ b/model/ssu_model_pkg.sv
@@ -190,6 +190,7 @@
     bit [23:0] cone [CONE_ENTRIES];
     bit [1:0]  k_minus_one;
     bit        rate_lr;
+    bit        locked;                 // cone writes are dropped
     bit        synced;
     bit [7:0]  counter;
     int        recent_rows [$];
@@ -206,6 +207,7 @@
       foreach (cone[entry]) cone[entry] = '0;
       k_minus_one = 2'd1;
       rate_lr = 1'b0;
+      locked = 1'b0;
     endfunction
 
     // Crossings still in the intake pipeline at the assertion may or may not
@@ -248,10 +250,11 @@
       address = int'(packet[29:24]);
       old_rate = rate_lr;
       if (address < CONE_ENTRIES) begin
-        cone[address] = packet[23:0];
+        if (!locked) cone[address] = packet[23:0];
       end else if (address == CONTROL_ADDRESS) begin
         k_minus_one = packet[1:0];
         rate_lr = packet[2];
+        locked = packet[3];
       end
       return rate_lr != old_rate;
     endfunction
