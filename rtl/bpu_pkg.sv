package bpu_pkg;

  // exit kinds
  localparam logic [2:0] KIND_NONE = 3'd0;
  localparam logic [2:0] KIND_COND = 3'd1;
  localparam logic [2:0] KIND_JUMP = 3'd2;
  localparam logic [2:0] KIND_CALL = 3'd3;
  localparam logic [2:0] KIND_RETURN = 3'd4;
  localparam logic [2:0] KIND_INDIRECT = 3'd5;
  localparam logic [2:0] KIND_INDIRECT_CALL = 3'd6;

  // prediction sources
  localparam logic [1:0] SOURCE_SEQUENTIAL = 2'd0;
  localparam logic [1:0] SOURCE_BASE = 2'd1;
  localparam logic [1:0] SOURCE_TAGGED = 2'd2;
  localparam logic [1:0] SOURCE_RECOVERY = 2'd3;

  // provider code of a block whose direction was not read from the tables
  localparam logic [2:0] PROVIDER_NONE = 3'd7;

  // global history
  localparam int HISTORY_PAIRS = 288;
  localparam int TAGGED_TABLES = 4;
  localparam int HISTORY_LENGTH [TAGGED_TABLES] = '{16, 48, 160, 512};
  localparam int BTB_FOLD_LENGTH = 16;

  // control register bits
  localparam int CONTROL_PREDICTOR = 0;
  localparam int CONTROL_RETURN_STACK = 1;
  localparam int CONTROL_UPDATE = 2;
  localparam int CONTROL_TARGET_BUFFER = 3;
  localparam int CONTROL_BASE = 4;
  localparam int CONTROL_TAGGED = 5;

  // event strobes
  localparam int EVENT_BLOCK_TAKEN = 0;
  localparam int EVENT_REDIRECT_TAKEN = 1;
  localparam int EVENT_REDIRECT_IGNORED = 2;
  localparam int EVENT_UPDATE_RECEIVED = 3;
  localparam int EVENT_UPDATE_NOT_TRAINED = 4;
  localparam int EVENT_UPDATE_FLUSHED = 5;
  localparam int EVENT_TARGET_BUFFER_HIT = 6;
  localparam int EVENT_FETCH_STARVED = 7;

  typedef struct packed {
    logic [4:0]  length;
    logic [2:0]  kind;
    logic        taken;
    logic [43:0] target;
  } exit_t;

  typedef struct packed {
    logic        valid;
    logic [10:0] tag;
    logic [4:0]  length;
    logic [2:0]  kind;
    logic [43:0] target;
  } btb_entry_t;

  typedef struct packed {
    logic       valid;
    logic [9:0] tag;
    logic [2:0] counter;
    logic [1:0] useful;
  } tagged_entry_t;

  typedef struct packed {
    logic        valid;
    logic [13:0] tag;
    exit_t       first;
    exit_t       second;
    logic [6:0]  spare;
  } side_entry_t;

  // what the table lookup of a block found, kept for its training
  typedef struct packed {
    logic [2:0] base_counter;
    logic       alternate_taken;
    logic [1:0] provider_useful;
    logic [2:0] provider_counter;
    logic [2:0] provider;
    logic [2:0] btb_way;
    logic       btb_hit;
  } lookup_t;

  typedef struct packed {
    logic    predicted_taken;
    lookup_t lookup;
  } metadata_t;

  typedef struct packed {
    logic [3:0][8:0] tag_fold;
    logic [3:0][9:0] table_fold;
    logic [6:0]      btb_fold;
  } history_fold_t;

  typedef struct packed {
    logic [21:0]     spare;
    metadata_t       metadata;
    logic [5:0]      ras_pointer;
    logic [9:0]      history_pointer;
    logic [3:0][8:0] tagfold;
    logic [3:0][9:0] idxfold;
    logic [6:0]      btbfold;
  } checkpoint_t;

  typedef struct packed {
    logic [6:0]      btb_row;
    logic [9:0]      base_index;
    logic [3:0][9:0] tagged_index;
    logic [3:0][8:0] tagfold;
  } table_index_t;

  typedef struct packed {
    logic [47:0] start;
    logic [4:0]  length;
    logic        taken;
    logic [2:0]  kind;
    logic [47:0] target;
    logic [1:0]  confidence;
    logic [1:0]  source;
    lookup_t     lookup;
  } block_t;

  // xor of consecutive slices of the block address, last slice zero padded
  function automatic logic [15:0] fold(input logic [46:0] value, input int width);
    logic [15:0] result;
    result = '0;
    for (int i = 0; i < 47; i++) begin
      result[i % width] = result[i % width] ^ value[i];
    end
    return result;
  endfunction

  function automatic logic [6:0] btb_row(input logic [46:0] address, input logic [6:0] btbfold);
    return 7'(fold(address, 7)) ^ btbfold;
  endfunction

  function automatic logic [9:0] base_index(input logic [46:0] address);
    return 10'(fold(address, 10));
  endfunction

  // table is 1 to 4
  function automatic logic [9:0] tagged_index(input logic [46:0] address, input logic [9:0] idxfold,
                                              input int table_number);
    return 10'(fold(address ^ (address >> table_number), 10)) ^ idxfold;
  endfunction

  function automatic logic [10:0] path_tag(input logic [46:0] address, input logic taken);
    return 11'(fold(address, 11)) ^ {taken, 10'b0};
  endfunction

  function automatic logic [5:0] side_row(input logic [46:0] address);
    return 6'(fold(address, 6));
  endfunction

  function automatic logic [13:0] side_tag(input logic [46:0] address);
    return 14'(fold(address, 14));
  endfunction

  // bit 0 of the history pair appended for a block, from bits 5:1 of the next block's start
  function automatic logic history_low_bit(input logic [4:0] next_bits);
    return ^next_bits;
  endfunction

  // folded history after two bits are shifted in at h[1:0] and h[length-1:length-2] leave
  function automatic logic [9:0] fold_append(input logic [9:0] folded, input int width, input int length,
                                             input logic taken_bit, input logic address_bit,
                                             input logic leaving_newer, input logic leaving_older);
    logic [9:0] result;
    result = '0;
    for (int p = 0; p < width; p++) begin
      result[p] = folded[(p + width - 2) % width];
    end
    result[0] = result[0] ^ address_bit;
    result[1] = result[1] ^ taken_bit;
    result[length % width] = result[length % width] ^ leaving_newer;
    result[(length + 1) % width] = result[(length + 1) % width] ^ leaving_older;
    return result;
  endfunction

  function automatic history_fold_t append_folds(input history_fold_t folds, input logic taken_bit,
                                                 input logic address_bit,
                                                 input logic [3:0] leaving_newer,
                                                 input logic [3:0] leaving_older);
    history_fold_t result;
    result.btb_fold = 7'(fold_append({3'b0, folds.btb_fold}, 7, BTB_FOLD_LENGTH, taken_bit, address_bit,
                                     leaving_newer[0], leaving_older[0]));
    for (int t = 0; t < TAGGED_TABLES; t++) begin
      result.table_fold[t] = fold_append(folds.table_fold[t], 10, HISTORY_LENGTH[t], taken_bit,
                                         address_bit, leaving_newer[t], leaving_older[t]);
      result.tag_fold[t] = 9'(fold_append({1'b0, folds.tag_fold[t]}, 9, HISTORY_LENGTH[t], taken_bit,
                                          address_bit, leaving_newer[t], leaving_older[t]));
    end
    return result;
  endfunction

  function automatic logic [2:0] counter_step(input logic [2:0] counter, input logic up);
    logic [2:0] result;
    if (up) begin
      result = (counter == 3'd7) ? counter : counter + 3'd1;
    end else begin
      result = (counter == 3'd0) ? counter : counter - 3'd1;
    end
    return result;
  endfunction

  function automatic logic [1:0] useful_step(input logic [1:0] useful, input logic up);
    logic [1:0] result;
    if (up) begin
      result = (useful == 2'd3) ? useful : useful + 2'd1;
    end else begin
      result = (useful == 2'd0) ? useful : useful - 2'd1;
    end
    return result;
  endfunction

  // 3 when saturated, 0 next to the threshold
  function automatic logic [1:0] confidence(input logic [2:0] counter);
    return counter[2] ? counter[1:0] : ~counter[1:0];
  endfunction

  function automatic logic is_call(input logic [2:0] kind);
    return (kind == KIND_CALL) || (kind == KIND_INDIRECT_CALL);
  endfunction

endpackage
