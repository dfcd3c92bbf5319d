module bpu_select
  import bpu_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  output logic        pred_valid,
  input  logic        pred_ready,
  output logic [47:0] pred_start,
  output logic [4:0]  pred_length,
  output logic        pred_taken,
  output logic [2:0]  pred_kind,
  output logic [4:0]  pred_id,
  output logic [1:0]  pred_confidence,
  output logic [1:0]  pred_source,

  input  logic        btb_hit,
  input  logic [2:0]  btb_way,
  input  btb_entry_t  btb_entry,
  input  logic        btb_is_cond,
  input  logic        btb_is_return,

  input  logic        direction_taken,
  input  logic        tagged_provider,
  input  logic [1:0]  direction_confidence,
  input  logic [2:0]  base_counter,
  input  logic        alternate_taken,
  input  logic [1:0]  provider_useful,
  input  logic [2:0]  provider_counter,
  input  logic [2:0]  provider,

  input  logic        side_hit,
  input  exit_t       side_first,
  input  exit_t       side_second,

  input  logic        ras_enable,
  input  logic [47:0] ras_top_address,
  input  logic        ras_top_placeholder,
  input  logic        ras_top_waits,
  input  logic        ras_taken_top_waits,
  input  logic        ras_second_waits,
  input  logic        ras_restore_top_waits,

  input  logic        redirect_pending,
  input  logic        redirect_taken,
  input  logic [4:0]  redirect_id,
  input  logic        recover,
  input  logic        recover_append,
  input  logic        recover_taken,
  input  logic [47:0] recover_address,

  input  logic        room_accept,
  input  logic        room_hold,
  input  logic        room_hold_first,

  output logic        accept_q,
  output logic        block_valid,
  output logic        block_is_first,
  output logic [47:0] block_start,
  output logic        block_taken,
  output logic [4:0]  allocate_id,

  output logic        effect_valid,
  output logic [4:0]  effect_id,
  output logic [2:0]  effect_kind,
  output logic        effect_taken,
  output logic [47:0] effect_return_address,
  output lookup_t     effect_lookup,
  output logic        history_valid,
  output logic        history_taken,

  output logic        event_block,
  output logic        event_btb_hit,
  output logic        event_starved
);

  localparam lookup_t NO_LOOKUP = '{provider: PROVIDER_NONE, default: '0};

  logic       accept;

  // block register B
  block_t     block_q;
  logic       valid_q;
  logic       first_q;
  logic [4:0] id_q;
  logic       offer_q;

  // exits of the two blocks after a redirect, from the side lookup
  logic       second_hit_q;
  exit_t      second_exit_q;

  // rst masks the offer in the first cycle of a reset, before offer_q has cleared
  assign pred_valid = offer_q & ~redirect_pending & ~rst;
  assign accept = pred_valid & pred_ready;

  // start of the block after B
  // An unfilled placeholder holds no address, so a return that meets one whose id was freed takes its own target.
  logic [47:0] fall_through;
  logic [47:0] next_start;

  assign fall_through = block_q.start + {43'b0, block_q.length} + 48'd1;
  assign next_start = ~block_q.taken ? fall_through
                    : ((block_q.kind == KIND_RETURN) && ras_enable && ~ras_top_placeholder) ? ras_top_address
                    : block_q.target;

  // candidate from the tables
  block_t table_block;

  assign table_block.start = next_start;
  assign table_block.length = btb_hit ? btb_entry.length : 5'd31;
  assign table_block.kind = btb_hit ? btb_entry.kind : KIND_NONE;
  assign table_block.taken = btb_hit & (btb_is_cond ? direction_taken : (btb_entry.kind != KIND_NONE));
  assign table_block.target = {next_start[47:44], btb_entry.target};
  assign table_block.confidence = btb_hit ? (btb_is_cond ? direction_confidence : 2'd3) : 2'd0;
  assign table_block.source = ~btb_hit ? SOURCE_SEQUENTIAL
                            : (btb_is_cond & tagged_provider) ? SOURCE_TAGGED
                            : SOURCE_BASE;
  assign table_block.lookup = '{base_counter: base_counter, alternate_taken: alternate_taken,
                                provider_useful: provider_useful, provider_counter: provider_counter,
                                provider: provider, btb_way: btb_way, btb_hit: btb_hit};

  // block after the first one of a redirect
  block_t second_block;

  assign second_block.start = next_start;
  assign second_block.length = second_hit_q ? second_exit_q.length : 5'd31;
  assign second_block.kind = second_hit_q ? second_exit_q.kind : KIND_NONE;
  assign second_block.taken = second_hit_q & second_exit_q.taken;
  assign second_block.target = {next_start[47:44], second_hit_q ? second_exit_q.target : 44'd0};
  assign second_block.confidence = 2'd0;
  assign second_block.source = SOURCE_RECOVERY;
  assign second_block.lookup = NO_LOOKUP;

  // first block of a redirect
  block_t first_block;

  assign first_block.start = recover_address;
  assign first_block.length = side_hit ? side_first.length : 5'd31;
  assign first_block.kind = side_hit ? side_first.kind : KIND_NONE;
  assign first_block.taken = side_hit & side_first.taken;
  assign first_block.target = {recover_address[47:44], side_hit ? side_first.target : 44'd0};
  assign first_block.confidence = 2'd0;
  assign first_block.source = SOURCE_RECOVERY;
  assign first_block.lookup = NO_LOOKUP;

  // next-block select
  block_t candidate;
  logic   candidate_is_return;
  logic   first_is_return;

  assign candidate = first_q ? second_block : table_block;
  assign candidate_is_return = first_q ? (second_hit_q & (second_exit_q.kind == KIND_RETURN)) : btb_is_return;
  assign first_is_return = side_hit & (side_first.kind == KIND_RETURN);

  // offer in the next cycle
  logic block_is_return;
  logic after_accept_waits;
  logic offer_accept;
  logic offer_first;
  logic offer_stall;
  logic offer_hold;
  logic offer_next;

  assign block_is_return = block_q.kind == KIND_RETURN;
  assign after_accept_waits = is_call(block_q.kind) ? 1'b0 : block_is_return ? ras_second_waits : ras_taken_top_waits;
  assign offer_accept = room_accept & ~(ras_enable & candidate_is_return & after_accept_waits);
  assign offer_first = room_hold_first & ~(ras_enable & first_is_return & ras_restore_top_waits);
  assign offer_stall = valid_q & (first_q ? room_hold_first : room_hold)
                     & ~(ras_enable & block_is_return & ras_top_waits);
  assign offer_hold = redirect_taken ? 1'b0 : recover ? offer_first : offer_stall;
  assign offer_next = accept ? offer_accept : offer_hold;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= 1'b0;
      first_q <= 1'b0;
      id_q <= '0;
      offer_q <= 1'b0;
    end else begin
      offer_q <= offer_next;
      if (accept) begin
        first_q <= 1'b0;
        id_q <= id_q + 5'd1;
      end else begin
        if (recover) begin
          valid_q <= 1'b1;
          first_q <= 1'b1;
        end
        if (redirect_taken) begin
          id_q <= redirect_id + 5'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      block_q <= candidate;
    end else if (recover) begin
      block_q <= first_block;
    end
  end

  always_ff @(posedge clk) begin
    if (recover) begin
      second_hit_q <= side_hit;
      second_exit_q <= side_second;
    end
  end

  assign pred_start = block_q.start;
  assign pred_length = block_q.length;
  assign pred_taken = block_q.taken;
  assign pred_kind = block_q.kind;
  assign pred_id = id_q;
  assign pred_confidence = block_q.confidence;
  assign pred_source = block_q.source;

  assign block_valid = valid_q;
  assign block_is_first = first_q;
  assign block_start = block_q.start;
  assign block_taken = block_q.taken;
  assign allocate_id = id_q;

  // accepted block, applied one cycle later
  logic        effect_valid_q;
  logic [4:0]  effect_id_q;
  logic [2:0]  effect_kind_q;
  logic        effect_taken_q;
  logic [47:0] effect_return_address_q;
  lookup_t     effect_lookup_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      effect_valid_q <= 1'b0;
    end else begin
      effect_valid_q <= accept;
    end
  end

  always_ff @(posedge clk) begin
    effect_id_q <= id_q;
    effect_kind_q <= block_q.kind;
    effect_taken_q <= block_q.taken;
    effect_return_address_q <= fall_through;
    effect_lookup_q <= block_q.lookup;
  end

  // history bits of the accepted block, or of the redirect's own exit in the cycle after its restore,
  // both appended through the bypass while the next block is in B
  logic history_valid_q;
  logic history_taken_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      history_valid_q <= 1'b0;
    end else begin
      history_valid_q <= accept | (recover & recover_append);
    end
  end

  always_ff @(posedge clk) begin
    history_taken_q <= accept ? block_q.taken : recover_taken;
  end

  assign history_valid = history_valid_q;
  assign history_taken = history_taken_q;

  assign accept_q = effect_valid_q;
  assign effect_valid = effect_valid_q;
  assign effect_id = effect_id_q;
  assign effect_kind = effect_kind_q;
  assign effect_taken = effect_taken_q;
  assign effect_return_address = effect_return_address_q;
  assign effect_lookup = effect_lookup_q;

  // events
  logic ready_q;
  logic offered_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
      offered_q <= 1'b0;
    end else begin
      ready_q <= pred_ready;
      offered_q <= pred_valid;
    end
  end

  assign event_block = effect_valid_q;
  assign event_btb_hit = effect_valid_q & effect_lookup_q.btb_hit;
  assign event_starved = ready_q & ~offered_q;

endmodule
