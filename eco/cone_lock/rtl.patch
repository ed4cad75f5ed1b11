diff -ru a/rtl/ssu_pkt_rx.sv b/rtl/ssu_pkt_rx.sv
--- a/rtl/ssu_pkt_rx.sv
+++ b/rtl/ssu_pkt_rx.sv
@@ -32,6 +32,7 @@
   logic        control_write;
   logic [1:0]  k_minus1_q;
   logic        rate_q;
+  logic        lock_q;
   logic        hold_start;
   logic        hold_next;
   logic        hold_q;
@@ -67,7 +68,9 @@
   assign req_energy = packet_q[23:19];
   assign req_orbit_last = packet_q[24];
 
-  assign cone_write = is_write & ~packet_q[29];
+  // While the lock is set, cone writes are taken and dropped here, after the
+  // shared decode, so that control writes still reach the control register.
+  assign cone_write = is_write & ~packet_q[29] & ~lock_q;
   assign cone_index = packet_q[28:24];
   assign cone_data = packet_q[23:0];
 
@@ -76,9 +79,11 @@
     if (!rst_n) begin
       k_minus1_q <= 2'd1;
       rate_q <= 1'b0;
+      lock_q <= 1'b0;
     end else if (control_write) begin
       k_minus1_q <= packet_q[1:0];
       rate_q <= packet_q[2];
+      lock_q <= packet_q[3];
     end
   end
 
