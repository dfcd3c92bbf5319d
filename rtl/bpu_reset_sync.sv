module bpu_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_out
);

  logic first;
  logic second;

  // no asynchronous clear, since no scan flop of the kit has one, so assertion also takes two edges
  always_ff @(posedge clk) begin
    first <= rst_n_in;
    second <= first;
  end

  assign rst_out = ~second;

endmodule
