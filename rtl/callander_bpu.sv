module callander_bpu
  import bpu_pkg::*;
#(
  parameter int RAS_DEPTH = 48
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        scan_en,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out,

  output logic        pred_valid,
  input  logic        pred_ready,
  output logic [47:0] pred_start,
  output logic [4:0]  pred_length,
  output logic        pred_taken,
  output logic [2:0]  pred_kind,
  output logic [4:0]  pred_id,
  output logic [1:0]  pred_confidence,
  output logic [1:0]  pred_source,

  input  logic        redirect_valid,
  input  logic [47:0] redirect_start,
  input  logic [4:0]  redirect_id,
  input  logic        redirect_taken,
  input  logic [2:0]  redirect_kind,
  input  logic        redirect_exception,

  input  logic        update_valid,
  input  logic [47:0] update_start,
  input  logic [47:0] update_target,
  input  logic [4:0]  update_length,
  input  logic [2:0]  update_kind,
  input  logic        update_taken,
  input  logic [4:0]  update_id,
  input  logic        update_mispredict,
  input  logic        update_exception,
  input  logic [2:0]  update_not_taken,
  input  logic [8:0]  update_reserved,

  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data
);

  // scan chains are stitched after placement
  assign scan_out = '0;

  // resets
  logic rst;
  logic ring_rst;

  bpu_reset_sync core_reset (
    .clk      (clk),
    .rst_n_in (rst_n),
    .rst_out  (rst)
  );

  bpu_reset_sync ring_reset (
    .clk      (ring_clk),
    .rst_n_in (ring_rst_n),
    .rst_out  (ring_rst)
  );

  // register ring and controls
  logic [8:0] control;
  logic       flush_start;
  logic       flush_busy;
  logic [7:0] events;

  bpu_ring ring (
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .control        (control),
    .flush_start    (flush_start),
    .flush_busy     (flush_busy),
    .events         (events)
  );

  logic       hits_off;
  logic       ras_enable;
  logic       btb_hit_enable;
  logic       direction_enable;

  assign ras_enable = control[CONTROL_RETURN_STACK];
  assign btb_hit_enable = control[CONTROL_PREDICTOR] & control[CONTROL_TARGET_BUFFER] & ~hits_off;
  assign direction_enable = control[CONTROL_PREDICTOR] & ~hits_off;

  // nets between the units
  logic          accept_q;
  logic          block_valid;
  logic          block_is_first;
  logic [47:0]   block_start;
  logic          block_taken;
  logic [4:0]    allocate_id;
  logic          effect_valid;
  logic [4:0]    effect_id;
  logic [2:0]    effect_kind;
  logic          effect_taken;
  logic [47:0]   effect_return_address;
  lookup_t       effect_lookup;
  logic          history_valid;
  logic          history_taken;

  table_index_t  block_index;
  logic [10:0]   block_path_tag;
  history_fold_t folds;
  logic [9:0]    history_pointer;

  logic          btb_hit;
  logic [2:0]    btb_way;
  btb_entry_t    btb_entry;
  logic          btb_is_cond;
  logic          btb_is_return;

  logic          direction_taken;
  logic          tagged_provider;
  logic [1:0]    direction_confidence;
  logic [2:0]    base_counter;
  logic          alternate_taken;
  logic [1:0]    provider_useful;
  logic [2:0]    provider_counter;
  logic [2:0]    provider;

  logic          side_hit;
  exit_t         side_first;
  exit_t         side_second;

  logic [47:0]   ras_top_address;
  logic          ras_top_placeholder;
  logic          ras_top_waits;
  logic          ras_taken_top_waits;
  logic          ras_second_waits;
  logic          ras_restore_top_waits;
  logic [5:0]    ras_pointer;

  logic          redirect_pending;
  logic [4:0]    pending_id;
  logic [47:0]   pending_start;
  logic          redirect_accepted;
  logic          redirect_is_start;
  logic          recover;
  logic          recover_start;
  logic [4:0]    recover_id;
  logic [47:0]   recover_address;
  logic          recover_taken;
  logic [2:0]    recover_kind;
  logic          recover_exception;

  checkpoint_t   checkpoint_data;
  logic          redirect_in_flight;
  logic          nothing_in_flight;
  logic [31:0]   ids_in_flight;
  logic [31:0]   younger_ids;
  logic          room_accept;
  logic          room_hold;
  logic          room_hold_first;

  logic          fill_valid;
  logic [4:0]    fill_id;
  logic [47:0]   fill_address;
  logic          checkpoint_read;
  logic [4:0]    checkpoint_id;
  logic          drop_valid;
  logic [4:0]    drop_id;

  logic [7:0]          btb_write_way;
  logic [6:0]          btb_write_row;
  btb_entry_t          btb_write_entry;
  logic                base_write_valid;
  logic [6:0]          base_write_row;
  logic [2:0]          base_write_entry;
  logic [2:0]          base_write_counter;
  logic                base_write_clear;
  logic [3:0]          tagged_write_valid;
  logic [3:0][6:0]     tagged_write_row;
  logic [3:0][2:0]     tagged_write_entry;
  tagged_entry_t [3:0] tagged_write_data;
  logic [3:0]          tagged_write_full;
  logic                tagged_write_clear;
  logic                side_write_valid;
  logic [5:0]          side_write_row;
  side_entry_t         side_write_entry;

  // next-block loop
  bpu_select select (
    .clk                   (clk),
    .rst                   (rst),
    .pred_valid            (pred_valid),
    .pred_ready            (pred_ready),
    .pred_start            (pred_start),
    .pred_length           (pred_length),
    .pred_taken            (pred_taken),
    .pred_kind             (pred_kind),
    .pred_id               (pred_id),
    .pred_confidence       (pred_confidence),
    .pred_source           (pred_source),
    .btb_hit               (btb_hit),
    .btb_way               (btb_way),
    .btb_entry             (btb_entry),
    .btb_is_cond           (btb_is_cond),
    .btb_is_return         (btb_is_return),
    .direction_taken       (direction_taken),
    .tagged_provider       (tagged_provider),
    .direction_confidence  (direction_confidence),
    .base_counter          (base_counter),
    .alternate_taken       (alternate_taken),
    .provider_useful       (provider_useful),
    .provider_counter      (provider_counter),
    .provider              (provider),
    .side_hit              (side_hit),
    .side_first            (side_first),
    .side_second           (side_second),
    .ras_enable            (ras_enable),
    .ras_top_address       (ras_top_address),
    .ras_top_placeholder   (ras_top_placeholder),
    .ras_top_waits         (ras_top_waits),
    .ras_taken_top_waits   (ras_taken_top_waits),
    .ras_second_waits      (ras_second_waits),
    .ras_restore_top_waits (ras_restore_top_waits),
    .redirect_pending      (redirect_pending),
    .redirect_taken        (redirect_accepted),
    .redirect_id           (pending_id),
    .recover               (recover),
    .recover_append        (~recover_start & ~recover_exception),
    .recover_taken         (recover_taken),
    .recover_address       (recover_address),
    .room_accept           (room_accept),
    .room_hold             (room_hold),
    .room_hold_first       (room_hold_first),
    .accept_q              (accept_q),
    .block_valid           (block_valid),
    .block_is_first        (block_is_first),
    .block_start           (block_start),
    .block_taken           (block_taken),
    .allocate_id           (allocate_id),
    .effect_valid          (effect_valid),
    .effect_id             (effect_id),
    .effect_kind           (effect_kind),
    .effect_taken          (effect_taken),
    .effect_return_address (effect_return_address),
    .effect_lookup         (effect_lookup),
    .history_valid         (history_valid),
    .history_taken         (history_taken),
    .event_block           (events[EVENT_BLOCK_TAKEN]),
    .event_btb_hit         (events[EVENT_TARGET_BUFFER_HIT]),
    .event_starved         (events[EVENT_FETCH_STARVED])
  );

  bpu_hash hash (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .block_address       (block_start[47:1]),
    .block_taken         (block_taken),
    .effect_valid        (history_valid),
    .effect_taken        (history_taken),
    .clear               (recover & recover_start),
    .restore             (recover & ~recover_start),
    .restore_folds       ('{tag_fold: checkpoint_data.tagfold, table_fold: checkpoint_data.idxfold,
                           btb_fold: checkpoint_data.btbfold}),
    .restore_pair        (checkpoint_data.history_pointer[9:1]),
    .folds               (folds),
    .history_pointer     (history_pointer),
    .block_index         (block_index),
    .block_path_tag      (block_path_tag)
  );

  bpu_btb btb (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .read_enable    (1'b1),
    .offer          (pred_valid),
    .ready          (pred_ready),
    .block_row      (block_index.btb_row),
    .block_path_tag (block_path_tag),
    .hit_enable     (btb_hit_enable),
    .write_way      (btb_write_way),
    .write_row      (btb_write_row),
    .write_entry    (btb_write_entry),
    .hit            (btb_hit),
    .hit_way        (btb_way),
    .hit_entry      (btb_entry),
    .hit_is_cond    (btb_is_cond),
    .hit_is_return  (btb_is_return)
  );

  bpu_dir dir (
    .clk                  (clk),
    .rst                  (rst),
    .scan_en              (scan_en),
    .read_enable          (1'b1),
    .offer                (pred_valid),
    .ready                (pred_ready),
    .accept_q             (accept_q),
    .block_index          (block_index),
    .block_path_tag       (block_path_tag),
    .direction_enable     (direction_enable),
    .base_enable          (control[CONTROL_BASE]),
    .tagged_enable        (control[CONTROL_TAGGED+:4]),
    .base_write_valid     (base_write_valid),
    .base_write_row       (base_write_row),
    .base_write_entry     (base_write_entry),
    .base_write_counter   (base_write_counter),
    .base_write_clear     (base_write_clear),
    .tagged_write_valid   (tagged_write_valid),
    .tagged_write_row     (tagged_write_row),
    .tagged_write_entry   (tagged_write_entry),
    .tagged_write_data    (tagged_write_data),
    .tagged_write_full    (tagged_write_full),
    .tagged_write_clear   (tagged_write_clear),
    .taken                (direction_taken),
    .tagged_provider      (tagged_provider),
    .direction_confidence (direction_confidence),
    .base_counter         (base_counter),
    .alternate_taken      (alternate_taken),
    .provider_useful      (provider_useful),
    .provider_counter     (provider_counter),
    .provider             (provider)
  );

  bpu_ras #(
    .RAS_DEPTH (RAS_DEPTH)
  ) ras (
    .clk                   (clk),
    .rst                   (rst),
    .scan_en               (scan_en),
    .effect_valid          (effect_valid),
    .effect_kind           (effect_kind),
    .effect_return_address (effect_return_address),
    .clear                 (recover & recover_start),
    .restore               (recover & ~recover_start),
    .restore_pointer       (checkpoint_data.ras_pointer),
    .restore_kind          (recover_kind),
    .restore_exception     (recover_exception),
    .restore_id            (recover_id),
    .fill_valid            (fill_valid),
    .fill_id               (fill_id),
    .fill_address          (fill_address),
    .ids_in_flight         (ids_in_flight),
    .kill_valid            (redirect_accepted & ~redirect_is_start),
    .kill_ids              (younger_ids),
    .allocate_id           (allocate_id),
    .top_address           (ras_top_address),
    .top_placeholder       (ras_top_placeholder),
    .top_waits             (ras_top_waits),
    .taken_top_waits       (ras_taken_top_waits),
    .second_waits          (ras_second_waits),
    .restore_top_waits     (ras_restore_top_waits),
    .pointer               (ras_pointer)
  );

  // redirect and recovery
  bpu_redirect redirect (
    .clk                (clk),
    .rst                (rst),
    .redirect_valid     (redirect_valid),
    .redirect_start     (redirect_start),
    .redirect_id        (redirect_id),
    .redirect_taken     (redirect_taken),
    .redirect_kind      (redirect_kind),
    .redirect_exception (redirect_exception),
    .block_valid        (block_valid),
    .block_is_first     (block_is_first),
    .allocate_id        (allocate_id),
    .in_flight          (redirect_in_flight),
    .nothing_in_flight  (nothing_in_flight),
    .pending            (redirect_pending),
    .pending_id         (pending_id),
    .pending_start      (pending_start),
    .taken              (redirect_accepted),
    .start              (redirect_is_start),
    .recover            (recover),
    .recover_start      (recover_start),
    .recover_id         (recover_id),
    .recover_address    (recover_address),
    .recover_taken      (recover_taken),
    .recover_kind       (recover_kind),
    .recover_exception  (recover_exception),
    .event_taken        (events[EVENT_REDIRECT_TAKEN]),
    .event_ignored      (events[EVENT_REDIRECT_IGNORED])
  );

  bpu_checkpoint checkpoint (
    .clk                (clk),
    .rst                (rst),
    .effect_valid       (effect_valid),
    .effect_id          (effect_id),
    .effect_taken       (effect_taken),
    .effect_lookup      (effect_lookup),
    .folds              (folds),
    .history_pointer    (history_pointer),
    .ras_pointer        (ras_pointer),
    .redirect_read      (redirect_pending),
    .redirect_id        (pending_id),
    .update_read        (checkpoint_read),
    .update_id          (checkpoint_id),
    .read_data          (checkpoint_data),
    .allocate_id        (allocate_id),
    .redirect_taken     (redirect_accepted),
    .redirect_start     (redirect_accepted & redirect_is_start),
    .drop_valid         (drop_valid),
    .drop_id            (drop_id),
    .redirect_in_flight (redirect_in_flight),
    .nothing_in_flight  (nothing_in_flight),
    .ids_in_flight      (ids_in_flight),
    .younger_ids        (younger_ids),
    .room_accept        (room_accept),
    .room_hold          (room_hold),
    .room_hold_first    (room_hold_first)
  );

  bpu_side side (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .read           (redirect_pending),
    .read_address   (pending_start[47:1]),
    .lookup_address (recover_address[47:1]),
    .hit_enable     (direction_enable),
    .write_valid    (side_write_valid),
    .write_row      (side_write_row),
    .write_entry    (side_write_entry),
    .hit            (side_hit),
    .first_exit     (side_first),
    .second_exit    (side_second)
  );

  // training
  bpu_update update (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .update_valid       (update_valid),
    .update_start       (update_start),
    .update_target      (update_target[43:0]),
    .update_length      (update_length),
    .update_kind        (update_kind),
    .update_taken       (update_taken),
    .update_id          (update_id),
    .update_mispredict  (update_mispredict),
    .update_exception   (update_exception),
    .update_enable      (control[CONTROL_UPDATE]),
    .btb_enable         (control[CONTROL_TARGET_BUFFER]),
    .base_enable        (control[CONTROL_BASE]),
    .tagged_enable      (control[CONTROL_TAGGED+:4]),
    .flush_start        (flush_start),
    .flush_busy         (flush_busy),
    .hits_off           (hits_off),
    .fill_valid         (fill_valid),
    .fill_id            (fill_id),
    .fill_address       (fill_address),
    .redirect_read      (redirect_pending),
    .checkpoint_read    (checkpoint_read),
    .checkpoint_id      (checkpoint_id),
    .checkpoint_data    (checkpoint_data),
    .drop_valid         (drop_valid),
    .drop_id            (drop_id),
    .btb_write_way      (btb_write_way),
    .btb_write_row      (btb_write_row),
    .btb_write_entry    (btb_write_entry),
    .base_write_valid   (base_write_valid),
    .base_write_row     (base_write_row),
    .base_write_entry   (base_write_entry),
    .base_write_counter (base_write_counter),
    .base_write_clear   (base_write_clear),
    .tagged_write_valid (tagged_write_valid),
    .tagged_write_row   (tagged_write_row),
    .tagged_write_entry (tagged_write_entry),
    .tagged_write_data  (tagged_write_data),
    .tagged_write_full  (tagged_write_full),
    .tagged_write_clear (tagged_write_clear),
    .side_write_valid   (side_write_valid),
    .side_write_row     (side_write_row),
    .side_write_entry   (side_write_entry),
    .event_received     (events[EVENT_UPDATE_RECEIVED]),
    .event_not_trained  (events[EVENT_UPDATE_NOT_TRAINED]),
    .event_flushed      (events[EVENT_UPDATE_FLUSHED])
  );

endmodule
