module bpu_btb
  import bpu_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        read_enable,
  input  logic        offer,
  input  logic        ready,
  input  logic [6:0]  block_row,
  input  logic [10:0] block_path_tag,
  input  logic        hit_enable,

  input  logic [7:0]  write_way,
  input  logic [6:0]  write_row,
  input  btb_entry_t  write_entry,

  output logic        hit,
  output logic [2:0]  hit_way,
  output btb_entry_t  hit_entry,
  output logic        hit_is_cond,
  output logic        hit_is_return
);

  // Ready alone selects the read row, because it arrives late. On a stall the held block's row is read again.
  logic [6:0] held_row_q;
  logic [6:0] offered_row;
  logic [6:0] read_row;

  assign offered_row = offer ? block_row : held_row_q;
  assign read_row = ready ? offered_row : held_row_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      held_row_q <= '0;
    end else begin
      held_row_q <= read_row;
    end
  end

  // ways 0 to 3 and 4 to 7
  logic [1:0]       group_hit;
  logic [1:0][1:0]  group_way;
  btb_entry_t [1:0] group_entry;
  logic [1:0]       group_is_cond;
  logic [1:0]       group_is_return;

  for (genvar g = 0; g < 2; g++) begin : g_group
    bpu_btb_group group (
      .clk            (clk),
      .rst            (rst),
      .scan_en        (scan_en),
      .read_enable    (read_enable),
      .read_row       (read_row),
      .block_path_tag (block_path_tag),
      .hit_enable     (hit_enable),
      .write_way      (write_way[4*g+:4]),
      .write_row      (write_row),
      .write_entry    (write_entry),
      .hit            (group_hit[g]),
      .hit_way        (group_way[g]),
      .hit_entry      (group_entry[g]),
      .hit_is_cond    (group_is_cond[g]),
      .hit_is_return  (group_is_return[g])
    );
  end

  assign hit = |group_hit;
  assign hit_way = group_hit[0] ? {1'b0, group_way[0]} : {1'b1, group_way[1]};
  assign hit_entry = group_hit[0] ? group_entry[0] : group_entry[1];
  assign hit_is_cond = group_hit[0] ? group_is_cond[0] : group_is_cond[1];
  assign hit_is_return = group_hit[0] ? group_is_return[0] : group_is_return[1];

endmodule
