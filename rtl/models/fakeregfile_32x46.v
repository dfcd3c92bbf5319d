module fakeregfile_32x46 (
  input  wire                rclk,
  input  wire                ren_in,
  input  wire [4:0]          raddr_in,
  output reg  [45:0]         rdata_out,
  input  wire                wclk,
  input  wire                wen_in,
  input  wire [4:0]          waddr_in,
  input  wire [45:0]         wdata_in,
  input  wire [45:0]         wmask_in
);

  reg [45:0] mem [0:31];

  // read data is undefined after an edge without a read, as on the macro
  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= mem[raddr_in];
    else
      rdata_out <= {46{1'bx}};
  end

  always @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

endmodule
