`timescale 1ns/1ps

module callander_bpu_tb;
  import bpu_ref_pkg::*;

  // ring crossing bound: eight ring cycles, with a margin for the sampling edges
  localparam realtime CROSSING_NS = 80.0;
  localparam realtime MARGIN_NS = 12.0;
  localparam int UNTRAINED_UPDATES = 65600;

  string   test_name;
  int      seed;
  real     period_ns;
  real     ring_period_ns;
  bit      exact_mode;
  int      style;
  int      run_cycles;
  int      warm_blocks;
  int      nest_indirect_percent;
  int      nest_side_call_percent;
  bit      ready_to_run;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic [8:0]  scan_in = '0;
  logic [8:0]  scan_out;
  logic        pred_valid;
  logic        pred_ready = 1'b0;
  logic [47:0] pred_start;
  logic [4:0]  pred_length;
  logic        pred_taken;
  logic [2:0]  pred_kind;
  logic [4:0]  pred_id;
  logic [1:0]  pred_confidence;
  logic [1:0]  pred_source;
  logic        redirect_valid = 1'b0;
  logic [47:0] redirect_start = '0;
  logic [4:0]  redirect_id = '0;
  logic        redirect_taken = 1'b0;
  logic [2:0]  redirect_kind = '0;
  logic        redirect_exception = 1'b0;
  logic        update_valid = 1'b0;
  logic [47:0] update_start = '0;
  logic [47:0] update_target = '0;
  logic [4:0]  update_length = '0;
  logic [2:0]  update_kind = '0;
  logic        update_taken = 1'b0;
  logic [4:0]  update_id = '0;
  logic        update_mispredict = 1'b0;
  logic        update_exception = 1'b0;
  logic [2:0]  update_not_taken = '0;
  logic [8:0]  update_reserved = '0;
  logic        ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = '0;
  logic        ring_out_valid;
  logic [15:0] ring_out_data;

  callander_bpu dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_rst_n),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out),
    .pred_valid         (pred_valid),
    .pred_ready         (pred_ready),
    .pred_start         (pred_start),
    .pred_length        (pred_length),
    .pred_taken         (pred_taken),
    .pred_kind          (pred_kind),
    .pred_id            (pred_id),
    .pred_confidence    (pred_confidence),
    .pred_source        (pred_source),
    .redirect_valid     (redirect_valid),
    .redirect_start     (redirect_start),
    .redirect_id        (redirect_id),
    .redirect_taken     (redirect_taken),
    .redirect_kind      (redirect_kind),
    .redirect_exception (redirect_exception),
    .update_valid       (update_valid),
    .update_start       (update_start),
    .update_target      (update_target),
    .update_length      (update_length),
    .update_kind        (update_kind),
    .update_taken       (update_taken),
    .update_id          (update_id),
    .update_mispredict  (update_mispredict),
    .update_exception   (update_exception),
    .update_not_taken   (update_not_taken),
    .update_reserved    (update_reserved),
    .ring_in_valid      (ring_in_valid),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (ring_out_valid),
    .ring_out_data      (ring_out_data)
  );

  int            cycle = 0;

  typedef struct {
    bit [15:0] header;
    bit [15:0] low;
    bit [15:0] high;
    int        gap;
    int        tag;
  } packet_t;

  typedef struct {
    bit [15:0] header;
    bit [31:0] data;
    bit        status;
  } response_t;

  typedef struct {
    int        tag;
    bit [15:0] header;
    bit [31:0] data;
    int        nodes;
  } sent_t;

  // register ring master state
  packet_t     ring_queue [$];
  response_t   ring_answers [int];
  sent_t       ring_sent [$];
  int          ring_next_tag = 1;
  int          background_percent = 0;
  int          ring_cycle_count = 0;
  int          ring_position = 0;
  packet_t     ring_current;
  int          ring_gap_left = 0;
  ring_flit_t  ring_expected;
  bit          ring_expected_judged = 0;
  realtime     ring_header_time;
  bit [15:0]   ring_observed_header;
  bit [15:0]   ring_observed_low;
  bit [15:0]   ring_sent_low;
  bit          request_ring_low = 0;
  bit          request_ring_high = 0;
  int          ring_fall_cycle = -100;
  int          ring_rise_cycle = -100;
  bit          ring_held = 1;
  int          ring_checked_flits = 0;
  int          foreign_percent = 0;

  // other nodes in series with the unit
  bpu_ring_node node_ahead;
  bpu_ring_node node_after;
  bit          use_ahead = 0;
  bit          use_after = 0;
  int          receive_position = 0;
  bit [15:0]   receive_header;
  bit [15:0]   receive_low;

  // flush sweep schedule as the core may see it
  typedef struct {
    realtime     sure_from;
    realtime     sure_to;
    realtime     maybe_from;
    realtime     maybe_to;
  } busy_t;

  int            sweep_start_low = 0;
  int            sweep_start_high = 0;
  bit            sweep_pending = 0;
  busy_t         busy_list [$];

  bpu_core_model model;
  bpu_ring_model ring_model;
  bpu_program    code;
  bpu_random     random;
  int            bench_errors = 0;

  function void bench_fail(string text);
    bench_errors++;
    if (model == null)
      $display("ERROR %0t cycle %0d: %s", $realtime, cycle, text);
    else begin
      model.fail(text);
      model.errors--;
    end
  endfunction

  function int total_errors();
    return bench_errors + (model == null ? 0 : model.errors);
  endfunction

  // clocks

  initial begin
    string text;
    period_ns = 1.25;
    if ($value$plusargs("period_ns=%s", text))
      period_ns = text.atoreal();
    ring_period_ns = 10.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #3.3;
    forever #(5.0) ring_clk = ~ring_clk;
  end

  // fetch, execution and retire state

  typedef struct {
    bit [4:0]  id;
    longint    seq;
    bit [47:0] start;
    bit [4:0]  length;
    bit [2:0]  kind;
    bit        taken;
    bit [1:0]  source;
    int        accepted_cycle;
    int        retire_cycle;
    bit        successor_known;
    bit        mispredicted;
    bit        redirect_done;
    bit        exception_taken;
  } flight_t;

  typedef struct {
    int        cycle;
    redirect_t redirect;
    int        offset;
    bit        expect_ignored;
  } injection_t;

  logic        sampled_valid = 1'b0;
  flight_t     flight [$];
  true_block_t path [$];
  longint      path_base = 0;
  bit          path_ok = 0;
  longint      next_seq = 0;
  longint      retired_seq = 0;
  bit          owed_valid = 0;
  bit          owed_sent = 0;
  redirect_t   owed;
  int          owed_offset = -1;
  int          owed_cycle = 0;
  int          owed_sent_cycle = -1;
  int          meant_ignored_cycle = -1;
  bit          same_cycle_update = 0;
  bit          late_update = 0;
  int          unknown_cycles = 0;
  int          late_update_percent = 0;
  int          same_cycle_percent = 0;
  bit          retired_with_redirect = 0;
  longint      retired_with_redirect_seq = 0;
  bit [47:0]   retired_with_redirect_next = '0;
  injection_t  injections [$];
  bit [4:0]    squashed_ids [$];

  // knobs the test sequence sets
  bit          fetch_enable = 0;
  bit          retire_enable = 0;
  int          stall_percent = 0;
  int          stall_longest = 1;
  int          stall_left = 0;
  int          retire_low = 2;
  int          retire_high = 8;
  int          redirect_low = 1;
  int          redirect_high = 4;
  int          inject_percent = 0;
  int          exception_percent = 0;
  int          interrupt_per_thousand = 0;
  int          burst_percent = 0;
  int          episode_low = 6;
  int          episode_high = 26;
  bit          request_start = 0;
  bit          request_start_early = 0;
  bit [4:0]    start_id;
  bit          request_core_low = 0;
  bit          request_core_high = 0;
  bit          draining = 0;
  bit          winding_down = 0;
  int          wind_down_start = 0;
  bit [4:0]    after_retired_id = '0;
  bit          pause_fetch = 0;

  // directed cases
  typedef struct {
    bit [4:0]  id;
    bit [47:0] start;
    bit [4:0]  length;
    bit [2:0]  kind;
    bit        taken;
    bit [47:0] target;
    bit        mispredict;
    bit        exception;
  } retire_t;

  bit          directed = 0;
  bit          directed_ready = 0;
  redirect_t   directed_redirect = '0;
  int          directed_offset = -1;
  update_t     directed_update = '0;
  pred_t       directed_shown = '0;
  accepted_t   directed_block = '0;
  retire_t     directed_flight [$];
  bit [4:0]    last_retired_id = '0;
  string       case_name = "";
  int          case_errors = 0;
  int          case_errors_at = 0;
  string       case_verdicts [$];
  bit [47:0]   address_cursor = '0;
  bit [63:0]   rows_used = '0;
  bit          forbidden_order = 0;

  // episodes: fetch with static tables, then train with fetch stalled
  int          phase = 0;
  int          phase_blocks = 0;
  int          phase_target = 10;
  int          blocked_cycles = 0;
  int          last_update_cycle = -100;
  int          control_percent = 0;
  int          control_tag = 0;
  int          control_changes = 0;
  bit          burst_active = 0;
  int          burst_start = 0;
  redirect_t   burst_redirect;
  int          burst_offset = -1;
  int          chosen_offset = -1;

  // reset bookkeeping
  int          core_fall_cycle = -100;
  int          core_rise_cycle = -100;
  realtime     core_reset_high_time = 0.0;
  realtime     core_reset_low_time = -1.0;
  bit          core_held = 1;

  // measurement
  longint      correct_blocks = 0;
  longint      right_blocks = 0;
  longint      warm_correct = 0;
  longint      warm_right = 0;
  longint      warm_after = 0;
  int          last_accept_cycle = 0;
  int          injected = 0;
  int          ignored_seen = 0;
  int          taken_seen = 0;
  int          exceptions_seen = 0;
  int          exceptions_queued = 0;
  int          interrupts_sent = 0;
  int          interrupts_queued = 0;
  int          exceptions_checked = 0;
  int          bursts = 0;
  int          updates_sent = 0;
  int          exception_updates = 0;
  int          trace_from = 0;
  int          trace_to = -1;

  function true_block_t path_at(longint seq);
    int offset;
    true_block_t block;
    offset = int'(seq - path_base);
    while (offset >= path.size()) begin
      block = code.step();
      path.push_back(block);
    end
    block = path[offset];
    return block;
  endfunction

  function void path_trim();
    while (path_base < retired_seq && path.size() > 0) begin
      void'(path.pop_front());
      path_base++;
    end
  endfunction

  function int flight_index(bit [4:0] id);
    foreach (flight[i])
      if (flight[i].id == id)
        return i;
    return -1;
  endfunction

  function void owe_redirect(int index, true_block_t truth);
    owed_valid = 1;
    owed_sent = 0;
    owed = '0;
    owed.valid = 1;
    owed.start = truth.next;
    owed.id = flight[index].id;
    owed.taken = truth.taken;
    owed.kind = truth.kind;
    owed.exception = random.chance(exception_percent);
    owed_offset = int'(truth.length);
    owed_cycle = cycle + random.range(redirect_low, redirect_high);
    // a call's update sometimes goes one cycle after its redirect, behind the updates of two older
    // blocks held back until then, so the fill lands while the block's id is still in flight and the
    // callee's first blocks are offered
    late_update = pushes(owed.kind) && random.chance(late_update_percent);
    if (cycle >= trace_from && cycle <= trace_to)
      $display("trace %0d: redirect owed for id %0d, start %h, phase %0d", cycle, owed.id, owed.start, phase);
    if (owed_cycle <= flight[index].accepted_cycle)
      owed_cycle = flight[index].accepted_cycle + 1;
  endfunction

  function void on_accept(accepted_t block);
    flight_t entry;
    true_block_t truth;
    entry.id = block.id;
    entry.start = block.start;
    entry.length = block.length;
    entry.kind = block.kind;
    entry.taken = block.taken;
    entry.source = block.source;
    entry.accepted_cycle = cycle;
    entry.retire_cycle = cycle + random.range(retire_low, retire_high);
    entry.successor_known = 0;
    entry.mispredicted = 0;
    entry.redirect_done = 0;
    entry.exception_taken = 0;
    entry.seq = -1;
    last_accept_cycle = cycle;
    if (phase == 0)
      phase_blocks++;
    if (path_ok) begin
      truth = path_at(next_seq);
      if (truth.start != block.start)
        bench_fail($sformatf("bench: block %h taken while the true path is at %h", block.start, truth.start));
      entry.seq = next_seq;
      correct_blocks++;
      if (correct_blocks > warm_after)
        warm_correct++;
      if (block.length != truth.length || block.kind != truth.kind || block.taken != truth.taken) begin
        entry.mispredicted = 1;
        entry.successor_known = 1;
        flight.push_back(entry);
        owe_redirect(flight.size() - 1, truth);
        path_ok = 0;
        return;
      end
      next_seq++;
    end
    flight.push_back(entry);
  endfunction

  // the successor of the youngest block is B once its start is known
  function void successor_check();
    int index;
    true_block_t truth;
    if (!path_ok || flight.size() == 0)
      return;
    index = flight.size() - 1;
    if (flight[index].seq < 0 || flight[index].successor_known)
      return;
    if (!model.holds || model.second_cycle || model.decided_taken || model.b.is_m || !model.b.start_known)
      return;
    truth = path_at(flight[index].seq);
    flight[index].successor_known = 1;
    if (model.b.start != truth.next) begin
      flight[index].mispredicted = 1;
      owe_redirect(index, truth);
      path_ok = 0;
      next_seq = flight[index].seq + 1;
    end else begin
      right_blocks++;
      if (correct_blocks > warm_after)
        warm_right++;
    end
  endfunction

  function void on_outcome(outcome_t outcome);
    int index;
    true_block_t truth;
    if (!outcome.examined)
      return;
    if (outcome.taken && meant_ignored_cycle == cycle - 1)
      bench_fail("bench: a redirect planned to be ignored was taken by the model");
    if (!outcome.taken) begin
      ignored_seen++;
      if (owed_valid && owed_sent && outcome.redirect == owed)
        bench_fail("bench: the redirect owed for a mispredicted block was ignored");
      return;
    end
    taken_seen++;
    if (outcome.redirect.exception)
      exceptions_seen++;
    if (outcome.redirect.exception && model.waiting_count() > 0) begin
      if (outcome.start)
        interrupts_queued++;
      else
        exceptions_queued++;
    end
    if (outcome.start) begin
      after_retired_id = outcome.redirect.id + 5'd1;
      flight.delete();
      path_ok = 1;
      next_seq = retired_seq;
      owed_valid = 0;
      injections.delete();
      return;
    end
    index = flight_index(outcome.redirect.id);
    if (index < 0 && retired_with_redirect && owed_valid && owed.id == outcome.redirect.id) begin
      // its update went out in the same cycle as the redirect, so every block left is younger
      retired_with_redirect = 0;
      while (flight.size() > 0) begin
        flight_t squashed;
        squashed = flight.pop_back();
        squashed_ids.push_back(squashed.id);
      end
      owed_valid = 0;
      path_ok = outcome.redirect.start == retired_with_redirect_next;
      next_seq = retired_with_redirect_seq + 1;
      if (!path_ok)
        bench_fail("bench: same-cycle redirect with a wrong start");
      return;
    end
    if (index < 0) begin
      bench_fail($sformatf("bench: taken redirect on id %0d that the bench has not in flight", outcome.redirect.id));
      return;
    end
    while (flight.size() > index + 1) begin
      flight_t squashed;
      squashed = flight.pop_back();
      squashed_ids.push_back(squashed.id);
    end
    while (squashed_ids.size() > 16)
      void'(squashed_ids.pop_front());
    flight[index].successor_known = 1;
    flight[index].redirect_done = 1;
    if (flight[index].seq >= 0 && outcome.redirect.start == path_at(flight[index].seq).next) begin
      path_ok = 1;
      next_seq = flight[index].seq + 1;
      if (owed_valid && (owed.id == outcome.redirect.id || flight_index(owed.id) < 0))
        owed_valid = 0;
    end else begin
      path_ok = 0;
      if (flight[index].seq >= 0) begin
        truth = path_at(flight[index].seq);
        owe_redirect(index, truth);
      end else if (owed_valid && flight_index(owed.id) < 0)
        bench_fail("bench: lost the block owed a redirect");
    end
  endfunction

  // once an instruction has redirected, no younger one of its block may, so a block's redirects
  // come from offsets that never grow; -1 is a redirect from no known instruction of a block in flight
  int          redirect_order [32];

  function void redirect_order_check(redirect_t r, int offset);
    if (!r.valid || offset < 0)
      return;
    if (redirect_order[r.id] >= 0)
      assert (offset <= redirect_order[r.id])
      else
        bench_fail($sformatf("forbidden redirect order: the bench sent a redirect for id %0d from offset %0d after one from its older instruction at offset %0d",
                             r.id, offset, redirect_order[r.id]));
    if (redirect_order[r.id] < 0 || offset < redirect_order[r.id])
      redirect_order[r.id] = offset;
  endfunction

  // a taken exception redirect leaves the history and the return-stack pointer as they were before its block
  function void exception_append_check(bit [4:0] id);
    exceptions_checked++;
    if (model.stack.pointer != model.checkpoints[id].stack_pointer)
      bench_fail($sformatf("exception redirect on id %0d left the return stack at position %0d, expected %0d as before the block",
                           id, model.stack.pointer, model.checkpoints[id].stack_pointer));
    if (model.history_known && model.checkpoints[id].history_known && model.history != model.checkpoints[id].history)
      bench_fail($sformatf("exception redirect on id %0d appended to the history of the block", id));
  endfunction

  // redirects from the execution side and from the test's injections

  function redirect_t choose_redirect();
    redirect_t none;
    none = '0;
    chosen_offset = -1;
    if (!fetch_enable && !burst_active && !draining)
      return none;
    if (burst_active && cycle - burst_start < 12) begin
      chosen_offset = burst_offset;
      return burst_redirect;
    end
    // an exact run keeps the side lookup read apart from training writes
    if (exact_mode && (cycle <= model.last_read_cycle + 4 || (phase == 1 && !draining)))
      return none;
    if (injections.size() > 0 && injections[0].cycle <= cycle) begin
      injection_t item;
      injected++;
      item = injections.pop_front();
      meant_ignored_cycle = item.expect_ignored ? cycle : -1;
      chosen_offset = item.offset;
      return item.redirect;
    end
    if (winding_down && flight.size() == 0 && !owed_valid && !redirect_in_progress() && cycle > last_update_cycle)
      return interrupt_redirect();
    if (owed_valid && !owed_sent && cycle >= owed_cycle) begin
      owed_sent = 1;
      owed_sent_cycle = cycle;
      same_cycle_update = !late_update && random.chance(same_cycle_percent);
      // exceptions are taken at retire, so only the oldest block that has not retired takes one
      if (owed.exception && flight_index(owed.id) != 0)
        owed.exception = 0;
      // an exception appends nothing of the exit, so its kind and direction are driven at random
      if (owed.exception) begin
        flight[0].exception_taken = 1;
        owed.kind = 3'(random.below(8));
        owed.taken = random.next() & 1;
      end
      inject_after_owed();
      chosen_offset = owed_offset;
      return owed;
    end
    return none;
  endfunction

  // every block has retired, so the interrupt names the id after the last one, while its update may still
  // wait in the queue, and the true path goes on at the handler
  function redirect_t interrupt_redirect();
    redirect_t r;
    winding_down = 0;
    interrupts_sent++;
    r = '0;
    r.valid = 1;
    r.id = after_retired_id;
    r.start = path_at(retired_seq).start;
    r.kind = 3'(random.below(8));
    r.taken = random.next() & 1;
    r.exception = 1;
    return r;
  endfunction

  // fetch pauses and every block in flight retires ahead of an interrupt, which a pause of retirement by
  // the test calls off
  function void plan_interrupt();
    if (winding_down && (!retire_enable || sweep_pending))
      winding_down = 0;
    if (winding_down) begin
      if (cycle - wind_down_start > 400) begin
        bench_fail($sformatf("bench: %0d blocks still in flight 400 cycles after fetch paused for an interrupt",
                             flight.size()));
        winding_down = 0;
      end
      return;
    end
    if (interrupt_per_thousand == 0 || exact_mode || !fetch_enable || draining || !retire_enable || sweep_pending ||
        !path_ok || owed_valid || injections.size() > 0 || redirect_in_progress() || flight.size() == 0)
      return;
    if (random.below(1000) >= interrupt_per_thousand)
      return;
    winding_down = 1;
    wind_down_start = cycle;
  endfunction

  function redirect_t random_redirect(bit [4:0] id);
    redirect_t r;
    r.valid = 1;
    r.id = id;
    r.start = path_at(retired_seq + longint'(random.range(0, 40))).start;
    // sometimes just below the top of the address space, so the wrong path wraps
    if (random.chance(10))
      r.start = 48'hFFFF_FFFF_FF80 + 48'(random.below(120));
    r.taken = random.next() & 1;
    r.kind = 3'(random.below(8));
    r.exception = 0;
    return r;
  endfunction

  // a redirect on a block squashed by the one being sent, so it must be ignored
  function void inject_after_owed();
    int index;
    injection_t item;
    if (!random.chance(inject_percent))
      return;
    index = flight_index(owed.id);
    if (index < 0 || index + 1 >= flight.size())
      return;
    item.cycle = cycle + 1;
    item.redirect = random_redirect(flight[random.range(index + 1, flight.size() - 1)].id);
    item.offset = -1;
    item.expect_ignored = 1;
    injections.push_front(item);
  endfunction

  // a return that waits on a placeholder whose id a later block reuses can hide that block's
  // successor from the model, whose stack is unsure after a redirect; a redirect of the block
  // with its own next start then lets it retire and fill the placeholder
  function void unblock_successor();
    int index;
    injection_t item;
    index = flight.size() - 1;
    if (exact_mode || index < 0 || !path_ok || flight[index].successor_known || flight[index].seq < 0 ||
        owed_valid || injections.size() > 0 || redirect_in_progress() ||
        (model.expected_valid() == 1 && !draining && !winding_down)) begin
      unknown_cycles = 0;
      return;
    end
    unknown_cycles++;
    if (unknown_cycles < 40 || flight[index].accepted_cycle >= cycle)
      return;
    unknown_cycles = 0;
    item.cycle = cycle;
    item.expect_ignored = 0;
    item.redirect = '0;
    item.redirect.valid = 1;
    item.redirect.id = flight[index].id;
    item.redirect.start = path_at(flight[index].seq).next;
    item.redirect.taken = path_at(flight[index].seq).taken;
    item.redirect.kind = path_at(flight[index].seq).kind;
    item.offset = int'(path_at(flight[index].seq).length);
    injections.push_back(item);
  endfunction

  function void plan_injection();
    injection_t item;
    int index;
    int choice;
    bit [4:0] id;
    if (injections.size() > 0 || !random.chance(inject_percent) || flight.size() == 0)
      return;
    choice = random.below(5);
    item.cycle = cycle;
    item.offset = -1;
    item.expect_ignored = 0;
    case (choice)
      0: begin
        // an id that is not in flight
        id = model.alloc + 5'(random.range(3, 25));
        if (model.in_flight(id) || id == model.alloc)
          return;
        item.redirect = random_redirect(id);
        item.expect_ignored = 1;
      end
      1: begin
        // a squashed id, if it has not come back
        if (squashed_ids.size() == 0)
          return;
        id = squashed_ids[random.below(squashed_ids.size())];
        if (model.in_flight(id) || id == model.alloc)
          return;
        item.redirect = random_redirect(id);
        item.expect_ignored = 1;
      end
      2: begin
        // a wrong-path block first, then the owed redirect on the older block
        if (!owed_valid || owed_sent)
          return;
        index = flight_index(owed.id);
        if (index < 0 || index + 1 >= flight.size())
          return;
        item.redirect = random_redirect(flight[random.range(index + 1, flight.size() - 1)].id);
        if (owed_cycle <= cycle + 1)
          owed_cycle = cycle + 1 + random.below(3);
      end
      default: begin
        // a correct-path block with its own next start, possibly during a recovery
        index = random.below(flight.size());
        if (owed_valid) begin
          if (flight_index(owed.id) < 0)
            return;
          index = random.below(flight_index(owed.id) + 1);
        end
        if (flight[index].seq < 0 || flight[index].accepted_cycle >= cycle)
          return;
        item.redirect = '0;
        item.redirect.valid = 1;
        item.redirect.id = flight[index].id;
        item.redirect.start = path_at(flight[index].seq).next;
        item.redirect.taken = path_at(flight[index].seq).taken;
        item.redirect.kind = path_at(flight[index].seq).kind;
        item.offset = int'(path_at(flight[index].seq).length);
        item.redirect.exception = index == 0 && random.chance(25);
        if (item.redirect.exception)
          flight[0].exception_taken = 1;
      end
    endcase
    injections.push_back(item);
  endfunction

  // updates from retire, in order, for correct-path blocks

  function bit retirable(int index);
    if (index >= flight.size())
      return 0;
    if (flight[index].seq < 0 || flight[index].seq != retired_seq + longint'(index))
      return 0;
    if (!flight[index].successor_known)
      return 0;
    // the update may meet its own redirect at the pins
    if (flight[index].mispredicted && !flight[index].redirect_done &&
        !(same_cycle_update && owed_sent && owed_sent_cycle == cycle && owed.id == flight[index].id) &&
        !late_due(index))
      return 0;
    if (flight[index].accepted_cycle >= cycle)
      return 0;
    // its redirect is examined in this cycle, and the bench still needs the entry for it
    if (model.registered_redirect.valid && model.registered_redirect.id == flight[index].id && !late_due(index))
      return 0;
    foreach (injections[i])
      if (injections[i].redirect.id == flight[index].id)
        return 0;
    if (owed_valid && owed.id == flight[index].id && !(owed_sent && owed_sent_cycle == cycle && same_cycle_update) &&
        !late_due(index))
      return 0;
    return 1;
  endfunction

  function bit late_due(int index);
    return late_update && owed_valid && owed_sent && owed_sent_cycle == cycle - 1 && owed.id == flight[index].id &&
           index == 0 && model.registered_redirect.valid && model.registered_redirect == owed;
  endfunction

  function update_t make_update();
    update_t u;
    true_block_t truth;
    truth = path_at(flight[0].seq);
    u.valid = 1;
    u.start = truth.start;
    u.target = truth.target;
    u.length = truth.length;
    u.kind = truth.kind;
    u.taken = truth.taken;
    u.id = flight[0].id;
    u.mispredict = flight[0].mispredicted;
    u.exception = random.chance(exception_percent) || flight[0].exception_taken;
    after_retired_id = u.id + 5'd1;
    if (owed_valid && owed.id == flight[0].id) begin
      retired_with_redirect = 1;
      retired_with_redirect_seq = flight[0].seq;
      retired_with_redirect_next = truth.next;
    end
    updates_sent++;
    if (u.exception)
      exception_updates++;
    if (trace_to >= 0)
      $display("update %0d at cycle %0d: id %0d seq %0d start %h kind %0d exception %b mispredict %b, model counter 4 %0d, waiting %0d",
               updates_sent, cycle, u.id, flight[0].seq, u.start, u.kind, u.exception, u.mispredict,
               model.count_low[4], model.waiting_count());
    void'(flight.pop_front());
    retired_seq++;
    last_update_cycle = cycle;
    path_trim();
    return u;
  endfunction

  function update_t choose_update();
    update_t none;
    none = '0;
    if (burst_active) begin
      if (cycle - burst_start >= 3 && cycle - burst_start <= 8 && retirable(0))
        return make_update();
      if (cycle - burst_start < 12)
        return none;
    end
    if (!retire_enable || !retirable(0))
      return none;
    if (exact_mode && draining && (owed_valid || injections.size() > 0 || redirect_in_progress()))
      return none;
    // around a sweep, updates go only while it surely runs, so each is surely dropped
    if (sweep_pending && span_state(cycle + 1, 128) != 1)
      return none;
    if (model.control_settle >= cycle - 1 && !model.control_certain(2))
      return none;
    if (exact_mode) begin
      if (phase != 1)
        return none;
    end else begin
      if (cycle < flight[0].retire_cycle && !draining && !winding_down &&
          !(same_cycle_update && owed_sent && owed_sent_cycle == cycle && owed.id == flight[0].id) &&
          !late_due(0))
        return none;
    end
    if (model.waiting_count() >= 3)
      return none;
    if (late_update && owed_valid && !owed_sent && cycle < owed_cycle - 1)
      return none;
    return make_update();
  endfunction

  function bit choose_ready();
    if (!fetch_enable || draining || pause_fetch || winding_down)
      return 0;
    if (exact_mode && phase == 1)
      return 0;
    if (stall_left > 0) begin
      stall_left--;
      return 0;
    end
    if (random.chance(stall_percent)) begin
      stall_left = random.below(stall_longest);
      return 0;
    end
    return 1;
  endfunction

  // the default most of the time, otherwise one or a few functions off
  function bit [8:0] control_setting();
    bit [8:0] value;
    control_changes++;
    value = CONTROL_DEFAULT;
    if (random.chance(40))
      return value;
    value[random.below(9)] = 1'b0;
    if (random.chance(30))
      value[random.below(9)] = 1'b0;
    return value;
  endfunction

  function bit redirect_in_progress();
    return model.registered_redirect.valid || model.second_cycle || model.decided_taken ||
           model.decided_start;
  endfunction

  function void episode_control(bit valid_now);
    if (!exact_mode || !fetch_enable || draining)
      return;
    if (phase == 0) begin
      if (!valid_now && model.expected_valid() != 1 && !redirect_in_progress())
        blocked_cycles++;
      else
        blocked_cycles = 0;
      if ((phase_blocks >= phase_target || blocked_cycles >= 3) && !owed_valid &&
          injections.size() == 0 && !redirect_in_progress() && path_ok) begin
        phase = 1;
        stall_left = 0;
        if (flight.size() >= 7 && random.chance(burst_percent) && model.waiting_count() == 0 &&
            flight[flight.size() - 1].seq >= 0 && flight[flight.size() - 1].successor_known &&
            flight[flight.size() - 1].accepted_cycle < cycle) begin
          burst_active = 1;
          burst_start = cycle + 1;
          bursts++;
          burst_redirect = '0;
          burst_redirect.valid = 1;
          burst_redirect.id = flight[flight.size() - 1].id;
          burst_redirect.start = path_at(flight[flight.size() - 1].seq).next;
          burst_redirect.taken = path_at(flight[flight.size() - 1].seq).taken;
          burst_redirect.kind = path_at(flight[flight.size() - 1].seq).kind;
          burst_redirect.exception = 1'b0;
          burst_offset = int'(path_at(flight[flight.size() - 1].seq).length);
        end
      end
    end else begin
      if (burst_active && cycle - burst_start >= 12)
        burst_active = 0;
      if (!burst_active && !retirable(0) && model.waiting_count() == 0 &&
          cycle > model.last_read_cycle + 6 && cycle > last_update_cycle + 6 && !redirect_in_progress()) begin
        // controls change only while fetch waits, and fetch resumes once they have crossed
        if (control_tag == 0 && random.chance(control_percent)) begin
          packet_t p;
          p = ring_request(1, 0, {23'b0, control_setting()});
          control_tag = p.tag;
          ring_queue.push_back(p);
          return;
        end
        if (control_tag != 0) begin
          if (!ring_answers.exists(control_tag) || model.control_settle >= cycle)
            return;
          ring_answers.delete(control_tag);
          control_tag = 0;
        end
        phase = 0;
        phase_blocks = 0;
        phase_target = random.range(episode_low, episode_high);
      end
    end
  endfunction

  // one core cycle, judged at the falling edge

  function void core_cycle();
    pred_t       shown;
    redirect_t   r;
    update_t     u;
    bit          ready;
    accepted_t   block;
    outcome_t    outcome;
    bit          judged;
    int          expected;
    int          offset;

    cycle++;
    if (!ready_to_run)
      return;

    if (request_core_low) begin
      request_core_low = 0;
      rst_n = 1'b0;
      $display("rst_n low at %0t, cycle %0d", $realtime, cycle);
      core_fall_cycle = cycle;
      core_held = 1;
      core_reset_high_time = $realtime;
      note_reset_busy($realtime);
    end
    if (request_core_high) begin
      request_core_high = 0;
      rst_n = 1'b1;
      $display("rst_n high at %0t, cycle %0d", $realtime, cycle);
      core_rise_cycle = cycle;
    end
    if (cycle == core_fall_cycle + 2) begin
      model.reset_core();
      foreach (redirect_order[i])
        redirect_order[i] = -1;
      flight.delete();
      owed_valid = 0;
      injections.delete();
      path_ok = 0;
      phase = 0;
      burst_active = 0;
      winding_down = 0;
    end
    if (cycle == core_rise_cycle + 2) begin
      model.in_reset = 0;
      // the reset's own sweep starts in the first cycle after it releases
      note_reset_sweep(cycle);
      core_held = 0;
      core_reset_low_time = $realtime;
      if (ring_model.control != CONTROL_DEFAULT)
        model.set_control(ring_model.control, cycle + int'((CROSSING_NS + MARGIN_NS) / period_ns) + 2);
    end

    judged = cycle >= 5 && !(cycle >= core_fall_cycle && cycle < core_fall_cycle + 2);
    shown.valid = pred_valid;
    sampled_valid = pred_valid;
    shown.start = pred_start;
    shown.length = pred_length;
    shown.taken = pred_taken;
    shown.kind = pred_kind;
    shown.id = pred_id;
    shown.confidence = pred_confidence;
    shown.source = pred_source;

    apply_sweep_schedule();
    model.begin_cycle(cycle, $realtime);
    if (judged) begin
      if (pred_valid !== 1'b0 && pred_valid !== 1'b1)
        bench_fail("pred_valid is unknown");
      else begin
        if (pred_valid === 1'b1 && ($isunknown(pred_start) || $isunknown(pred_length) ||
            $isunknown(pred_taken) || $isunknown(pred_kind) || $isunknown(pred_id) ||
            $isunknown(pred_confidence) || $isunknown(pred_source)))
          bench_fail("pred_* payload is unknown while pred_valid is high");
        model.check(pred_valid, shown);
        // the controls that were in force when the block was formed
        if (pred_valid === 1'b1 && model.holds && model.b.control_known && !model.b.is_m && !model.b.is_m1) begin
          if ((!model.b.control_value[3] || !model.b.control_value[0]) && pred_source != 2'd0)
            model.fail($sformatf("pred_source %0d with the target buffer disabled", pred_source));
          if (model.b.control_value[8:5] == 4'b0 && pred_source == 2'd2)
            model.fail("pred_source 2 with every tagged table disabled");
        end
      end
      successor_check();
    end

    // stimulus for this cycle
    ready = 0;
    r = '0;
    u = '0;
    offset = -1;
    if (!(cycle >= core_fall_cycle && cycle < core_fall_cycle + 2) && !core_held) begin
      if (directed) begin
        ready = directed_ready;
        r = directed_redirect;
        offset = directed_offset;
        u = directed_update;
      end else begin
        unblock_successor();
        plan_interrupt();
        ready = choose_ready();
        if (fetch_enable && !draining && (!exact_mode || phase == 0))
          plan_injection();
        r = choose_redirect();
        offset = chosen_offset;
        u = choose_update();
      end
    end
    directed_redirect = '0;
    directed_offset = -1;
    directed_update = '0;
    if (request_start && (cycle == core_rise_cycle + 2 || !core_held) && !(cycle < core_rise_cycle + 2)) begin
      request_start = 0;
      r = '0;
      r.valid = 1;
      r.id = start_id;
      r.start = path_at(retired_seq).start;
      r.taken = random.next() & 1;
      r.kind = 3'(random.below(8));
      r.exception = random.next() & 1;
      offset = -1;
      ready = 1;
    end
    if (request_start_early && cycle == core_rise_cycle + 1) begin
      // sampled one edge too early, so it must be lost
      request_start_early = 0;
      r = '0;
      r.valid = 1;
      r.id = start_id + 5'd9;
      r.start = path_at(retired_seq).start + 48'h40;
    end

    redirect_order_check(r, offset);
    pred_ready = ready;
    redirect_valid = r.valid;
    redirect_start = r.start;
    redirect_id = r.id;
    redirect_taken = r.taken;
    redirect_kind = r.kind;
    redirect_exception = r.exception;
    update_valid = u.valid;
    update_start = u.start;
    update_target = u.target;
    update_length = u.length;
    update_kind = u.kind;
    update_taken = u.taken;
    update_id = u.id;
    update_mispredict = u.mispredict;
    update_exception = u.exception;
    update_not_taken = test_name == "training" ? 3'(random.below(8)) : 3'b0;
    update_reserved = '0;

    if (cycle >= trace_from && cycle <= trace_to)
      $display("trace %0d: valid %b ready %b start %h len %0d kind %0d taken %b id %0d src %0d conf %0d | ph %0d owed %b ok %b exp %0d N %0d oldest %0d taken %b | redirect %b id %0d start %h kind %0d ex %b | update %b id %0d start %h kind %0d",
               cycle, pred_valid, ready, pred_start, pred_length, pred_kind, pred_taken, pred_id, pred_source,
               pred_confidence, phase, owed_valid, path_ok, model.expected_valid(), model.in_flight_count(), model.oldest, model.decided_taken, r.valid, r.id, r.start, r.kind,
               r.exception, u.valid, u.id, u.start, u.kind);
    model.step(ready, pred_valid === 1'b1 && judged, r, u, block, outcome);
    if (outcome.taken && !outcome.start && outcome.redirect.exception)
      exception_append_check(outcome.redirect.id);
    if (block.accepted)
      redirect_order[block.id] = -1;
    if (outcome.taken && outcome.start)
      foreach (redirect_order[i])
        redirect_order[i] = -1;
    if (directed) begin
      directed_shown = shown;
      directed_shown.valid = pred_valid === 1'b1 && judged;
      directed_block = block;
    end else begin
      on_outcome(outcome);
      if (block.accepted)
        on_accept(block);
      successor_check();
      episode_control(pred_valid === 1'b1);
    end

    if (!model.holds || model.in_reset)
      last_accept_cycle = cycle;
    if (fetch_enable && !draining && cycle - last_accept_cycle > 3000) begin
      bench_fail("no block taken for 3000 cycles");
      last_accept_cycle = cycle;
    end
  endfunction

  always @(negedge clk)
    core_cycle();

  // pred_valid must not follow pred_ready within the cycle
  always @(negedge clk) begin
    #(period_ns / 8.0);
    if (ready_to_run && cycle >= 5 && !(cycle >= core_fall_cycle && cycle < core_fall_cycle + 3) &&
        pred_valid !== sampled_valid)
      bench_fail($sformatf("pred_valid moved from %b to %b after pred_ready was driven %b", sampled_valid,
                           pred_valid, pred_ready));
  end

  // flush sweep schedule as the core may see it


  // 0 no, 1 yes, 2 either, for a span that starts between two cycles and lasts a given length
  function int span_state(int at, int length);
    if (at >= sweep_start_high && at < sweep_start_low + length)
      return 1;
    if (at < sweep_start_low || at >= sweep_start_high + length)
      return 0;
    return 2;
  endfunction

  // the sweep lasts 128 cycles and hits stay forced off for two more
  function void apply_sweep_schedule();
    if (!sweep_pending) begin
      model.sweep = 0;
      model.sweep_next = 0;
      model.forced = 0;
      return;
    end
    model.sweep = span_state(cycle, 128);
    model.sweep_next = span_state(cycle + 1, 128);
    model.forced = span_state(cycle, 130);
    if (cycle >= sweep_start_high + 130) begin
      model.tables.clear();
      model.tables_zero = 1;
      sweep_pending = 0;
    end
  endfunction

  function int cycle_at(realtime at);
    return int'(at / period_ns);
  endfunction

  function realtime time_of(int at);
    return real'(at) * period_ns;
  endfunction

  // register ring master and checker



  // status of a core request at a header time: 0, 1 or 2 for either
  function int core_reset_status(realtime at);
    realtime high_from;
    realtime low_from;
    high_from = core_reset_high_time;
    low_from = core_reset_low_time;
    if (core_held || (low_from < high_from)) begin
      if (at >= high_from + CROSSING_NS + MARGIN_NS)
        return 1;
      return 2;
    end
    if (at >= high_from + CROSSING_NS + MARGIN_NS && at <= low_from - MARGIN_NS)
      return 1;
    if (at > low_from + CROSSING_NS + MARGIN_NS || at < high_from - MARGIN_NS)
      return 0;
    return 2;
  endfunction

  function int flush_busy_status(realtime at);
    foreach (busy_list[i])
      if (at >= busy_list[i].sure_from && at <= busy_list[i].sure_to)
        return 1;
    foreach (busy_list[i])
      if (at >= busy_list[i].maybe_from && at <= busy_list[i].maybe_to)
        return 2;
    return 0;
  endfunction

  function bit status_allows(int rule, bit value);
    return rule == 2 || value == rule[0];
  endfunction

  function void ring_check_output();
    bit [15:0] data;
    bit [31:0] value;
    bit [15:0] header;
    int        rule;
    longint unsigned low_count;
    longint unsigned high_count;
    bit        reset_seen;
    bit        found;

    if (!ring_expected_judged)
      return;
    if (ring_out_valid !== ring_expected.valid) begin
      bench_fail($sformatf("ring_out_valid %b, expected %b", ring_out_valid, ring_expected.valid));
      return;
    end
    if (!ring_expected.valid)
      return;
    if ($isunknown(ring_out_data)) begin
      bench_fail("ring_out_data is unknown");
      return;
    end
    ring_checked_flits++;
    data = ring_out_data;
    header = ring_expected.header;
    case (ring_expected.role)
      RING_PASS, RING_FORWARD: begin
        if (data !== ring_expected.data)
          bench_fail($sformatf("ring flit %h left as %h, expected %h", header, data, ring_expected.data));
      end
      RING_HEADER: begin
        ring_observed_header = data;
        if ({data[15:6], data[4:0]} !== {1'b1, header[14:6], header[4:0]})
          bench_fail($sformatf("ring response header %h for request %h", data, header));
        rule = (ring_operation(header) == RING_READ_COUNTER || ring_operation(header) == RING_FLUSH) ?
               core_reset_status(ring_header_time) : 0;
        if (!status_allows(rule, data[5]))
          bench_fail($sformatf("ring response status %b for request %h, expected %0d", data[5], header, rule));
      end
      RING_DATA: begin
        if (!ring_expected.high_half) begin
          ring_observed_low = data;
          ring_sent_low = ring_expected.data;
          return;
        end
        value = {data, ring_observed_low};
        if (ring_observed_header[5]) begin
          if (value != 0)
            bench_fail($sformatf("ring response %h with status 1 carries data %h", ring_observed_header, value));
        end else begin
          case (ring_operation(header))
            RING_READ_REGISTER: begin
              if (ring_index(header) == 4'd0) begin
                if (value != {23'b0, ring_model.control})
                  bench_fail($sformatf("CONTROL read %h, expected %h", value, ring_model.control));
              end else if (ring_index(header) == 4'd1) begin
                if (value[31:2] != 0 ||
                    !status_allows(flush_busy_status(ring_header_time), value[0]) ||
                    !status_allows(core_reset_status(ring_header_time), value[1]))
                  bench_fail($sformatf("STATUS read %h", value));
              end else if (value != 0)
                bench_fail($sformatf("register %0d read %h, expected 0", ring_index(header), value));
            end
            RING_WRITE_REGISTER, RING_FLUSH: begin
              if (value != {ring_expected.data, ring_sent_low})
                bench_fail($sformatf("ring request %h data %h left as %h", header, {ring_expected.data, ring_sent_low}, value));
            end
            default: begin
              if (ring_index(header) >= 4'd8) begin
                if (value != 0)
                  bench_fail($sformatf("counter %0d read %h, expected 0", ring_index(header), value));
              end else begin
                model.counter_window(int'(ring_index(header)), ring_header_time - CROSSING_NS - MARGIN_NS,
                                     ring_header_time + 2.0 * period_ns, low_count, high_count,
                                     reset_seen, found);
                if (!found)
                  bench_fail("bench: no counter history for a ring read");
                else if ((reset_seen && 64'(value) > high_count) ||
                         (!reset_seen && (64'(value) < low_count || 64'(value) > high_count)))
                  bench_fail($sformatf("counter %0d read %0d, expected %0d to %0d", ring_index(header), value,
                                       low_count, high_count));
              end
            end
          endcase
        end
      end
      default: ;
    endcase
  endfunction

  function void ring_cycle();
    bit        valid;
    bit [15:0] data;
    ring_flit_t out;
    bit        wrote;
    realtime   arrival;

    ring_cycle_count++;
    if (!ready_to_run)
      return;

    if (request_ring_low) begin
      request_ring_low = 0;
      ring_rst_n = 1'b0;
      $display("ring_rst_n low at %0t, core cycle %0d", $realtime, cycle);
      ring_fall_cycle = ring_cycle_count;
      ring_held = 1;
    end
    if (request_ring_high) begin
      request_ring_high = 0;
      ring_rst_n = 1'b1;
      $display("ring_rst_n high at %0t, core cycle %0d", $realtime, cycle);
      ring_rise_cycle = ring_cycle_count;
    end
    if (ring_cycle_count == ring_fall_cycle + 2) begin
      ring_model.reset();
      ring_position = 0;
      ring_sent.delete();
      receive_position = 0;
    end
    if (ring_cycle_count == ring_rise_cycle + 2) begin
      ring_held = 0;
      model.set_control(CONTROL_DEFAULT, cycle + int'((CROSSING_NS + MARGIN_NS + 10.0) / period_ns) + 4);
    end

    // the flit driven last cycle shows now
    if (ring_expected_judged)
      ring_check_output();
    if (!ring_held)
      ring_receive();

    valid = 0;
    data = '0;
    if (!ring_held) begin
      if (ring_position == 0 && ring_gap_left > 0)
        ring_gap_left--;
      else if (ring_position == 0 && ring_queue.size() == 0 && random.chance(background_percent))
        ring_queue.push_back(background_request());
      else if (ring_position == 0 && ring_queue.size() > 0) begin
        ring_current = ring_queue.pop_front();
        ring_gap_left = ring_current.gap;
        valid = 1;
        data = ring_current.header;
        ring_position = 1;
        note_sent(ring_current);
      end else if (ring_position == 0 && random.chance(foreign_percent)) begin
        ring_current = foreign_packet();
        ring_gap_left = random.below(3);
        valid = 1;
        data = ring_current.header;
        ring_position = 1;
        note_sent(ring_current);
      end else if (ring_position == 1) begin
        valid = 1;
        data = ring_current.low;
        ring_position = 2;
      end else if (ring_position == 2) begin
        valid = 1;
        data = ring_current.high;
        ring_position = 0;
      end
    end
    if (use_ahead)
      node_ahead.step(valid, data, valid, data);
    ring_in_valid = valid;
    ring_in_data = valid ? data : 16'(random.next());

    // what leaves in the next cycle
    arrival = $realtime + ring_period_ns / 2.0;
    ring_expected_judged = ring_cycle_count >= 4;
    if (ring_held)
      ring_expected = '0;
    else begin
      wrote = ring_model.arrive(valid, data, out);
      ring_expected = out;
      if (out.role == RING_HEADER)
        ring_header_time = arrival;
      if (wrote && core_reset_status(arrival) == 0)
        model.set_control(ring_model.control, cycle + int'((CROSSING_NS + MARGIN_NS + 10.0) / period_ns) + 2);
      if (out.role == RING_DATA && out.high_half && ring_operation(out.header) == RING_FLUSH &&
          core_reset_status(ring_header_time) == 0)
        note_flush(arrival, ring_header_time);
    end
  endfunction

  always @(negedge ring_clk)
    ring_cycle();

  function void note_sent(packet_t p);
    sent_t sent;
    sent.tag = p.tag;
    sent.header = p.header;
    sent.data = {p.high, p.low};
    sent.nodes = int'(use_ahead) + 1 + int'(use_after);
    ring_sent.push_back(sent);
  endfunction

  // packets back at the master, after the unit and the node after it
  function void ring_receive();
    bit        valid;
    bit [15:0] data;
    sent_t     sent;
    bit [31:0] value;
    bit [15:0] expected;
    valid = ring_out_valid === 1'b1;
    data = ring_out_data;
    if (use_after)
      node_after.step(valid, data, valid, data);
    if (!valid)
      return;
    case (receive_position)
      0: receive_header = data;
      1: receive_low = data;
      default: begin
        value = {data, receive_low};
        if (ring_sent.size() == 0)
          bench_fail($sformatf("ring packet %h came back to the master, which never sent it", receive_header));
        else begin
          sent = ring_sent.pop_front();
          // a request comes back as a response when some node took it, else with the count spent
          if (sent.header[15])
            expected = sent.header;
          else if (int'(ring_hops(sent.header)) < sent.nodes)
            expected = {1'b1, 7'd0, sent.header[7:6], receive_header[5], sent.header[4:0]};
          else
            expected = {1'b0, ring_hops(sent.header) - 7'(sent.nodes), sent.header[7:0]};
          if (receive_header !== expected)
            bench_fail($sformatf("ring packet sent with header %h came back as %h, expected %h", sent.header,
                                 receive_header, expected));
          if (expected[15] == sent.header[15] && value !== sent.data)
            bench_fail($sformatf("ring packet %h that no node took came back with data %h, sent %h",
                                 sent.header, value, sent.data));
          if (sent.tag != 0)
            ring_answers[sent.tag] = '{header: receive_header, data: value, status: receive_header[5]};
        end
      end
    endcase
    receive_position = (receive_position + 1) % 3;
  endfunction

  function void note_flush(realtime arrival, realtime header_time);
    busy_t busy;
    if (sweep_pending && cycle_at(header_time) + 2 < sweep_start_low + 128)
      return;
    if (sweep_pending)
      bench_fail("bench: flush request at the end of a sweep");
    // the flush request crosses in the loop that carries CONTROL, so the sweep starts after the response
    // leaves and within the crossing bound after the data high flit arrives
    sweep_pending = 1;
    sweep_start_low = cycle_at(header_time + ring_period_ns);
    sweep_start_high = cycle_at(arrival + CROSSING_NS + MARGIN_NS);
    busy.sure_from = header_time + ring_period_ns;
    busy.maybe_from = busy.sure_from - MARGIN_NS;
    busy.sure_to = time_of(sweep_start_low + 128) - MARGIN_NS;
    busy.maybe_to = time_of(sweep_start_high + 130) + CROSSING_NS + MARGIN_NS;
    busy_list.push_back(busy);
  endfunction

  // every core reset is busy from its pin until the sweep after its release ends
  function void note_reset_busy(realtime fall_time);
    busy_t busy;
    busy.maybe_from = fall_time - MARGIN_NS;
    busy.sure_from = fall_time + CROSSING_NS + MARGIN_NS;
    busy.sure_to = 1.0e9;
    busy.maybe_to = 1.0e9;
    busy_list.push_back(busy);
  endfunction

  function void note_reset_sweep(int first_cycle);
    sweep_pending = 1;
    sweep_start_low = first_cycle;
    sweep_start_high = first_cycle;
    busy_list[busy_list.size() - 1].sure_to = time_of(first_cycle + 128) - MARGIN_NS;
    busy_list[busy_list.size() - 1].maybe_to = time_of(first_cycle + 130) + CROSSING_NS + MARGIN_NS;
  endfunction

  // packets of the ring that the unit only passes on: responses, and requests for nodes after it
  function packet_t foreign_packet();
    packet_t p;
    p.header = 16'(random.next());
    if (!p.header[15]) begin
      p.header[4] = 1'b0;
      if (ring_hops(p.header) <= 7'(use_ahead))
        p.header[14:8] = 7'(use_ahead) + 7'd1 + 7'(random.below(3));
    end
    p.low = 16'(random.next());
    p.high = 16'(random.next());
    p.gap = 0;
    p.tag = 0;
    return p;
  endfunction

  // register and counter reads that run beside every test
  function packet_t background_request();
    packet_t p;
    if (random.chance(70))
      p = ring_request(2, random.below(8), 32'(random.next()));
    else
      p = ring_request(0, random.below(3), 32'(random.next()));
    return p;
  endfunction

  // a request for the unit, whose position is after the node ahead of it when that is in
  function packet_t ring_request(int op, int index, bit [31:0] value);
    return ring_request_at(int'(use_ahead), op, index, value);
  endfunction

  function packet_t ring_request_at(int hops, int op, int index, bit [31:0] value);
    packet_t p;
    p.header = ring_header(7'(hops), 2'(op), 4'(index));
    p.low = value[15:0];
    p.high = value[31:16];
    p.gap = random.below(3);
    p.tag = ring_next_tag;
    ring_next_tag++;
    return p;
  endfunction

  task automatic ring_transfer(int op, int index, bit [31:0] value, output response_t response);
    ring_transfer_at(int'(use_ahead), op, index, value, response);
  endtask

  task automatic ring_transfer_at(int hops, int op, int index, bit [31:0] value, output response_t response);
    packet_t p;
    int waited;
    p = ring_request_at(hops, op, index, value);
    ring_queue.push_back(p);
    waited = 0;
    while (!ring_answers.exists(p.tag) && waited < 400) begin
      @(negedge ring_clk);
      waited++;
    end
    if (!ring_answers.exists(p.tag)) begin
      bench_fail($sformatf("no ring response to op %0d index %0d", op, index));
      response = '{header: '0, data: '0, status: 0};
    end else begin
      response = ring_answers[p.tag];
      ring_answers.delete(p.tag);
    end
  endtask

  task automatic ring_read(int op, int index, output bit [31:0] value);
    response_t response;
    ring_transfer(op, index, 32'(random.next()), response);
    value = response.data;
  endtask

  task automatic ring_write(int index, bit [31:0] value);
    response_t response;
    ring_transfer(1, index, value, response);
  endtask

  task automatic wait_core(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_ring(int count);
    repeat (count) @(negedge ring_clk);
  endtask

  // flush and wait until STATUS shows the sweep done
  task automatic flush_tables();
    response_t response;
    bit [31:0] status;
    int polls;
    ring_transfer(3, random.below(16), 32'(random.next()), response);
    if (response.status)
      bench_fail("flush request answered with status 1");
    ring_read(0, 1, status);
    if (!status[0])
      bench_fail("STATUS[0] low right after the flush request");
    polls = 0;
    while (status[0] && polls < 60) begin
      wait_ring(2);
      ring_read(0, 1, status);
      polls++;
    end
    if (status[0])
      bench_fail("flush sweep never ended");
    while (sweep_pending)
      wait_core(4);
  endtask

  task automatic release_core();
    request_core_high = 1;
    wait_core(4);
  endtask

  task automatic release_ring();
    request_ring_high = 1;
    wait_ring(3);
  endtask

  // both domains out of reset, tables cleared, then the start redirect
  task automatic bring_up();
    bit [31:0] value;
    packet_t first;
    wait_ring(8);
    // the first packet goes in the first cycle the ring takes one
    first = ring_request(0, 0, 32'h0);
    first.gap = 0;
    ring_queue.push_back(first);
    request_ring_high = 1;
    wait_ring(10);
    if (!ring_answers.exists(first.tag) || ring_answers[first.tag].data != 32'h1FF)
      bench_fail("first ring access after the ring reset did not read CONTROL as 0x1FF");
    release_core();
    // the sweep that follows the reset, then one requested over the ring
    wait_ring(4);
    ring_read(0, 1, value);
    for (int polls = 0; polls < 60 && value[1:0] != 2'b00; polls++) begin
      wait_ring(2);
      ring_read(0, 1, value);
    end
    if (value[1:0] != 2'b00)
      bench_fail($sformatf("STATUS still reads %0d long after the core reset", value[1:0]));
    flush_tables();
  endtask

  task automatic start_core();
    start_id = 5'(random.below(32));
    request_start = 1;
    while (request_start)
      wait_core(1);
    wait_core(3);
    fetch_enable = 1;
  endtask

  // stop fetch, retire what is left, let the core go idle and read every counter
  task automatic drain_and_count();
    bit [31:0] value;
    int waited;
    draining = 1;
    retire_enable = 1;
    phase = 1;
    waited = 0;
    while ((flight.size() > 0 || owed_valid || injections.size() > 0 || model.waiting_count() > 0) &&
           waited < 3000) begin
      wait_core(1);
      waited++;
    end
    if (flight.size() > 0)
      bench_fail($sformatf("%0d blocks never retired", flight.size()));
    fetch_enable = 0;
    wait_core(200);
    for (int index = 0; index < 8; index++) begin
      ring_read(2, index, value);
      $display("counter %0d = %0d (model %0d)", index, value, model.count_low[index]);
      if (model.count_low[index] != model.count_high[index])
        $display("note: counter %0d is known only within %0d to %0d", index, model.count_low[index],
                 model.count_high[index]);
    end
  endtask

  // update counters read with the core quiet, so they must be exact
  task automatic quiet_update_counters(string where);
    bit [31:0] value;
    bit keep_retire;
    keep_retire = retire_enable;
    retire_enable = 0;
    pause_fetch = 1;
    wait_core(100);
    for (int index = 3; index <= 5; index++) begin
      ring_read(2, index, value);
      if (model.count_low[index] == model.count_high[index] && value != model.count_low[index][31:0])
        bench_fail($sformatf("counter %0d reads %0d %s, expected %0d", index, value, where, model.count_low[index]));
    end
    pause_fetch = 0;
    retire_enable = keep_retire;
  endtask

  function real accuracy();
    return warm_correct == 0 ? 0.0 : real'(warm_right) / real'(warm_correct);
  endfunction

  // directed cases, each from a core reset of its own so that one failure does not carry into the next

  function void case_begin(string name);
    case_name = name;
    case_errors = 0;
    case_errors_at = total_errors();
    $display("directed %s: begins at cycle %0d", name, cycle);
  endfunction

  function void case_check(bit condition, string text);
    if (condition)
      return;
    case_errors++;
    bench_errors++;
    $display("ERROR %0t cycle %0d: %s: %s", $realtime, cycle, case_name, text);
  endfunction

  function void case_end();
    int others;
    string verdict;
    others = total_errors() - case_errors_at - case_errors;
    if (case_errors == 0 && others == 0)
      verdict = $sformatf("directed %s: PASS", case_name);
    else
      verdict = $sformatf("directed %s: FAIL, %0d of its own checks and %0d other errors", case_name, case_errors,
                          others);
    $display("%s", verdict);
    case_verdicts.push_back(verdict);
  endfunction

  // one core cycle, with the stimulus set before it and its results read after it
  task automatic tick();
    @(negedge clk);
    #(period_ns / 4.0);
  endtask

  // the tables are read for a block taken now only when no training write can still land
  task automatic quiet();
    int waited;
    waited = 0;
    while ((model.waiting_count() > 0 || model.registered_update.valid || cycle <= model.last_read_cycle + 5) &&
           waited < 200) begin
      tick();
      waited++;
    end
  endtask

  // a start whose side lookup row no other start of the case uses, nor the start that follows it
  function bit [47:0] fresh_start(int after);
    bit [47:0] start;
    int tries;
    tries = 0;
    do begin
      address_cursor += 48'h2C4;
      start = address_cursor;
      tries++;
    end while ((rows_used[side_row(start)] || rows_used[side_row(start + 48'(after))]) && tries < 500);
    rows_used[side_row(start)] = 1'b1;
    rows_used[side_row(start + 48'(after))] = 1'b1;
    return start;
  endfunction

  function void drive_redirect(bit [4:0] id, bit [47:0] start, bit [2:0] kind, bit taken, bit exception, int offset);
    directed_redirect = '0;
    directed_redirect.valid = 1;
    directed_redirect.id = id;
    directed_redirect.start = start;
    directed_redirect.kind = kind;
    directed_redirect.taken = taken;
    directed_redirect.exception = exception;
    directed_offset = offset;
  endfunction

  function void drive_update(retire_t block);
    directed_update = '0;
    directed_update.valid = 1;
    directed_update.start = block.start;
    directed_update.target = block.target;
    directed_update.length = block.length;
    directed_update.kind = block.kind;
    directed_update.taken = block.taken;
    directed_update.id = block.id;
    directed_update.mispredict = block.mispredict;
    directed_update.exception = block.exception;
  endfunction

  // the oldest block in flight retires in the next cycle
  function void drive_oldest_update();
    if (directed_flight.size() == 0) begin
      case_check(0, "bench: no block in flight to retire");
      return;
    end
    last_retired_id = directed_flight[0].id;
    drive_update(directed_flight.pop_front());
  endfunction

  function void note_take(accepted_t block);
    foreach (directed_flight[i])
      case_check(directed_flight[i].id != block.id,
                 $sformatf("id %0d given to the block at %h while an older block in flight holds it", block.id,
                           block.start));
    directed_flight.push_back('{id: block.id, start: block.start, length: block.length, kind: block.kind,
                                taken: block.taken, target: block.start + 48'(block.length) + 48'd1,
                                mispredict: 0, exception: 0});
  endfunction

  task automatic take(output accepted_t block);
    int waited;
    if (!model.b.is_m)
      quiet();
    directed_ready = 1;
    waited = 0;
    do begin
      tick();
      waited++;
    end while (!directed_block.accepted && waited < 60);
    directed_ready = 0;
    block = directed_block;
    if (!block.accepted)
      case_check(0, "no block was offered to fetch within 60 cycles");
    else
      note_take(block);
  endtask

  // ticks until a block is offered, so after a redirect the count is the redirect's cycle
  task automatic await_offer(int limit, output int waited);
    waited = 0;
    do begin
      tick();
      waited++;
    end while (!directed_shown.valid && waited < limit);
    if (directed_shown.valid && directed_flight.size() > 0 && directed_flight[$].taken && !directed_flight[$].mispredict)
      directed_flight[$].target = directed_shown.start;
  endtask

  // the exit at offset resolves against the prediction, and younger blocks leave the flight
  function void resolve_flight(bit [4:0] id, bit [47:0] next, bit [2:0] kind, bit taken, int offset, bit exception);
    int index;
    index = -1;
    foreach (directed_flight[i])
      if (directed_flight[i].id == id)
        index = i;
    if (index < 0) begin
      case_check(0, $sformatf("bench: redirect for id %0d, which the case has not in flight", id));
      return;
    end
    while (directed_flight.size() > index + 1)
      void'(directed_flight.pop_back());
    if (exception) begin
      directed_flight[index].exception = 1;
      return;
    end
    directed_flight[index].length = 5'(offset);
    directed_flight[index].kind = kind;
    directed_flight[index].taken = taken;
    directed_flight[index].target = taken ? next : next + 48'h40;
    directed_flight[index].mispredict = 1;
  endfunction

  // a redirect from the instruction at offset, at the pin in the cycle this returns in
  task automatic resolve(bit [4:0] id, bit [47:0] next, bit [2:0] kind, bit taken, int offset);
    drive_redirect(id, next, kind, taken, 0, offset);
    resolve_flight(id, next, kind, taken, offset, 0);
    tick();
  endtask

  task automatic retire_all();
    int waited;
    waited = 0;
    while (directed_flight.size() > 0 && waited < 400) begin
      if (model.waiting_count() < 3)
        drive_oldest_update();
      tick();
      waited++;
    end
    quiet();
  endtask

  // counters read with the core quiet are exact
  task automatic check_counters(string when);
    bit [31:0] value;
    repeat (100)
      tick();
    for (int index = 0; index < 8; index++) begin
      ring_read(2, index, value);
      if (model.count_low[index] == model.count_high[index])
        case_check(value == model.count_low[index][31:0],
                   $sformatf("counter %0d reads %0d %s, expected %0d", index, value, when, model.count_low[index]));
    end
    tick();
  endtask

  function bit side_holds(bit [47:0] start, bit [2:0] kind);
    bit [127:0] entry;
    entry = model.tables.side[side_row(start)];
    return entry[127] && entry[126:113] == side_tag(start) && entry[107:105] == kind;
  endfunction

  task automatic restart_core();
    bit [4:0]  id;
    bit [47:0] start;
    int        waited;
    directed_flight.delete();
    directed_ready = 0;
    request_core_low = 1;
    wait_core(6);
    request_core_high = 1;
    wait_core(3);
    while (core_held || sweep_pending)
      wait_core(1);
    tick();
    address_cursor = 48'h0000_3A6C_0000 + 48'(random.below(64)) * 48'h1_0000;
    rows_used = '0;
    start = fresh_start(0);
    // after a core reset any redirect is a start
    id = 5'(random.below(32));
    drive_redirect(id, start, 3'(random.below(8)), random.next() & 1, random.next() & 1, -1);
    tick();
    await_offer(10, waited);
    case_check(waited == 3 && directed_shown.start == start && directed_shown.id == id + 5'd1,
               $sformatf("start after a core reset: block m offered in cycle %0d at %h with id %0d, expected cycle 3 at %h with id %0d",
                         waited, directed_shown.start, directed_shown.id, start, id + 5'd1));
  endtask

  // a side lookup entry, trained as the core would: a jump to the start is mispredicted, the block
  // there and the block after it resolve, and the three updates train it
  task automatic train_side(bit [47:0] start, bit [4:0] length, bit [2:0] kind, bit taken, bit [47:0] target,
                            bit [4:0] second_length, bit [2:0] second_kind, bit [47:0] second_target);
    accepted_t block;
    bit [47:0] second;
    take(block);
    quiet();
    resolve(block.id, start, KIND_JUMP, 1, block.length < 7 ? int'(block.length) : 7);
    take(block);
    second = taken ? target : start + 48'(length) + 48'd1;
    resolve(block.id, second, kind, taken, int'(length));
    take(block);
    if (second_kind != KIND_NONE)
      resolve(block.id, second_target, second_kind, 1, int'(second_length));
    retire_all();
    case_check(side_holds(start, kind), $sformatf("bench: the side lookup entry for %h was not trained", start));
  endtask

  // a call the target buffer missed, whose update goes with its redirect, leaves a filled entry
  task automatic outer_call(bit [47:0] callee, output bit [47:0] return_address);
    accepted_t block;
    take(block);
    quiet();
    drive_redirect(block.id, callee, KIND_CALL, 1, 0, 12);
    resolve_flight(block.id, callee, KIND_CALL, 1, 12, 0);
    drive_oldest_update();
    tick();
    return_address = block.start + 48'd13;
  endtask

  // block 4 ends in a branch, block 5 on its path in a return and block 6 in a call that the target
  // buffer missed, and 6 redirects before 4 frees its id
  task automatic case_squashed_call(bit reuse, int delay);
    accepted_t block;
    accepted_t block4;
    accepted_t block5;
    accepted_t block6;
    accepted_t reused;
    bit [47:0] function_start;
    bit [47:0] own_target;
    bit [47:0] correct;
    bit [47:0] alternate;
    bit [47:0] callee;
    bit [47:0] return_address;
    int        waited;
    case_begin($sformatf("placeholder of a squashed call, %s, block 4 redirecting %s",
                         reuse ? string'("its id given to a later block") : string'("return on the correct path"),
                         delay == 1 ? string'("in cycle 1 of the call redirect") :
                         $sformatf("%0d cycles after the call redirect", delay)));
    restart_core();
    function_start = fresh_start(11);
    train_side(function_start, 5'd10, KIND_COND, 0, '0, 5'd5, KIND_RETURN, fresh_start(0));
    correct = fresh_start(0);
    own_target = fresh_start(0);
    train_side(correct, 5'd6, KIND_RETURN, 1, own_target, 5'd31, KIND_NONE, '0);
    alternate = fresh_start(32);
    callee = fresh_start(0);

    outer_call(function_start, return_address);
    take(block4);
    take(block5);
    case_check(block4.kind == KIND_COND && block5.kind == KIND_RETURN,
               "bench: blocks 4 and 5 were not predicted as a branch and a return");
    take(block6);
    case_check(block6.start == return_address,
               $sformatf("block 6 starts at %h, expected %h from the top of the return stack", block6.start,
                         return_address));

    resolve(block6.id, callee, KIND_CALL, 1, 9);
    for (int c = 1; c < delay; c++)
      tick();
    resolve(block4.id, reuse ? alternate : correct, KIND_COND, 1, 10);

    if (!reuse) begin
      await_offer(12, waited);
      case_check(waited == 3 && directed_shown.start == correct && directed_shown.kind == KIND_RETURN,
                 $sformatf("the return on the correct path was offered in cycle %0d at %h, expected cycle 3 at %h",
                           waited, directed_shown.start, correct));
      take(block);
      await_offer(6, waited);
      case_check(directed_shown.start == own_target,
                 $sformatf("the return that meets the killed placeholder went to %h, expected its own target %h",
                           directed_shown.start, own_target));
    end else begin
      take(block);
      take(reused);
      case_check(reused.id == block6.id, $sformatf("bench: the later block got id %0d, not %0d", reused.id, block6.id));
      resolve(reused.id, correct, KIND_JUMP, 1, 3);
      await_offer(12, waited);
      case_check(waited == 3 && directed_shown.start == correct && directed_shown.kind == KIND_RETURN,
                 $sformatf("the return that meets the stale placeholder was offered in cycle %0d at %h, expected cycle 3 at %h without waiting for the block that reuses the id",
                           waited, directed_shown.start, correct));
      // the reusing block retires while the return is held, and its update must not fill the stale entry
      retire_all();
      repeat (4)
        tick();
      take(block);
      await_offer(6, waited);
      case_check(directed_shown.start == own_target,
                 $sformatf("the return that meets the stale placeholder went to %h, expected its own target %h and not the fill %h of the block that reuses the id",
                           directed_shown.start, own_target, reused.start + 48'd4));
    end
    retire_all();
    case_end();
  endtask

  // block r, the oldest in flight, ends in a call that the target buffer missed, its update follows
  // the call redirect by 0 to 3 cycles, and the callee is a return
  task automatic case_update_behind_call();
    accepted_t block;
    accepted_t call;
    bit [47:0] callee;
    int        offered;
    int        expected;
    case_begin("update close behind its call redirect, setup");
    restart_core();
    callee = fresh_start(0);
    train_side(callee, 5'd4, KIND_RETURN, 1, fresh_start(0), 5'd31, KIND_NONE, '0);
    case_end();
    for (int u = 0; u <= 3; u++) begin
      case_begin($sformatf("update close behind its call redirect, update in cycle %0d", u));
      take(call);
      case_check(directed_flight.size() == 1, "bench: block r is not the oldest in flight");
      drive_redirect(call.id, callee, KIND_CALL, 1, 0, 13);
      resolve_flight(call.id, callee, KIND_CALL, 1, 13, 0);
      if (u == 0)
        drive_oldest_update();
      tick();
      offered = -1;
      for (int c = 1; c <= 20 && offered < 0; c++) begin
        if (c == u)
          drive_oldest_update();
        tick();
        if (directed_shown.valid)
          offered = c;
      end
      expected = u + 3 > 3 ? u + 3 : 3;
      case_check(offered == expected && directed_shown.kind == KIND_RETURN && directed_shown.start == callee,
                 offered < 0 ? string'("the callee's return waited on the placeholder and was never offered") :
                 $sformatf("the callee's return was offered in cycle %0d at %h, expected cycle %0d at %h", offered,
                           directed_shown.start, expected, callee));
      take(block);
      await_offer(6, offered);
      case_check(directed_shown.start == call.start + 48'd14,
                 $sformatf("the callee's return went to %h, expected the call's start + length + 1 = %h",
                           directed_shown.start, call.start + 48'd14));
      retire_all();
      case_end();
    end
  endtask

  // x, the oldest block in flight, takes an exception, and its exit is a call that must push nothing;
  // with queued set, the two blocks before x retire in the two cycles before the redirect, so their
  // updates still wait and x is not the oldest id in flight
  task automatic case_exception_oldest(bit queued);
    accepted_t block;
    accepted_t oldest;
    bit [47:0] handler;
    bit [47:0] function_start;
    bit [47:0] return_address;
    longint unsigned untrained;
    int        waited;
    case_begin(queued ? string'("exception redirect on the oldest block not retired, the updates before it still queued") :
               string'("exception redirect on the oldest block"));
    restart_core();
    handler = fresh_start(0);
    train_side(handler, 5'd8, KIND_RETURN, 1, fresh_start(0), 5'd31, KIND_NONE, '0);
    function_start = fresh_start(0);
    outer_call(function_start, return_address);
    if (queued) begin
      take(block);
      take(block);
    end
    take(oldest);
    take(block);
    take(block);
    if (queued) begin
      drive_oldest_update();
      tick();
      drive_oldest_update();
      tick();
    end
    drive_redirect(oldest.id, handler, KIND_CALL, 1, 1, 0);
    resolve_flight(oldest.id, handler, KIND_CALL, 1, 0, 1);
    tick();
    if (queued)
      case_check(model.waiting_count() > 0 && model.in_flight(last_retired_id) && model.oldest != oldest.id,
                 "bench: no update of an older block waits when the exception is examined");
    await_offer(12, waited);
    case_check(waited == 3 && directed_shown.start == handler && directed_shown.id == oldest.id + 5'd1 &&
               directed_shown.source == 2'd3,
               $sformatf("the handler's first block was offered in cycle %0d at %h with id %0d, expected cycle 3 at %h with id %0d",
                         waited, directed_shown.start, directed_shown.id, handler, oldest.id + 5'd1));
    case_check(directed_shown.kind == KIND_RETURN, "bench: the handler's first block was not predicted as a return");
    take(block);
    await_offer(6, waited);
    case_check(directed_shown.start == return_address,
               $sformatf("the return after the exception went to %h, expected %h from the stack as it was before x",
                         directed_shown.start, return_address));
    // x still retires, with update_exception, and neither its update nor the next one is trained
    untrained = model.count_low[4];
    retire_all();
    case_check(model.count_low[4] == untrained + 2, "bench: the model trained the exception update or the one after it");
    case_end();
    if (queued)
      return;
    case_begin("exception redirect on the oldest block, counters read over the ring");
    check_counters("after the exception update");
    case_end();
  endtask

  // an interrupt after every block has retired and every update has read its checkpoint, with a block
  // waiting in the block register; the core names the id after the last block retired, which is the
  // waiting block's
  task automatic case_interrupt_idle(bit take_in_cycle0);
    accepted_t block;
    pred_t     waiting;
    bit [47:0] handler;
    bit [47:0] return_address;
    bit [4:0]  id;
    int        waited;
    case_begin(take_in_cycle0 ? string'("interrupt with nothing in flight, waiting block taken in its cycle 0") :
               string'("interrupt with nothing in flight and a block waiting"));
    restart_core();
    handler = fresh_start(0);
    train_side(handler, 5'd3, KIND_RETURN, 1, fresh_start(0), 5'd31, KIND_NONE, '0);
    outer_call(fresh_start(0), return_address);
    take(block);
    take(block);
    retire_all();
    await_offer(10, waited);
    waiting = directed_shown;
    case_check(waiting.valid && model.in_flight_count() == 0, "bench: no block waiting with nothing in flight");

    if (!take_in_cycle0) begin
      drive_redirect(block.id, fresh_start(0), KIND_JUMP, 1, 0, -1);
      tick();
      tick();
      case_check(!directed_shown.valid, "a redirect without exception left pred_valid high in its cycle 1");
      tick();
      case_check(directed_shown.valid && directed_shown.start == waiting.start && directed_shown.id == waiting.id,
                 $sformatf("a redirect without exception, with nothing in flight, was not ignored: cycle 2 shows %b %h id %0d, expected the waiting block %h id %0d",
                           directed_shown.valid, directed_shown.start, directed_shown.id, waiting.start, waiting.id));
      tick();
    end

    quiet();
    id = last_retired_id + 5'd1;
    case_check(id == waiting.id, $sformatf("bench: the waiting block holds id %0d, not %0d after the last block retired",
                                           waiting.id, id));
    drive_redirect(id, handler, 3'(random.below(8)), random.next() & 1, 1, -1);
    directed_ready = take_in_cycle0;
    tick();
    directed_ready = 0;
    if (take_in_cycle0)
      case_check(directed_block.accepted, "bench: the waiting block was not taken in the interrupt's cycle 0");
    tick();
    case_check(!directed_shown.valid, "pred_valid high in cycle 1 of the interrupt");
    tick();
    case_check(!directed_shown.valid,
               $sformatf("the interrupt was not taken as a start: cycle 2 offers %h with id %0d", directed_shown.start,
                         directed_shown.id));
    tick();
    case_check(directed_shown.valid && directed_shown.start == handler && directed_shown.id == id + 5'd1 &&
               directed_shown.source == 2'd3,
               $sformatf("the handler's first block is not offered in cycle 3 of the start: %b %h id %0d, expected %h id %0d",
                         directed_shown.valid, directed_shown.start, directed_shown.id, handler, id + 5'd1));
    take(block);
    await_offer(6, waited);
    case_check(directed_shown.start == 48'h0,
               $sformatf("the handler's return went to %h, expected 0 from the return stack cleared by the start",
                         directed_shown.start));
    retire_all();
    case_end();
  endtask

  // an interrupt in the cycle after the last update, whose checkpoint read still waits, so the unit
  // still has its id in flight; the core names the id after that block, and the interrupt is a start.
  // only the waiting update trains the handler's third block as a call, at the index of the handler's
  // first block with the history cleared, so the call is seen only when the update is trained and
  // the start has cleared the history
  task automatic case_interrupt_queued(bit take_in_cycle0);
    accepted_t block;
    accepted_t first;
    accepted_t second;
    accepted_t third;
    bit [47:0] handler;
    bit [47:0] callee;
    bit [4:0]  id;
    int        waited;
    case_begin(take_in_cycle0 ? string'("interrupt right after the last update, its update still queued, waiting block taken in cycle 0") :
               string'("interrupt right after the last update, its update still queued"));
    restart_core();
    handler = fresh_start(0);
    train_side(handler, 5'd3, KIND_RETURN, 1, fresh_start(0), 5'd31, KIND_NONE, '0);
    callee = fresh_start(0);

    // first start at the handler, with nothing in flight
    quiet();
    drive_redirect(last_retired_id + 5'd1, handler, KIND_JUMP, 1, 1, -1);
    tick();
    await_offer(8, waited);
    take(first);
    take(second);
    take(third);
    case_check(first.start == handler && second.start == 48'h0 && third.start == 48'h20 && third.kind == KIND_NONE,
               $sformatf("bench: the handler's blocks after the first start are at %h %h %h, kind %0d, expected %h 0 20 with a sequential third",
                         first.start, second.start, third.start, third.kind, handler));
    resolve(third.id, callee, KIND_CALL, 1, 5);
    await_offer(8, waited);

    // the three blocks retire in consecutive cycles, and the interrupt follows the last update
    for (int i = 0; i < 3; i++) begin
      drive_oldest_update();
      tick();
    end
    id = last_retired_id + 5'd1;
    case_check(id == directed_shown.id && directed_shown.start == callee,
               $sformatf("bench: the waiting block at %h holds id %0d, expected the callee with id %0d", directed_shown.start,
                         directed_shown.id, id));
    drive_redirect(id, handler, 3'(random.below(8)), random.next() & 1, 1, -1);
    directed_ready = take_in_cycle0;
    tick();
    directed_ready = 0;
    if (take_in_cycle0)
      case_check(directed_block.accepted, "bench: the waiting block was not taken in the interrupt's cycle 0");
    case_check(model.waiting_count() > 0 && model.in_flight(third.id),
               "bench: the last update no longer waits when the interrupt is examined");
    tick();
    case_check(!directed_shown.valid, "pred_valid high in cycle 1 of the interrupt");
    tick();
    case_check(!directed_shown.valid,
               $sformatf("the interrupt was not taken as a start: cycle 2 offers %h with id %0d", directed_shown.start,
                         directed_shown.id));
    tick();
    case_check(directed_shown.valid && directed_shown.start == handler && directed_shown.id == id + 5'd1 &&
               directed_shown.source == 2'd3,
               $sformatf("the handler's first block is not offered in cycle 3 of the start: %b %h id %0d, expected %h id %0d",
                         directed_shown.valid, directed_shown.start, directed_shown.id, handler, id + 5'd1));

    // the handler's blocks once the waiting update has trained
    quiet();
    take(block);
    await_offer(6, waited);
    case_check(directed_shown.start == 48'h0,
               $sformatf("the handler's return went to %h, expected 0 from the return stack cleared by the start, not %h",
                         directed_shown.start, third.start + 48'd6));
    take(block);
    await_offer(6, waited);
    case_check(directed_shown.start == 48'h20 && directed_shown.kind == KIND_CALL && directed_shown.length == 5'd5 &&
               directed_shown.source == 2'd1,
               $sformatf("the handler's third block is at %h with kind %0d, length %0d and source %0d, expected the call at 20 with length 5 from the target buffer",
                         directed_shown.start, directed_shown.kind, directed_shown.length, directed_shown.source));
    take(block);
    retire_all();
    check_counters("after a start with an update queued");
    case_end();
  endtask

  // a younger branch of block b redirects first, the older branch of the same block later
  task automatic case_two_redirects();
    accepted_t block;
    accepted_t early;
    bit [47:0] older_target;
    bit [47:0] younger_target;
    bit [47:0] expected;
    bit        swap;
    bit        younger_seen;
    int        delays [4];
    int        waited;
    delays = '{1, 2, 3, 5};
    case_begin("two redirects from one block, setup");
    restart_core();
    case_end();
    foreach (delays[d]) begin
      if (forbidden_order && d == 0)
        case_begin("two redirects from one block in the forbidden order, younger branch 1 cycle after the older");
      else
        case_begin($sformatf("two redirects from one block, older branch %0d cycle%s after the younger", delays[d],
                             delays[d] == 1 ? string'("") : string'("s")));
      take(block);
      older_target = fresh_start(0);
      younger_target = fresh_start(0);
      // the forbidden order, older first, once on request so that the stimulus check is seen to fire
      swap = forbidden_order && d == 0;
      expected = swap ? younger_target : older_target;
      if (swap)
        drive_redirect(block.id, older_target, KIND_COND, 1, 0, 4);
      else
        drive_redirect(block.id, younger_target, KIND_JUMP, 1, 0, 20);
      tick();
      younger_seen = 0;
      for (int c = 1; c < delays[d]; c++) begin
        directed_ready = c == 3;
        tick();
        directed_ready = 0;
        if (directed_block.accepted) begin
          early = directed_block;
          note_take(early);
        end
      end
      if (swap)
        drive_redirect(block.id, younger_target, KIND_JUMP, 1, 0, 20);
      else
        drive_redirect(block.id, older_target, KIND_COND, 1, 0, 4);
      resolve_flight(block.id, expected, swap ? KIND_JUMP : KIND_COND, 1, swap ? 20 : 4, 0);
      tick();
      for (int c = 1; c <= 3; c++) begin
        tick();
        if (directed_shown.valid && directed_shown.start == (swap ? older_target : younger_target))
          younger_seen = 1;
      end
      case_check(directed_shown.valid && directed_shown.start == expected && directed_shown.id == block.id + 5'd1 &&
                 directed_shown.source == 2'd3,
                 $sformatf("cycle 3 of the later redirect offers %b %h with id %0d, expected block m at %h with id %0d",
                           directed_shown.valid, directed_shown.start, directed_shown.id, expected, block.id + 5'd1));
      case_check(!younger_seen, "block m of the earlier redirect was offered after the later redirect");
      take(block);
      take(block);
      retire_all();
      case_end();
    end
  endtask

  // the unit full to the id limit with retirement held back, redirects on its youngest block and
  // on each block m in turn
  task automatic case_full_occupancy();
    accepted_t block;
    bit [4:0]  youngest;
    int        waited;
    int        first_update;
    int        offered;
    case_begin("repeated redirects at full occupancy");
    restart_core();
    for (int i = 0; i < 30; i++)
      take(block);
    for (int c = 0; c < 4; c++) begin
      tick();
      case_check(!directed_shown.valid, "a block is offered with 30 blocks in flight");
    end
    youngest = directed_flight[29].id;
    for (int round = 0; round < 4; round++) begin
      // later redirects of the youngest block come from older branches of it
      resolve(youngest, fresh_start(0), KIND_COND, 1, 24 - 6 * round);
      await_offer(8, waited);
      case_check(waited == 3 && directed_shown.id == youngest + 5'd1,
                 $sformatf("block m of the redirect on the youngest block offered in cycle %0d with id %0d, expected cycle 3 with id %0d",
                           waited, directed_shown.id, youngest + 5'd1));
      take(block);
      resolve(block.id, fresh_start(0), KIND_JUMP, 1, 9);
      for (int c = 1; c <= 8; c++) begin
        tick();
        case_check(!directed_shown.valid,
                   $sformatf("block m offered in cycle %0d of a redirect on block m with 31 blocks in flight", c));
      end
    end

    // the first update frees the oldest id, and the waiting block m is offered from then on
    first_update = -1;
    offered = -1;
    while (directed_flight.size() > 0) begin
      if (model.waiting_count() < 3) begin
        drive_oldest_update();
        if (first_update < 0)
          first_update = cycle + 1;
      end
      tick();
      if (directed_shown.valid && offered < 0)
        offered = cycle;
    end
    quiet();
    case_check(offered == first_update + 3,
               $sformatf("the waiting block m was offered in cycle %0d, expected %0d, the cycle after the first update frees the oldest id",
                         offered, first_update + 3));
    for (int i = 0; i < 6; i++)
      take(block);
    retire_all();
    case_end();
    case_begin("repeated redirects at full occupancy, counters read over the ring");
    check_counters("after the repeated redirects at full occupancy");
    case_end();
  endtask

  // a CONTROL value written over the ring, once it surely acts in the core
  task automatic set_control(bit [8:0] value);
    ring_write(0, 32'(value));
    while (model.control_settle >= cycle)
      tick();
    tick();
  endtask

  // a live placeholder at every position of the return stack, and a killed one whose id a later
  // block takes, one position deeper in each round; training is off so that the tables stay put
  task automatic case_stack_positions();
    accepted_t block;
    accepted_t call;
    accepted_t block4;
    accepted_t block5;
    accepted_t block6;
    accepted_t reused;
    bit [47:0] callee;
    bit [47:0] function_start;
    bit [47:0] correct;
    bit [47:0] own_target;
    bit [47:0] alternate;
    bit [47:0] deeper;
    bit [47:0] top_address;
    int        offered;
    int        expected;
    int        position;
    case_begin("placeholders at every return-stack position");
    restart_core();
    callee = fresh_start(0);
    train_side(callee, 5'd4, KIND_RETURN, 1, fresh_start(0), 5'd31, KIND_NONE, '0);
    function_start = fresh_start(11);
    train_side(function_start, 5'd10, KIND_COND, 0, '0, 5'd5, KIND_RETURN, fresh_start(0));
    correct = fresh_start(0);
    own_target = fresh_start(0);
    train_side(correct, 5'd6, KIND_RETURN, 1, own_target, 5'd31, KIND_NONE, '0);
    alternate = fresh_start(32);
    deeper = fresh_start(0);
    set_control(9'h1FB);
    outer_call(deeper, top_address);

    for (int level = 1; level <= RAS_DEPTH && case_errors < 6; level++) begin
      position = level % RAS_DEPTH;

      // a live placeholder one above the top, filled by an update 0 to 3 cycles behind its redirect
      take(call);
      drive_redirect(call.id, callee, KIND_CALL, 1, 0, 13);
      resolve_flight(call.id, callee, KIND_CALL, 1, 13, 0);
      tick();
      offered = -1;
      for (int c = 1; c <= 20 && offered < 0; c++) begin
        if (c == 1 + level % 3)
          drive_oldest_update();
        tick();
        if (directed_shown.valid)
          offered = c;
      end
      expected = 1 + level % 3 + 3;
      case_check(offered == expected,
                 $sformatf("position %0d: the return on a live placeholder was offered in cycle %0d, expected %0d",
                           (position + 1) % RAS_DEPTH, offered, expected));
      take(block);
      await_offer(6, offered);
      case_check(directed_shown.start == call.start + 48'd14,
                 $sformatf("position %0d: the return on a live placeholder went to %h, expected the fill %h",
                           (position + 1) % RAS_DEPTH, directed_shown.start, call.start + 48'd14));
      retire_all();

      // a killed placeholder at the top, and a later block with its id in flight
      take(block);
      resolve(block.id, function_start, KIND_JUMP, 1, 2);
      take(block4);
      take(block5);
      take(block6);
      case_check(block6.start == top_address && block4.kind == KIND_COND && block5.kind == KIND_RETURN &&
                 block6.kind != KIND_CALL && block6.kind != KIND_RETURN && block6.kind != KIND_INDIRECT_CALL,
                 $sformatf("position %0d: bench: blocks 4 to 6 at %h %h %h with kinds %0d %0d %0d, expected block 6 at %h",
                           position, block4.start, block5.start, block6.start, block4.kind, block5.kind, block6.kind,
                           top_address));
      resolve(block6.id, deeper, KIND_CALL, 1, 9);
      tick();
      resolve(block4.id, alternate, KIND_COND, 1, 10);
      await_offer(8, offered);
      take(block);
      take(reused);
      resolve(reused.id, correct, KIND_JUMP, 1, 3);
      await_offer(12, offered);
      case_check(offered == 3 && directed_shown.start == correct,
                 $sformatf("position %0d: the return on a killed placeholder whose id a later block holds was offered in cycle %0d, expected 3",
                           position, offered));
      retire_all();
      take(block);
      await_offer(6, offered);
      case_check(directed_shown.start == own_target,
                 $sformatf("position %0d: the return on a killed placeholder went to %h, expected its own target %h",
                           position, directed_shown.start, own_target));
      retire_all();

      // one position deeper
      outer_call(deeper, top_address);
      outer_call(deeper, top_address);
    end
    retire_all();
    set_control(9'h1FF);
    case_end();
  endtask

  // block m of the last redirect, a return whose top is the live placeholder of block call, waits
  // until the update of call fills it, and then returns to the fill
  task automatic expect_fill_wait(accepted_t call, int position, string path);
    accepted_t block;
    int        offered;
    offered = -1;
    for (int c = 1; c <= 6; c++) begin
      tick();
      if (directed_shown.valid && offered < 0)
        offered = c;
    end
    case_check(offered < 0,
               $sformatf("position %0d, %s: the return on a live placeholder was offered in cycle %0d, before its fill",
                         position, path, offered));
    drive_oldest_update();
    tick();
    offered = -1;
    for (int c = 1; c <= 8 && offered < 0; c++) begin
      tick();
      if (directed_shown.valid)
        offered = c;
    end
    case_check(offered == 3 && directed_shown.kind == KIND_RETURN,
               $sformatf("position %0d, %s: the return on a live placeholder was offered %0d cycles after the fill's update, expected 3",
                         position, path, offered));
    take(block);
    await_offer(6, offered);
    case_check(directed_shown.start == call.start + 48'd14,
               $sformatf("position %0d, %s: the return on a live placeholder went to %h, expected the fill %h", position,
                         path, directed_shown.start, call.start + 48'd14));
    retire_all();
  endtask

  // at every return-stack position: block m a return that must wait on a live placeholder at the
  // restored top, after a redirect that neither pushes nor pops and after one that pops, and two
  // returns taken back to back, the second meeting a killed placeholder below the first
  task automatic case_restore_positions();
    accepted_t block;
    accepted_t call;
    accepted_t inner;
    accepted_t outer;
    accepted_t first;
    accepted_t second;
    bit [47:0] back;
    bit [47:0] twice;
    bit [47:0] own_target;
    bit [47:0] popping;
    bit [47:0] deeper;
    bit [47:0] top_address;
    int        position;
    int        waited;
    int        taken_at;
    case_begin("returns on live and killed placeholders after restores, at every return-stack position");
    restart_core();
    back = fresh_start(0);
    train_side(back, 5'd4, KIND_RETURN, 1, fresh_start(0), 5'd31, KIND_NONE, '0);
    twice = fresh_start(0);
    own_target = fresh_start(0);
    train_side(twice, 5'd4, KIND_RETURN, 1, fresh_start(0), 5'd6, KIND_RETURN, own_target);
    popping = fresh_start(0);
    train_side(popping, 5'd5, KIND_RETURN, 1, fresh_start(0), 5'd31, KIND_NONE, '0);
    deeper = fresh_start(0);
    set_control(9'h1FB);
    outer_call(deeper, top_address);
    retire_all();

    for (int level = 0; level < RAS_DEPTH && case_errors < 6; level++) begin
      position = model.stack.pointer;

      // a jump redirect restores the top to a live placeholder
      take(call);
      resolve(call.id, deeper, KIND_CALL, 1, 13);
      take(inner);
      resolve(inner.id, back, KIND_JUMP, 1, 0);
      expect_fill_wait(call, (position + 1) % RAS_DEPTH, "jump redirect");

      // a return redirect pops to a live placeholder
      take(call);
      resolve(call.id, deeper, KIND_CALL, 1, 13);
      take(inner);
      resolve(inner.id, deeper + 48'h100, KIND_CALL, 1, 13);
      take(block);
      resolve(block.id, back, KIND_RETURN, 1, 0);
      expect_fill_wait(call, (position + 1) % RAS_DEPTH, "return redirect");

      // block outer pops the top, the call after it is squashed by the redirect of outer, and the
      // second of two returns meets the killed placeholder under the first
      take(block);
      quiet();
      drive_redirect(block.id, popping, KIND_JUMP, 1, 0, 2);
      resolve_flight(block.id, popping, KIND_JUMP, 1, 2, 0);
      drive_oldest_update();
      tick();
      take(outer);
      take(inner);
      case_check(outer.kind == KIND_RETURN && inner.start == top_address,
                 $sformatf("position %0d: bench: blocks at %h %h with kind %0d, expected a return and the top %h", position,
                           outer.start, inner.start, outer.kind, top_address));
      resolve(inner.id, deeper, KIND_CALL, 1, 9);
      if (level % 2 == 0)
        tick();
      resolve(outer.id, twice, KIND_CALL, 1, 3);
      drive_oldest_update();
      tick();
      await_offer(8, waited);
      quiet();
      directed_ready = 1;
      taken_at = -1;
      for (int c = 0; c < 4 && taken_at < 0; c++) begin
        tick();
        if (directed_block.accepted) begin
          first = directed_block;
          note_take(first);
          taken_at = cycle;
        end
      end
      tick();
      directed_ready = 0;
      second = directed_block;
      if (second.accepted)
        note_take(second);
      case_check(taken_at > 0 && second.accepted && first.kind == KIND_RETURN && second.kind == KIND_RETURN &&
                 second.start == outer.start + 48'd4,
                 $sformatf("position %0d: bench: the two returns were not taken back to back from %h", position,
                           outer.start + 48'd4));
      await_offer(6, waited);
      case_check(directed_shown.start == own_target,
                 $sformatf("position %0d: the second of two returns, on a killed placeholder, went to %h, expected its own target %h",
                           (position + 1) % RAS_DEPTH, directed_shown.start, own_target));
      retire_all();

      // one position deeper
      outer_call(deeper, top_address);
      outer_call(deeper, top_address);
    end
    retire_all();
    set_control(9'h1FF);
    case_end();
  endtask

  // blocks taken and retired until the id after the last block retired is the one given, so that an
  // interrupt with every block retired names it
  task automatic retire_up_to(bit [4:0] named);
    accepted_t block;
    bit [4:0]  last;
    forever begin
      last = directed_flight.size() > 0 ? directed_flight[$].id : last_retired_id;
      if (last + 5'd1 == named || case_errors >= 6)
        break;
      take(block);
      if (directed_flight.size() >= 16)
        retire_all();
    end
    retire_all();
  endtask

  // nested call redirects leave live placeholders, which later redirects must neither kill nor
  // lose; two rounds for each first id put every id at every position of the return stack
  task automatic case_nested_placeholders();
    accepted_t block;
    accepted_t chain [$];
    bit [47:0] back;
    bit [47:0] deeper;
    bit [47:0] handler;
    bit [47:0] return_address;
    bit [47:0] fill;
    int        depth;
    int        offered;
    int        waited;
    int        position;
    depth = 24;
    case_begin("nested call redirects, a live placeholder at every pairing of position and id");
    restart_core();
    back = fresh_start(0);
    train_side(back, 5'd4, KIND_RETURN, 1, fresh_start(0), 5'd31, KIND_NONE, '0);
    deeper = fresh_start(0);
    handler = fresh_start(0);
    set_control(9'h1FB);
    for (int round = 0; round < 64 && case_errors < 6; round++) begin
      // an interrupt with nothing in flight starts from an empty stack with the round's first id
      retire_up_to(5'(round / 2));
      quiet();
      drive_redirect(last_retired_id + 5'd1, handler, KIND_JUMP, 1, 1, -1);
      tick();
      await_offer(8, waited);
      case_check(directed_shown.valid && directed_shown.id == 5'(round / 2) + 5'd1,
                 $sformatf("round %0d: the handler's first block has id %0d, expected %0d", round, directed_shown.id,
                           5'(round / 2) + 5'd1));
      for (int k = 0; k < (round % 2) * depth; k++)
        outer_call(deeper, return_address);

      chain.delete();
      take(block);
      quiet();
      for (int j = 1; j <= depth; j++) begin
        chain.push_back(block);
        drive_redirect(block.id, j == depth ? back : deeper + 48'(j) * 48'h100, KIND_CALL, 1, 0, 13);
        resolve_flight(block.id, j == depth ? back : deeper + 48'(j) * 48'h100, KIND_CALL, 1, 13, 0);
        tick();
        if (j < depth)
          take(block);
      end

      // the return at the bottom waits for the youngest fill
      offered = -1;
      while (directed_flight.size() > 0) begin
        if (model.waiting_count() < 3)
          drive_oldest_update();
        tick();
        if (directed_shown.valid && offered < 0)
          offered = cycle;
      end
      if (offered < 0)
        await_offer(20, waited);
      case_check(directed_shown.valid && directed_shown.start == back && directed_shown.kind == KIND_RETURN &&
                 (offered < 0 || offered > cycle - 3),
                 $sformatf("round %0d: the return on the youngest placeholder at position %0d was offered in cycle %0d, before the fill",
                           round, ((round % 2) * depth + depth) % RAS_DEPTH, offered));
      take(block);

      // each return in turn takes its own call's fill
      for (int j = depth; j >= 1; j--) begin
        position = ((round % 2) * depth + j) % RAS_DEPTH;
        fill = chain[j - 1].start + 48'd14;
        await_offer(6, waited);
        case_check(directed_shown.valid && directed_shown.start == fill,
                   $sformatf("round %0d: the return on the placeholder at position %0d with id %0d went to %h, expected its fill %h",
                             round, position, chain[j - 1].id, directed_shown.start, fill));
        if (j == 1)
          break;
        if (directed_flight.size() > 16)
          retire_all();
        take(block);
        resolve(block.id, back, KIND_JUMP, 1, 0);
        await_offer(6, waited);
        case_check(waited == 3 && directed_shown.start == back,
                   $sformatf("round %0d: the return on the filled entry at position %0d was offered in cycle %0d, expected 3",
                             round, (position + RAS_DEPTH - 1) % RAS_DEPTH, waited));
        take(block);
      end
      retire_all();
    end
    set_control(9'h1FF);
    case_end();
  endtask

  // fetch and retire at one block a cycle with updates disabled, until counter 4 has passed 2^16, so
  // that the counter's upper half is read over the ring at least once
  task automatic case_untrained_count();
    bit [31:0] value;
    int        updates;
    case_begin("counter 4 past 65,536 untrained updates");
    restart_core();
    set_control(9'h1FB);
    directed_ready = 1;
    updates = 0;
    while (updates < UNTRAINED_UPDATES && case_errors == 0 && total_errors() == case_errors_at) begin
      tick();
      if (directed_block.accepted)
        note_take(directed_block);
      if (directed_flight.size() > 3 && model.waiting_count() < 3) begin
        drive_oldest_update();
        updates++;
      end
    end
    directed_ready = 0;
    retire_all();
    check_counters("after the untrained updates");
    ring_read(2, 4, value);
    case_check(value >= 32'h1_0000, $sformatf("counter 4 reads %0d, short of 65,536", value));
    set_control(9'h1FF);
    case_end();
  endtask

  task automatic directed_tests();
    if (test_name != "calls" && test_name != "exceptions" && test_name != "redirects" && test_name != "limit" &&
        test_name != "training")
      return;
    directed = 1;
    case (test_name)
      "calls": begin
        case_squashed_call(0, 6);
        case_squashed_call(0, 1);
        case_squashed_call(1, 6);
        case_squashed_call(1, 1);
        case_update_behind_call();
        case_stack_positions();
        case_restore_positions();
        case_nested_placeholders();
      end
      "exceptions": begin
        case_exception_oldest(0);
        case_exception_oldest(1);
        case_interrupt_idle(0);
        case_interrupt_idle(1);
        case_interrupt_queued(0);
        case_interrupt_queued(1);
      end
      "redirects": case_two_redirects();
      "training": case_untrained_count();
      default: case_full_occupancy();
    endcase
    // the random part begins from a core reset of its own
    request_core_low = 1;
    wait_core(6);
    request_core_high = 1;
    wait_core(3);
    while (core_held || sweep_pending)
      wait_core(1);
    directed = 0;
  endtask

  // the unit between two nodes of the bench's own, or with one of them
  task automatic case_ring_positions();
    response_t response;
    int        unit;
    int        nodes;
    bit [31:0] expected;
    bit [31:0] written;
    int        keep_background;
    keep_background = background_percent;
    background_percent = 0;
    for (int setting = 0; setting < 3; setting++) begin
      while (ring_queue.size() > 0 || ring_position != 0 || ring_sent.size() > 0)
        wait_ring(1);
      wait_ring(3);
      // the other nodes start from values of their own, so a read that reaches the wrong node shows
      node_ahead = new();
      node_after = new();
      node_ahead.control = 9'h0C3;
      node_after.control = 9'h13C;
      use_ahead = setting != 1;
      use_after = setting != 2;
      unit = int'(use_ahead);
      nodes = int'(use_ahead) + 1 + int'(use_after);
      case_begin($sformatf("ring addressing by position, unit %s", setting == 0 ? string'("between two other nodes") :
                           setting == 1 ? string'("first with a node after it") : string'("last with a node ahead of it")));

      // writes to the other nodes
      if (use_ahead) begin
        ring_transfer_at(0, 1, 0, 32'h0000_00A5, response);
        case_check(response.header == {1'b1, 7'd0, RING_WRITE_REGISTER, 1'b0, 1'b0, 4'd0},
                   $sformatf("a write with hop count 0 came back as %h, not as the response of the node ahead", response.header));
      end
      if (use_after) begin
        ring_transfer_at(unit + 1, 1, 0, 32'h0000_015A, response);
        case_check(response.header == {1'b1, 7'd0, RING_WRITE_REGISTER, 1'b0, 1'b0, 4'd0},
                   $sformatf("a write with hop count %0d came back as %h, not as the response of the node after the unit",
                             unit + 1, response.header));
      end

      // reads from every position, and one beyond the last node
      for (int round = 0; round < 2; round++) begin
        for (int position = 0; position <= nodes; position++) begin
          ring_transfer_at(position, 0, 0, 32'(random.next()), response);
          if (position == nodes)
            case_check(!response.header[15] && ring_hops(response.header) == 7'd0,
                       $sformatf("a request for the position after the last node came back as %h, expected a request with hop count 0",
                                 response.header));
          else begin
            expected = position == unit ? 32'(ring_model.control) :
                       position < unit ? 32'h0000_00A5 : 32'h0000_015A;
            if (round == 0 && position == unit)
              case_check(expected == 32'h0000_01FF, "bench: the unit's CONTROL changed by a write to another node");
            case_check(response.header == {1'b1, 7'd0, RING_READ_REGISTER, 1'b0, 1'b0, 4'd0} &&
                       response.data == expected,
                       $sformatf("a CONTROL read with hop count %0d came back as %h with %h, expected the response of the %s with %h",
                                 position, response.header, response.data,
                                 position == unit ? string'("unit") : position < unit ? string'("node ahead") : string'("node after"), expected));
          end
        end
        // a write to the unit changes neither neighbour
        written = round == 0 ? 32'h0000_01F7 : 32'h0000_01FF;
        ring_transfer_at(unit, 1, 0, written, response);
        case_check(ring_model.control == written[8:0], "bench: the write with the unit's hop count did not reach the unit's model");
      end

      // counters: the unit's come from the core, the other nodes have none
      ring_transfer_at(unit, 2, 0, 32'(random.next()), response);
      if (use_after) begin
        ring_transfer_at(unit + 1, 2, 0, 32'(random.next()), response);
        case_check(response.header[15] && response.data == 32'd0,
                   $sformatf("a counter read of the node after the unit came back as %h with %h", response.header, response.data));
      end
      while (ring_queue.size() > 0 || ring_position != 0 || ring_sent.size() > 0)
        wait_ring(1);
      wait_ring(3);
      use_ahead = 0;
      use_after = 0;
      case_end();
    end
    background_percent = keep_background;
  endtask

  // tests

  task automatic run_episodes(int cycles);
    int end_cycle;
    end_cycle = cycle + cycles;
    retire_enable = 1;
    while (cycle < end_cycle && total_errors() < 40)
      wait_core(50);
  endtask

  task automatic test_ring();
    bit [31:0] value;
    response_t response;
    bit [8:0] setting;

    case_ring_positions();
    foreign_percent = 20;
    // registers
    ring_read(0, 0, value);
    ring_read(0, 1, value);
    ring_read(0, 2 + random.below(14), value);
    ring_write(0, 32'h0000_01FF);
    ring_write(2, 32'h0000_0055);
    ring_write(1, 32'h0000_0003);
    ring_read(0, 0, value);
    if (value != 32'h1FF)
      bench_fail("CONTROL changed by a write to another index");
    ring_read(2, 8 + random.below(8), value);
    wait_core(2000);

    // each enable off in turn, then back on
    ring_write(0, 32'h0000_001F);
    wait_core(3000);
    ring_write(0, 32'h0000_01F7);
    wait_core(2000);
    ring_write(0, 32'h0000_01FE);
    wait_core(1500);
    ring_write(0, 32'h0000_01EF);
    wait_core(1500);
    ring_write(0, 32'h0000_01FD);
    wait_core(1500);

    // updates disabled: the retire gate stays shut while the value crosses
    retire_enable = 0;
    ring_write(0, 32'h0000_01FB);
    wait_core(120);
    retire_enable = 1;
    wait_core(800);
    quiet_update_counters("with updates disabled");
    retire_enable = 0;
    ring_write(0, 32'h0000_01FF);
    wait_core(120);
    retire_enable = 1;
    wait_core(300);
    quiet_update_counters("after updates are enabled again");
    wait_core(1200);

    // flushes in mid-traffic with a warm target buffer, whose hits must stay off during each sweep;
    // updates go only while the sweep surely runs, and none as it may end
    repeat (4) begin
      retire_enable = 0;
      wait_core(40);
      ring_transfer(3, 0, 32'h1234_5678, response);
      begin
        int waited;
        waited = 0;
        while (model.sweep != 1 && waited < 400) begin
          wait_core(1);
          waited++;
        end
        retire_enable = 1;
        // a second request while the sweep runs starts nothing
        ring_transfer(3, 5, 32'h0, response);
        while (model.sweep == 1)
          wait_core(1);
        retire_enable = 0;
        while (sweep_pending)
          wait_core(1);
        quiet_update_counters("after a flush");
        wait_core(400);
        retire_enable = 1;
        wait_core(300);
        quiet_update_counters("after updates resume from a flush");
      end
      wait_core(3000);
    end
    foreign_percent = 0;
  endtask

  task automatic test_core_reset();
    bit [31:0] value;
    response_t response;
    wait_core(4000);
    // core reset in mid-traffic, ring requests during it
    request_core_low = 1;
    wait_core(100);
    ring_read(2, 0, value);
    ring_read(2, 3, value);
    ring_transfer(3, 0, 32'hABCD_0123, response);
    ring_read(0, 1, value);
    ring_write(0, 32'h0000_00FF);
    ring_read(2, 7, value);
    wait_core(20);
    // first allowed cycle: a redirect one edge earlier is lost, the next one starts
    request_start_early = 1;
    request_start = 1;
    request_core_high = 1;
    while (request_start)
      wait_core(1);
    wait_core(3000);
    ring_write(0, 32'h0000_01FF);
    wait_core(3000);
  endtask

  task automatic test_ring_reset();
    wait_core(2500);
    // each ring reset with a control value the core must keep until the ring is back
    for (int i = 0; i < 6; i++)
      ring_reset_with(i % 2 == 0 ? 32'h0000_001F : 32'h0000_01F7);
  endtask

  task automatic ring_reset_with(bit [31:0] setting);
    bit [31:0] value;
    packet_t first;
    ring_write(0, setting);
    wait_core(600);
    // ring reset between packets, with the core busy
    background_percent = 0;
    while (ring_queue.size() > 0 || ring_position != 0 || ring_sent.size() > 0)
      wait_ring(1);
    request_ring_low = 1;
    wait_ring(60);
    // the first packet goes in the first cycle the ring takes one
    first = ring_request(0, 0, 32'h0);
    first.gap = 0;
    ring_queue.push_back(first);
    request_ring_high = 1;
    wait_ring(10);
    if (!ring_answers.exists(first.tag) || ring_answers[first.tag].data != 32'h1FF)
      bench_fail("first ring access after the ring reset did not read CONTROL as 0x1FF");
    background_percent = 4;
    ring_read(2, 0, value);
    wait_core(800);
  endtask

  initial begin
    bit [63:0] seed_value;
    int failures;
    test_name = "workload";
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
    forbidden_order = $test$plusargs("forbidden_redirect_order");
    foreach (redirect_order[i])
      redirect_order[i] = -1;
    seed_value = 64'(seed) * 64'h9E37_79B9 + 64'h1234;
    random = new(seed_value);

    exact_mode = 1;
    style = STYLE_MIXED;
    run_cycles = 12000;
    warm_blocks = 300;
    nest_indirect_percent = 8;
    nest_side_call_percent = 8;
    case (test_name)
      "workload": begin
        exact_mode = 0;
        same_cycle_percent = 30;
        stall_percent = 4;
        stall_longest = 3;
        retire_low = 2;
        retire_high = 8;
        run_cycles = 16000;
        nest_indirect_percent = 2;
        nest_side_call_percent = 2;
        late_update_percent = 20;
      end
      "stalls": begin
        style = STYLE_LOOPS;
        stall_percent = 30;
        stall_longest = 8;
        run_cycles = 30000;
        warm_blocks = 1500;
        episode_low = 4;
        episode_high = 12;
      end
      "redirects": begin
        inject_percent = 12;
        exception_percent = 10;
        run_cycles = 14000;
      end
      "exceptions": begin
        inject_percent = 15;
        exception_percent = 15;
        run_cycles = 6000;
      end
      "limit": begin
        episode_low = 35;
        episode_high = 60;
        inject_percent = 3;
        run_cycles = 12000;
      end
      "calls": begin
        style = STYLE_CALLS;
        stall_percent = 15;
        stall_longest = 4;
        run_cycles = 30000;
        warm_blocks = 1500;
        nest_indirect_percent = 0;
        nest_side_call_percent = 0;
      end
      "training": begin
        exception_percent = 4;
        burst_percent = 15;
        control_percent = 20;
        run_cycles = 16000;
      end
      "queue": begin
        burst_percent = 70;
        run_cycles = 12000;
      end
      "history": begin
        style = STYLE_HISTORY;
        stall_percent = 20;
        stall_longest = 4;
        run_cycles = 60000;
      end
      "ring", "core_reset", "ring_reset": begin
        exact_mode = 0;
        exception_percent = 5;
        interrupt_per_thousand = 3;
        stall_percent = 5;
        stall_longest = 3;
        run_cycles = 60000;
        same_cycle_percent = 20;
        late_update_percent = 40;
        nest_indirect_percent = 0;
        nest_side_call_percent = test_name == "ring" ? 30 : 100;
      end
      default: begin
        $display("BENCH FAIL unknown test %s", test_name);
        $finish;
      end
    endcase

    // the power-up reset counts as busy, as every core reset does
    note_reset_busy(0.0);
    failures = history_selftest(seed_value);
    if (failures != 0)
      bench_fail($sformatf("model: folded history self-test failed %0d times", failures));

    code = new(seed_value ^ 64'hC0FFEE, style, nest_indirect_percent, nest_side_call_percent);
    model = new(exact_mode);
    ring_model = new();
    ready_to_run = 1;
    $display("test %s seed %0d period %0.3f ns, %s model, %0d branches", test_name, seed, period_ns,
             exact_mode ? "exact" : "port-level", code.branches);

    warm_after = warm_blocks;
    background_percent = 0;
    void'($value$plusargs("warm=%d", warm_after));
    void'($value$plusargs("cycles=%d", run_cycles));
    bring_up();
    directed_tests();
    start_core();
    background_percent = 4;
    retire_enable = 1;

    case (test_name)
      "ring":       test_ring();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      default:      ;
    endcase
    run_episodes(run_cycles);

    drain_and_count();
    finish_run();
  end

  task automatic finish_run();
    real per_cycle;
    per_cycle = model.eligible_cycles == 0 ? 0.0 : real'(model.eligible_blocks) / real'(model.eligible_cycles);
    $display("blocks %0d, correct path %0d, right %0d, accuracy after warm-up %0.4f",
             model.count_low[0], correct_blocks, right_blocks, accuracy());
    $display("redirects taken %0d (%0d for exceptions), ignored %0d, injected %0d, bursts %0d, trained %0d, exact blocks %0d, port-level blocks %0d",
             taken_seen, exceptions_seen, ignored_seen, injected, bursts, model.trained, model.exact_blocks,
             model.loose_blocks);
    $display("ring flits checked %0d, updates %0d, with exception %0d, control changes %0d", ring_checked_flits,
             updates_sent, exception_updates, control_changes);
    $display("exception redirects checked %0d, with updates queued %0d, interrupts %0d, with updates queued %0d",
             exceptions_checked, exceptions_queued, interrupts_sent, interrupts_queued);
    if (test_name == "workload") begin
      $display("FIGURE blocks_per_cycle %0.4f", per_cycle);
      $display("FIGURE redirect_cycles_max %0d", model.redirect_latency_max);
      if (model.eligible_blocks != model.eligible_cycles)
        bench_fail($sformatf("%0d blocks in %0d eligible cycles", model.eligible_blocks, model.eligible_cycles));
      if (model.redirect_latency_max > 7 || model.redirect_latency_max < 3)
        bench_fail($sformatf("redirect latency %0d", model.redirect_latency_max));
    end
    $display("FIGURE cycles %0d", cycle);
    foreach (case_verdicts[i])
      $display("%s", case_verdicts[i]);
    check_quality();
    if (total_errors() == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL %0d errors", total_errors());
      $error("%0d errors", total_errors());
    end
    $finish;
  endtask

  task automatic check_quality();
    real floor;
    floor = 0.0;
    case (test_name)
      "stalls":   floor = 0.98;
      "calls":    floor = 0.98;
      "workload": floor = 0.90;
      default:    floor = 0.0;
    endcase
    if (!exact_mode && exception_percent > 0 && exceptions_queued == 0)
      bench_fail("no exception redirect was taken while updates were queued");
    if (interrupt_per_thousand > 0 && interrupts_queued == 0)
      bench_fail("no interrupt was taken as a start while updates were queued");
    if (floor > 0.0 && warm_correct < 500)
      bench_fail($sformatf("accuracy not measured: %0d correct-path blocks after warm-up", warm_correct));
    else if (accuracy() < floor)
      bench_fail($sformatf("accuracy %0.4f below %0.2f", accuracy(), floor));
  endtask

  // watchdog
  initial begin
    #(400000.0);
    $display("ERROR watchdog at %0t", $realtime);
    $display("BENCH FAIL watchdog");
    $error("watchdog");
    $finish;
  end

endmodule
