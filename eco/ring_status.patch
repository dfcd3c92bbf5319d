--- a/rtl/bpu_ring.sv
+++ b/rtl/bpu_ring.sv
@@ -72,7 +72,9 @@
   logic            flush_busy_status;
   logic [31:0]     status_register;
 
-  assign flush_busy_status = flush_pending | (flush_toggle != acked_flush) | busy_copy | core_in_reset;
+  // a second flip can return the toggle to the acknowledged value while the first is still in flight
+  assign flush_busy_status = flush_pending | (flush_toggle != acked_flush) | (sent_flush != acked_flush) | busy_copy |
+                             core_in_reset;
   assign status_register = {30'd0, core_in_reset, flush_busy_status};
 
   // request and acknowledge loop
@@ -114,12 +116,13 @@
     end
   end
 
-  // counter snapshot, cleared while the core is in reset
-  // The busy flag is set instead, because the core sweeps the tables as it leaves reset.
+  // counter snapshot, cleared while either side is in reset
+  // The busy flag is set instead, because the core sweeps the tables as it leaves reset, and a ring reset
+  // can cut the exchange that would report a sweep still running. It reads 1 until the first exchange.
   always_ff @(posedge ring_clk) begin
     if (ring_rst || core_in_reset) begin
       counter_copy <= '0;
-      busy_copy <= core_in_reset;
+      busy_copy <= 1'b1;
     end else if (ready) begin
       counter_copy <= snapshot;
       busy_copy <= snapshot_busy;
