module bpu_side
  import bpu_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        read,
  input  logic [46:0] read_address,
  input  logic [46:0] lookup_address,
  input  logic        hit_enable,

  input  logic        write_valid,
  input  logic [5:0]  write_row,
  input  side_entry_t write_entry,

  output logic        hit,
  output exit_t       first_exit,
  output exit_t       second_exit
);

  // write registers
  logic        write_enable_q;
  logic [5:0]  write_row_q;
  side_entry_t write_entry_q;
  logic        write_clk;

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
    write_entry_q <= write_entry;
  end

  // bits 63:0 and 127:64
  side_entry_t read_entry;
  logic [5:0]  read_row;

  assign read_row = side_row(read_address);

  for (genvar m = 0; m < 2; m++) begin : g_macro
    regfile_64x64 macro (
      .clk   (clk),
      .ren   (read),
      .raddr (read_row),
      .rdata (read_entry[64*m+:64]),
      .wen   (write_enable_q),
      .waddr (write_row_q),
      .wdata (write_entry_q[64*m+:64]),
      .wmask ({64{1'b1}})
    );
  end

  assign hit = hit_enable & read_entry.valid & (read_entry.tag == side_tag(lookup_address));
  assign first_exit = read_entry.first;
  assign second_exit = read_entry.second;

endmodule
