diff -ru a/rtl/bpu_ring.sv b/rtl/bpu_ring.sv
--- a/rtl/bpu_ring.sv
+++ b/rtl/bpu_ring.sv
@@ -118,12 +118,13 @@
 
   // counter snapshot, cleared while either side is in reset
   // The busy flag is set instead, because the core sweeps the tables as it leaves reset, and a ring reset
-  // can cut the exchange that would report a sweep still running. It reads 1 until the first exchange.
+  // can cut the exchange that would report a sweep still running. The first exchange after a ring reset may
+  // have no capture behind it, and after power-up no snapshot, so the copy is taken from the second one.
   always_ff @(posedge ring_clk) begin
     if (ring_rst || core_in_reset) begin
       counter_copy <= '0;
       busy_copy <= 1'b1;
-    end else if (ready) begin
+    end else if (ready && launched) begin
       counter_copy <= snapshot;
       busy_copy <= snapshot_busy;
     end
diff -ru a/rtl/bpu_ring_core.sv b/rtl/bpu_ring_core.sv
--- a/rtl/bpu_ring_core.sv
+++ b/rtl/bpu_ring_core.sv
@@ -17,6 +17,7 @@
 );
 
   logic request_synced;
+  logic exchange;
   logic capture;
   logic primed;
   logic flush_seen;
@@ -28,8 +29,17 @@
     .q   (request_synced)
   );
 
+  // request and acknowledge loop
+  // The acknowledge follows the request through a core reset too, so the node never sees an acknowledge that no
+  // exchange made, and the snapshot changes only in an exchange, while the node waits.
+  assign exchange = request_synced != acknowledge;
+
+  always_ff @(posedge clk) begin
+    acknowledge <= request_synced;
+  end
+
   // control bundle capture
-  assign capture = ~rst & (request_synced != acknowledge);
+  assign capture = ~rst & exchange;
 
   // after either reset the two sides may hold different toggles with no flush asked for,
   // so a fresh bundle, or the first one after the core reset, only sets the toggle
@@ -37,7 +47,6 @@
 
   always_ff @(posedge clk) begin
     if (rst) begin
-      acknowledge <= 1'b0;
       control <= 9'h1ff;
       flush_seen <= 1'b0;
       primed <= 1'b0;
@@ -45,7 +54,6 @@
     end else begin
       flush_start <= start_now;
       if (capture) begin
-        acknowledge <= request_synced;
         if (sent_live)
           control <= sent_control;
         flush_seen <= sent_flush;
@@ -78,25 +86,29 @@
     assign count[i] = value;
   end
 
-  // snapshot for the ring, held until the next capture
+  // snapshot for the ring, held until the next exchange
   logic snapshot_clock;
 
   bpu_clock_gate snapshot_gate (
     .clk         (clk),
-    .enable      (capture | rst),
+    .enable      (exchange),
     .test_enable (scan_en),
     .gated_clk   (snapshot_clock)
   );
 
   // a flush that starts at this capture already reads as busy, and so does the sweep that follows a reset
+  // The reset term covers an exchange at the reset's first edge, which still sees the counts and busy flag
+  // from before it.
   always_ff @(posedge snapshot_clock) begin
-    if (rst) begin
-      snapshot <= '0;
-      snapshot_busy <= 1'b1;
-    end else begin
-      snapshot <= count;
-      snapshot_busy <= flush_busy | start_now;
-    end
+    snapshot <= count;
+    snapshot_busy <= flush_busy | start_now | rst;
   end
 
+  // the node copies the snapshot at its ready edges, which fall between exchanges, so it must hold still there
+  // Values still unknown after power-up are left out, so the first load does not count as a change.
+  snapshot_held: assert property (@(posedge clk)
+      !$isunknown({$past(snapshot), $past(snapshot_busy), snapshot, snapshot_busy}) && $changed({snapshot, snapshot_busy})
+      |-> $past(request_synced != acknowledge))
+    else $error("counter snapshot changed with no exchange of the request and acknowledge loop");
+
 endmodule
diff -ru a/rtl/bpu_update.sv b/rtl/bpu_update.sv
--- a/rtl/bpu_update.sv
+++ b/rtl/bpu_update.sv
@@ -240,6 +240,30 @@
     assign queue[i] = slot_q;
   end
 
+  // updates that wait in the queue when a sweep begins are not trained
+  // They are the oldest entries, so a count of them is enough. An update registered in that cycle joins them.
+  logic       sweep_begins;
+  logic [2:0] count_next;
+  logic [2:0] stale_q;
+  logic       retire_stale_q;
+
+  assign sweep_begins = ~busy_q & flush_start;
+  assign count_next = count_q + {2'b0, enqueue} - {2'b0, issue};
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      stale_q <= '0;
+      retire_stale_q <= 1'b0;
+    end else begin
+      retire_stale_q <= issue & (stale_q != 3'd0);
+      if (sweep_begins) begin
+        stale_q <= count_next;
+      end else if (issue && stale_q != 3'd0) begin
+        stale_q <= stale_q - 3'd1;
+      end
+    end
+  end
+
   assign drop_valid = flush_drop | full_drop;
   assign drop_id = id_q;
 
@@ -331,19 +355,26 @@
   // training of block j
   logic train;
 
-  assign train = retire_valid_q & update_enable & ~busy_q & (retire_q.drops_before == 2'd0)
+  assign train = retire_valid_q & update_enable & ~retire_stale_q & ~busy_q & (retire_q.drops_before == 2'd0)
                & previous_valid_q & older_valid_q & ~previous_path_q.exception & ~retire_q.exception;
 
   // target buffer
   logic       btb_train;
+  logic       btb_remove;
+  logic       btb_write;
   logic [2:0] btb_way;
   logic [2:0] victim_q;
   btb_entry_t trained_entry;
 
   assign btb_train = train & btb_enable & (retire_q.exit.kind != KIND_NONE)
                    & (~metadata.lookup.btb_hit | retire_q.mispredict);
+
+  // a hit on a block that now ends at the window edge clears the way, or the stale exit is taken on every visit
+  assign btb_remove = train & btb_enable & (retire_q.exit.kind == KIND_NONE) & metadata.lookup.btb_hit
+                    & retire_q.mispredict;
+  assign btb_write = btb_train | btb_remove;
   assign btb_way = metadata.lookup.btb_hit ? metadata.lookup.btb_way : victim_q;
-  assign trained_entry = '{valid: 1'b1, tag: previous_path_q.path_tag, length: retire_q.exit.length,
+  assign trained_entry = '{valid: retire_q.exit.kind != KIND_NONE, tag: previous_path_q.path_tag, length: retire_q.exit.length,
                            kind: retire_q.exit.kind, target: retire_q.exit.target};
 
   always_ff @(posedge clk) begin
@@ -390,7 +421,7 @@
 
   // writes, or the sweep
   for (genvar w = 0; w < 8; w++) begin : g_btb_way
-    assign btb_write_way[w] = busy_q | (btb_train & (btb_way == 3'(w)));
+    assign btb_write_way[w] = busy_q | (btb_write & (btb_way == 3'(w)));
   end
 
   assign btb_write_row = busy_q ? sweep_row_q : older_q.btb_row;
