`timescale 1ns/1ps

module callander_bpu_tb;
  import bpu_ref_pkg::*;

  // ring crossing bound: eight ring cycles, with a margin for the sampling edges
  localparam realtime CROSSING_NS = 80.0;
  localparam realtime MARGIN_NS = 12.0;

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

  // register ring master state
  packet_t     ring_queue [$];
  response_t   ring_answers [int];
  int          ring_tags [$];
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
  } flight_t;

  typedef struct {
    int        cycle;
    redirect_t redirect;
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
  int          owed_cycle = 0;
  int          owed_sent_cycle = -1;
  int          meant_ignored_cycle = -1;
  bit          same_cycle_update = 0;
  bit          early_update = 0;
  int          early_update_percent = 0;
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
  int          burst_percent = 0;
  int          episode_low = 6;
  int          episode_high = 26;
  bit          request_start = 0;
  bit          request_start_early = 0;
  bit [4:0]    start_id;
  bit          request_core_low = 0;
  bit          request_core_high = 0;
  bit          draining = 0;
  bit          pause_fetch = 0;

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
    owed_cycle = cycle + random.range(redirect_low, redirect_high);
    // a call's update sometimes goes one cycle ahead of its redirect, which leaves the placeholder unfilled
    early_update = pushes(owed.kind) && !owed.exception && !sweep_pending && random.chance(early_update_percent);
    // or one cycle after it, behind the updates of two older blocks held back until then, so the
    // fill lands while the block's id is still in flight and the callee's first blocks are offered
    late_update = !early_update && pushes(owed.kind) && random.chance(late_update_percent);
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
    if (outcome.start) begin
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

  // redirects from the execution side and from the test's injections

  function redirect_t choose_redirect();
    redirect_t none;
    none = '0;
    if (!fetch_enable && !burst_active && !draining)
      return none;
    if (burst_active && cycle - burst_start < 12)
      return burst_redirect;
    // an exact run keeps the side lookup read apart from training writes
    if (exact_mode && (cycle <= model.last_read_cycle + 4 || (phase == 1 && !draining)))
      return none;
    if (injections.size() > 0 && injections[0].cycle <= cycle) begin
      injection_t item;
      injected++;
      item = injections.pop_front();
      meant_ignored_cycle = item.expect_ignored ? cycle : -1;
      return item.redirect;
    end
    if (owed_valid && !owed_sent && cycle >= owed_cycle && !early_update) begin
      owed_sent = 1;
      owed_sent_cycle = cycle;
      same_cycle_update = !late_update && random.chance(same_cycle_percent);
      inject_after_owed();
      return owed;
    end
    return none;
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
    r.exception = random.chance(20);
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
        (model.expected_valid() == 1 && !draining)) begin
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
        item.redirect.exception = random.chance(25);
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
        !early_due(index) && !late_due(index))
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
        !early_due(index) && !late_due(index))
      return 0;
    return 1;
  endfunction

  function bit late_due(int index);
    return late_update && owed_valid && owed_sent && owed_sent_cycle == cycle - 1 && owed.id == flight[index].id &&
           index == 0 && model.registered_redirect.valid && model.registered_redirect == owed;
  endfunction

  function bit early_due(int index);
    return early_update && owed_valid && !owed_sent && owed.id == flight[index].id && index == 0 &&
           cycle >= owed_cycle - 1 && !sweep_pending && fetch_enable;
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
    u.exception = random.chance(exception_percent);
    if (early_due(0)) begin
      early_update = 0;
      owed_cycle = cycle + 1;
    end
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
      if (cycle < flight[0].retire_cycle && !draining &&
          !(same_cycle_update && owed_sent && owed_sent_cycle == cycle && owed.id == flight[0].id) &&
          !early_due(0) && !late_due(0))
        return none;
    end
    if (model.waiting_count() >= 3)
      return none;
    if (late_update && owed_valid && !owed_sent && cycle < owed_cycle - 1)
      return none;
    return make_update();
  endfunction

  function bit choose_ready();
    if (!fetch_enable || draining || pause_fetch)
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
      flight.delete();
      owed_valid = 0;
      injections.delete();
      path_ok = 0;
      phase = 0;
      burst_active = 0;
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
    if (!(cycle >= core_fall_cycle && cycle < core_fall_cycle + 2) && !core_held) begin
      unblock_successor();
      ready = choose_ready();
      if (fetch_enable && !draining && (!exact_mode || phase == 0))
        plan_injection();
      r = choose_redirect();
      u = choose_update();
    end
    if (request_start && (cycle == core_rise_cycle + 2 || !core_held) && !(cycle < core_rise_cycle + 2)) begin
      request_start = 0;
      r = '0;
      r.valid = 1;
      r.id = start_id;
      r.start = path_at(retired_seq).start;
      r.taken = random.next() & 1;
      r.kind = 3'(random.below(8));
      r.exception = random.next() & 1;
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
    on_outcome(outcome);
    if (block.accepted)
      on_accept(block);
    successor_check();
    episode_control(pred_valid === 1'b1);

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
      RING_PASS: begin
        if (data !== ring_expected.data)
          bench_fail($sformatf("ring flit %h passed as %h", ring_expected.data, data));
      end
      RING_HEADER: begin
        ring_observed_header = data;
        if ({data[15], data[14:10], data[8:0]} !== {1'b1, header[14:10], header[8:0]})
          bench_fail($sformatf("ring response header %h for request %h", data, header));
        rule = (header[11:10] == 2'd2 || header[11:10] == 2'd3) ? core_reset_status(ring_header_time) : 0;
        if (!status_allows(rule, data[9]))
          bench_fail($sformatf("ring response status %b for request %h, expected %0d", data[9], header, rule));
      end
      RING_DATA: begin
        if (!ring_expected.high_half) begin
          ring_observed_low = data;
          ring_sent_low = ring_expected.data;
          return;
        end
        value = {data, ring_observed_low};
        if (ring_observed_header[9]) begin
          if (value != 0)
            bench_fail($sformatf("ring response %h with status 1 carries data %h", ring_observed_header, value));
        end else begin
          case (header[11:10])
            2'd0: begin
              if (header[7:0] == 8'd0) begin
                if (value != {23'b0, ring_model.control})
                  bench_fail($sformatf("CONTROL read %h, expected %h", value, ring_model.control));
              end else if (header[7:0] == 8'd1) begin
                if (value[31:2] != 0 ||
                    !status_allows(flush_busy_status(ring_header_time), value[0]) ||
                    !status_allows(core_reset_status(ring_header_time), value[1]))
                  bench_fail($sformatf("STATUS read %h", value));
              end else if (value != 0)
                bench_fail($sformatf("register %0d read %h, expected 0", header[7:0], value));
            end
            2'd1, 2'd3: begin
              if (value != {ring_expected.data, ring_sent_low})
                bench_fail($sformatf("ring request %h data %h left as %h", header, {ring_expected.data, ring_sent_low}, value));
            end
            default: begin
              if (header[7:0] >= 8'd8) begin
                if (value != 0)
                  bench_fail($sformatf("counter %0d read %h, expected 0", header[7:0], value));
              end else begin
                model.counter_window(int'(header[7:0]), ring_header_time - CROSSING_NS - MARGIN_NS,
                                     ring_header_time + 2.0 * period_ns, low_count, high_count,
                                     reset_seen, found);
                if (!found)
                  bench_fail("bench: no counter history for a ring read");
                else if ((reset_seen && 64'(value) > high_count) ||
                         (!reset_seen && (64'(value) < low_count || 64'(value) > high_count)))
                  bench_fail($sformatf("counter %0d read %0d, expected %0d to %0d", header[7:0], value,
                                       low_count, high_count));
              end
            end
          endcase
        end
        if (ring_tags.size() > 0)
          ring_answers[ring_tags.pop_front()] = '{header: ring_observed_header, data: value, status: ring_observed_header[9]};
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
      ring_tags.delete();
    end
    if (ring_cycle_count == ring_rise_cycle + 2) begin
      ring_held = 0;
      model.set_control(CONTROL_DEFAULT, cycle + int'((CROSSING_NS + MARGIN_NS + 10.0) / period_ns) + 4);
    end

    // the flit driven last cycle shows now
    if (ring_expected_judged)
      ring_check_output();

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
        if (ring_current.tag != 0)
          ring_tags.push_back(ring_current.tag);
      end else if (ring_position == 0 && random.chance(foreign_percent)) begin
        ring_current = foreign_packet();
        ring_gap_left = random.below(3);
        valid = 1;
        data = ring_current.header;
        ring_position = 1;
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
      if (out.role == RING_DATA && out.high_half && out.header[11:10] == 2'd3 &&
          core_reset_status(ring_header_time) == 0)
        note_flush(arrival, ring_header_time);
    end
  endfunction

  always @(negedge ring_clk)
    ring_cycle();

  function void note_flush(realtime arrival, realtime header_time);
    busy_t busy;
    if (sweep_pending && cycle_at(header_time) + 2 < sweep_start_low + 128)
      return;
    if (sweep_pending)
      bench_fail("bench: flush request at the end of a sweep");
    // the sweep starts a few cycles after the response leaves, taken here as at most 16
    sweep_pending = 1;
    sweep_start_low = cycle_at(header_time + ring_period_ns);
    sweep_start_high = sweep_start_low + 16;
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

  function packet_t foreign_packet();
    packet_t p;
    p.header = 16'(random.next());
    if (p.header[15] == 1'b0 && p.header[14:12] == 3'd1)
      p.header[14:12] = 3'd2 + 3'(random.below(6));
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

  function packet_t ring_request(int op, int index, bit [31:0] value);
    packet_t p;
    p.header = {1'b0, 3'd1, 2'(op), 1'b0, 1'b0, 8'(index)};
    p.low = value[15:0];
    p.high = value[31:16];
    p.gap = random.below(3);
    p.tag = ring_next_tag;
    ring_next_tag++;
    return p;
  endfunction

  task automatic ring_transfer(int op, int index, bit [31:0] value, output response_t response);
    packet_t p;
    int waited;
    p = ring_request(op, index, value);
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
    ring_transfer(3, random.below(256), 32'(random.next()), response);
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
    start_core();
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

    foreign_percent = 20;
    // registers
    ring_read(0, 0, value);
    ring_read(0, 1, value);
    ring_read(0, 2 + random.below(250), value);
    ring_write(0, 32'h0000_01FF);
    ring_write(2, 32'h0000_0055);
    ring_write(1, 32'h0000_0003);
    ring_read(0, 0, value);
    if (value != 32'h1FF)
      bench_fail("CONTROL changed by a write to another index");
    ring_read(2, 8 + random.below(200), value);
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
    while (ring_queue.size() > 0 || ring_position != 0 || ring_tags.size() > 0)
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
        early_update_percent = 20;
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
        stall_percent = 5;
        stall_longest = 3;
        run_cycles = 60000;
        same_cycle_percent = 20;
        late_update_percent = 40;
        early_update_percent = 50;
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
    $display("redirects taken %0d, ignored %0d, injected %0d, bursts %0d, trained %0d, exact blocks %0d, port-level blocks %0d",
             taken_seen, ignored_seen, injected, bursts, model.trained, model.exact_blocks, model.loose_blocks);
    $display("ring flits checked %0d, updates %0d, with exception %0d, control changes %0d", ring_checked_flits,
             updates_sent, exception_updates, control_changes);
    if (test_name == "workload") begin
      $display("FIGURE blocks_per_cycle %0.4f", per_cycle);
      $display("FIGURE redirect_cycles_max %0d", model.redirect_latency_max);
      if (model.eligible_blocks != model.eligible_cycles)
        bench_fail($sformatf("%0d blocks in %0d eligible cycles", model.eligible_blocks, model.eligible_cycles));
      if (model.redirect_latency_max > 7 || model.redirect_latency_max < 3)
        bench_fail($sformatf("redirect latency %0d", model.redirect_latency_max));
    end
    $display("FIGURE cycles %0d", cycle);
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
