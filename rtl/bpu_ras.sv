module bpu_ras
  import bpu_pkg::*;
#(
  parameter int RAS_DEPTH = 32
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        effect_valid,
  input  logic [2:0]  effect_kind,
  input  logic [47:0] effect_return_address,

  input  logic        clear,
  input  logic        restore,
  input  logic [5:0]  restore_pointer,
  input  logic [2:0]  restore_kind,
  input  logic        restore_exception,
  input  logic [4:0]  restore_id,

  input  logic        fill_valid,
  input  logic [4:0]  fill_id,
  input  logic [47:0] fill_address,

  input  logic [31:0] ids_in_flight,
  input  logic        kill_valid,
  input  logic [31:0] kill_ids,
  input  logic [4:0]  allocate_id,

  output logic [47:0] top_address,
  output logic        top_placeholder,
  output logic        top_waits,
  output logic        taken_top_waits,
  output logic        second_waits,
  output logic        restore_top_waits,
  output logic [5:0]  pointer
);

  typedef struct packed {
    logic        placeholder;
    logic        live;
    logic [4:0]  id;
    logic [47:0] address;
  } ras_entry_t;

  function automatic logic [5:0] pointer_up(input logic [5:0] value);
    return (value == 6'(RAS_DEPTH - 1)) ? 6'd0 : value + 6'd1;
  endfunction

  function automatic logic [5:0] pointer_down(input logic [5:0] value);
    return (value == 6'd0) ? 6'(RAS_DEPTH - 1) : value - 6'd1;
  endfunction

  ras_entry_t [RAS_DEPTH-1:0] entries;
  logic [5:0]                 pointer_q;

  // a live placeholder still waits next cycle while its id stays in flight and this cycle's update does not fill it
  // Live entries are always placeholders. A kill is left out here, because the redirect that kills holds
  // the offer low in that cycle.
  function automatic logic still_waits(input logic live, input logic [4:0] entry_id, input logic in_flight,
                                       input logic valid, input logic [4:0] id);
    return live & in_flight & ~(valid & (entry_id == id));
  endfunction

  function automatic logic pick(input logic [RAS_DEPTH-1:0] bits, input logic [5:0] position);
    logic result;
    result = 1'b0;
    for (int i = 0; i < RAS_DEPTH; i++) begin
      if (position == 6'(i)) begin
        result = bits[i];
      end
    end
    return result;
  endfunction

  function automatic logic [47:0] pick_address(input logic [RAS_DEPTH-1:0][47:0] addresses,
                                               input logic [5:0] position);
    logic [47:0] result;
    result = '0;
    for (int i = 0; i < RAS_DEPTH; i++) begin
      if (position == 6'(i)) begin
        result = addresses[i];
      end
    end
    return result;
  endfunction

  // entries seen one and two places below each position, so that the pointer selects without arithmetic
  // The taken view also counts the id of the block in B as in flight, for the block after it.
  logic [RAS_DEPTH-1:0]       entry_waits;
  logic [RAS_DEPTH-1:0]       below_waits;
  logic [RAS_DEPTH-1:0]       entry_taken_waits;
  logic [RAS_DEPTH-1:0]       below_taken_waits;
  logic [RAS_DEPTH-1:0]       second_below_taken_waits;
  logic [RAS_DEPTH-1:0]       entry_placeholder;
  logic [RAS_DEPTH-1:0]       below_placeholder;
  logic [RAS_DEPTH-1:0][47:0] entry_address;
  logic [RAS_DEPTH-1:0][47:0] below_address;

  for (genvar i = 0; i < RAS_DEPTH; i++) begin : g_view
    logic entry_in_flight;

    assign entry_in_flight = ids_in_flight[entries[i].id];
    assign entry_waits[i] = still_waits(entries[i].live, entries[i].id, entry_in_flight, fill_valid, fill_id);
    assign entry_taken_waits[i] = still_waits(entries[i].live, entries[i].id,
                                              entry_in_flight | (entries[i].id == allocate_id), fill_valid, fill_id);
    assign below_waits[i] = entry_waits[(i + RAS_DEPTH - 1) % RAS_DEPTH];
    assign below_taken_waits[i] = entry_taken_waits[(i + RAS_DEPTH - 1) % RAS_DEPTH];
    assign second_below_taken_waits[i] = entry_taken_waits[(i + RAS_DEPTH - 2) % RAS_DEPTH];
    assign entry_placeholder[i] = entries[i].placeholder;
    assign below_placeholder[i] = entries[(i + RAS_DEPTH - 1) % RAS_DEPTH].placeholder;
    assign entry_address[i] = entries[i].address;
    assign below_address[i] = entries[(i + RAS_DEPTH - 1) % RAS_DEPTH].address;
  end

  // stack seen by the block in B, with the accepted block's push or pop
  logic effect_push;
  logic effect_pop;
  logic at_waits;
  logic below_1_waits;
  logic at_taken_waits;
  logic below_1_taken_waits;
  logic below_2_taken_waits;

  assign effect_push = effect_valid & is_call(effect_kind);
  assign effect_pop = effect_valid & (effect_kind == KIND_RETURN);
  assign at_waits = pick(entry_waits, pointer_q);
  assign below_1_waits = pick(below_waits, pointer_q);
  assign at_taken_waits = pick(entry_taken_waits, pointer_q);
  assign below_1_taken_waits = pick(below_taken_waits, pointer_q);
  assign below_2_taken_waits = pick(second_below_taken_waits, pointer_q);

  assign top_address = effect_push ? effect_return_address
                     : effect_pop ? pick_address(below_address, pointer_q)
                     : pick_address(entry_address, pointer_q);
  assign top_placeholder = effect_push ? 1'b0
                         : effect_pop ? pick(below_placeholder, pointer_q)
                         : pick(entry_placeholder, pointer_q);
  assign top_waits = effect_push ? 1'b0 : effect_pop ? below_1_waits : at_waits;
  assign taken_top_waits = effect_push ? 1'b0 : effect_pop ? below_1_taken_waits : at_taken_waits;
  assign second_waits = effect_push ? at_taken_waits : effect_pop ? below_2_taken_waits : below_1_taken_waits;

  // recovery: pointer from the checkpoint, then the resolved exit's push or pop
  logic       restore_push;
  logic       restore_pop;
  logic [5:0] restore_push_pointer;
  logic [5:0] restore_pop_pointer;
  logic       restore_filled;
  logic       restore_killed;
  ras_entry_t placeholder_entry;

  assign restore_push = ~restore_exception & is_call(restore_kind);
  assign restore_pop = ~restore_exception & (restore_kind == KIND_RETURN);
  assign restore_push_pointer = pointer_up(restore_pointer);
  assign restore_pop_pointer = pointer_down(restore_pointer);
  assign restore_filled = fill_valid & (fill_id == restore_id);
  assign restore_killed = kill_valid & kill_ids[restore_id];
  assign placeholder_entry = '{placeholder: ~restore_filled | restore_killed, live: ~restore_filled & ~restore_killed,
                               id: restore_id, address: restore_filled ? fill_address : 48'd0};

  always_comb begin
    if (clear) begin
      restore_top_waits = 1'b0;
    end else if (restore_push) begin
      restore_top_waits = ~restore_filled & ids_in_flight[restore_id];
    end else if (restore_pop) begin
      restore_top_waits = pick(below_waits, restore_pointer);
    end else begin
      restore_top_waits = pick(entry_waits, restore_pointer);
    end
  end

  // pointer
  logic [5:0] below_pointer;

  assign below_pointer = pointer_down(pointer_q);

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      pointer_q <= '0;
    end else if (restore) begin
      if (restore_push) begin
        pointer_q <= restore_push_pointer;
      end else if (restore_pop) begin
        pointer_q <= restore_pop_pointer;
      end else begin
        pointer_q <= restore_pointer;
      end
    end else if (effect_push) begin
      pointer_q <= pointer_up(pointer_q);
    end else if (effect_pop) begin
      pointer_q <= below_pointer;
    end
  end

  assign pointer = pointer_q;

  // entries
  logic [5:0] push_pointer;

  assign push_pointer = pointer_up(pointer_q);

  for (genvar i = 0; i < RAS_DEPTH; i++) begin : g_entry
    logic restore_write;
    logic push_write;
    logic fill_write;
    logic kill_write;
    logic entry_enable;
    logic entry_clk;
    ras_entry_t value_q;

    assign restore_write = restore & restore_push & (restore_push_pointer == 6'(i));
    assign push_write = ~restore & effect_push & (push_pointer == 6'(i));
    assign fill_write = fill_valid & value_q.live & (value_q.id == fill_id);
    assign kill_write = kill_valid & value_q.live & kill_ids[value_q.id];
    assign entry_enable = rst | clear | restore_write | push_write | fill_write | kill_write;

    bpu_clock_gate entry_gate (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (rst || clear) begin
        value_q <= '0;
      end else if (restore_write) begin
        value_q <= placeholder_entry;
      end else if (push_write) begin
        value_q <= '{placeholder: 1'b0, live: 1'b0, id: 5'd0, address: effect_return_address};
      end else begin
        // a kill keeps the mark, so the address written under it is never read
        value_q <= '{placeholder: kill_write, live: 1'b0, id: value_q.id, address: fill_address};
      end
    end

    assign entries[i] = value_q;
  end

endmodule
