module enable_duty (
  input logic clk,
  input logic ren,
  input logic wen
);

  longint unsigned cycles = 0;
  longint unsigned reads = 0;
  longint unsigned writes = 0;

  // an unknown enable before reset counts as low
  always @(posedge clk) begin
    cycles <= cycles + 1;
    reads <= reads + (ren === 1'b1);
    writes <= writes + (wen === 1'b1);
  end

  final begin
    $display("DUTY %m cycles %0d reads %0d writes %0d", cycles, reads, writes);
  end

endmodule

bind regfile_128x64 enable_duty duty (.clk(clk), .ren(ren), .wen(wen));
bind regfile_64x64 enable_duty duty (.clk(clk), .ren(ren), .wen(wen));
bind regfile_32x46 enable_duty duty (.clk(clk), .ren(ren), .wen(wen));
