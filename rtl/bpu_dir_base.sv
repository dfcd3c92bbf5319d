module bpu_dir_base (
  input  logic       clk,
  input  logic       rst,
  input  logic       scan_en,

  input  logic       read_enable,
  input  logic [6:0] read_row,
  input  logic [2:0] read_entry,

  input  logic       write_valid,
  input  logic [6:0] write_row,
  input  logic [2:0] write_entry,
  input  logic [2:0] write_counter,
  input  logic       write_clear,

  output logic [2:0] counter
);

  // write registers, with the entry decoded ahead of them
  logic [7:0] entry_select;

  for (genvar e = 0; e < 8; e++) begin : g_entry
    assign entry_select[e] = write_clear | (write_entry == 3'(e));
  end

  logic       write_enable_q;
  logic [6:0] write_row_q;
  logic [7:0] entry_select_q;
  logic [2:0] write_counter_q;
  logic       write_clk;

  bpu_clock_gate write_gate (
    .clk         (clk),
    .enable      (write_valid),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      write_enable_q <= 1'b0;
    end else begin
      write_enable_q <= write_valid;
    end
  end

  always_ff @(posedge write_clk) begin
    write_row_q <= write_row;
    entry_select_q <= entry_select;
    write_counter_q <= write_clear ? 3'd0 : write_counter;
  end

  // eight 8-bit entries a row, bits 7:3 of each written 0
  logic [63:0] write_mask;
  logic [63:0] write_word;

  for (genvar e = 0; e < 8; e++) begin : g_mask
    assign write_mask[8*e+:8] = {8{entry_select_q[e]}};
    assign write_word[8*e+:8] = {5'b0, write_counter_q};
  end

  logic [63:0] row_data;

  regfile_128x64 macro (
    .clk   (clk),
    .ren   (read_enable),
    .raddr (read_row),
    .rdata (row_data),
    .wen   (write_enable_q),
    .waddr (write_row_q),
    .wdata (write_word),
    .wmask (write_mask)
  );

  assign counter = row_data[8*read_entry+:3];

endmodule
