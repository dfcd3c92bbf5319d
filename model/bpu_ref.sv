`timescale 1ns/1ps

package bpu_ref_pkg;

  localparam bit [2:0] KIND_NONE          = 3'd0;
  localparam bit [2:0] KIND_COND          = 3'd1;
  localparam bit [2:0] KIND_JUMP          = 3'd2;
  localparam bit [2:0] KIND_CALL          = 3'd3;
  localparam bit [2:0] KIND_RETURN        = 3'd4;
  localparam bit [2:0] KIND_INDIRECT      = 3'd5;
  localparam bit [2:0] KIND_INDIRECT_CALL = 3'd6;

  localparam bit [8:0] CONTROL_DEFAULT = 9'h1FF;

  localparam int RAS_DEPTH = 48;

  localparam int RULE_ALWAYS  = 0;
  localparam int RULE_PATTERN = 1;
  localparam int RULE_BIASED  = 2;
  localparam int RULE_COPY    = 3;
  localparam int RULE_LOOP    = 4;

  localparam int STYLE_MIXED   = 0;
  localparam int STYLE_LOOPS   = 1;
  localparam int STYLE_CALLS   = 2;
  localparam int STYLE_HISTORY = 3;

  // straight windows at the history style's entry, eight more than the longest history's 256 pairs
  localparam int OPENING_WINDOWS = 264;

  typedef struct packed {
    bit        valid;
    bit [47:0] start;
    bit [4:0]  length;
    bit        taken;
    bit [2:0]  kind;
    bit [4:0]  id;
    bit [1:0]  confidence;
    bit [1:0]  source;
  } pred_t;

  typedef struct packed {
    bit        valid;
    bit [47:0] start;
    bit [4:0]  id;
    bit        taken;
    bit [2:0]  kind;
    bit        exception;
  } redirect_t;

  typedef struct packed {
    bit        valid;
    bit [47:0] start;
    bit [47:0] target;
    bit [4:0]  length;
    bit [2:0]  kind;
    bit        taken;
    bit [4:0]  id;
    bit        mispredict;
    bit        exception;
  } update_t;

  typedef struct packed {
    bit [511:0]    bits;
    bit [6:0]      btbfold;
    bit [3:0][9:0] idxfold;
    bit [3:0][9:0] tagfold;
  } history_t;

  typedef struct packed {
    bit        pred_taken;
    bit [2:0]  base_ctr;
    bit        alt_taken;
    bit [1:0]  provider_useful;
    bit [2:0]  provider_ctr;
    bit [2:0]  provider;
    bit [2:0]  btb_way;
    bit        btb_hit;
  } meta_t;

  typedef struct packed {
    bit [4:0]  length;
    bit [2:0]  kind;
    bit        taken;
    bit [43:0] target;
    bit [1:0]  confidence;
    bit [1:0]  source;
  } exit_t;

  typedef struct packed {
    bit [47:0] start;
    bit [4:0]  length;
    bit [2:0]  kind;
    bit        taken;
    bit [47:0] target;
    bit [47:0] next;
  } true_block_t;

  // hashes

  function automatic bit [13:0] fold47(bit [46:0] value, int width);
    bit [13:0] result;
    result = '0;
    for (int position = 0; position < 47; position++)
      result[position % width] ^= value[position];
    return result;
  endfunction

  function automatic bit [10:0] path_tag(bit [47:0] start, bit taken);
    bit [13:0] folded;
    folded = fold47(start[47:1], 11);
    return folded[10:0] ^ {taken, 10'b0};
  endfunction

  function automatic bit [6:0] btb_row(bit [47:0] start, history_t history);
    bit [13:0] folded;
    folded = fold47(start[47:1], 7);
    return folded[6:0] ^ history.btbfold;
  endfunction

  function automatic bit [9:0] base_index(bit [47:0] start);
    bit [13:0] folded;
    folded = fold47(start[47:1], 10);
    return folded[9:0];
  endfunction

  function automatic bit [9:0] tagged_index(int table_number, bit [47:0] start, history_t history);
    bit [46:0] s;
    bit [13:0] folded;
    s = start[47:1];
    folded = fold47(s ^ (s >> table_number), 10);
    return folded[9:0] ^ history.idxfold[table_number - 1];
  endfunction

  function automatic bit [5:0] side_row(bit [47:0] start);
    bit [13:0] folded;
    folded = fold47(start[47:1], 6);
    return folded[5:0];
  endfunction

  function automatic bit [13:0] side_tag(bit [47:0] start);
    return fold47(start[47:1], 14);
  endfunction

  function automatic bit [1:0] confidence_of(bit [2:0] counter);
    case (counter)
      3'd0, 3'd7: return 2'd3;
      3'd1, 3'd6: return 2'd2;
      3'd2, 3'd5: return 2'd1;
      default:    return 2'd0;
    endcase
  endfunction

  function automatic bit taken_of(bit [2:0] kind, bit direction);
    if (kind == KIND_NONE)
      return 1'b0;
    if (kind == KIND_COND)
      return direction;
    return 1'b1;
  endfunction

  function automatic bit pushes(bit [2:0] kind);
    return kind == KIND_CALL || kind == KIND_INDIRECT_CALL;
  endfunction

  function automatic bit [63:0] mix64(bit [63:0] value);
    value ^= value >> 33;
    value *= 64'hFF51AFD7ED558CCD;
    value ^= value >> 33;
    value *= 64'hC4CEB9FE1A85EC53;
    value ^= value >> 33;
    return value;
  endfunction

  // history

  localparam int HISTORY_LENGTH [4] = '{16, 48, 160, 512};

  function automatic bit [9:0] fold_step(bit [9:0] fold, int width, int length, bit [511:0] bits,
                                         bit high, bit low);
    bit [9:0] result;
    result = '0;
    for (int p = 0; p < width; p++)
      result[p] = fold[(p + width - 2) % width];
    result[0] ^= low;
    result[1] ^= high;
    result[length % width] ^= bits[length - 2];
    result[(length + 1) % width] ^= bits[length - 1];
    return result;
  endfunction

  function automatic history_t history_append(history_t history, bit high, bit low);
    history_t result;
    bit [9:0] fold;
    result = history;
    fold = fold_step({3'b0, history.btbfold}, 7, HISTORY_LENGTH[0], history.bits, high, low);
    result.btbfold = fold[6:0];
    for (int t = 0; t < 4; t++) begin
      result.idxfold[t] = fold_step(history.idxfold[t], 10, HISTORY_LENGTH[t], history.bits, high, low);
      result.tagfold[t] = fold_step(history.tagfold[t], 9, HISTORY_LENGTH[t], history.bits, high, low);
    end
    result.bits = {history.bits[509:0], high, low};
    return result;
  endfunction

  function automatic bit [9:0] fold_history(bit [511:0] bits, int length, int width);
    bit [9:0] result;
    result = '0;
    for (int i = 0; i < length; i++)
      result[i % width] ^= bits[i];
    return result;
  endfunction

  // incremental folds against the definition, run once before every test
  function automatic int history_selftest(bit [63:0] seed);
    history_t history;
    bit [63:0] value;
    bit [9:0] expected;
    int failures;
    history = '0;
    value = seed | 64'd1;
    failures = 0;
    for (int step = 0; step < 700; step++) begin
      value = mix64(value + 64'd1);
      history = history_append(history, value[7], value[3]);
      expected = fold_history(history.bits, HISTORY_LENGTH[0], 7);
      if (expected[6:0] != history.btbfold)
        failures++;
      for (int t = 0; t < 4; t++)
        if (fold_history(history.bits, HISTORY_LENGTH[t], 10) != history.idxfold[t] ||
            fold_history(history.bits, HISTORY_LENGTH[t], 9) != history.tagfold[t])
          failures++;
    end
    return failures;
  endfunction

  class bpu_random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = mix64(seed ^ 64'h9E3779B97F4A7C15);
      if (state == 0)
        state = 64'd1;
    endfunction

    function bit [63:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function int below(int limit);
      bit [63:0] value;
      if (limit <= 1)
        return 0;
      value = next();
      return int'(value % 64'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  // synthetic program

  class bpu_branch;
    bit [2:0]  kind;
    bit [47:0] target;
    int        rule;
    bit [63:0] pattern;
    int        period;
    int        bias;
    bit [47:0] source;
    bit        invert;
    bit [47:0] targets [4];
    int        target_count;
    bit [63:0] choice;
    int        count;
    bit        last_taken;

    function new(bit [2:0] kind, bit [47:0] target);
      this.kind = kind;
      this.target = target;
      rule = RULE_ALWAYS;
      pattern = '0;
      period = 1;
      bias = 0;
      source = '0;
      invert = 0;
      foreach (targets[i])
        targets[i] = target;
      target_count = 1;
      choice = '0;
      count = 0;
      last_taken = 0;
    endfunction
  endclass

  class bpu_program;
    bpu_branch branch_at [bit [47:0]];
    bpu_random random;
    bit [63:0] seed;
    int        style;
    bit [47:0] entry;
    bit [47:0] head;
    bit [47:0] place;
    bit [47:0] cursor;
    bit [47:0] stack [$];
    bit [47:0] leaves [$];
    bit [47:0] callees [$];
    bit [47:0] sources [$];
    bit [47:0] deep;
    bit [47:0] short_callees [$];
    int        indirect_percent;
    int        side_call_percent;
    int        branches;

    function new(bit [63:0] seed, int style, int indirect_percent, int side_call_percent);
      this.seed = seed;
      this.style = style;
      this.indirect_percent = indirect_percent;
      this.side_call_percent = side_call_percent;
      random = new(seed ^ 64'h5151);
      branches = 0;
      build();
      cursor = entry;
    endfunction

    function int gap();
      if (random.chance(12))
        return random.range(34, 80);
      return random.range(0, 27);
    endfunction

    function bit [47:0] add(int offset, bit [2:0] kind, bit [47:0] target);
      bit [47:0] end_address;
      bpu_branch branch;
      end_address = place + 48'(offset);
      branch = new(kind, target);
      branch_at[end_address] = branch;
      branches++;
      place = end_address + 48'd1;
      return end_address;
    endfunction

    function void pattern_rule(bpu_branch branch, int longest);
      int ones;
      branch.rule = RULE_PATTERN;
      branch.period = random.range(2, longest);
      branch.pattern = random.next();
      ones = 0;
      for (int i = 0; i < branch.period; i++)
        ones += int'(branch.pattern[i]);
      if (ones == 0 || ones == branch.period)
        branch.pattern[0] = ~branch.pattern[0];
    endfunction

    function void biased_rule(bpu_branch branch, int low, int high);
      branch.rule = RULE_BIASED;
      branch.bias = random.range(low, high);
      if (random.chance(50))
        branch.bias = 100 - branch.bias;
    endfunction

    function void straight();
      place += 48'(random.range(32, 100));
    endfunction

    function void cond_skip(int rule);
      bit [47:0] end_address;
      bpu_branch branch;
      int skip;
      skip = random.range(1, 40);
      end_address = add(gap(), KIND_COND, '0);
      branch = branch_at[end_address];
      branch.target = end_address + 48'd1 + 48'(skip);
      case (rule)
        RULE_PATTERN: pattern_rule(branch, 4);
        RULE_BIASED:  biased_rule(branch, 90, 97);
        default: begin
          branch.rule = RULE_PATTERN;
          branch.period = 1;
          branch.pattern = random.chance(50) ? 64'd1 : 64'd0;
        end
      endcase
      if (rule == RULE_BIASED && style == STYLE_HISTORY) begin
        branch.bias = 50;
        sources.push_back(end_address);
      end
      place = branch.target;
    endfunction

    function void copy_cond();
      bit [47:0] end_address;
      bpu_branch branch;
      if (sources.size() == 0) begin
        cond_skip(RULE_PATTERN);
        return;
      end
      end_address = add(gap(), KIND_COND, '0);
      branch = branch_at[end_address];
      branch.target = end_address + 48'd1 + 48'(random.range(1, 30));
      branch.rule = RULE_COPY;
      branch.source = sources[random.below(sources.size())];
      branch.invert = random.chance(50);
      place = branch.target;
    endfunction

    function void loop(int longest_trip, bit inner);
      bit [47:0] head;
      bit [47:0] end_address;
      bpu_branch branch;
      int trip;
      head = place;
      if (inner && random.chance(40))
        loop(3, 0);
      else if (style != STYLE_LOOPS && random.chance(30))
        cond_skip(RULE_PATTERN);
      else if (style == STYLE_LOOPS || random.chance(30))
        straight();
      end_address = add(random.range(0, 27), KIND_COND, head);
      branch = branch_at[end_address];
      trip = random.range(2, longest_trip);
      branch.rule = RULE_PATTERN;
      branch.period = trip;
      branch.pattern = '0;
      for (int i = 0; i < trip - 1; i++)
        branch.pattern[i] = 1'b1;
    endfunction

    // a one-block loop that runs past the history of every table but the longest
    function void long_loop();
      bit [47:0] end_address;
      bpu_branch branch;
      end_address = add(random.range(0, 27), KIND_COND, place);
      branch = branch_at[end_address];
      branch.rule = RULE_LOOP;
      branch.period = random.range(81, 110);
    endfunction

    function void call(bit [47:0] callee);
      void'(add(gap(), KIND_CALL, callee));
    endfunction

    function void indirect_jump();
      bit [47:0] end_address;
      bit [47:0] stubs [$];
      bpu_branch branch;
      bit [47:0] join_address;
      end_address = add(gap(), KIND_INDIRECT, '0);
      branch = branch_at[end_address];
      branch.target_count = random.range(2, 3);
      branch.period = random.range(2, 4);
      branch.choice = random.next();
      for (int i = 0; i < branch.target_count; i++) begin
        place += 48'(random.range(0, 8));
        branch.targets[i] = place;
        stubs.push_back(add(random.range(0, 20), KIND_JUMP, '0));
      end
      place += 48'(random.range(0, 8));
      join_address = place;
      foreach (stubs[i])
        branch_at[stubs[i]].target = join_address;
      branch.target = branch.targets[0];
    endfunction

    function void indirect_call();
      bit [47:0] end_address;
      bpu_branch branch;
      end_address = add(gap(), KIND_INDIRECT_CALL, '0);
      branch = branch_at[end_address];
      branch.target_count = random.range(2, 3);
      branch.period = random.range(1, 3);
      branch.choice = random.next();
      for (int i = 0; i < branch.target_count; i++)
        branch.targets[i] = callees[random.below(callees.size())];
      branch.target = branch.targets[0];
    endfunction

    function void jump();
      bit [47:0] end_address;
      end_address = add(gap(), KIND_JUMP, '0);
      branch_at[end_address].target = end_address + 48'd1 + 48'(random.range(40, 600));
      place = branch_at[end_address].target;
    endfunction

    function bit [47:0] leaf();
      bit [47:0] start;
      start = place;
      void'(add(random.range(0, 20), KIND_RETURN, '0));
      place += 48'(random.range(0, 40));
      return start;
    endfunction

    function bit [47:0] two_block();
      bit [47:0] start;
      start = place;
      place += 48'd32;
      void'(add(random.range(0, 24), KIND_RETURN, '0));
      place += 48'(random.range(0, 40));
      return start;
    endfunction

    function bit [47:0] chain(bit [47:0] callee);
      bit [47:0] start;
      start = place;
      call(callee);
      void'(add(random.range(0, 20), KIND_RETURN, '0));
      place += 48'(random.range(0, 40));
      return start;
    endfunction

    // one level of a nest: a direct call, sometimes a full window after it, then the return
    function bit [47:0] nest_level(bit [47:0] callee);
      bit [47:0] start;
      start = place;
      call(callee);
      if (random.chance(40))
        place += 48'd32;
      void'(add(random.range(0, 20), KIND_RETURN, '0));
      place += 48'(random.range(0, 40));
      return start;
    endfunction

    // a level that calls one of two copies of the next level through an indirect call, so the
    // nest keeps its depth while the call is mispredicted
    function bit [47:0] indirect_level(bit [47:0] callee);
      bit [47:0] first;
      bit [47:0] second;
      bit [47:0] start;
      bit [47:0] end_address;
      bpu_branch branch;
      first = nest_level(callee);
      second = nest_level(callee);
      start = place;
      end_address = add(random.range(0, 20), KIND_INDIRECT_CALL, first);
      branch = branch_at[end_address];
      branch.target_count = 2;
      branch.targets[0] = first;
      branch.targets[1] = second;
      branch.period = random.range(2, 3);
      branch.choice = random.next();
      if (branch.choice[1:0] == branch.choice[3:2])
        branch.choice[2] = ~branch.choice[2];
      if (random.chance(40))
        place += 48'd32;
      void'(add(random.range(0, 20), KIND_RETURN, '0));
      place += 48'(random.range(0, 40));
      return start;
    endfunction

    // a level that first calls one of two short functions through an indirect call, then the next level
    function bit [47:0] side_call_level(bit [47:0] callee);
      bit [47:0] start;
      bit [47:0] end_address;
      bpu_branch branch;
      start = place;
      end_address = add(random.range(0, 20), KIND_INDIRECT_CALL, short_callees[0]);
      branch = branch_at[end_address];
      branch.target_count = 2;
      branch.targets[0] = short_callees[0];
      branch.targets[1] = short_callees[1];
      branch.period = random.range(2, 3);
      branch.choice = random.next();
      if (branch.choice[1:0] == branch.choice[3:2])
        branch.choice[2] = ~branch.choice[2];
      call(callee);
      void'(add(random.range(0, 20), KIND_RETURN, '0));
      place += 48'(random.range(0, 40));
      return start;
    endfunction

    function bit [47:0] longer();
      bit [47:0] start;
      start = place;
      cond_skip(RULE_PATTERN);
      if (leaves.size() > 0)
        call(leaves[random.below(leaves.size())]);
      straight();
      void'(add(random.range(0, 20), KIND_RETURN, '0));
      place += 48'(random.range(0, 40));
      return start;
    endfunction

    function void build();
      int plan [$];
      bit [47:0] callee;
      bit [47:0] main_base;
      bit [47:0] function_base;
      int        depth;
      // the functions sit far from the main code, with bits 43:20 of the two regions complementary,
      // so return addresses and targets toggle every address bit; bits 47:44 are shared, because
      // a predicted target takes them from its block
      main_base = {4'(random.next()), 24'(random.next()), 4'h0, 4'(random.next()), 12'h000};
      function_base = {main_base[47:44], ~main_base[43:20], 4'h0, 4'(random.next()), 12'h000};
      place = function_base;

      // functions first
      if (style == STYLE_MIXED || style == STYLE_CALLS) begin
        repeat (style == STYLE_CALLS ? 3 : 2) leaves.push_back(leaf());
        foreach (leaves[i])
          callees.push_back(leaves[i]);
        repeat (style == STYLE_CALLS ? 2 : 1) callees.push_back(two_block());
        callee = chain(leaves[0]);
        callees.push_back(callee);
        if (style == STYLE_CALLS)
          callees.push_back(chain(callee));
        callees.push_back(longer());
        // a nest of functions almost as deep as the return stack, with some indirect levels
        repeat (2) short_callees.push_back(two_block());
        deep = leaf();
        depth = style == STYLE_CALLS ? random.range(30, 44) : random.range(40, 46);
        for (int level = depth; level > 0; level--) begin
          if (random.chance(side_call_percent))
            deep = side_call_level(deep);
          else if (level > 1 && random.chance(indirect_percent)) begin
            deep = indirect_level(deep);
            level--;
          end else
            deep = nest_level(deep);
        end
      end
      place = main_base;
      entry = place;

      // The history style opens with straight code, run once after the start, that is longer than the
      // longest history, so every folded history fills and loses its first bits by appends alone.
      if (style == STYLE_HISTORY)
        place += 48'(32 * OPENING_WINDOWS);
      head = place;

      // each style has a fixed mix of segments in a random order
      case (style)
        STYLE_LOOPS:   plan = '{4, 4, 4, 3, 3, 3, 6, 0, 0};
        STYLE_CALLS:   plan = '{5, 5, 5, 5, 5, 5, 5, 5, 5, 5, 6, 0, 9, 11};
        STYLE_HISTORY: plan = '{2, 2, 2, 2, 2, 0, 3, 12, 6, 10, 10, 10, 0, 12, 6, 10, 10, 3, 10, 2, 12, 10};
        default:       plan = '{1, 1, 1, 1, 2, 3, 3, 5, 5, 5, 7, 8, 6, 6, 0, 11};
      endcase
      // the history style keeps its order, so sources come before the branches that copy them
      for (int i = plan.size() - 1; i > 0 && style != STYLE_HISTORY; i--) begin
        int other;
        int value;
        other = random.below(i + 1);
        value = plan[i];
        plan[i] = plan[other];
        plan[other] = value;
      end

      foreach (plan[segment]) begin
        case (plan[segment])
          0:  straight();
          1:  cond_skip(RULE_PATTERN);
          2:  cond_skip(RULE_BIASED);
          3:  loop(5, 0);
          4:  loop(5, 1);
          5:  call(callees[segment % callees.size()]);
          6:  jump();
          7:  indirect_jump();
          8:  indirect_call();
          9:  cond_skip(RULE_ALWAYS);
          11: call(deep);
          12: long_loop();
          default: copy_cond();
        endcase
      end
      void'(add(gap(), KIND_JUMP, head));
    endfunction

    function bit direction(bpu_branch branch, bit [47:0] end_address);
      bit [63:0] value;
      case (branch.rule)
        RULE_PATTERN: return branch.pattern[branch.count % branch.period];
        RULE_BIASED: begin
          value = mix64(seed ^ {16'b0, end_address} ^ (64'(branch.count) << 48));
          return int'(value % 64'd100) < branch.bias;
        end
        RULE_COPY: return branch_at[branch.source].last_taken ^ branch.invert;
        RULE_LOOP: return branch.count % branch.period != branch.period - 1;
        default: return 1'b1;
      endcase
    endfunction

    function bit find_exit(bit [47:0] start, output bit [47:0] end_address);
      end_address = '0;
      for (int offset = 0; offset < 32; offset++)
        if (branch_at.exists(start + 48'(offset))) begin
          end_address = start + 48'(offset);
          return 1'b1;
        end
      return 1'b0;
    endfunction

    // the next block on the true path, advancing its state
    function true_block_t step();
      true_block_t block;
      bit [47:0] end_address;
      bpu_branch branch;
      int select;
      block.start = cursor;
      if (find_exit(cursor, end_address)) begin
        branch = branch_at[end_address];
        block.length = 5'(end_address - cursor);
        block.kind = branch.kind;
        block.target = branch.target;
        case (branch.kind)
          KIND_COND: block.taken = direction(branch, end_address);
          KIND_RETURN: begin
            block.taken = 1'b1;
            block.target = stack.size() > 0 ? stack.pop_back() : entry;
          end
          KIND_INDIRECT, KIND_INDIRECT_CALL: begin
            block.taken = 1'b1;
            select = int'(branch.choice[2 * (branch.count % branch.period) +: 2]) % branch.target_count;
            block.target = branch.targets[select];
          end
          default: block.taken = 1'b1;
        endcase
        if (pushes(branch.kind))
          stack.push_back(end_address + 48'd1);
        branch.count++;
        branch.last_taken = block.taken;
        block.next = block.taken ? block.target : end_address + 48'd1;
      end else begin
        block.length = 5'd31;
        block.kind = KIND_NONE;
        block.taken = 1'b0;
        block.next = cursor + 48'd32;
        block.target = block.next;
      end
      cursor = block.next;
      return block;
    endfunction
  endclass

  // prediction tables

  class bpu_tables;
    bit [63:0]  btb [8][128];
    bit [63:0]  base [128];
    bit [63:0]  tagged_rows [4][2][128];
    bit [127:0] side [64];
    bit [2:0]   victim;

    function new();
      clear();
      victim = '0;
    endfunction

    function void clear();
      foreach (btb[w, r])
        btb[w][r] = '0;
      foreach (base[r])
        base[r] = '0;
      foreach (tagged_rows[t, h, r])
        tagged_rows[t][h][r] = '0;
      foreach (side[r])
        side[r] = '0;
    endfunction

    function bit [15:0] tagged_entry(int table_number, bit [9:0] index);
      bit [63:0] row;
      row = tagged_rows[table_number - 1][index[2]][index[9:3]];
      return row[16 * index[1:0] +: 16];
    endfunction

    function void write_tagged(int table_number, bit [9:0] index, bit [15:0] value, bit [15:0] mask);
      bit [63:0] row;
      row = tagged_rows[table_number - 1][index[2]][index[9:3]];
      row[16 * index[1:0] +: 16] = (row[16 * index[1:0] +: 16] & ~mask) | (value & mask);
      tagged_rows[table_number - 1][index[2]][index[9:3]] = row;
    endfunction

    function bit [2:0] base_counter(bit [9:0] index);
      bit [63:0] row;
      row = base[index[9:3]];
      return row[8 * index[2:0] +: 3];
    endfunction

    // block n+2 from the index of n (start and history) and the path tag of n+1; with hits
    // forced off every table reads as a miss and the provider code is 7
    function void predict(bit [47:0] index_start, history_t index_history, bit [47:0] tag_start,
                          bit tag_taken, bit [8:0] control, bit forced_off,
                          output exit_t block_exit, output meta_t meta);
      bit [10:0] tag;
      bit [6:0]  row;
      bit        hit;
      bit [2:0]  way;
      bit [63:0] entry;
      bit [2:0]  base_ctr;
      bit [15:0] tagged_value [4];
      bit        tagged_hit [4];
      int        provider;
      int        alternate;
      bit [2:0]  provider_ctr;
      bit [1:0]  provider_useful;
      bit [2:0]  alternate_ctr;
      bit        direction;

      block_exit = '0;
      meta = '0;
      block_exit.length = 5'd31;
      block_exit.kind = KIND_NONE;
      if (forced_off) begin
        meta.provider = 3'd7;
        return;
      end

      tag = path_tag(tag_start, tag_taken);
      row = btb_row(index_start, index_history);
      hit = 0;
      way = '0;
      entry = '0;
      for (int w = 0; w < 8; w++) begin
        if (!hit && control[3] && btb[w][row][63] && btb[w][row][62:52] == tag) begin
          hit = 1;
          way = 3'(w);
          entry = btb[w][row];
        end
      end

      base_ctr = control[4] ? base_counter(base_index(index_start)) : 3'd4;
      provider = 0;
      alternate = 0;
      for (int t = 1; t <= 4; t++) begin
        tagged_value[t - 1] = tagged_entry(t, tagged_index(t, index_start, index_history));
        tagged_hit[t - 1] = control[4 + t] && tagged_value[t - 1][15] &&
                            tagged_value[t - 1][14:5] == (tag[9:0] ^ index_history.tagfold[t - 1]);
        if (tagged_hit[t - 1]) begin
          alternate = provider;
          provider = t;
        end
      end
      provider_ctr = provider != 0 ? tagged_value[provider - 1][4:2] : base_ctr;
      provider_useful = provider != 0 ? tagged_value[provider - 1][1:0] : 2'd0;
      alternate_ctr = alternate != 0 ? tagged_value[alternate - 1][4:2] : base_ctr;
      direction = provider_ctr >= 3'd4;

      if (hit) begin
        block_exit.length = entry[51:47];
        block_exit.kind = entry[46:44];
        block_exit.target = entry[43:0];
        block_exit.taken = taken_of(entry[46:44], direction);
        if (entry[46:44] == KIND_COND) begin
          block_exit.source = provider != 0 ? 2'd2 : 2'd1;
          block_exit.confidence = confidence_of(provider_ctr);
        end else begin
          block_exit.source = 2'd1;
          block_exit.confidence = 2'd3;
        end
      end

      meta.pred_taken = block_exit.taken;
      meta.base_ctr = base_ctr;
      meta.alt_taken = alternate_ctr >= 3'd4;
      meta.provider_useful = provider_useful;
      meta.provider_ctr = provider_ctr;
      meta.provider = 3'(provider);
      meta.btb_way = way;
      meta.btb_hit = hit;
    endfunction

    function bit side_lookup(bit [47:0] start, bit forced_off, output bit [127:0] entry);
      entry = side[side_row(start)];
      return entry[127] && entry[126:113] == side_tag(start) && !forced_off;
    endfunction

    // block j from the records of j-2 (index) and j-1 (path tag)
    function void train(bit [47:0] index_start, history_t index_history, bit index_mispredict,
                        bit [47:0] tag_start, bit tag_taken, bit [4:0] tag_length, bit [2:0] tag_kind,
                        bit [43:0] tag_target, update_t update, meta_t meta, bit [8:0] control,
                        bit remove_gone);
      bit [10:0] tag;
      bit [6:0]  row;
      bit [2:0]  way;
      bit [2:0]  counter;
      bit [1:0]  useful;
      bit [9:0]  index;
      bit        provider_direction;
      bit [63:0] base_row;
      int        table_number;

      tag = path_tag(tag_start, tag_taken);
      row = btb_row(index_start, index_history);

      // a disabled table is not written
      if (control[3] && update.kind != KIND_NONE && (!meta.btb_hit || update.mispredict)) begin
        way = meta.btb_hit ? meta.btb_way : victim;
        if (!meta.btb_hit)
          victim = victim + 3'd1;
        btb[way][row] = {1'b1, tag, update.length, update.kind, update.target[43:0]};
      end

      // a hit whose exit has gone clears its way, and the victim stays
      if (control[3] && remove_gone && update.kind == KIND_NONE && meta.btb_hit && update.mispredict)
        btb[meta.btb_way][row] = {1'b0, tag, update.length, update.kind, update.target[43:0]};

      if (update.kind == KIND_COND && meta.provider <= 3'd4) begin
        counter = meta.provider_ctr;
        if (update.taken && counter != 3'd7)
          counter = counter + 3'd1;
        if (!update.taken && counter != 3'd0)
          counter = counter - 3'd1;
        if (meta.provider == 3'd0 && control[4]) begin
          index = base_index(index_start);
          base_row = base[index[9:3]];
          base_row[8 * index[2:0] +: 8] = {5'b0, counter};
          base[index[9:3]] = base_row;
        end else if (meta.provider != 3'd0 && control[4 + int'(meta.provider)]) begin
          table_number = int'(meta.provider);
          index = tagged_index(table_number, index_start, index_history);
          useful = meta.provider_useful;
          provider_direction = meta.provider_ctr >= 3'd4;
          if (meta.alt_taken != provider_direction) begin
            if (provider_direction == update.taken && useful != 2'd3)
              useful = useful + 2'd1;
            if (provider_direction != update.taken && useful != 2'd0)
              useful = useful - 2'd1;
          end
          write_tagged(table_number, index, {11'b0, counter, useful}, 16'h001F);
        end
        if (meta.pred_taken != update.taken && meta.provider < 3'd4 && control[5 + int'(meta.provider)]) begin
          table_number = int'(meta.provider) + 1;
          index = tagged_index(table_number, index_start, index_history);
          write_tagged(table_number, index,
                       {1'b1, tag[9:0] ^ {1'b0, index_history.tagfold[table_number - 1][8:0]},
                        update.taken ? 3'd4 : 3'd3, 2'b00}, 16'hFFFF);
        end
      end

      if (index_mispredict)
        side[side_row(tag_start)] = {1'b1, side_tag(tag_start), tag_length, tag_kind, tag_taken, tag_target,
                                     update.length, update.kind, update.taken, update.target[43:0], 7'b0};
    endfunction
  endclass

  // return stack, circular as in the design
  typedef struct packed {
    bit [47:0] address;
    bit        marked;
    bit        live;
    bit [4:0]  id;
    bit        certain;
  } stack_entry_t;

  class bpu_return_stack;
    stack_entry_t entries [RAS_DEPTH];
    int pointer;

    function new();
      clear();
    endfunction

    function void clear();
      foreach (entries[i])
        entries[i] = '{address: '0, marked: 0, live: 0, id: '0, certain: 1};
      pointer = 0;
    endfunction

    function stack_entry_t read(int index);
      return entries[index];
    endfunction

    function stack_entry_t top();
      return read(pointer);
    endfunction

    function void push(stack_entry_t entry);
      pointer = (pointer + 1) % RAS_DEPTH;
      entries[pointer] = entry;
    endfunction

    function void pop();
      pointer = (pointer + RAS_DEPTH - 1) % RAS_DEPTH;
    endfunction

    function void restore(int value);
      pointer = value;
    endfunction

    function void fill(bit [4:0] id, bit [47:0] address);
      foreach (entries[i])
        if (entries[i].marked && entries[i].live && entries[i].id == id) begin
          entries[i].marked = 0;
          entries[i].live = 0;
          entries[i].address = address;
        end
    endfunction

    // a killed placeholder keeps its mark, but no fill or wait follows it any more
    function void kill(bit [31:0] ids);
      foreach (entries[i])
        if (entries[i].marked && entries[i].live && ids[entries[i].id])
          entries[i].live = 0;
    endfunction
  endclass

  // the core side as seen at the ports

  typedef struct packed {
    bit        start_known;
    bit        high_known;
    bit        exit_known;
    bit        meta_known;
    bit        is_m;
    bit        is_m1;
    bit        shown;
    bit        waited;
    bit        control_known;
    bit [8:0]  control_value;
    bit [47:0] start;
    exit_t     block_exit;
    meta_t     meta;
  } block_t;

  typedef struct packed {
    history_t  history;
    bit        history_known;
    int        stack_pointer;
    meta_t     meta;
    bit        meta_known;
  } checkpoint_t;

  typedef struct packed {
    bit        valid;
    bit [47:0] start;
    bit        taken;
    bit [4:0]  length;
    bit [2:0]  kind;
    bit [43:0] target;
    bit        mispredict;
    bit        exception;
    history_t  history;
    bit        history_known;
  } record_t;

  typedef struct packed {
    bit        accepted;
    bit [4:0]  id;
    bit [47:0] start;
    bit [4:0]  length;
    bit [2:0]  kind;
    bit        taken;
    bit [1:0]  source;
    bit        is_m;
    bit        is_m1;
  } accepted_t;

  typedef struct packed {
    bit        examined;
    bit        taken;
    bit        start;
    redirect_t redirect;
  } outcome_t;

  typedef struct {
    realtime   stamp;
    bit        in_reset;
    bit [7:0][31:0] low;
    bit [7:0][31:0] high;
  } snapshot_t;

  class bpu_core_model;
    bit         exact;
    bpu_tables  tables;
    bpu_return_stack stack;
    int         errors;
    int         cycle;
    realtime    now;

    // reset and block register
    bit         in_reset;
    bit         holds;
    block_t     b;
    block_t     pending_m;
    bit [127:0] m_side;
    bit         m_side_hit;
    bit         m_side_dirty;
    bit         second_cycle;
    bit         tables_zero;

    // allocator
    bit [4:0]   alloc;
    bit [4:0]   oldest;
    bit [31:0]  freed;

    // redirects
    redirect_t  registered_redirect;
    bit         decided_taken;
    bit         decided_start;
    bit         recovering;
    bit [4:0]   recovery_id;
    bit         cycle0_pushed;
    int         cycle0_index;
    bit         cycle0_accepted;
    bit [4:0]   cycle0_id;

    // history and prediction context
    history_t   history;
    bit         history_known;
    bit         append_pending;
    bit         append_taken;
    bit [47:0]  previous_start;
    history_t   previous_history;
    bit         previous_known;
    checkpoint_t checkpoints [32];

    // updates
    update_t    registered_update;
    update_t    fills [$];
    update_t    waiting [$];
    longint     waiting_order [$];
    longint     update_order;
    record_t    records [longint];
    int         last_read_cycle;
    int         last_train_cycle;
    int         side_write_cycle [64];
    int         trained;
    int         stale_updates;
    bit         sweep_marked;

    // set for the revisions built from the mended RTL
    // The base, ECO and 1.2 grade revisions keep the old training rules.
    bit         corrected_training;

    // controls and sweep as the core sees them
    bit [8:0]   control;
    bit [8:0]   control_other;
    int         control_settle;
    int         sweep;
    int         sweep_next;
    int         forced;

    // counters, with the history the ring's snapshots are judged against
    longint unsigned count_low [8];
    longint unsigned count_high [8];
    snapshot_t  snapshots [512];
    int         snapshot_next;

    // measurement
    longint unsigned eligible_cycles;
    bit         offer_expected;
    longint unsigned eligible_blocks;
    int         redirect_latency_max;
    int         m_latency_state;
    int         m_pin_cycle;
    longint unsigned exact_blocks;
    longint unsigned loose_blocks;

    function new(bit exact);
      this.exact = exact;
      tables = new();
      stack = new();
      errors = 0;
      cycle = 0;
      now = 0;
      control = CONTROL_DEFAULT;
      control_other = CONTROL_DEFAULT;
      control_settle = -1;
      sweep = 0;
      sweep_next = 0;
      forced = 0;
      tables_zero = 0;
      eligible_cycles = 0;
      eligible_blocks = 0;
      redirect_latency_max = 0;
      m_pin_cycle = 0;
      exact_blocks = 0;
      loose_blocks = 0;
      last_read_cycle = -100;
      last_train_cycle = -100;
      foreach (side_write_cycle[i])
        side_write_cycle[i] = -100;
      trained = 0;
      corrected_training = 0;
      snapshot_next = 0;
      foreach (snapshots[i]) begin
        snapshots[i].stamp = 0;
        snapshots[i].in_reset = 1;
        snapshots[i].low = '0;
        snapshots[i].high = '0;
      end
      reset_core();
    endfunction

    int error_kinds [string];

    // every kind of error is shown a few times, however many there are
    function void fail(string text);
      string kind;
      kind = text.substr(0, 15);
      errors++;
      if (!error_kinds.exists(kind))
        error_kinds[kind] = 0;
      error_kinds[kind]++;
      if (error_kinds[kind] <= 5)
        $display("ERROR %0t cycle %0d: %s", $realtime, cycle, text);
    endfunction

    // the core reset as it acts; tables and checkpoints keep their contents
    function void reset_core();
      in_reset = 1;
      holds = 0;
      b = '0;
      pending_m = '0;
      second_cycle = 0;
      m_side_dirty = 0;
      alloc = '0;
      oldest = '0;
      freed = '0;
      registered_redirect = '0;
      decided_taken = 0;
      decided_start = 0;
      recovering = 0;
      recovery_id = '0;
      cycle0_pushed = 0;
      history = '0;
      history_known = 1;
      append_pending = 0;
      previous_known = 0;
      stack.clear();
      registered_update = '0;
      fills.delete();
      waiting.delete();
      waiting_order.delete();
      stale_updates = 0;
      sweep_marked = 0;
      records.delete();
      update_order = 0;
      tables.victim = '0;
      control = CONTROL_DEFAULT;
      control_other = CONTROL_DEFAULT;
      control_settle = -1;
      foreach (count_low[i]) begin
        count_low[i] = 0;
        count_high[i] = 0;
      end
      m_latency_state = 0;
    endfunction

    function void count(int index);
      count_low[index]++;
      count_high[index]++;
    endfunction

    // a control value crossing from the ring; until the cycle given either value may act
    function void set_control(bit [8:0] value, int settle_cycle);
      control_other = control;
      control = value;
      control_settle = settle_cycle;
    endfunction

    function bit control_certain(int bit_index);
      return control_settle < cycle || control[bit_index] == control_other[bit_index];
    endfunction

    function bit control_all_certain();
      return control_settle < cycle || control == control_other;
    endfunction

    function int in_flight_count();
      return int'(5'(alloc - oldest));
    endfunction

    function bit in_flight(bit [4:0] id);
      return 5'(id - oldest) < 5'(alloc - oldest) && !freed[id];
    endfunction

    function bit younger(bit [4:0] id, bit [4:0] other);
      return 5'(id - oldest) > 5'(other - oldest);
    endfunction

    // a free made in this cycle counts from the next; an update that waited in the queue through a
    // start frees an id that the start has already freed, so an id outside the range is left alone
    function void free_id(bit [4:0] id);
      if (!(5'(id - oldest) < 5'(alloc - oldest)))
        return;
      freed[id] = 1'b1;
      while (oldest != alloc && freed[oldest]) begin
        freed[oldest] = 1'b0;
        oldest = oldest + 5'd1;
      end
    endfunction

    // whether a return in B waits for a placeholder: 0 no, 1 yes, 2 either
    function int return_wait();
      stack_entry_t top;
      if (!control_certain(1))
        return 2;
      if (!control[1])
        return 0;
      top = stack.top();
      if (!top.certain)
        return 2;
      if (!top.marked || !top.live)
        return 0;
      return in_flight(top.id) ? 1 : 0;
    endfunction

    // pred_valid in this cycle: 0 low, 1 high, 2 either
    function int expected_valid();
      int limit;
      int wait_state;
      if (in_reset || !holds || registered_redirect.valid || second_cycle)
        return 0;
      limit = b.is_m ? 30 : 29;
      if (in_flight_count() > limit)
        return 0;
      if (b.exit_known || b.shown) begin
        if (b.block_exit.kind != KIND_RETURN)
          return 1;
        wait_state = return_wait();
        if (wait_state == 2)
          return 2;
        return wait_state == 1 ? 0 : 1;
      end
      return return_wait() == 0 ? 1 : 2;
    endfunction

    // a block taken in the redirect's own cycle 0 does not count
    function bit in_flight_before_cycle0(bit [4:0] id);
      return in_flight(id) && !(cycle0_accepted && id == cycle0_id);
    endfunction

    // the registered redirect is examined in its cycle 1
    function void begin_cycle(int cycle_number, realtime time_now);
      cycle = cycle_number;
      now = time_now;
      decided_taken = 0;
      decided_start = 0;
      offer_expected = 0;
      if (in_reset || !registered_redirect.valid)
        return;
      // starts: any redirect after a core reset, and an exception redirect whose id is not in flight
      if (!holds && in_flight_count() == 0)
        decided_start = 1;
      else if (registered_redirect.exception && !in_flight_before_cycle0(registered_redirect.id))
        decided_start = 1;
      else if (in_flight_before_cycle0(registered_redirect.id) &&
               !(recovering && younger(registered_redirect.id, recovery_id)))
        decided_taken = 1;
    endfunction

    function void resolve_append(bit [47:0] start);
      if (!append_pending)
        return;
      history = history_append(history, append_taken, ^start[5:1]);
      append_pending = 0;
    endfunction

    // the offered block against the model; unknown fields are taken from the design
    function void check(bit valid, pred_t shown);
      int expected;
      expected = expected_valid();
      offer_expected = expected == 1;
      if (holds && b.is_m && m_latency_state == 1 && !b.shown && expected != 1)
        m_latency_state = 2;
      if (expected != 2 && valid !== expected[0]) begin
        fail($sformatf("pred_valid %b, expected %0d (N %0d, block m %0b, kind %0d known %0b)",
                       valid, expected, in_flight_count(), b.is_m, b.block_exit.kind, b.exit_known));
        return;
      end
      if (in_reset || !holds)
        return;
      if (!valid) begin
        if (expected == 2 && !b.shown && !b.exit_known)
          b.waited = 1;
        return;
      end

      if (shown.id !== alloc)
        fail($sformatf("pred_id %0d, expected %0d", shown.id, alloc));
      if (b.start_known && shown.start !== b.start)
        fail($sformatf("pred_start %h, expected %h", shown.start, b.start));
      if (!b.start_known && b.high_known && shown.start[47:44] !== b.start[47:44])
        fail($sformatf("pred_start %h, expected bits 47:44 of %h", shown.start, b.start));
      if ((b.is_m || b.is_m1) != (shown.source == 2'd3))
        fail($sformatf("pred_source %0d on a block that is %sblock m or m+1", shown.source,
                       (b.is_m || b.is_m1) ? "" : "not "));
      if (shown.kind == KIND_NONE && (shown.length !== 5'd31 || shown.taken !== 1'b0))
        fail($sformatf("kind NONE with length %0d and taken %b", shown.length, shown.taken));
      if (shown.kind != KIND_NONE && shown.kind != KIND_COND && shown.taken !== 1'b1)
        fail($sformatf("kind %0d offered not taken", shown.kind));
      if (shown.source == 2'd0 && shown.kind != KIND_NONE)
        fail($sformatf("pred_source 0 with kind %0d", shown.kind));
      if (shown.source == 2'd3 && shown.confidence != 2'd0)
        fail($sformatf("pred_confidence %0d on block m or m+1", shown.confidence));

      if (b.exit_known) begin
        if (shown.length !== b.block_exit.length || shown.kind !== b.block_exit.kind ||
            shown.taken !== b.block_exit.taken || shown.source !== b.block_exit.source ||
            shown.confidence !== b.block_exit.confidence)
          fail($sformatf("block %h: length %0d kind %0d taken %b source %0d confidence %0d, expected %0d %0d %b %0d %0d",
                         shown.start, shown.length, shown.kind, shown.taken, shown.source,
                         shown.confidence, b.block_exit.length, b.block_exit.kind,
                         b.block_exit.taken, b.block_exit.source, b.block_exit.confidence));
      end else if (b.shown) begin
        if (shown.length !== b.block_exit.length || shown.kind !== b.block_exit.kind ||
            shown.taken !== b.block_exit.taken || shown.source !== b.block_exit.source ||
            shown.confidence !== b.block_exit.confidence)
          fail("offered block changed before it was taken");
      end else begin
        if (b.waited && shown.kind != KIND_RETURN)
          fail($sformatf("pred_valid held low before a block of kind %0d, with no wait that explains it", shown.kind));
        b.block_exit.length = shown.length;
        b.block_exit.kind = shown.kind;
        b.block_exit.taken = shown.taken;
        b.block_exit.source = shown.source;
        b.block_exit.confidence = shown.confidence;
        if (b.is_m || b.is_m1) begin
          b.meta = '0;
          b.meta.provider = 3'd7;
          b.meta.pred_taken = shown.taken;
          b.meta_known = 1;
        end
      end
      if (b.shown && shown.start !== b.start)
        fail("offered start changed before the block was taken");
      if (!b.start_known) begin
        b.start = shown.start;
        b.start_known = 1;
      end
      resolve_append(b.start);

      if (!b.shown) begin
        b.shown = 1;
        if (b.exit_known)
          exact_blocks++;
        else
          loose_blocks++;
        if (b.is_m && m_latency_state == 1) begin
          if (cycle - m_pin_cycle > redirect_latency_max)
            redirect_latency_max = cycle - m_pin_cycle;
        end
        if (b.is_m)
          m_latency_state = 0;
      end
    endfunction

    // next start of B, once B is taken; 0 unknown, 1 known, 2 only bits 47:44 known
    function int next_start(output bit [47:0] value);
      stack_entry_t top;
      value = '0;
      if (!b.block_exit.taken) begin
        value = b.start + 48'(b.block_exit.length) + 48'd1;
        return 1;
      end
      if (b.block_exit.kind == KIND_RETURN) begin
        if (!control_certain(1))
          return 0;
        if (control[1]) begin
          top = stack.top();
          if (!top.certain)
            return 0;
          if (!top.marked) begin
            value = top.address;
            return 1;
          end
        end
      end
      value = {b.start[47:44], b.block_exit.target};
      return b.exit_known ? 1 : 2;
    endfunction

    // hits forced off: 0 no, 1 yes, 2 either
    function int forced_state();
      if (!control_certain(0))
        return 2;
      if (!control[0])
        return 1;
      return forced;
    endfunction

    // the next block is sequential whatever the tables hold
    function bit sequential_only();
      return forced_state() == 1 || (tables_zero && forced_state() == 0 && control_all_certain());
    endfunction

    // the side lookup of a recovery, in its cycle 1
    function void read_side(bit [47:0] start);
      bit [127:0] entry;
      pending_m = '0;
      pending_m.is_m = 1;
      pending_m.start = start;
      pending_m.start_known = 1;
      pending_m.high_known = 1;
      pending_m.block_exit.source = 2'd3;
      pending_m.block_exit.confidence = 2'd0;
      m_side_dirty = 0;
      m_side_hit = 0;
      m_side = '0;
      if (exact && forced_state() != 2) begin
        if (cycle <= side_write_cycle[side_row(start)] + 3)
          fail("bench: side lookup read while a training write to its row may land");
        m_side_hit = tables.side_lookup(start, forced_state() == 1, entry);
        m_side = entry;
        pending_m.exit_known = 1;
      end else if (sequential_only()) begin
        pending_m.exit_known = 1;
      end
      if (m_side_hit) begin
        pending_m.block_exit.length = m_side[112:108];
        pending_m.block_exit.kind = m_side[107:105];
        pending_m.block_exit.taken = m_side[104];
        pending_m.block_exit.target = m_side[103:60];
      end else begin
        pending_m.block_exit.length = 5'd31;
        pending_m.block_exit.kind = KIND_NONE;
        pending_m.block_exit.taken = 1'b0;
      end
      pending_m.meta = '0;
      pending_m.meta.provider = 3'd7;
      pending_m.meta.pred_taken = pending_m.block_exit.taken;
      pending_m.meta_known = pending_m.exit_known;
    endfunction

    // the block loaded when B is taken
    function block_t successor(int start_state, bit [47:0] start_value, history_t history_of_b);
      block_t next;
      exit_t  block_exit;
      meta_t  meta;
      next = '0;
      next.control_known = control_all_certain() && forced_state() != 2;
      next.control_value = forced_state() == 1 ? 9'h000 : control;
      next.start = start_value;
      next.start_known = start_state == 1;
      next.high_known = start_state != 0;
      next.block_exit.source = 2'd0;
      if (b.is_m) begin
        next.is_m1 = 1;
        next.block_exit.source = 2'd3;
        next.block_exit.confidence = 2'd0;
        if (b.exit_known && !m_side_dirty && (exact || sequential_only())) begin
          next.exit_known = 1;
          if (m_side_hit) begin
            next.block_exit.length = m_side[59:55];
            next.block_exit.kind = m_side[54:52];
            next.block_exit.taken = m_side[51];
            next.block_exit.target = m_side[50:7];
          end else begin
            next.block_exit.length = 5'd31;
            next.block_exit.kind = KIND_NONE;
            next.block_exit.taken = 1'b0;
          end
          next.meta = '0;
          next.meta.provider = 3'd7;
          next.meta.pred_taken = next.block_exit.taken;
          next.meta_known = 1;
        end
        return next;
      end
      if (exact && previous_known && history_known && forced_state() != 2 && control_all_certain()) begin
        if (cycle <= last_train_cycle + 4)
          fail("bench: prediction read while training writes may land");
        tables.predict(previous_start, previous_history, b.start, b.block_exit.taken,
                       control, forced_state() == 1, block_exit, meta);
        next.block_exit = block_exit;
        next.meta = meta;
        next.exit_known = 1;
        next.meta_known = 1;
      end else if (sequential_only()) begin
        next.block_exit.length = 5'd31;
        next.block_exit.kind = KIND_NONE;
        next.block_exit.taken = 1'b0;
        next.block_exit.source = 2'd0;
        next.block_exit.confidence = 2'd0;
        next.exit_known = 1;
      end
      return next;
    endfunction

    // the edge that ends this cycle
    function void step(bit ready, bit valid, redirect_t pin_redirect, update_t pin_update,
                       output accepted_t taken_block, output outcome_t outcome);
      bit        accepted;
      bit        port_busy;
      bit [47:0] value;
      int        start_state;
      history_t  history_of_b;
      stack_entry_t entry;
      bit        pushed_now;

      taken_block = '0;
      outcome = '0;
      pushed_now = 0;
      accepted = valid && ready && !in_reset;

      if (in_reset) begin
        registered_redirect = '0;
        registered_update = '0;
        fills.delete();
        save_snapshot();
        return;
      end


      if (ready && offer_expected) begin
        eligible_cycles++;
        if (accepted)
          eligible_blocks++;
      end
      if (ready && !valid)
        count(7);

      port_busy = registered_redirect.valid;
      outcome.examined = registered_redirect.valid;
      outcome.redirect = registered_redirect;

      if (decided_start || decided_taken) begin
        // a kill and a fill in one cycle are not allowed, and the kill wins
        if (decided_taken) begin
          bit [31:0] squashed;
          squashed = '0;
          for (bit [4:0] id = registered_redirect.id + 5'd1; id != alloc; id++)
            squashed[id] = 1'b1;
          stack.kill(squashed);
        end
        apply_fills();
        if (accepted)
          fail("block taken in cycle 1 of a taken redirect");
        accepted = 0;
        outcome.taken = 1;
        outcome.start = decided_start;
        count(1);
        if (decided_start) begin
          history = '0;
          history_known = 1;
          append_pending = 0;
          stack.clear();
          oldest = registered_redirect.id + 5'd1;
          alloc = registered_redirect.id + 5'd1;
          freed = '0;
        end else begin
          // the block taken in cycle 0 may or may not leave its push in the array
          if (cycle0_pushed) begin
            entry = stack.read(cycle0_index);
            entry.certain = 0;
            stack.entries[cycle0_index] = entry;
          end
          for (bit [4:0] id = registered_redirect.id + 5'd1; id != alloc; id++)
            freed[id] = 1'b0;
          alloc = registered_redirect.id + 5'd1;
          history = checkpoints[registered_redirect.id].history;
          history_known = checkpoints[registered_redirect.id].history_known;
          append_pending = 0;
          stack.restore(checkpoints[registered_redirect.id].stack_pointer);
          if (!registered_redirect.exception) begin
            history = history_append(history, registered_redirect.taken, ^registered_redirect.start[5:1]);
            if (pushes(registered_redirect.kind))
              stack.push('{address: '0, marked: 1, live: 1, id: registered_redirect.id, certain: 1});
            else if (registered_redirect.kind == KIND_RETURN)
              stack.pop();
          end
        end
        recovering = 1;
        recovery_id = registered_redirect.id;
        read_side(registered_redirect.start);
        second_cycle = 1;
        m_latency_state = 1;
        m_pin_cycle = cycle - 1;
      end else begin
        if (registered_redirect.valid)
          count(2);
        if (second_cycle) begin
          second_cycle = 0;
          b = pending_m;
          holds = 1;
          previous_known = 0;
        end else if (accepted) begin
          taken_block.accepted = 1;
          taken_block.id = alloc;
          taken_block.start = b.start;
          taken_block.length = b.block_exit.length;
          taken_block.kind = b.block_exit.kind;
          taken_block.taken = b.block_exit.taken;
          taken_block.source = b.block_exit.source;
          taken_block.is_m = b.is_m;
          taken_block.is_m1 = b.is_m1;
          count(0);
          if (b.block_exit.source == 2'd1 || b.block_exit.source == 2'd2)
            count(6);

          // effects in order: history, return stack, checkpoint
          if (append_pending)
            fail("model: block taken before its start was known");
          history_of_b = history;
          checkpoints[alloc].history = history;
          checkpoints[alloc].history_known = history_known;
          checkpoints[alloc].stack_pointer = stack.pointer;
          checkpoints[alloc].meta = b.meta;
          checkpoints[alloc].meta_known = b.meta_known;
          start_state = next_start(value);
          if (start_state == 1)
            history = history_append(history, b.block_exit.taken, ^value[5:1]);
          else begin
            append_pending = 1;
            append_taken = b.block_exit.taken;
          end
          if (pushes(b.block_exit.kind)) begin
            stack.push('{address: b.start + 48'(b.block_exit.length) + 48'd1, marked: 0, live: 0, id: '0,
                         certain: 1});
            pushed_now = 1;
          end else if (b.block_exit.kind == KIND_RETURN)
            stack.pop();
          alloc = alloc + 5'd1;

          if (b.is_m)
            recovering = 0;
          begin
            block_t next;
            next = successor(start_state, value, history_of_b);
            previous_start = b.start;
            previous_history = history_of_b;
            previous_known = 1;
            b = next;
          end
        end
      end

      if (!(decided_start || decided_taken))
        apply_fills();
      cycle0_pushed = pushed_now && pin_redirect.valid;
      cycle0_index = stack.pointer;
      cycle0_accepted = taken_block.accepted;
      cycle0_id = taken_block.id;

      process_update(port_busy);

      registered_redirect = pin_redirect;
      registered_update = pin_update;
      save_snapshot();
    endfunction

    // the update registered in this cycle, the waiting queue and the read port
    function void process_update(bit port_busy);
      update_t update;
      longint  order;
      update = registered_update;

      // updates waiting when a sweep begins are not trained
      // No update is registered while the start is uncertain, so the queue in the first cycle that the sweep
      // may run is the one that it meets.
      if (sweep == 0)
        sweep_marked = 0;
      else if (!sweep_marked) begin
        sweep_marked = 1;
        stale_updates = waiting.size();
      end

      if (!port_busy && waiting.size() > 0)
        read_checkpoint(waiting.pop_front(), waiting_order.pop_front());
      if (!update.valid)
        return;

      count(3);
      order = update_order;
      update_order++;
      fills.push_back(update);
      if (sweep == 2)
        fail("bench: update registered while a flush sweep may start or end");
      if (sweep == 1) begin
        count(5);
        drop(update, order);
        return;
      end
      if (waiting.size() >= 4) begin
        count(4);
        drop(update, order);
        return;
      end
      waiting.push_back(update);
      waiting_order.push_back(order);
    endfunction

    // a fill registered in the last cycle lands at this edge, after a block taken now has read
    // the top and before the push of a restore made at this edge
    function void apply_fills();
      foreach (fills[i])
        stack.fill(fills[i].id, fills[i].start + 48'(fills[i].length) + 48'd1);
      fills.delete();
    endfunction

    function int waiting_count();
      return waiting.size();
    endfunction

    // records stand in update order, so a drop counts against the two updates after it
    // even when older updates are still waiting
    function record_t record_at(longint order);
      record_t none;
      none = '0;
      if (order < 0 || !records.exists(order))
        return none;
      return records[order];
    endfunction

    function void drop(update_t update, longint order);
      free_id(update.id);
      records[order] = '0;
    endfunction

    function void read_checkpoint(update_t update, longint order);
      record_t record;
      record_t record_1;
      record_t record_2;
      checkpoint_t checkpoint;
      bit stale;
      checkpoint = checkpoints[update.id];
      stale = stale_updates > 0;
      if (stale)
        stale_updates--;
      free_id(update.id);
      last_read_cycle = cycle;
      record_1 = record_at(order - 1);
      record_2 = record_at(order - 2);

      if (!control_certain(2))
        fail("bench: update trained while the update enable crosses");
      if (record_1.valid && record_2.valid && !update.exception && !record_1.exception && control[2] &&
          sweep_next == 0 && !(corrected_training && stale)) begin
        trained++;
        tables_zero = 0;
        last_train_cycle = cycle;
        if (exact) begin
          if (!record_2.history_known || !checkpoint.meta_known) begin
            fail("model: training without a known history or metadata, exact checks end here");
            exact = 0;
          end else begin
            tables.train(record_2.start, record_2.history, record_2.mispredict, record_1.start,
                         record_1.taken, record_1.length, record_1.kind, record_1.target, update,
                         checkpoint.meta, control, corrected_training);
            if (record_2.mispredict)
              side_write_cycle[side_row(record_1.start)] = cycle;
            if (record_2.mispredict && (second_cycle || (holds && b.is_m)) &&
                side_row(record_1.start) == side_row(second_cycle ? pending_m.start : b.start))
              m_side_dirty = 1;
          end
        end
      end else
        count(4);

      record = '0;
      record.valid = 1;
      record.start = update.start;
      record.taken = update.taken;
      record.length = update.length;
      record.kind = update.kind;
      record.target = update.target[43:0];
      record.mispredict = update.mispredict;
      record.exception = update.exception;
      record.history = checkpoint.history;
      record.history_known = checkpoint.history_known;
      records[order] = record;
      if (records.exists(order - 8))
        records.delete(order - 8);
    endfunction

    function void save_snapshot();
      snapshot_t snapshot;
      snapshot.stamp = now;
      snapshot.in_reset = in_reset;
      for (int i = 0; i < 8; i++) begin
        snapshot.low[i] = count_low[i][31:0];
        snapshot.high[i] = count_high[i][31:0];
      end
      snapshots[snapshot_next] = snapshot;
      snapshot_next = (snapshot_next + 1) % 512;
    endfunction

    // counter values that a snapshot taken between two times may show
    function void counter_window(int index, realtime from_time, realtime to_time,
                                 output longint unsigned low, output longint unsigned high,
                                 output bit reset_seen, output bit found);
      snapshot_t snapshot;
      low = 64'hFFFF_FFFF_FFFF;
      high = 0;
      reset_seen = 0;
      found = 0;
      for (int i = 0; i < 512; i++) begin
        snapshot = snapshots[i];
        if (snapshot.stamp >= from_time && snapshot.stamp <= to_time && snapshot.stamp > 0) begin
          found = 1;
          if (snapshot.in_reset)
            reset_seen = 1;
          if (64'(snapshot.low[index]) < low)
            low = 64'(snapshot.low[index]);
          if (64'(snapshot.high[index]) > high)
            high = 64'(snapshot.high[index]);
        end
      end
    endfunction
  endclass

  // ring node: framing, control register and the expected response of each flit

  localparam int RING_PASS     = 0;
  localparam int RING_HEADER   = 1;
  localparam int RING_DATA     = 2;
  localparam int RING_FORWARD  = 3;

  localparam bit [1:0] RING_READ_REGISTER  = 2'd0;
  localparam bit [1:0] RING_WRITE_REGISTER = 2'd1;
  localparam bit [1:0] RING_READ_COUNTER   = 2'd2;
  localparam bit [1:0] RING_FLUSH          = 2'd3;

  typedef struct packed {
    bit        valid;
    int        role;
    bit [15:0] data;
    bit [15:0] header;
    bit        high_half;
  } ring_flit_t;

  function automatic bit [15:0] ring_header(bit [6:0] hops, bit [1:0] operation, bit [3:0] index);
    return {1'b0, hops, operation, 1'b0, 1'b0, index};
  endfunction

  function automatic bit [6:0] ring_hops(bit [15:0] header);
    return header[14:8];
  endfunction

  function automatic bit [1:0] ring_operation(bit [15:0] header);
    return header[7:6];
  endfunction

  function automatic bit [3:0] ring_index(bit [15:0] header);
    return header[3:0];
  endfunction

  // a request with hop count 0 is taken here, one with a larger count leaves with the count
  // reduced by one, and a response passes
  class bpu_ring_model;
    bit [8:0]  control;
    int        position;
    bit [15:0] header;
    bit        addressed;
    bit [15:0] data_low;

    function new();
      reset();
    endfunction

    function void reset();
      control = CONTROL_DEFAULT;
      position = 0;
      header = '0;
      addressed = 0;
      data_low = '0;
    endfunction

    // the flit arriving now becomes the output of the next cycle; returns 1 when a write
    // to CONTROL completes
    function bit arrive(bit valid, bit [15:0] data, output ring_flit_t out);
      bit wrote;
      wrote = 0;
      out = '0;
      out.valid = valid;
      out.data = data;
      out.role = RING_PASS;
      if (!valid)
        return 0;
      case (position)
        0: begin
          header = data;
          addressed = !data[15] && ring_hops(data) == 7'd0;
          if (addressed)
            out.role = RING_HEADER;
          else if (!data[15]) begin
            out.role = RING_FORWARD;
            out.data = {data[15], ring_hops(data) - 7'd1, data[7:0]};
          end
          out.header = data;
        end
        1: begin
          data_low = data;
          if (addressed)
            out.role = RING_DATA;
          out.header = header;
          out.high_half = 0;
        end
        default: begin
          if (addressed)
            out.role = RING_DATA;
          out.header = header;
          out.high_half = 1;
          if (addressed && ring_operation(header) == RING_WRITE_REGISTER && ring_index(header) == 4'd0) begin
            control = data_low[8:0];
            wrote = 1;
          end
        end
      endcase
      position = (position + 1) % 3;
      return wrote;
    endfunction
  endclass

  // another node on the ring, with CONTROL alone and no core behind it
  class bpu_ring_node extends bpu_ring_model;
    bit        out_valid;
    bit [15:0] out_data;
    int        taken;

    function new();
      super.new();
      out_valid = 0;
      out_data = '0;
      taken = 0;
    endfunction

    function bit [15:0] result(ring_flit_t flit);
      bit [31:0] value;
      if (flit.role == RING_HEADER) begin
        taken++;
        return {1'b1, flit.header[14:0]};
      end
      if (flit.role != RING_DATA)
        return flit.data;
      value = {flit.data, data_low};
      if (ring_operation(flit.header) == RING_READ_REGISTER)
        value = ring_index(flit.header) == 4'd0 ? 32'(control) : 32'd0;
      else if (ring_operation(flit.header) == RING_READ_COUNTER)
        value = 32'd0;
      return flit.high_half ? value[31:16] : value[15:0];
    endfunction

    // one ring cycle: what leaves now, and what arrives for the next
    function void step(bit valid, bit [15:0] data, output bit leave_valid, output bit [15:0] leave_data);
      ring_flit_t flit;
      leave_valid = out_valid;
      leave_data = out_data;
      void'(arrive(valid, data, flit));
      out_valid = valid;
      out_data = valid ? result(flit) : 16'h0;
    endfunction
  endclass

endpackage
