module ring_monitor (
  input logic        clk,
  input logic        ring_clk,
  input logic        rst,
  input logic        ring_rst,
  input logic        ring_in_valid,
  input logic [15:0] ring_in_data,
  input logic [1:0]  position,
  input logic        here,
  input logic        refuse_now,
  input logic        request_here,
  input logic [1:0]  operation,
  input logic [3:0]  index,
  input logic        refused,
  input logic        flip,
  input logic        start_now,
  input logic        capture,
  input logic        sent_live,
  input logic [8:0]  sent_control,
  input logic [8:0]  control,
  input logic        flush_start,
  input logic        flush_busy,
  input logic [6:0]  sweep_row,
  input int          cycle,
  input int          sweep_start_low,
  input int          sweep_start_high,
  input bit          sweep_pending
);

  localparam logic [1:0] WRITE_REGISTER = 2'd1;
  localparam logic [1:0] FLUSH = 2'd3;

  // clock period as simulated
  realtime first_edge = 0;
  realtime last_edge = 0;
  longint  edges = 0;

  always @(posedge clk) begin
    if (edges == 100)
      $display("PROBE period_single %.6f", $realtime - last_edge);
    if (edges == 0)
      first_edge = $realtime;
    last_edge = $realtime;
    edges++;
  end

  final
    if (edges > 1)
      $display("PROBE period_average %.6f %0d", (last_edge - first_edge) / real'(edges - 1), edges);

  // ring side, sampled before the edge updates the unit
  always @(posedge ring_clk) begin
    if (!ring_rst) begin
      if (ring_in_valid && position == 2'd0 && here && ring_in_data[7:6] == FLUSH && !refuse_now)
        $display("PROBE flush_header %.4f %0d", $realtime, flush_busy);
      if (ring_in_valid && position == 2'd2 && request_here && operation == FLUSH && !refused)
        $display("PROBE flush_data %.4f %0d %0d %0d %0d", $realtime, cycle, sweep_start_low, sweep_start_high,
                 sweep_pending);
      if (ring_in_valid && position == 2'd2 && request_here && operation == WRITE_REGISTER && index == 4'd0)
        $display("PROBE control_data %.4f", $realtime);
      if (flip)
        $display("PROBE flip %.4f", $realtime);
    end
  end

  // core side
  int busy_cycles = 0;

  always @(posedge clk) begin
    if (rst)
      busy_cycles = 0;
    else begin
      if (capture && sent_live && sent_control != control)
        $display("PROBE control_capture %.4f %03h", $realtime, sent_control);
      if (start_now)
        $display("PROBE start %.4f %0d", $realtime, cycle);
      if (flush_start && !flush_busy)
        $display("PROBE sweep_begin %.4f %0d", $realtime, cycle);
      else if (flush_start)
        $display("PROBE sweep_ignored %.4f %0d %0d", $realtime, cycle, sweep_row);
      if (flush_busy) begin
        busy_cycles++;
        if (sweep_row == 7'd127) begin
          $display("PROBE sweep_end %.4f %0d %0d", $realtime, cycle, busy_cycles);
          busy_cycles = 0;
        end
      end
    end
  end

  always @(posedge rst or negedge rst)
    $display("PROBE core_reset %.4f %0d", $realtime, rst);

  always @(posedge ring_rst or negedge ring_rst)
    $display("PROBE ring_reset %.4f %0d", $realtime, ring_rst);

endmodule

bind callander_bpu_tb ring_monitor ring_monitor (
  .clk              (clk),
  .ring_clk         (ring_clk),
  .rst              (dut.rst),
  .ring_rst         (dut.ring_rst),
  .ring_in_valid    (dut.ring.ring_in_valid),
  .ring_in_data     (dut.ring.ring_in_data),
  .position         (dut.ring.position),
  .here             (dut.ring.here),
  .refuse_now       (dut.ring.refuse_now),
  .request_here     (dut.ring.request_here),
  .operation        (dut.ring.operation),
  .index            (dut.ring.index),
  .refused          (dut.ring.refused),
  .flip             (dut.ring.flip),
  .start_now        (dut.ring.core_side.start_now),
  .capture          (dut.ring.core_side.capture),
  .sent_live        (dut.ring.sent_live),
  .sent_control     (dut.ring.sent_control),
  .control          (dut.control),
  .flush_start      (dut.flush_start),
  .flush_busy       (dut.flush_busy),
  .sweep_row        (dut.update.sweep_row_q),
  .cycle            (cycle),
  .sweep_start_low  (sweep_start_low),
  .sweep_start_high (sweep_start_high),
  .sweep_pending    (sweep_pending)
);
