`timescale 1ns/1ps

module reset_check_tb;

  localparam realtime CORE_PERIOD = 1.25;
  localparam realtime RING_PERIOD = 10.0;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  logic        pred_ready = 1'b0;
  logic        redirect_valid = 1'b0;
  logic [47:0] redirect_start = '0;
  logic [4:0]  redirect_id = '0;
  logic        redirect_taken = 1'b0;
  logic [2:0]  redirect_kind = '0;
  logic        update_valid = 1'b0;
  logic [47:0] update_start = '0;
  logic [47:0] update_target = '0;
  logic [4:0]  update_length = '0;
  logic [2:0]  update_kind = '0;
  logic        update_taken = 1'b0;
  logic [4:0]  update_id = '0;
  logic        update_mispredict = 1'b0;
  logic        ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = '0;

  wire        pred_valid;
  wire [47:0] pred_start;
  wire [4:0]  pred_length;
  wire        pred_taken;
  wire [2:0]  pred_kind;
  wire [4:0]  pred_id;
  wire [1:0]  pred_confidence;
  wire [1:0]  pred_source;
  wire        ring_out_valid;
  wire [15:0] ring_out_data;
  wire [8:0]  scan_out;

  callander_bpu dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_rst_n),
    .scan_en            (1'b0),
    .scan_in            (9'd0),
    .scan_out           (scan_out),
    .pred_valid         (pred_valid),
    .pred_ready         (pred_ready),
    .pred_start         (pred_start),
    .pred_length        (pred_length),
    .pred_taken         (pred_taken),
    .pred_kind          (pred_kind),
    .pred_id            (pred_id),
    .pred_confidence    (pred_confidence),
    .pred_source        (pred_source),
    .redirect_valid     (redirect_valid),
    .redirect_start     (redirect_start),
    .redirect_id        (redirect_id),
    .redirect_taken     (redirect_taken),
    .redirect_kind      (redirect_kind),
    .redirect_exception (1'b0),
    .update_valid       (update_valid),
    .update_start       (update_start),
    .update_target      (update_target),
    .update_length      (update_length),
    .update_kind        (update_kind),
    .update_taken       (update_taken),
    .update_id          (update_id),
    .update_mispredict  (update_mispredict),
    .update_exception   (1'b0),
    .update_not_taken   (3'd0),
    .update_reserved    (9'd0),
    .ring_in_valid      (ring_in_valid),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (ring_out_valid),
    .ring_out_data      (ring_out_data)
  );

  always #(CORE_PERIOD / 2) clk = ~clk;
  always #(RING_PERIOD / 2) ring_clk = ~ring_clk;

  // control outputs are judged from the third edge of each clock, at which the registers behind the
  // synchronizers have cleared
  int core_edges = 0;
  int ring_edges = 0;
  int control_unknown = 0;
  int payload_unknown = 0;
  int blocks_taken = 0;
  int redirects_sent = 0;
  int call_redirects = 0;
  int calls_taken = 0;
  int returns_taken = 0;
  int hits_seen = 0;
  bit finished = 1'b0;

  always @(posedge clk)
    core_edges <= core_edges + 1;

  always @(posedge ring_clk)
    ring_edges <= ring_edges + 1;

  always @(negedge clk) begin
    if (core_edges >= 3 && !finished) begin
      if ($isunknown(pred_valid)) begin
        control_unknown++;
        if (control_unknown <= 10)
          $display("%t: pred_valid is %b", $realtime, pred_valid);
      end else if (pred_valid && $isunknown({pred_start, pred_length, pred_taken, pred_kind, pred_id,
                                             pred_confidence, pred_source})) begin
        payload_unknown++;
        if (payload_unknown <= 10)
          $display("%t: pred_valid is high with payload start %h length %h taken %b kind %h id %h confidence %b source %b",
                   $realtime, pred_start, pred_length, pred_taken, pred_kind, pred_id, pred_confidence, pred_source);
      end
    end
  end

  always @(negedge ring_clk) begin
    if (ring_edges >= 3 && !finished) begin
      if ($isunknown(ring_out_valid)) begin
        control_unknown++;
        if (control_unknown <= 10)
          $display("%t: ring_out_valid is %b", $realtime, ring_out_valid);
      end else if (ring_out_valid && $isunknown(ring_out_data)) begin
        payload_unknown++;
        if (payload_unknown <= 10)
          $display("%t: ring_out_valid is high with data %h", $realtime, ring_out_data);
      end
    end
  end

  // the program: a call, a return, a conditional branch, an indirect call and a jump back
  typedef struct {
    logic [4:0]  length;
    logic [2:0]  kind;
    logic        taken;
    logic [47:0] target;
  } exit_t;

  logic [47:0] return_stack [$];

  function automatic exit_t program_exit(logic [47:0] start);
    exit_t result;
    case (start)
      48'h1000: result = '{5'd7, 3'd3, 1'b1, 48'h2000};
      48'h2000: result = '{5'd3, 3'd4, 1'b1, 48'h1000};
      48'h1008: result = '{5'd11, 3'd1, 1'b1, 48'h3000};
      48'h3000: result = '{5'd5, 3'd6, 1'b1, 48'h2000};
      48'h3006: result = '{5'd9, 3'd2, 1'b1, 48'h1000};
      default: result = '{5'd31, 3'd0, 1'b0, start + 48'd32};
    endcase
    if (result.kind == 3'd4 && return_stack.size() > 0)
      result.target = return_stack[$];
    return result;
  endfunction

  task automatic core_cycles(int count);
    repeat (count)
      @(posedge clk);
    #0.1;
  endtask

  task automatic send_redirect(logic [47:0] start, logic [4:0] id, logic taken, logic [2:0] kind);
    redirect_valid = 1'b1;
    redirect_start = start;
    redirect_id = id;
    redirect_taken = taken;
    redirect_kind = kind;
    core_cycles(1);
    redirect_valid = 1'b0;
    redirects_sent++;
  endtask

  task automatic send_update(logic [47:0] start, exit_t resolved, logic [4:0] id, logic mispredict);
    update_valid = 1'b1;
    update_start = start;
    update_target = resolved.target;
    update_length = resolved.length;
    update_kind = resolved.kind;
    update_taken = resolved.taken;
    update_id = id;
    update_mispredict = mispredict;
    core_cycles(1);
    update_valid = 1'b0;
  endtask

  // one block at a time: take it, compare with the program, redirect where it differs, then retire it
  task automatic run_blocks(int count);
    logic [47:0] start;
    logic [4:0]  id;
    logic [4:0]  length;
    logic [2:0]  kind;
    logic        taken;
    exit_t       resolved;
    bit          wrong;
    int          waited;
    for (int block = 0; block < count; block++) begin
      waited = 0;
      while (pred_valid !== 1'b1 && waited < 40) begin
        core_cycles(1);
        waited++;
      end
      if (pred_valid !== 1'b1) begin
        $display("%t: no block offered after %0d cycles", $realtime, waited);
        return;
      end
      start = pred_start;
      id = pred_id;
      length = pred_length;
      kind = pred_kind;
      taken = pred_taken;
      if (pred_source inside {2'd1, 2'd2})
        hits_seen++;
      pred_ready = 1'b1;
      core_cycles(1);
      pred_ready = 1'b0;
      blocks_taken++;

      resolved = program_exit(start);
      if (resolved.kind inside {3'd3, 3'd6}) begin
        return_stack.push_back(start + resolved.length + 48'd1);
        calls_taken++;
      end
      if (resolved.kind == 3'd4) begin
        if (return_stack.size() > 0)
          void'(return_stack.pop_back());
        returns_taken++;
      end

      core_cycles(4);
      wrong = length !== resolved.length || kind !== resolved.kind || taken !== resolved.taken ||
              pred_valid !== 1'b1 || pred_start !== resolved.target;
      if (wrong) begin
        send_redirect(resolved.target, id, resolved.taken, resolved.kind);
        if (resolved.kind inside {3'd3, 3'd6})
          call_redirects++;
        core_cycles(2);
      end
      send_update(start, resolved, id, wrong);
      core_cycles(2);
    end
  endtask

  // register ring: a status read and a counter read
  task automatic ring_packet(logic [15:0] header);
    @(posedge ring_clk);
    #0.1;
    ring_in_valid = 1'b1;
    ring_in_data = header;
    @(posedge ring_clk);
    #0.1;
    ring_in_data = 16'd0;
    @(posedge ring_clk);
    #0.1;
    ring_in_data = 16'd0;
    @(posedge ring_clk);
    #0.1;
    ring_in_valid = 1'b0;
  endtask

  task automatic start_redirect();
    core_cycles(3);
    send_redirect(48'h1000, 5'd0, 1'b1, 3'd2);
    return_stack.delete();
  endtask

  initial begin
    // both resets from power-up, longer than two ring clock periods
    #(3 * RING_PERIOD);
    #0.1;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    fork
      begin
        ring_packet(16'h1001);
        ring_packet(16'h1800);
      end
      begin
        start_redirect();
        run_blocks(60);
      end
    join

    // core reset alone, with the ring running
    @(posedge clk);
    #0.1;
    rst_n = 1'b0;
    core_cycles(4);
    rst_n = 1'b1;
    fork
      ring_packet(16'h1001);
      begin
        start_redirect();
        run_blocks(40);
      end
    join
    core_cycles(20);
    finished = 1'b1;

    $display("reset: %0d blocks taken (%0d calls, %0d returns, %0d with a target-buffer hit), %0d redirects (%0d call redirects)",
             blocks_taken, calls_taken, returns_taken, hits_seen, redirects_sent, call_redirects);
    $display("reset: control outputs unknown in %0d cycles, payload unknown while valid in %0d cycles",
             control_unknown, payload_unknown);
    if (control_unknown == 0 && blocks_taken == 100 && calls_taken > 0 && returns_taken > 0 && call_redirects > 0)
      $display("RESET PASS");
    else
      $error("RESET FAIL");
    $finish;
  end

  initial begin
    #100us;
    $error("RESET FAIL: time-out");
    $finish;
  end

endmodule
