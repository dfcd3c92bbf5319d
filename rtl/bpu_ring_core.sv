module bpu_ring_core (
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,
  input  logic            request,
  input  logic [8:0]      sent_control,
  input  logic            sent_flush,
  input  logic            sent_fresh,
  input  logic            sent_live,
  output logic            acknowledge,
  output logic [7:0][31:0] snapshot,
  output logic            snapshot_busy,
  output logic [8:0]      control,
  output logic            flush_start,
  input  logic            flush_busy,
  input  logic [7:0]      events
);

  logic request_synced;
  logic capture;
  logic primed;
  logic flush_seen;
  logic start_now;

  bpu_sync request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_synced)
  );

  // control bundle capture
  assign capture = ~rst & (request_synced != acknowledge);

  // after either reset the two sides may hold different toggles with no flush asked for,
  // so a fresh bundle, or the first one after the core reset, only sets the toggle
  assign start_now = capture & primed & ~sent_fresh & (sent_flush != flush_seen);

  always_ff @(posedge clk) begin
    if (rst) begin
      acknowledge <= 1'b0;
      control <= 9'h1ff;
      flush_seen <= 1'b0;
      primed <= 1'b0;
      flush_start <= 1'b0;
    end else begin
      flush_start <= start_now;
      if (capture) begin
        acknowledge <= request_synced;
        if (sent_live)
          control <= sent_control;
        flush_seen <= sent_flush;
        primed <= 1'b1;
      end
    end
  end

  // event counters
  logic [7:0][31:0] count;

  for (genvar i = 0; i < 8; i++) begin : counter
    logic counter_clock;
    logic [31:0] value;

    bpu_clock_gate gate (
      .clk         (clk),
      .enable      (events[i] | rst),
      .test_enable (scan_en),
      .gated_clk   (counter_clock)
    );

    always_ff @(posedge counter_clock) begin
      if (rst)
        value <= '0;
      else
        value <= value + 32'd1;
    end

    assign count[i] = value;
  end

  // snapshot for the ring, held until the next capture
  logic snapshot_clock;

  bpu_clock_gate snapshot_gate (
    .clk         (clk),
    .enable      (capture | rst),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clock)
  );

  // a flush that starts at this capture already reads as busy, and so does the sweep that follows a reset
  always_ff @(posedge snapshot_clock) begin
    if (rst) begin
      snapshot <= '0;
      snapshot_busy <= 1'b1;
    end else begin
      snapshot <= count;
      snapshot_busy <= flush_busy | start_now;
    end
  end

endmodule
