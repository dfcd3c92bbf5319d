module bpu_ring (
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  output logic [8:0]  control,
  output logic        flush_start,
  input  logic        flush_busy,
  input  logic [7:0]  events
);

  localparam logic [1:0] READ_REGISTER = 2'd0;
  localparam logic [1:0] WRITE_REGISTER = 2'd1;
  localparam logic [1:0] READ_COUNTER = 2'd2;
  localparam logic [1:0] FLUSH = 2'd3;

  logic            request;
  logic            acknowledge;
  logic            acknowledge_synced;
  logic [8:0]      sent_control;
  logic            sent_flush;
  logic            sent_fresh;
  logic            sent_live;
  logic [7:0][31:0] snapshot;
  logic            snapshot_busy;
  logic            core_in_reset;

  // core domain half
  bpu_ring_core core_side (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .request       (request),
    .sent_control  (sent_control),
    .sent_flush    (sent_flush),
    .sent_fresh    (sent_fresh),
    .sent_live     (sent_live),
    .acknowledge   (acknowledge),
    .snapshot      (snapshot),
    .snapshot_busy (snapshot_busy),
    .control       (control),
    .flush_start   (flush_start),
    .flush_busy    (flush_busy),
    .events        (events)
  );

  bpu_sync acknowledge_sync (
    .clk (ring_clk),
    .d   (acknowledge),
    .q   (acknowledge_synced)
  );

  bpu_sync core_reset_sync (
    .clk (ring_clk),
    .d   (rst),
    .q   (core_in_reset)
  );

  // registers
  logic [8:0]      control_register;
  logic            flush_toggle;
  logic            flush_pending;
  logic            acked_flush;
  logic            launched;
  logic [7:0][31:0] counter_copy;
  logic            busy_copy;
  logic            flush_busy_status;
  logic [31:0]     status_register;

  assign flush_busy_status = flush_pending | (flush_toggle != acked_flush) | busy_copy | core_in_reset;
  assign status_register = {30'd0, core_in_reset, flush_busy_status};

  // request and acknowledge loop
  // A bundle held by the ring reset is marked not live, so the core keeps its last controls until
  // the first bundle launched after the ring leaves reset.
  logic ready;
  logic flip;
  logic flush_toggle_next;
  logic fresh_next;

  assign ready = request == acknowledge_synced;

  // at most one flip per launched bundle, or two flushes could cancel before the core sees them
  // a flip waits while bundles are marked fresh, since the core then copies the toggle without a flush
  assign flip = flush_pending & ~sent_fresh & (flush_toggle == sent_flush);
  assign flush_toggle_next = flush_toggle ^ flip;

  // bundles stay fresh until the second acknowledge after a reset, because the first one may
  // have no capture behind it or may answer a bundle launched before the reset
  assign fresh_next = sent_fresh & ~launched;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      request <= 1'b0;
      sent_control <= 9'h1ff;
      sent_flush <= 1'b0;
      sent_fresh <= 1'b1;
      sent_live <= 1'b0;
      launched <= 1'b0;
      acked_flush <= 1'b0;
    end else if (ready) begin
      request <= ~request;
      sent_control <= control_register;
      sent_flush <= flush_toggle_next;
      sent_fresh <= fresh_next;
      sent_live <= 1'b1;
      launched <= 1'b1;
      acked_flush <= sent_flush;
    end
  end

  // counter snapshot, cleared while the core is in reset
  // The busy flag is set instead, because the core sweeps the tables as it leaves reset.
  always_ff @(posedge ring_clk) begin
    if (ring_rst || core_in_reset) begin
      counter_copy <= '0;
      busy_copy <= core_in_reset;
    end else if (ready) begin
      counter_copy <= snapshot;
      busy_copy <= snapshot_busy;
    end
  end

  // flit framing
  logic [1:0]  position;
  logic        header;
  logic        data_low;
  logic        here;
  logic        request_here;
  logic [1:0]  operation;
  logic [3:0]  index;
  logic        refused;
  logic [15:0] held;
  logic        refuse_now;
  logic        echo;

  assign header = ring_in_valid & (position == 2'd0);
  assign data_low = ring_in_valid & (position == 2'd1);
  assign here = ~ring_in_data[15] & (ring_in_data[14:8] == 7'd0);
  assign refuse_now = ring_in_data[7] & core_in_reset;

  // a write and an accepted flush send their data flits back unchanged
  assign echo = (operation == WRITE_REGISTER) | ((operation == FLUSH) & ~refused);

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      position <= 2'd0;
      request_here <= 1'b0;
      operation <= READ_REGISTER;
      index <= 4'd0;
      refused <= 1'b0;
    end else if (ring_in_valid) begin
      if (position == 2'd2)
        position <= 2'd0;
      else
        position <= position + 2'd1;
      if (header) begin
        request_here <= here;
        operation <= ring_in_data[7:6];
        index <= ring_in_data[3:0];
        refused <= here & refuse_now;
      end
    end
  end

  // result of the request
  logic [31:0] register_value;
  logic [31:0] counter_value;
  logic [31:0] result;

  always_comb begin
    if (index == 4'd0)
      register_value = {23'd0, control_register};
    else if (index == 4'd1)
      register_value = status_register;
    else
      register_value = '0;
  end

  assign counter_value = index[3] ? '0 : counter_copy[index[2:0]];

  always_comb begin
    if (refused || operation == FLUSH)
      result = '0;
    else if (operation == READ_COUNTER)
      result = counter_value;
    else
      result = register_value;
  end

  // the upper half of a read, or the lower half of a write, waits here for the last flit
  always_ff @(posedge ring_clk) begin
    if (data_low && request_here) begin
      if (operation == WRITE_REGISTER)
        held <= ring_in_data;
      else
        held <= result[31:16];
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst)
      control_register <= 9'h1ff;
    else if (ring_in_valid && position == 2'd2 && request_here && operation == WRITE_REGISTER && index == 4'd0)
      control_register <= held[8:0];
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst)
      flush_pending <= 1'b0;
    else if (header && here && ring_in_data[7:6] == FLUSH && !refuse_now)
      flush_pending <= 1'b1;
    else if (flip)
      flush_pending <= 1'b0;
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst)
      flush_toggle <= 1'b0;
    else
      flush_toggle <= flush_toggle_next;
  end

  // outgoing flit
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
    end else begin
      ring_out_valid <= ring_in_valid;
      if (header && here)
        ring_out_data <= {1'b1, ring_in_data[14:6], refuse_now, ring_in_data[4:0]};
      else if (header && !ring_in_data[15])
        ring_out_data <= {1'b0, ring_in_data[14:8] - 7'd1, ring_in_data[7:0]};
      else if (data_low && request_here && !echo)
        ring_out_data <= result[15:0];
      else if (ring_in_valid && position == 2'd2 && request_here && !echo)
        ring_out_data <= held;
      else
        ring_out_data <= ring_in_data;
    end
  end

endmodule
