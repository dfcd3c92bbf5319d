module bpu_checkpoint
  import bpu_pkg::*;
(
  input  logic          clk,
  input  logic          rst,

  input  logic          effect_valid,
  input  logic [4:0]    effect_id,
  input  logic          effect_taken,
  input  lookup_t       effect_lookup,
  input  history_fold_t folds,
  input  logic [9:0]    history_pointer,
  input  logic [5:0]    ras_pointer,

  input  logic          redirect_read,
  input  logic [4:0]    redirect_id,
  input  logic          update_read,
  input  logic [4:0]    update_id,
  output checkpoint_t   read_data,

  input  logic [4:0]    allocate_id,
  input  logic          redirect_taken,
  input  logic          redirect_start,
  input  logic          drop_valid,
  input  logic [4:0]    drop_id,

  output logic          redirect_in_flight,
  output logic          nothing_in_flight,
  output logic [31:0]   ids_in_flight,
  output logic [31:0]   younger_ids,
  output logic          room_accept,
  output logic          room_hold,
  output logic          room_hold_first
);

  // store, written from the effect register
  checkpoint_t write_data;
  logic        read_enable;
  logic [4:0]  read_id;

  assign write_data.spare = '0;
  assign write_data.metadata = '{predicted_taken: effect_taken, lookup: effect_lookup};
  assign write_data.ras_pointer = ras_pointer;
  assign write_data.history_pointer = history_pointer;
  assign write_data.tagfold = folds.tag_fold;
  assign write_data.idxfold = folds.table_fold;
  assign write_data.btbfold = folds.btb_fold;

  assign read_enable = redirect_read | update_read;
  assign read_id = redirect_read ? redirect_id : update_id;

  for (genvar m = 0; m < 3; m++) begin : g_macro
    regfile_32x46 macro (
      .clk   (clk),
      .ren   (read_enable),
      .raddr (read_id),
      .rdata (read_data[46*m+:46]),
      .wen   (effect_valid),
      .waddr (effect_id),
      .wdata (write_data[46*m+:46]),
      .wmask ({46{1'b1}})
    );
  end

  // ids accepted and not yet freed
  // The bit of an accepted block is set with its checkpoint write, a cycle after the acceptance.
  logic [31:0] in_flight_q;
  logic [31:0] in_flight;
  logic [31:0] younger;
  logic [31:0] freed;
  logic [31:0] in_flight_next;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      in_flight[i] = in_flight_q[i] | (effect_valid & (effect_id == 5'(i)));
      younger[i] = (5'(i) - redirect_id - 5'd1) < (allocate_id - redirect_id - 5'd1);
      freed[i] = (drop_valid & (drop_id == 5'(i))) | (update_read & (update_id == 5'(i)));
    end
  end

  // a start frees every id, the block taken in its cycle 0 included
  always_comb begin
    in_flight_next = in_flight & ~freed;
    if (redirect_start) begin
      in_flight_next = '0;
    end else if (redirect_taken) begin
      in_flight_next = in_flight_next & ~younger;
    end
  end

  assign younger_ids = younger;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_flight_q <= '0;
    end else begin
      in_flight_q <= in_flight_next;
    end
  end

  // the block taken in the redirect's own cycle is younger than any redirect target, and its checkpoint
  // is written only as the redirect reads, so it counts neither for the id nor against a start
  assign redirect_in_flight = in_flight_q[redirect_id];
  assign nothing_in_flight = ~|in_flight_q;

  // room for another block next cycle
  logic [31:0] kept;
  logic        taken_1;
  logic        taken_2;
  logic        taken_3;

  assign kept = in_flight & ~freed;
  assign taken_1 = kept[5'(allocate_id + 5'd1)];
  assign taken_2 = kept[5'(allocate_id + 5'd2)];
  assign taken_3 = kept[5'(allocate_id + 5'd3)];

  assign room_accept = ~taken_2 & ~taken_3;
  assign room_hold = ~taken_1 & ~taken_2;
  assign room_hold_first = ~taken_1;

  // ids in flight next cycle, for the placeholder waits
  // The frees of a taken redirect are left out, because a taken redirect holds the offer low anyway.
  assign ids_in_flight = kept;

endmodule
