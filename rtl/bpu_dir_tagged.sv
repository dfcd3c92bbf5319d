module bpu_dir_tagged
  import bpu_pkg::*;
(
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,

  input  logic          read_enable,
  input  logic [6:0]    read_row,
  input  logic [2:0]    read_entry,
  input  logic [8:0]    read_tagfold,
  input  logic [9:0]    block_path_tag,
  input  logic          hit_enable,

  input  logic          write_valid,
  input  logic [6:0]    write_row,
  input  logic [2:0]    write_entry,
  input  tagged_entry_t write_data,
  input  logic          write_full,
  input  logic          write_clear,

  output logic          hit,
  output logic [2:0]    counter,
  output logic [1:0]    useful
);

  // write registers, holding the mask of each 16-bit slot so that the macro pins come straight from flops
  logic [3:0]    slot_select;
  logic [3:0]    counter_mask;
  logic [3:0]    entry_mask;
  tagged_entry_t write_value;

  for (genvar s = 0; s < 4; s++) begin : g_slot
    assign slot_select[s] = write_clear | (write_entry[1:0] == 2'(s));
    assign counter_mask[s] = slot_select[s];
    assign entry_mask[s] = slot_select[s] & (write_full | write_clear);
  end

  assign write_value = write_clear ? '0 : write_data;

  logic          write_low_q;
  logic          write_high_q;
  logic [6:0]    write_row_q;
  logic [3:0]    counter_mask_q;
  logic [3:0]    entry_mask_q;
  tagged_entry_t write_value_q;
  logic          write_clk;

  bpu_clock_gate write_gate (
    .clk         (clk),
    .enable      (write_valid),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      write_low_q <= 1'b0;
      write_high_q <= 1'b0;
    end else begin
      write_low_q <= write_valid & (write_clear | ~write_entry[2]);
      write_high_q <= write_valid & (write_clear | write_entry[2]);
    end
  end

  always_ff @(posedge write_clk) begin
    write_row_q <= write_row;
    counter_mask_q <= counter_mask;
    entry_mask_q <= entry_mask;
    write_value_q <= write_value;
  end

  // a training write changes the counter and useful bits, an allocation or the sweep the whole entry
  logic [63:0] write_mask;
  logic [63:0] write_word;

  for (genvar s = 0; s < 4; s++) begin : g_mask
    assign write_mask[16*s+:16] = {{11{entry_mask_q[s]}}, {5{counter_mask_q[s]}}};
  end

  assign write_word = {4{write_value_q}};

  // macros for entries 0 to 3 and 4 to 7
  logic [63:0] low_data;
  logic [63:0] high_data;

  regfile_128x64 low_macro (
    .clk   (clk),
    .ren   (read_enable),
    .raddr (read_row),
    .rdata (low_data),
    .wen   (write_low_q),
    .waddr (write_row_q),
    .wdata (write_word),
    .wmask (write_mask)
  );

  regfile_128x64 high_macro (
    .clk   (clk),
    .ren   (read_enable),
    .raddr (read_row),
    .rdata (high_data),
    .wen   (write_high_q),
    .waddr (write_row_q),
    .wdata (write_word),
    .wmask (write_mask)
  );

  // entry select and tag compare
  logic [63:0]   row_data;
  tagged_entry_t entry;

  assign row_data = read_entry[2] ? high_data : low_data;
  assign entry = row_data[16*read_entry[1:0]+:16];
  assign hit = hit_enable & entry.valid & ((entry.tag ^ {1'b0, read_tagfold}) == block_path_tag);
  assign counter = entry.counter;
  assign useful = entry.useful;

endmodule
