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
 
@@ -1227,6 +1270,9 @@
     foreach (busy_list[i])
       if (at >= busy_list[i].maybe_from && at <= busy_list[i].maybe_to)
         return 2;
+    // the node reports busy from a ring reset until its first exchange with the core
+    if (at >= ring_fall_time - MARGIN_NS && at <= ring_rise_time + CROSSING_NS + MARGIN_NS)
+      return 2;
     return 0;
   endfunction
 
@@ -1335,18 +1381,26 @@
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
@@ -1372,13 +1426,15 @@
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
@@ -1476,13 +1532,36 @@
 
   function void note_flush(realtime arrival, realtime header_time);
     busy_t busy;
-    if (sweep_pending && cycle_at(header_time) + 2 < sweep_start_low + 128)
+    if (sweep_pending && (second_pending || !sweep_sure)) begin
+      bench_fail("bench: flush request while a second sweep may follow");
+      return;
+    end
+    if (sweep_pending && header_time + FLUSH_WINDOW_NS <= time_of(sweep_start_low + 128))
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
@@ -1504,6 +1583,8 @@
 
   function void note_reset_sweep(int first_cycle);
     sweep_pending = 1;
+    sweep_sure = 1;
+    second_pending = 0;
     sweep_start_low = first_cycle;
     sweep_start_high = first_cycle;
     busy_list[busy_list.size() - 1].sure_to = time_of(first_cycle + 128) - MARGIN_NS;
@@ -1586,6 +1667,38 @@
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
@@ -3004,7 +3117,82 @@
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
@@ -3037,6 +3225,116 @@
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
+    wait_core(100);
   endtask
 
   task automatic ring_reset_with(bit [31:0] setting);
