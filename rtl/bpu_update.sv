module bpu_update
  import bpu_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  input  logic                update_valid,
  input  logic [47:0]         update_start,
  input  logic [43:0]         update_target,
  input  logic [4:0]          update_length,
  input  logic [2:0]          update_kind,
  input  logic                update_taken,
  input  logic [4:0]          update_id,
  input  logic                update_mispredict,
  input  logic                update_exception,

  input  logic                update_enable,
  input  logic                btb_enable,
  input  logic                base_enable,
  input  logic [3:0]          tagged_enable,

  input  logic                flush_start,
  output logic                flush_busy,
  output logic                hits_off,

  output logic                fill_valid,
  output logic [4:0]          fill_id,
  output logic [47:0]         fill_address,

  input  logic                redirect_read,
  output logic                checkpoint_read,
  output logic [4:0]          checkpoint_id,
  input  checkpoint_t         checkpoint_data,
  output logic                drop_valid,
  output logic [4:0]          drop_id,

  output logic [7:0]          btb_write_way,
  output logic [6:0]          btb_write_row,
  output btb_entry_t          btb_write_entry,

  output logic                base_write_valid,
  output logic [6:0]          base_write_row,
  output logic [2:0]          base_write_entry,
  output logic [2:0]          base_write_counter,
  output logic                base_write_clear,

  output logic [3:0]          tagged_write_valid,
  output logic [3:0][6:0]     tagged_write_row,
  output logic [3:0][2:0]     tagged_write_entry,
  output tagged_entry_t [3:0] tagged_write_data,
  output logic [3:0]          tagged_write_full,
  output logic                tagged_write_clear,

  output logic                side_write_valid,
  output logic [5:0]          side_write_row,
  output side_entry_t         side_write_entry,

  output logic                event_received,
  output logic                event_not_trained,
  output logic                event_flushed
);

  typedef struct packed {
    logic [46:0] address;
    exit_t       exit;
    logic [4:0]  id;
    logic        mispredict;
    logic        exception;
    logic [1:0]  drops_before;
  } queued_t;

  typedef struct packed {
    logic [46:0] address;
    exit_t       exit;
    logic        mispredict;
    logic        exception;
    logic [1:0]  drops_before;
  } retiring_t;

  // rows and tag history of a block, used two updates later
  typedef struct packed {
    logic            mispredict;
    logic [6:0]      btb_row;
    logic [9:0]      base_index;
    logic [3:0][9:0] tagged_index;
    logic [3:0][8:0] tagfold;
  } rows_t;

  // what the next block's training needs of this one
  typedef struct packed {
    logic        exception;
    logic [10:0] path_tag;
    logic [5:0]  side_row;
    logic [13:0] side_tag;
    exit_t       exit;
  } path_t;

  // pin register
  logic        valid_q;
  logic [47:0] start_q;
  logic [43:0] target_q;
  logic [4:0]  length_q;
  logic [2:0]  kind_q;
  logic        taken_q;
  logic [4:0]  id_q;
  logic        mispredict_q;
  logic        exception_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= update_valid;
    end
  end

  always_ff @(posedge clk) begin
    start_q <= update_start;
    target_q <= update_target;
    length_q <= update_length;
    kind_q <= update_kind;
    taken_q <= update_taken;
    id_q <= update_id;
    mispredict_q <= update_mispredict;
    exception_q <= update_exception;
  end

  // placeholder fill, registered again because the return stack sits far from the update pins
  logic        fill_valid_q;
  logic [4:0]  fill_id_q;
  logic [47:0] fill_address_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_valid_q <= 1'b0;
    end else begin
      fill_valid_q <= valid_q;
    end
  end

  always_ff @(posedge clk) begin
    fill_id_q <= id_q;
    fill_address_q <= start_q + {43'b0, length_q} + 48'd1;
  end

  assign fill_valid = fill_valid_q;
  assign fill_id = fill_id_q;
  assign fill_address = fill_address_q;

  // flush sweep
  // A core reset also starts the sweep, from row 0 in the first cycle after it releases, because the macros
  // power up undefined. No row is written while the reset is high, since the write registers are held in reset.
  logic       busy_q;
  logic [1:0] busy_after_q;
  logic [6:0] sweep_row_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy_q <= 1'b1;
      busy_after_q <= '0;
      sweep_row_q <= '0;
    end else begin
      busy_after_q <= {busy_after_q[0], busy_q};
      if (busy_q) begin
        sweep_row_q <= sweep_row_q + 7'd1;
        if (sweep_row_q == 7'd127) begin
          busy_q <= 1'b0;
        end
      end else if (flush_start) begin
        busy_q <= 1'b1;
        sweep_row_q <= '0;
      end
    end
  end

  // hits stay off until the last swept row has been written and read back
  assign flush_busy = busy_q;
  assign hits_off = busy_q | (|busy_after_q);

  // queue of four
  queued_t [3:0] queue;
  logic [1:0]    head_q;
  logic [2:0]    count_q;
  logic [1:0]    drops_q;
  logic [1:0]    tail;
  logic          issue;
  logic          flush_drop;
  logic          full_drop;
  logic          enqueue;
  queued_t       arriving;

  assign issue = (count_q != 3'd0) & ~redirect_read;
  assign flush_drop = valid_q & busy_q;
  assign full_drop = valid_q & ~busy_q & (count_q == 3'd4) & ~issue;
  assign enqueue = valid_q & ~flush_drop & ~full_drop;
  assign tail = head_q + count_q[1:0];

  assign arriving.address = start_q[47:1];
  assign arriving.exit = '{length: length_q, kind: kind_q, taken: taken_q, target: target_q};
  assign arriving.id = id_q;
  assign arriving.mispredict = mispredict_q;
  assign arriving.exception = exception_q;
  assign arriving.drops_before = drops_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_q <= '0;
      count_q <= '0;
      drops_q <= '0;
    end else begin
      head_q <= head_q + {1'b0, issue};
      count_q <= count_q + {2'b0, enqueue} - {2'b0, issue};
      if (enqueue) begin
        drops_q <= '0;
      end else if (flush_drop || full_drop) begin
        drops_q <= (drops_q == 2'd2) ? drops_q : drops_q + 2'd1;
      end
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_queue
    logic    slot_enable;
    logic    slot_clk;
    queued_t slot_q;

    assign slot_enable = enqueue & (tail == 2'(i));

    bpu_clock_gate slot_gate (
      .clk         (clk),
      .enable      (slot_enable),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_q <= arriving;
    end

    assign queue[i] = slot_q;
  end

  assign drop_valid = flush_drop | full_drop;
  assign drop_id = id_q;

  // checkpoint read of the head, when the redirect leaves the port free
  queued_t head;

  assign head = queue[head_q];
  assign checkpoint_read = issue;
  assign checkpoint_id = head.id;

  logic      retire_valid_q;
  retiring_t retire_q;
  logic      retire_clk;

  bpu_clock_gate retire_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (retire_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      retire_valid_q <= 1'b0;
    end else begin
      retire_valid_q <= issue;
    end
  end

  always_ff @(posedge retire_clk) begin
    retire_q <= '{address: head.address, exit: head.exit, mispredict: head.mispredict,
                  exception: head.exception, drops_before: head.drops_before};
  end

  // rows of the retiring block, hashed with its own checkpointed history
  metadata_t metadata;
  rows_t     retiring_rows;
  path_t     retiring_path;

  assign metadata = checkpoint_data.metadata;

  assign retiring_rows.mispredict = retire_q.mispredict;
  assign retiring_rows.btb_row = btb_row(retire_q.address, checkpoint_data.btbfold);
  assign retiring_rows.base_index = base_index(retire_q.address);

  for (genvar t = 0; t < TAGGED_TABLES; t++) begin : g_rows
    assign retiring_rows.tagged_index[t] = tagged_index(retire_q.address, checkpoint_data.idxfold[t], t + 1);
    assign retiring_rows.tagfold[t] = checkpoint_data.tagfold[t];
  end

  assign retiring_path.exception = retire_q.exception;
  assign retiring_path.path_tag = path_tag(retire_q.address, retire_q.exit.taken);
  assign retiring_path.side_row = side_row(retire_q.address);
  assign retiring_path.side_tag = side_tag(retire_q.address);
  assign retiring_path.exit = retire_q.exit;

  // retire window of blocks j-1 and j-2
  // Updates dropped ahead of block j travel with it in its queue entry, so the window stays in order.
  logic  previous_valid_q;
  logic  older_valid_q;
  rows_t previous_rows_q;
  path_t previous_path_q;
  rows_t older_q;
  logic  window_clk;

  bpu_clock_gate window_gate (
    .clk         (clk),
    .enable      (retire_valid_q),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      previous_valid_q <= 1'b0;
      older_valid_q <= 1'b0;
    end else if (retire_valid_q) begin
      previous_valid_q <= 1'b1;
      older_valid_q <= previous_valid_q & (retire_q.drops_before == 2'd0);
    end
  end

  always_ff @(posedge window_clk) begin
    previous_rows_q <= retiring_rows;
    previous_path_q <= retiring_path;
    older_q <= previous_rows_q;
  end

  // training of block j
  logic train;

  assign train = retire_valid_q & update_enable & ~busy_q & (retire_q.drops_before == 2'd0)
               & previous_valid_q & older_valid_q & ~previous_path_q.exception & ~retire_q.exception;

  // target buffer
  logic       btb_train;
  logic [2:0] btb_way;
  logic [2:0] victim_q;
  btb_entry_t trained_entry;

  assign btb_train = train & btb_enable & (retire_q.exit.kind != KIND_NONE)
                   & (~metadata.lookup.btb_hit | retire_q.mispredict);
  assign btb_way = metadata.lookup.btb_hit ? metadata.lookup.btb_way : victim_q;
  assign trained_entry = '{valid: 1'b1, tag: previous_path_q.path_tag, length: retire_q.exit.length,
                           kind: retire_q.exit.kind, target: retire_q.exit.target};

  always_ff @(posedge clk) begin
    if (rst) begin
      victim_q <= '0;
    end else if (btb_train && !metadata.lookup.btb_hit) begin
      victim_q <= victim_q + 3'd1;
    end
  end

  // direction: provider counter and useful bits, allocation one table longer
  logic       direction_train;
  logic       mispredicted;
  logic       provider_correct;
  logic       alternate_differs;
  logic [2:0] new_counter;
  logic [1:0] new_useful;
  logic       base_train;
  logic [3:0] tagged_train;
  logic [3:0] tagged_allocate;

  assign direction_train = train & (retire_q.exit.kind == KIND_COND) & (metadata.lookup.provider <= 3'd4);
  assign mispredicted = metadata.predicted_taken != retire_q.exit.taken;
  assign provider_correct = metadata.lookup.provider_counter[2] == retire_q.exit.taken;
  assign alternate_differs = metadata.lookup.alternate_taken != metadata.lookup.provider_counter[2];
  assign new_counter = counter_step(metadata.lookup.provider_counter, retire_q.exit.taken);
  assign new_useful = alternate_differs ? useful_step(metadata.lookup.provider_useful, provider_correct)
                                        : metadata.lookup.provider_useful;
  assign base_train = direction_train & (metadata.lookup.provider == 3'd0) & base_enable;

  for (genvar t = 0; t < TAGGED_TABLES; t++) begin : g_tagged_train
    assign tagged_train[t] = direction_train & (metadata.lookup.provider == 3'(t + 1)) & tagged_enable[t];
    assign tagged_allocate[t] = direction_train & mispredicted & (metadata.lookup.provider == 3'(t))
                              & tagged_enable[t];
  end

  // side lookup, keyed by the block after a mispredicted one
  logic        side_train;
  side_entry_t trained_side;

  assign side_train = train & older_q.mispredict;
  assign trained_side = '{valid: 1'b1, tag: previous_path_q.side_tag, first: previous_path_q.exit,
                          second: retire_q.exit, spare: 7'd0};

  // writes, or the sweep
  for (genvar w = 0; w < 8; w++) begin : g_btb_way
    assign btb_write_way[w] = busy_q | (btb_train & (btb_way == 3'(w)));
  end

  assign btb_write_row = busy_q ? sweep_row_q : older_q.btb_row;
  assign btb_write_entry = busy_q ? '0 : trained_entry;

  assign base_write_valid = busy_q | base_train;
  assign base_write_row = busy_q ? sweep_row_q : older_q.base_index[9:3];
  assign base_write_entry = older_q.base_index[2:0];
  assign base_write_counter = new_counter;
  assign base_write_clear = busy_q;

  for (genvar t = 0; t < TAGGED_TABLES; t++) begin : g_tagged_write
    assign tagged_write_valid[t] = busy_q | tagged_train[t] | tagged_allocate[t];
    assign tagged_write_row[t] = busy_q ? sweep_row_q : older_q.tagged_index[t][9:3];
    assign tagged_write_entry[t] = older_q.tagged_index[t][2:0];
    assign tagged_write_full[t] = tagged_allocate[t];
    assign tagged_write_data[t] = tagged_allocate[t]
                                ? '{valid: 1'b1,
                                    tag: previous_path_q.path_tag[9:0] ^ {1'b0, older_q.tagfold[t]},
                                    counter: retire_q.exit.taken ? 3'd4 : 3'd3, useful: 2'd0}
                                : '{valid: 1'b0, tag: 10'd0, counter: new_counter, useful: new_useful};
  end

  assign tagged_write_clear = busy_q;

  assign side_write_valid = (busy_q & ~sweep_row_q[6]) | side_train;
  assign side_write_row = busy_q ? sweep_row_q[5:0] : previous_path_q.side_row;
  assign side_write_entry = busy_q ? '0 : trained_side;

  // events
  // A drop and an untrained retirement can meet in one cycle, so one of the two strobes waits.
  logic [1:0] owed_q;
  logic [2:0] owed_total;

  assign owed_total = {1'b0, owed_q} + {2'b0, full_drop} + {2'b0, retire_valid_q & ~train};

  always_ff @(posedge clk) begin
    if (rst) begin
      owed_q <= '0;
    end else begin
      owed_q <= (owed_total == 3'd0) ? 2'd0 : (owed_total > 3'd4) ? 2'd3 : 2'(owed_total - 3'd1);
    end
  end

  assign event_received = valid_q;
  assign event_not_trained = owed_total != 3'd0;
  assign event_flushed = flush_drop;

endmodule
