module bpu_dir
  import bpu_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  input  logic                read_enable,
  input  logic                offer,
  input  logic                ready,
  input  logic                accept_q,
  input  table_index_t        block_index,
  input  logic [10:0]         block_path_tag,

  input  logic                direction_enable,
  input  logic                base_enable,
  input  logic [3:0]          tagged_enable,

  input  logic                base_write_valid,
  input  logic [6:0]          base_write_row,
  input  logic [2:0]          base_write_entry,
  input  logic [2:0]          base_write_counter,
  input  logic                base_write_clear,

  input  logic [3:0]          tagged_write_valid,
  input  logic [3:0][6:0]     tagged_write_row,
  input  logic [3:0][2:0]     tagged_write_entry,
  input  tagged_entry_t [3:0] tagged_write_data,
  input  logic [3:0]          tagged_write_full,
  input  logic                tagged_write_clear,

  output logic                taken,
  output logic                tagged_provider,
  output logic [1:0]          direction_confidence,
  output logic [2:0]          base_counter,
  output logic                alternate_taken,
  output logic [1:0]          provider_useful,
  output logic [2:0]          provider_counter,
  output logic [2:0]          provider
);

  // Ready alone selects the read rows, because it arrives late. On a stall the held block's rows are read again.
  logic [4:0][6:0] block_row;
  logic [4:0][6:0] held_row_q;
  logic [4:0][6:0] offered_row;
  logic [4:0][6:0] read_row;

  assign block_row[0] = block_index.base_index[9:3];
  for (genvar t = 0; t < TAGGED_TABLES; t++) begin : g_block_row
    assign block_row[t+1] = block_index.tagged_index[t][9:3];
  end

  assign offered_row = offer ? block_row : held_row_q;
  assign read_row = ready ? offered_row : held_row_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      held_row_q <= '0;
    end else begin
      held_row_q <= read_row;
    end
  end

  // entry and tag history of the rows being read, chosen one cycle late by the registered acceptance
  typedef struct packed {
    logic [2:0]      base_entry;
    logic [3:0][2:0] tagged_entry;
    logic [3:0][8:0] tagfold;
  } entry_select_t;

  entry_select_t block_select;
  entry_select_t fresh_select_q;
  entry_select_t used_select_q;
  entry_select_t used_select;

  assign block_select.base_entry = block_index.base_index[2:0];
  for (genvar t = 0; t < TAGGED_TABLES; t++) begin : g_block_select
    assign block_select.tagged_entry[t] = block_index.tagged_index[t][2:0];
    assign block_select.tagfold[t] = block_index.tagfold[t];
  end

  assign used_select = accept_q ? fresh_select_q : used_select_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      fresh_select_q <= '0;
      used_select_q <= '0;
    end else begin
      fresh_select_q <= block_select;
      used_select_q <= used_select;
    end
  end

  // base
  logic [2:0] base_read_counter;

  bpu_dir_base base (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .read_enable   (read_enable),
    .read_row      (read_row[0]),
    .read_entry    (used_select.base_entry),
    .write_valid   (base_write_valid),
    .write_row     (base_write_row),
    .write_entry   (base_write_entry),
    .write_counter (base_write_counter),
    .write_clear   (base_write_clear),
    .counter       (base_read_counter)
  );

  // a disabled base reads as weakly taken
  assign base_counter = base_enable ? base_read_counter : 3'd4;

  // tagged tables 1 to 4
  logic [3:0]      table_hit;
  logic [3:0][2:0] table_counter;
  logic [3:0][1:0] table_useful;

  for (genvar t = 0; t < TAGGED_TABLES; t++) begin : g_tagged
    bpu_dir_tagged table_unit (
      .clk            (clk),
      .rst            (rst),
      .scan_en        (scan_en),
      .read_enable    (read_enable),
      .read_row       (read_row[t+1]),
      .read_entry     (used_select.tagged_entry[t]),
      .read_tagfold   (used_select.tagfold[t]),
      .block_path_tag (block_path_tag[9:0]),
      .hit_enable     (direction_enable & tagged_enable[t]),
      .write_valid    (tagged_write_valid[t]),
      .write_row      (tagged_write_row[t]),
      .write_entry    (tagged_write_entry[t]),
      .write_data     (tagged_write_data[t]),
      .write_full     (tagged_write_full[t]),
      .write_clear    (tagged_write_clear),
      .hit            (table_hit[t]),
      .counter        (table_counter[t]),
      .useful         (table_useful[t])
    );
  end

  // provider is the longest hit, alternate the next one or the base
  logic [2:0] provider_found;
  logic [2:0] found_counter;
  logic [1:0] found_useful;
  logic       alternate_found;

  always_comb begin
    provider_found = 3'd0;
    found_counter = base_counter;
    found_useful = 2'd0;
    alternate_found = base_counter[2];
    for (int t = 0; t < TAGGED_TABLES; t++) begin
      if (table_hit[t]) begin
        alternate_found = found_counter[2];
        provider_found = 3'(t + 1);
        found_counter = table_counter[t];
        found_useful = table_useful[t];
      end
    end
  end

  assign provider = direction_enable ? provider_found : PROVIDER_NONE;
  assign provider_counter = found_counter;
  assign provider_useful = found_useful;
  assign alternate_taken = alternate_found;
  assign taken = found_counter[2];
  assign tagged_provider = |table_hit;
  assign direction_confidence = confidence(found_counter);

endmodule
