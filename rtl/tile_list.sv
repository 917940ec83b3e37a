module tile_list
  import moth_pbc_pkg::*;
#(
  parameter int ENTRY_W = 28
) (
  input  logic               clk,
  input  logic               rst,

  input  logic               arrive,
  input  logic [ENTRY_W-1:0] arrive_entry,
  input  logic               arrive_ready,
  input  logic [RING_W-1:0]  arrive_index,
  input  logic               leave,

  input  logic               complete,
  input  logic [SLOT_W-1:0]  complete_slot,
  input  logic [RBUF_SLOTS-1:0] complete_flags,

  input  logic [ENTRY_W-1:0] stored_entry,
  input  logic [RING_W-1:0]  stored_link,
  input  logic               stored_ready,
  input  logic [RING_W-1:0]  stored_index,

  output logic               head_valid,
  output logic               head_ready,
  output logic [ENTRY_W-1:0] head_entry,
  output logic [RING_W-1:0]  head_index,

  output logic               read,
  output logic [RING_W-1:0]  read_index,
  output logic               write,
  output logic [ENTRY_W-1:0] write_entry,
  output logic [RING_W-1:0]  write_index
);

  // The tile's entries in list order: the head, the next entry (held, or
  // arriving from the queue memory while fetch is set), entries in the
  // memory linked by their successor's index, and the newest entry, which is
  // held until its successor arrives so that each entry is written once with
  // its link. An entry follows the completion of its line while it is held;
  // one that comes from the memory learns it from the slot table once it is
  // the head. The completion pulse comes a clock after the beat is written.
  logic               next_valid;
  logic               next_ready;
  logic [ENTRY_W-1:0] next_entry;
  logic [RING_W-1:0]  next_index;
  logic [RING_W-1:0]  next_link;
  logic               fetch;
  logic               tail_valid;
  logic               tail_ready;
  logic [RING_W-1:0]  last_written;
  logic [ENTRY_W-1:0] tail_entry;
  logic [RING_W-1:0]  tail_index;

  logic               second_valid;
  logic               second_ready;
  logic [ENTRY_W-1:0] second_entry;
  logic [RING_W-1:0]  second_index;
  logic [RING_W-1:0]  second_link;
  logic               next_is_tail;
  logic               arrive_now;

  function automatic logic completes(input logic [ENTRY_W-1:0] entry, input logic beat,
                                     input logic [SLOT_W-1:0] slot);
    return beat & ~entry[ENTRY_W-1] & (entry[23:18] == slot);
  endfunction

  assign second_valid = next_valid | fetch;
  assign second_entry = fetch ? stored_entry : next_entry;
  assign second_ready = fetch ? stored_ready : next_ready;
  assign second_index = fetch ? stored_index : next_index;
  assign second_link = fetch ? stored_link : next_link;
  // The entry fetched from the memory is followed by the newest entry exactly
  // when it was the last one written there.
  assign next_is_tail = tail_valid & (fetch ? stored_index == last_written : next_link == tail_index);
  assign arrive_now = arrive_ready | completes(arrive_entry, complete, complete_slot);

  assign read = leave & second_valid & tail_valid & ~next_is_tail;
  assign read_index = second_link;
  assign write = arrive & tail_valid & ~(leave & next_is_tail);
  assign write_entry = tail_entry;
  assign write_index = tail_index;

  // valid flags
  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      next_valid <= 1'b0;
      fetch <= 1'b0;
      tail_valid <= 1'b0;
    end else if (leave) begin
      head_valid <= second_valid | arrive;
      next_valid <= second_valid & (tail_valid ? next_is_tail : arrive);
      fetch <= read;
      tail_valid <= tail_valid & (~next_is_tail | arrive);
    end else begin
      head_valid <= head_valid | arrive;
      next_valid <= next_valid | fetch | (arrive & head_valid & ~second_valid);
      fetch <= 1'b0;
      tail_valid <= tail_valid | (arrive & second_valid);
    end
  end

  // head
  always_ff @(posedge clk) begin
    if (leave && second_valid) begin
      head_entry <= second_entry;
      head_index <= second_index;
      head_ready <= second_ready | (~fetch & completes(next_entry, complete, complete_slot));
    end else if (arrive && (leave || !head_valid)) begin
      head_entry <= arrive_entry;
      head_index <= arrive_index;
      head_ready <= arrive_now;
    end else begin
      head_ready <= head_ready | completes(head_entry, complete, complete_slot)
                  | complete_flags[head_entry[23:18]];
    end
  end

  // next entry
  always_ff @(posedge clk) begin
    if (leave && second_valid && next_is_tail) begin
      next_entry <= tail_entry;
      next_index <= tail_index;
      next_link <= arrive_index;
      next_ready <= tail_ready | completes(tail_entry, complete, complete_slot);
    end else if (leave && second_valid && !tail_valid) begin
      next_entry <= arrive_entry;
      next_index <= arrive_index;
      next_ready <= arrive_now;
    end else if (!leave && fetch) begin
      next_entry <= stored_entry;
      next_index <= stored_index;
      next_link <= stored_link;
      next_ready <= stored_ready;
    end else if (!leave && arrive && head_valid && !second_valid) begin
      next_entry <= arrive_entry;
      next_index <= arrive_index;
      next_ready <= arrive_now;
    end else begin
      if (!leave && arrive && second_valid && !tail_valid) begin
        next_link <= arrive_index;
      end
      next_ready <= next_ready | completes(next_entry, complete, complete_slot);
    end
  end

  always_ff @(posedge clk) begin
    if (write) begin
      last_written <= tail_index;
    end
  end

  // newest entry
  always_ff @(posedge clk) begin
    if (arrive && (tail_valid || (second_valid && !leave))) begin
      tail_entry <= arrive_entry;
      tail_index <= arrive_index;
      tail_ready <= arrive_now;
    end else begin
      tail_ready <= tail_ready | completes(tail_entry, complete, complete_slot);
    end
  end

`ifndef SYNTHESIS
  // Checks start after two edges of the synchronized reset, which gated registers
  // need too. A two-state run from a random start breaks them before that.
  logic reset_seen = 1'b0;
  logic checks_on = 1'b0;

  always @(posedge clk) begin
    reset_seen <= rst === 1'b1;
    if (reset_seen && rst === 1'b1) begin
      checks_on <= 1'b1;
    end
  end

  tail_behind_second: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on)
    tail_valid |-> second_valid);

  second_behind_head: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on)
    second_valid |-> head_valid);

  one_next: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on)
    !(next_valid && fetch));

  leave_ready: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on)
    leave |-> head_valid && head_ready);
`endif

endmodule
