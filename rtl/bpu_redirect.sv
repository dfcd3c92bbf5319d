module bpu_redirect (
  input  logic        clk,
  input  logic        rst,

  input  logic        redirect_valid,
  input  logic [47:0] redirect_start,
  input  logic [4:0]  redirect_id,
  input  logic        redirect_taken,
  input  logic [2:0]  redirect_kind,
  input  logic        redirect_exception,

  input  logic        block_valid,
  input  logic        block_is_first,
  input  logic [4:0]  allocate_id,
  input  logic        in_flight,
  input  logic        nothing_in_flight,

  output logic        pending,
  output logic [4:0]  pending_id,
  output logic [47:0] pending_start,
  output logic        taken,
  output logic        start,

  output logic        recover,
  output logic        recover_start,
  output logic [4:0]  recover_id,
  output logic [47:0] recover_address,
  output logic        recover_taken,
  output logic [2:0]  recover_kind,
  output logic        recover_exception,

  output logic        event_taken,
  output logic        event_ignored
);

  // pin register
  logic        valid_q;
  logic [47:0] start_q;
  logic [4:0]  id_q;
  logic        taken_q;
  logic [2:0]  kind_q;
  logic        exception_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= redirect_valid;
    end
  end

  always_ff @(posedge clk) begin
    start_q <= redirect_start;
    id_q <= redirect_id;
    taken_q <= redirect_taken;
    kind_q <= redirect_kind;
    exception_q <= redirect_exception;
  end

  assign pending = valid_q;
  assign pending_id = id_q;
  assign pending_start = start_q;

  // acceptance test
  logic        recover_q;
  logic        recover_start_q;
  logic [4:0]  recover_id_q;
  logic [47:0] recover_address_q;
  logic        recover_taken_q;
  logic [2:0]  recover_kind_q;
  logic        recover_exception_q;
  logic        recovering;
  logic [4:0]  new_age;
  logic [4:0]  recover_age;

  assign recovering = recover_q | block_is_first;
  assign new_age = allocate_id - id_q - 5'd1;
  assign recover_age = allocate_id - recover_id_q - 5'd1;

  assign start = (nothing_in_flight & ~block_valid) | (exception_q & ~in_flight);
  assign taken = valid_q & (start | (in_flight & (~recovering | (new_age >= recover_age))));

  assign event_taken = taken;
  assign event_ignored = valid_q & ~taken;

  // recovery registers
  always_ff @(posedge clk) begin
    if (rst) begin
      recover_q <= 1'b0;
      recover_id_q <= '0;
    end else begin
      recover_q <= taken;
      if (taken) begin
        recover_id_q <= id_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (taken) begin
      recover_start_q <= start;
      recover_address_q <= start_q;
      recover_taken_q <= taken_q;
      recover_kind_q <= kind_q;
      recover_exception_q <= exception_q;
    end
  end

  assign recover = recover_q;
  assign recover_start = recover_start_q;
  assign recover_id = recover_id_q;
  assign recover_address = recover_address_q;
  assign recover_taken = recover_taken_q;
  assign recover_kind = recover_kind_q;
  assign recover_exception = recover_exception_q;

endmodule
