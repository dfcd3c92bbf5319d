module bpu_btb_group
  import bpu_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        read_enable,
  input  logic [6:0]  read_row,
  input  logic [10:0] block_path_tag,
  input  logic        hit_enable,

  input  logic [3:0]  write_way,
  input  logic [6:0]  write_row,
  input  btb_entry_t  write_entry,

  output logic        hit,
  output logic [1:0]  hit_way,
  output btb_entry_t  hit_entry,
  output logic        hit_is_cond,
  output logic        hit_is_return
);

  // write registers
  logic [3:0] write_enable_q;
  logic [6:0] write_row_q;
  btb_entry_t write_entry_q;
  logic       write_data_enable;
  logic       write_clk;

  assign write_data_enable = |write_way;

  bpu_clock_gate write_gate (
    .clk         (clk),
    .enable      (write_data_enable),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      write_enable_q <= '0;
    end else begin
      write_enable_q <= write_way;
    end
  end

  always_ff @(posedge write_clk) begin
    write_row_q <= write_row;
    write_entry_q <= write_entry;
  end

  // ways
  btb_entry_t [3:0] way_entry;
  logic [3:0]       way_hit;

  for (genvar w = 0; w < 4; w++) begin : g_way
    logic [63:0] read_data;

    regfile_128x64 macro (
      .clk   (clk),
      .ren   (read_enable),
      .raddr (read_row),
      .rdata (read_data),
      .wen   (write_enable_q[w]),
      .waddr (write_row_q),
      .wdata (write_entry_q),
      .wmask ({64{1'b1}})
    );

    assign way_entry[w] = read_data;
    assign way_hit[w] = hit_enable & way_entry[w].valid & (way_entry[w].tag == block_path_tag);
  end

  // lowest hitting way
  logic [3:0] way_select;

  assign way_select[0] = way_hit[0];
  assign way_select[1] = way_hit[1] & ~way_hit[0];
  assign way_select[2] = way_hit[2] & ~|way_hit[1:0];
  assign way_select[3] = way_hit[3] & ~|way_hit[2:0];

  always_comb begin
    hit_entry = '0;
    hit_is_cond = 1'b0;
    hit_is_return = 1'b0;
    for (int w = 0; w < 4; w++) begin
      hit_entry = hit_entry | ({64{way_select[w]}} & way_entry[w]);
      hit_is_cond = hit_is_cond | (way_select[w] & (way_entry[w].kind == KIND_COND));
      hit_is_return = hit_is_return | (way_select[w] & (way_entry[w].kind == KIND_RETURN));
    end
  end

  assign hit = |way_hit;
  assign hit_way = {way_select[3] | way_select[2], way_select[3] | way_select[1]};

endmodule
