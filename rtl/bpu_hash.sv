module bpu_hash
  import bpu_pkg::*;
(
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,

  input  logic [46:0]   block_address,
  input  logic          block_taken,

  input  logic          effect_valid,
  input  logic          effect_taken,

  input  logic          clear,
  input  logic          restore,
  input  history_fold_t restore_folds,
  input  logic [8:0]    restore_pair,

  output history_fold_t folds,
  output logic [9:0]    history_pointer,

  output table_index_t  block_index,
  output logic [10:0]   block_path_tag
);

  logic [HISTORY_PAIRS-1:0][1:0] history_q;
  logic [8:0]                    pair_q;
  history_fold_t                 folds_q;

  // a pointer past the last pair reads 0
  function automatic logic [1:0] read_history(input logic [HISTORY_PAIRS-1:0][1:0] history,
                                              input logic [8:0] position);
    logic [1:0] result;
    result = '0;
    for (int i = 0; i < HISTORY_PAIRS; i++) begin
      if (position == 9'(i)) begin
        result = history[i];
      end
    end
    return result;
  endfunction

  // pointer after this cycle
  logic [8:0] next_pair;
  logic [8:0] pair_after;

  assign next_pair = (pair_q == 9'(HISTORY_PAIRS - 1)) ? 9'd0 : pair_q + 9'd1;
  assign pair_after = restore ? restore_pair : effect_valid ? next_pair : pair_q;

  // Bits leaving each history length are read one cycle ahead, at the pointer of the next cycle, so that
  // the index bypass starts from flops. That position is never the one written this cycle.
  logic [3:0]      leaving_newer_q;
  logic [3:0]      leaving_older_q;
  logic [3:0]      leaving_newer_after;
  logic [3:0]      leaving_older_after;
  logic [3:0][8:0] leaving_pair_q;
  logic [3:0][8:0] leaving_pair_after;

  for (genvar t = 0; t < TAGGED_TABLES; t++) begin : g_leaving
    localparam int PAIRS_BACK = HISTORY_LENGTH[t] / 2;
    logic [8:0] restore_leaving;
    logic [8:0] next_leaving;

    assign restore_leaving = (restore_pair >= 9'(PAIRS_BACK)) ? restore_pair - 9'(PAIRS_BACK)
                                                             : restore_pair + 9'(HISTORY_PAIRS - PAIRS_BACK);
    assign next_leaving = (leaving_pair_q[t] == 9'(HISTORY_PAIRS - 1)) ? 9'd0 : leaving_pair_q[t] + 9'd1;
    assign leaving_pair_after[t] = restore ? restore_leaving : effect_valid ? next_leaving : leaving_pair_q[t];
    assign {leaving_newer_after[t], leaving_older_after[t]} = read_history(history_q, leaving_pair_after[t]);
  end

  // append of the accepted block, or of the resolved exit of a redirect
  logic          effect_address_bit;
  history_fold_t effect_folds;

  assign effect_address_bit = history_low_bit(block_address[4:0]);
  assign effect_folds = append_folds(folds_q, effect_taken, effect_address_bit, leaving_newer_q,
                                     leaving_older_q);

  // history buffer
  logic history_enable;
  logic history_clk;

  assign history_enable = rst | clear | effect_valid;

  bpu_clock_gate history_gate (
    .clk         (clk),
    .enable      (history_enable),
    .test_enable (scan_en),
    .gated_clk   (history_clk)
  );

  always_ff @(posedge history_clk) begin
    for (int i = 0; i < HISTORY_PAIRS; i++) begin
      if (rst || clear) begin
        history_q[i] <= '0;
      end else if (!restore && (pair_q == 9'(i))) begin
        history_q[i] <= {effect_address_bit, effect_taken};
      end
    end
  end

  // folds and pointer
  logic fold_enable;
  logic fold_clk;

  assign fold_enable = rst | clear | restore | effect_valid;

  bpu_clock_gate fold_gate (
    .clk         (clk),
    .enable      (fold_enable),
    .test_enable (scan_en),
    .gated_clk   (fold_clk)
  );

  always_ff @(posedge fold_clk) begin
    if (rst || clear) begin
      folds_q <= '0;
      pair_q <= '0;
      leaving_newer_q <= '0;
      leaving_older_q <= '0;
      for (int t = 0; t < TAGGED_TABLES; t++) begin
        leaving_pair_q[t] <= 9'(HISTORY_PAIRS - HISTORY_LENGTH[t] / 2);
      end
    end else begin
      leaving_pair_q <= leaving_pair_after;
      folds_q <= restore ? restore_folds : effect_folds;
      pair_q <= pair_after;
      leaving_newer_q <= leaving_newer_after;
      leaving_older_q <= leaving_older_after;
    end
  end

  assign folds = folds_q;
  assign history_pointer = {pair_q, 1'b0};

  // index of the block in B, with the accepted block's bits
  history_fold_t current_folds;

  assign current_folds = effect_valid ? effect_folds : folds_q;

  assign block_index.btb_row = btb_row(block_address, current_folds.btb_fold);
  assign block_index.base_index = base_index(block_address);

  for (genvar t = 0; t < TAGGED_TABLES; t++) begin : g_index
    assign block_index.tagged_index[t] = tagged_index(block_address, current_folds.table_fold[t], t + 1);
    assign block_index.tagfold[t] = current_folds.tag_fold[t];
  end

  assign block_path_tag = path_tag(block_address, block_taken);

endmodule
