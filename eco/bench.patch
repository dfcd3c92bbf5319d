--- a/tb/callander_bpu_tb.sv
+++ b/tb/callander_bpu_tb.sv
@@ -1,4 +1,4 @@
-`timescale 1ns/1ps
+`timescale 1ns/1fs
 
 module callander_bpu_tb;
   import bpu_ref_pkg::*;
@@ -6,6 +6,7 @@
   // ring crossing bound: eight ring cycles, with a margin for the sampling edges
   localparam realtime CROSSING_NS = 80.0;
   localparam realtime MARGIN_NS = 12.0;
+  localparam realtime FLUSH_WINDOW_NS = 40.0;
   localparam int UNTRAINED_UPDATES = 65600;
 
   string   test_name;
@@ -144,6 +145,12 @@
   bit          ring_held = 1;
   int          ring_checked_flits = 0;
   int          foreign_percent = 0;
+  int          ring_send_at = 0;
+  int          ring_fall_at = -1;
+  int          ring_low_cycles = 0;
+  realtime     ring_fall_time = 0.0;
+  realtime     ring_rise_time = -1000.0;
+  realtime     sent_header_time [int];
 
   // other nodes in series with the unit
   bpu_ring_node node_ahead;
@@ -165,8 +172,17 @@
   int            sweep_start_low = 0;
   int            sweep_start_high = 0;
   bit            sweep_pending = 0;
+  bit            sweep_sure = 1;
   busy_t         busy_list [$];
 
+  // a flush request near the end of a sweep may be served by it or start one more
+  int            second_start_low = 0;
+  int            second_start_high = 0;
+  bit            second_pending = 0;
+  bit            second_sure = 0;
+  int            flush_windows = 0;
+  realtime       status_after_reset_most = 0.0;
+
   bpu_core_model model;
   bpu_ring_model ring_model;
   bpu_program    code;
@@ -330,6 +346,7 @@
   realtime     core_reset_high_time = 0.0;
   realtime     core_reset_low_time = -1.0;
   bit          core_held = 1;
+  bit          clock_off = 0;
 
   // measurement
   longint      correct_blocks = 0;
@@ -854,7 +871,7 @@
     if (exact_mode && draining && (owed_valid || injections.size() > 0 || redirect_in_progress()))
       return none;
     // around a sweep, updates go only while it surely runs, so each is surely dropped
-    if (sweep_pending && span_state(cycle + 1, 128) != 1)
+    if (sweep_pending && sweep_state(cycle + 1, 128) != 1)
       return none;
     if (model.control_settle >= cycle - 1 && !model.control_certain(2))
       return none;
@@ -978,6 +995,10 @@
     cycle++;
     if (!ready_to_run)
       return;
+    if (!clock_off && ($realtime - time_of(cycle) > 0.0005 || time_of(cycle) - $realtime > 0.0005)) begin
+      clock_off = 1;
+      bench_fail($sformatf("bench: clock edge at %0.4f ns is not cycle %0d of %0.4f ns", $realtime, cycle, period_ns));
+    end
 
     if (request_core_low) begin
       request_core_low = 0;
@@ -1164,15 +1185,33 @@
 
 
   // 0 no, 1 yes, 2 either, for a span that starts between two cycles and lasts a given length
-  function int span_state(int at, int length);
-    if (at >= sweep_start_high && at < sweep_start_low + length)
-      return 1;
-    if (at < sweep_start_low || at >= sweep_start_high + length)
+  function int span_of(int at, int length, int low, int high, bit sure);
+    if (at >= high && at < low + length)
+      return sure ? 1 : 2;
+    if (at < low || at >= high + length)
       return 0;
     return 2;
   endfunction
 
+  function int span_state(int at, int length);
+    return span_of(at, length, sweep_start_low, sweep_start_high, sweep_sure);
+  endfunction
+
+  function int sweep_state(int at, int length);
+    int first;
+    int second;
+    if (!sweep_pending)
+      return 0;
+    first = span_state(at, length);
+    second = second_pending ? span_of(at, length, second_start_low, second_start_high, second_sure) : 0;
+    if (first == 1 || second == 1)
+      return 1;
+    return (first == 2 || second == 2) ? 2 : 0;
+  endfunction
+
   // the sweep lasts 128 cycles and hits stay forced off for two more
+  // the tables are cleared at the end of each span, and nothing is trained between the two, because no update
+  // is registered while a sweep may or may not run
   function void apply_sweep_schedule();
     if (!sweep_pending) begin
       model.sweep = 0;
@@ -1180,13 +1219,17 @@
       model.forced = 0;
       return;
     end
-    model.sweep = span_state(cycle, 128);
-    model.sweep_next = span_state(cycle + 1, 128);
-    model.forced = span_state(cycle, 130);
+    model.sweep = sweep_state(cycle, 128);
+    model.sweep_next = sweep_state(cycle + 1, 128);
+    model.forced = sweep_state(cycle, 130);
     if (cycle >= sweep_start_high + 130) begin
       model.tables.clear();
       model.tables_zero = 1;
-      sweep_pending = 0;
+      sweep_pending = second_pending;
+      sweep_sure = second_sure;
+      sweep_start_low = second_start_low;
+      sweep_start_high = second_start_high;
+      second_pending = 0;
     end
   endfunction
 
@@ -1220,13 +1263,29 @@
     return 2;
   endfunction
 
+  // the node's copy of the core's snapshot at a header time after a ring reset: 1 none yet, 2 either, 0 taken
+  function int ring_copy_status(realtime at);
+    // e1 comes half a ring cycle after the pin rises and the copy with the second exchange at e6 or e7, so the
+    // data low flit, a cycle behind its header, finds none up to e6 and one from e8 (half a cycle of margin here)
+    if (at >= ring_fall_time + MARGIN_NS && at <= ring_rise_time + 4.0 * ring_period_ns)
+      return 1;
+    if (at >= ring_fall_time - MARGIN_NS && at <= ring_rise_time + 6.0 * ring_period_ns)
+      return 2;
+    return 0;
+  endfunction
+
   function int flush_busy_status(realtime at);
     foreach (busy_list[i])
       if (at >= busy_list[i].sure_from && at <= busy_list[i].sure_to)
         return 1;
+    if (ring_copy_status(at) == 1)
+      return 1;
     foreach (busy_list[i])
       if (at >= busy_list[i].maybe_from && at <= busy_list[i].maybe_to)
         return 2;
+    // either after that until the crossing bound
+    if (at >= ring_fall_time - MARGIN_NS && at <= ring_rise_time + CROSSING_NS + MARGIN_NS)
+      return 2;
     return 0;
   endfunction
 
@@ -1293,7 +1352,9 @@
                 if (value[31:2] != 0 ||
                     !status_allows(flush_busy_status(ring_header_time), value[0]) ||
                     !status_allows(core_reset_status(ring_header_time), value[1]))
-                  bench_fail($sformatf("STATUS read %h", value));
+                  bench_fail($sformatf("STATUS read %h with its header at %0.1f ns, expected [0] %0d and [1] %0d (2 for either)",
+                                       value, ring_header_time, flush_busy_status(ring_header_time),
+                                       core_reset_status(ring_header_time)));
               end else if (value != 0)
                 bench_fail($sformatf("register %0d read %h, expected 0", ring_index(header), value));
             end
@@ -1305,10 +1366,16 @@
               if (ring_index(header) >= 4'd8) begin
                 if (value != 0)
                   bench_fail($sformatf("counter %0d read %h, expected 0", ring_index(header), value));
+              end else if (ring_copy_status(ring_header_time) == 1) begin
+                if (value != 0)
+                  bench_fail($sformatf("counter %0d read %0d before the second exchange after a ring reset, expected 0",
+                                       ring_index(header), value));
               end else begin
                 model.counter_window(int'(ring_index(header)), ring_header_time - CROSSING_NS - MARGIN_NS,
                                      ring_header_time + 2.0 * period_ns, low_count, high_count,
                                      reset_seen, found);
+                if (ring_copy_status(ring_header_time) == 2)
+                  reset_seen = 1;
                 if (!found)
                   bench_fail("bench: no counter history for a ring read");
                 else if ((reset_seen && 64'(value) > high_count) ||
@@ -1335,18 +1402,26 @@
     if (!ready_to_run)
       return;
 
+    if (ring_cycle_count == ring_fall_at)
+      request_ring_low = 1;
     if (request_ring_low) begin
       request_ring_low = 0;
       ring_rst_n = 1'b0;
       $display("ring_rst_n low at %0t, core cycle %0d", $realtime, cycle);
       ring_fall_cycle = ring_cycle_count;
+      ring_fall_time = $realtime;
       ring_held = 1;
     end
+    if (ring_low_cycles > 0 && ring_cycle_count == ring_fall_cycle + ring_low_cycles) begin
+      ring_low_cycles = 0;
+      request_ring_high = 1;
+    end
     if (request_ring_high) begin
       request_ring_high = 0;
       ring_rst_n = 1'b1;
       $display("ring_rst_n high at %0t, core cycle %0d", $realtime, cycle);
       ring_rise_cycle = ring_cycle_count;
+      ring_rise_time = $realtime;
     end
     if (ring_cycle_count == ring_fall_cycle + 2) begin
       ring_model.reset();
@@ -1372,13 +1447,15 @@
         ring_gap_left--;
       else if (ring_position == 0 && ring_queue.size() == 0 && random.chance(background_percent))
         ring_queue.push_back(background_request());
-      else if (ring_position == 0 && ring_queue.size() > 0) begin
+      else if (ring_position == 0 && ring_queue.size() > 0 && ring_cycle_count >= ring_send_at) begin
         ring_current = ring_queue.pop_front();
         ring_gap_left = ring_current.gap;
         valid = 1;
         data = ring_current.header;
         ring_position = 1;
         note_sent(ring_current);
+        if (ring_current.tag != 0)
+          sent_header_time[ring_current.tag] = $realtime + ring_period_ns / 2.0;
       end else if (ring_position == 0 && random.chance(foreign_percent)) begin
         ring_current = foreign_packet();
         ring_gap_left = random.below(3);
@@ -1476,13 +1553,39 @@
 
   function void note_flush(realtime arrival, realtime header_time);
     busy_t busy;
-    if (sweep_pending && cycle_at(header_time) + 2 < sweep_start_low + 128)
+    realtime window;
+    if (sweep_pending && (second_pending || !sweep_sure)) begin
+      bench_fail("bench: flush request while a second sweep may follow");
+      return;
+    end
+    // a flush sent before the node's second exchange after a ring reset waits for it, so its window is twice as long
+    window = header_time < ring_rise_time + CROSSING_NS ? 2.0 * FLUSH_WINDOW_NS : FLUSH_WINDOW_NS;
+    if (sweep_pending && header_time + window <= time_of(sweep_start_low + 128))
+      return;
+
+    // near the end of a sweep the request is served by it or by exactly one new sweep
+    if (sweep_pending) begin
+      second_pending = 1;
+      second_sure = header_time >= time_of(sweep_start_high + 128);
+      second_start_low = cycle_at(header_time + ring_period_ns);
+      if (second_start_low < sweep_start_low + 128)
+        second_start_low = sweep_start_low + 128;
+      second_start_high = cycle_at(arrival + CROSSING_NS + MARGIN_NS);
+      busy.sure_from = header_time + ring_period_ns;
+      busy.maybe_from = busy.sure_from - MARGIN_NS;
+      busy.sure_to = time_of((second_sure ? second_start_low : sweep_start_low) + 128) - MARGIN_NS;
+      busy.maybe_to = time_of(second_start_high + 130) + CROSSING_NS + MARGIN_NS;
+      busy_list.push_back(busy);
+      flush_windows++;
+      $display("flush request at %0.1f ns near the end of a sweep: %s, second sweep from cycle %0d to %0d", header_time,
+               second_sure ? "new sweep" : "merged or new sweep", second_start_low, second_start_high);
       return;
-    if (sweep_pending)
-      bench_fail("bench: flush request at the end of a sweep");
+    end
+
     // the flush request crosses in the loop that carries CONTROL, so the sweep starts after the response
     // leaves and within the crossing bound after the data high flit arrives
     sweep_pending = 1;
+    sweep_sure = 1;
     sweep_start_low = cycle_at(header_time + ring_period_ns);
     sweep_start_high = cycle_at(arrival + CROSSING_NS + MARGIN_NS);
     busy.sure_from = header_time + ring_period_ns;
@@ -1504,6 +1607,8 @@
 
   function void note_reset_sweep(int first_cycle);
     sweep_pending = 1;
+    sweep_sure = 1;
+    second_pending = 0;
     sweep_start_low = first_cycle;
     sweep_start_high = first_cycle;
     busy_list[busy_list.size() - 1].sure_to = time_of(first_cycle + 128) - MARGIN_NS;
@@ -1586,6 +1691,38 @@
     ring_transfer(1, index, value, response);
   endtask
 
+  task automatic ring_answer(packet_t p, output response_t response);
+    int waited;
+    waited = 0;
+    while (!ring_answers.exists(p.tag) && waited < 400) begin
+      @(negedge ring_clk);
+      waited++;
+    end
+    if (!ring_answers.exists(p.tag)) begin
+      bench_fail($sformatf("no ring response to op %0d index %0d", ring_operation(p.header), ring_index(p.header)));
+      response = '{header: '0, data: '0, status: 0};
+    end else begin
+      response = ring_answers[p.tag];
+      ring_answers.delete(p.tag);
+    end
+  endtask
+
+  task automatic ring_idle();
+    while (ring_queue.size() > 0 || ring_position != 0 || ring_sent.size() > 0)
+      wait_ring(1);
+    wait_ring(3);
+  endtask
+
+  // a STATUS read that the bench placed where a sweep is surely pending or running
+  function void status_in_sweep(packet_t read, response_t response, string where);
+    realtime header_time;
+    header_time = sent_header_time[read.tag];
+    if (flush_busy_status(header_time) != 1)
+      bench_fail($sformatf("bench: STATUS read at %0.1f ns %s is not surely in a sweep", header_time, where));
+    else
+      case_check(response.data[0], $sformatf("STATUS[0] read 0 at %0.1f ns %s", header_time, where));
+  endfunction
+
   task automatic wait_core(int count);
     repeat (count) @(negedge clk);
   endtask
@@ -2798,6 +2935,167 @@
     case_end();
   endtask
 
+  // the updates of the four oldest of eight blocks queued behind ignored redirects, which hold the read port from
+  // before a flush request until its sweep has surely ended
+  task automatic case_sweep_queue();
+    accepted_t block;
+    accepted_t blocks [8];
+    pred_t     shown;
+    bit [47:0] start;
+    bit [4:0]  stray;
+    bit [31:0] untrained;
+    bit [31:0] value;
+    packet_t   flush;
+    int        held;
+    int        sweep_low;
+    int        sweep_high;
+    int        waited;
+    case_begin("updates queued when a flush sweep begins");
+    restart_core();
+    start = directed_shown.start;
+
+    // blocks m and m+1 retire first, so that each later update has the records of the two before it
+    take(block);
+    take(block);
+    retire_all();
+    repeat (100)
+      tick();
+    ring_read(2, 4, untrained);
+
+    // each block ends in a branch at its last byte that is not taken, so the path and the path tags stay as
+    // predicted whatever is trained
+    for (int i = 0; i < 8; i++) begin
+      take(blocks[i]);
+      case_check(directed_shown.kind == KIND_NONE && directed_shown.length == 5'd31,
+                 $sformatf("bench: block %0d of eight is predicted with kind %0d, expected a sequential block", i,
+                           directed_shown.kind));
+      directed_flight[i].kind = KIND_COND;
+      directed_flight[i].target = blocks[i].start + 48'h200;
+    end
+
+    // ignored redirects from cycle c until the sweep has surely ended, the four oldest updates in cycles c+1 to
+    // c+4 and the flush request at c+10
+    stray = model.alloc + 5'd8;
+    flush = ring_request(3, 0, 32'(random.next()));
+    flush.gap = 0;
+    held = 0;
+    sweep_low = -1;
+    sweep_high = -1;
+    while ((held <= 10 || !ring_answers.exists(flush.tag) || sweep_pending) && held < 600) begin
+      drive_redirect(stray, start, KIND_JUMP, 1, 0, -1);
+      if (held >= 1 && held <= 4)
+        drive_oldest_update();
+      if (held == 10)
+        ring_queue.push_back(flush);
+      if (sweep_pending && sweep_low < 0) begin
+        sweep_low = sweep_start_low;
+        sweep_high = sweep_start_high;
+      end
+      tick();
+      held++;
+    end
+    $display("directed %s: read port held for %0d cycles from cycle %0d, sweep beginning in cycles %0d to %0d",
+             case_name, held, cycle - held, sweep_low, sweep_high);
+    case_check(ring_answers.exists(flush.tag) && !ring_answers[flush.tag].status,
+               "flush request not answered, or answered with status 1");
+    ring_answers.delete(flush.tag);
+    case_check(model.waiting_count() == 4 && model.stale_updates == 4 && sweep_low > cycle - held + 6,
+               "bench: the four oldest updates were not waiting when the sweep began");
+
+    // the four read their checkpoints, then the other four updates follow
+    retire_all();
+    check_counters("after the updates queued when the sweep began");
+    ring_read(2, 4, value);
+    case_check(value == untrained + 32'd4,
+               $sformatf("counter 4 rose by %0d over the eight updates, expected 4 for the updates queued when the sweep began",
+                         value - untrained));
+
+    // a start at m again, with the history cleared, reads the rows that the eight updates trained
+    quiet();
+    drive_redirect(last_retired_id + 5'd1, start, KIND_JUMP, 1, 1, -1);
+    tick();
+    await_offer(8, waited);
+    take(block);
+    take(block);
+    for (int i = 0; i < 8; i++) begin
+      take(block);
+      shown = directed_shown;
+      case_check(shown.start == blocks[i].start,
+                 $sformatf("bench: block %0d of eight starts at %h after the start, expected %h", i, shown.start,
+                           blocks[i].start));
+      if (i < 4)
+        case_check(shown.kind == KIND_NONE && shown.source == 2'd0,
+                   $sformatf("block %0d of eight, whose update was queued when the sweep began, is predicted with kind %0d from source %0d, expected a target buffer miss",
+                             i, shown.kind, shown.source));
+      else
+        case_check(shown.kind == KIND_COND && shown.length == 5'd31 && shown.source == 2'd1,
+                   $sformatf("block %0d of eight, updated after the sweep, is predicted with kind %0d length %0d from source %0d, expected its branch at length 31 from the target buffer",
+                             i, shown.kind, shown.length, shown.source));
+    end
+    retire_all();
+    case_end();
+  endtask
+
+  // block m+2 ends in a jump on ten visits, then the jump is gone and on twenty more the core redirects m+2 to its
+  // fall-through and sends its update of kind NONE with mispredict set in the same cycle
+  task automatic case_btb_removal();
+    accepted_t block;
+    accepted_t third;
+    pred_t     shown;
+    bit [47:0] start;
+    bit [47:0] target;
+    bit [47:0] fall_through;
+    int        waited;
+    case_begin("target buffer entry of a jump that has gone");
+    restart_core();
+    start = directed_shown.start;
+    target = fresh_start(0);
+    fall_through = start + 48'd96;
+    for (int visit = 0; visit < 30; visit++) begin
+      if (visit > 0) begin
+        quiet();
+        drive_redirect(last_retired_id + 5'd1, start, KIND_JUMP, 1, 1, -1);
+        tick();
+        await_offer(8, waited);
+      end
+      take(block);
+      take(block);
+      take(third);
+      shown = directed_shown;
+      case_check(shown.start == start + 48'd64,
+                 $sformatf("bench: block m+2 starts at %h on visit %0d, expected %h", shown.start, visit,
+                           start + 48'd64));
+      if (visit >= 1 && visit <= 10)
+        case_check(shown.kind == KIND_JUMP && shown.length == 5'd5 && shown.taken,
+                   $sformatf("block m+2 is predicted with kind %0d length %0d on visit %0d, expected the jump at length 5",
+                             shown.kind, shown.length, visit));
+      if (visit >= 11)
+        case_check(shown.kind == KIND_NONE && shown.length == 5'd31,
+                   $sformatf("block m+2 is predicted with kind %0d length %0d on visit %0d, after the update that found the jump gone, expected kind NONE at length 31",
+                             shown.kind, shown.length, visit));
+
+      // m and m+1 retire, then m+2 with its redirect when it has one
+      // The redirect waits until the training writes of m and m+1 have landed, since its side lookup read could meet one.
+      drive_oldest_update();
+      tick();
+      drive_oldest_update();
+      tick();
+      quiet();
+      if (visit >= 10) begin
+        drive_redirect(third.id, fall_through, KIND_NONE, 0, 0, 31);
+        resolve_flight(third.id, fall_through, KIND_NONE, 0, 31, 0);
+      end else if (shown.kind != KIND_JUMP || shown.length != 5'd5) begin
+        drive_redirect(third.id, target, KIND_JUMP, 1, 0, 5);
+        resolve_flight(third.id, target, KIND_JUMP, 1, 5, 0);
+      end else
+        directed_flight[0].target = target;
+      drive_oldest_update();
+      tick();
+    end
+    retire_all();
+    case_end();
+  endtask
+
   task automatic directed_tests();
     if (test_name != "calls" && test_name != "exceptions" && test_name != "redirects" && test_name != "limit" &&
         test_name != "training")
@@ -2823,8 +3121,14 @@
         case_interrupt_queued(1);
       end
       "redirects": case_two_redirects();
-      "training": case_untrained_count();
-      default: case_full_occupancy();
+      "training": begin
+        case_untrained_count();
+        case_btb_removal();
+      end
+      default: begin
+        case_full_occupancy();
+        case_sweep_queue();
+      end
     endcase
     // the random part begins from a core reset of its own
     request_core_low = 1;
@@ -3004,7 +3308,82 @@
       end
       wait_core(3000);
     end
+    case_flush_window();
+    foreign_percent = 0;
+  endtask
+
+  // a second flush request stepped over the last 40 ns of the first one's sweep, at each phase of the loop
+  task automatic case_flush_window();
+    int first_step;
+    int last_step;
+    int keep_background;
+    int keep_foreign;
+    keep_background = background_percent;
+    keep_foreign = foreign_percent;
+    background_percent = 0;
     foreign_percent = 0;
+    // from before the window to after the latest end, since the first sweep begins 15 to 35 ns after its header
+    first_step = int'($floor((128.0 * period_ns - FLUSH_WINDOW_NS) / ring_period_ns));
+    last_step = int'($ceil((128.0 * period_ns + 60.0) / ring_period_ns));
+    case_begin($sformatf("second flush request %0d to %0d ring cycles behind the first", first_step, last_step));
+    for (int phase = 0; phase < 3; phase++)
+      for (int step = first_step; step <= last_step; step++)
+        flush_pair(phase, step);
+    case_end();
+    quiet_update_counters("after the flush window");
+    background_percent = keep_background;
+    foreign_percent = keep_foreign;
+  endtask
+
+  task automatic flush_pair(int phase, int distance);
+    packet_t   first;
+    packet_t   second;
+    packet_t   read;
+    response_t response;
+    bit [31:0] status;
+    int        windows;
+    int        polls;
+    realtime   first_time;
+    ring_idle();
+    retire_enable = 0;
+    wait_core(40);
+    first = ring_request(3, 0, 32'(random.next()));
+    second = ring_request(3, 5, 32'(random.next()));
+    read = ring_request(0, 1, 32'(random.next()));
+    first.gap = 0;
+    second.gap = 0;
+    read.gap = 0;
+    ring_send_at = ring_cycle_count + 3;
+    ring_send_at += (phase - ring_send_at % 3 + 3) % 3;
+    windows = flush_windows;
+    ring_queue.push_back(first);
+    while (ring_cycle_count <= ring_send_at)
+      wait_ring(1);
+    ring_send_at += distance;
+    ring_queue.push_back(second);
+    ring_queue.push_back(read);
+    ring_answer(first, response);
+    ring_answer(second, response);
+    case_check(!response.status, "flush request answered with status 1");
+    ring_answer(read, response);
+    ring_send_at = 0;
+    retire_enable = 1;
+    first_time = sent_header_time[first.tag];
+
+    // STATUS until the sweep that serves the second request is over
+    status = response.data;
+    polls = 0;
+    while (status[0] && polls < 80) begin
+      ring_read(0, 1, status);
+      polls++;
+    end
+    case_check(!status[0], $sformatf("STATUS[0] still 1 %0.1f ns after the first flush request",
+                                     sent_header_time[ring_next_tag - 1] - first_time));
+    $display("flush window phase %0d, second request %0d ring cycles behind: %s, STATUS[0] read 0 %0.1f ns after the first",
+             phase, distance, flush_windows == windows ? "served by the first sweep" : "near the end of the first sweep",
+             sent_header_time[ring_next_tag - 1] - first_time);
+    while (sweep_pending)
+      wait_core(1);
   endtask
 
   task automatic test_core_reset();
@@ -3037,6 +3416,121 @@
     // each ring reset with a control value the core must keep until the ring is back
     for (int i = 0; i < 6; i++)
       ring_reset_with(i % 2 == 0 ? 32'h0000_001F : 32'h0000_01F7);
+
+    // the flush status across a ring reset, over the phases of the request and acknowledge loop
+    for (int low_cycles = 2; low_cycles <= 3; low_cycles++)
+      for (int offset = 0; offset < 6; offset++) begin
+        case_flushes_after_ring_reset(low_cycles, 0, offset);
+        case_flushes_after_ring_reset(low_cycles, 1, offset);
+      end
+    for (int delay = 0; delay < 6; delay++) begin
+      case_ring_reset_in_sweep(delay);
+      status_after_ring_reset(delay);
+    end
+    $display("with no sweep, STATUS[0] read 1 at most %0.1f ns after the ring reset pin rose", status_after_reset_most);
+    background_percent = 4;
+  endtask
+
+  // a flip after a ring reset waits for the fresh bundles, so the second request can flip the toggle back
+  // before the first flip is acknowledged
+  task automatic case_flushes_after_ring_reset(int low_cycles, bit read_between, int offset);
+    packet_t   packets [$];
+    response_t response;
+    case_begin($sformatf("two flush requests %0d ring cycles after a ring reset of %0d cycles%s", offset, low_cycles,
+                         read_between ? string'(", STATUS read between them") : string'("")));
+    background_percent = 0;
+    ring_idle();
+    retire_enable = 0;
+    wait_core(40);
+    ring_low_cycles = low_cycles;
+    request_ring_low = 1;
+    wait (ring_held);
+    ring_send_at = ring_fall_cycle + low_cycles + 2 + offset;
+    packets.push_back(ring_request(3, 0, 32'(random.next())));
+    if (read_between)
+      packets.push_back(ring_request(0, 1, 32'(random.next())));
+    packets.push_back(ring_request(3, 0, 32'(random.next())));
+    packets.push_back(ring_request(0, 1, 32'(random.next())));
+    packets.push_back(ring_request(0, 1, 32'(random.next())));
+    foreach (packets[i]) begin
+      packets[i].gap = 0;
+      ring_queue.push_back(packets[i]);
+    end
+    foreach (packets[i]) begin
+      ring_answer(packets[i], response);
+      if (ring_operation(packets[i].header) == RING_FLUSH)
+        case_check(!response.status, "flush request after the ring reset answered with status 1");
+      else
+        status_in_sweep(packets[i], response, "behind a flush request after a ring reset");
+    end
+    ring_send_at = 0;
+    while (sweep_pending)
+      wait_core(1);
+    retire_enable = 1;
+    wait_core(300);
+    case_end();
+  endtask
+
+  // a short ring reset during a sweep, with STATUS the first packet that the ring takes after it
+  task automatic case_ring_reset_in_sweep(int delay);
+    packet_t   flush;
+    packet_t   read;
+    response_t response;
+    case_begin($sformatf("ring reset %0d ring cycles after a flush request's data high flit", delay + 2));
+    background_percent = 0;
+    ring_idle();
+    retire_enable = 0;
+    wait_core(40);
+    flush = ring_request(3, 0, 32'(random.next()));
+    flush.gap = 0;
+    ring_send_at = ring_cycle_count + 2;
+    ring_fall_at = ring_send_at + 4 + delay;
+    ring_low_cycles = 2;
+    ring_queue.push_back(flush);
+    ring_answer(flush, response);
+    case_check(!response.status, "flush request answered with status 1");
+    wait (ring_held);
+    ring_send_at = 0;
+    read = ring_request(0, 1, 32'(random.next()));
+    read.gap = 0;
+    ring_queue.push_back(read);
+    ring_answer(read, response);
+    status_in_sweep(read, response, "in the first flit after a ring reset");
+    while (sweep_pending)
+      wait_core(1);
+    retire_enable = 1;
+    wait_core(300);
+    case_end();
+  endtask
+
+  // STATUS read back to back from the first flit after a short ring reset, with no sweep
+  task automatic status_after_ring_reset(int delay);
+    packet_t   reads [$];
+    response_t response;
+    realtime   busy_until;
+    background_percent = 0;
+    ring_idle();
+    wait_ring(delay);
+    ring_fall_at = ring_cycle_count + 2;
+    ring_low_cycles = 2;
+    wait (ring_held);
+    // The last reads start at e4 instead of e3, so the first data low flit comes at e5, after the first exchange
+    // in either phase of the loop and before the second.
+    if (delay == 5)
+      ring_send_at = ring_fall_cycle + 5;
+    for (int i = 0; i < 6; i++) begin
+      reads.push_back(ring_request(0, 1, 32'(random.next())));
+      reads[i].gap = 0;
+      ring_queue.push_back(reads[i]);
+    end
+    foreach (reads[i]) begin
+      ring_answer(reads[i], response);
+      busy_until = sent_header_time[reads[i].tag] + ring_period_ns - ring_rise_time;
+      if (response.data[0] && busy_until > status_after_reset_most)
+        status_after_reset_most = busy_until;
+    end
+    ring_send_at = 0;
+    wait_core(100);
   endtask
 
   task automatic ring_reset_with(bit [31:0] setting);
@@ -3173,6 +3667,7 @@
 
     code = new(seed_value ^ 64'hC0FFEE, style, nest_indirect_percent, nest_side_call_percent);
     model = new(exact_mode);
+    model.corrected_training = 1;
     ring_model = new();
     ready_to_run = 1;
     $display("test %s seed %0d period %0.3f ns, %s model, %0d branches", test_name, seed, period_ns,
