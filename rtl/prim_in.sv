module prim_in
  import moth_pbc_pkg::*;
(
  input  logic               clk,
  input  logic               rst,

  input  logic               prim_valid,
  output logic               prim_ready,
  input  logic [PRIM_W-1:0]  prim_data,

  input  logic               open,
  input  logic               stopped,
  input  logic               take,
  input  logic [LANES-1:0]   lane_enable,
  output logic               entry_valid,
  output logic [ADDR_W-1:5]  entry_addr,
  output logic [1:0]         entry_tile,
  output logic [LANES-1:0]   entry_mask,
  output logic               entry_format,
  output logic               empty,

  output logic               ev_accept,
  output logic               ev_input_stall
);

  localparam int ENTRY_W = ADDR_W - 5 + 2 + LANES + 1;

  logic               accept;
  logic               entry_free;
  logic               spare_valid;
  logic               spare_next;
  logic [ENTRY_W-1:0] port_entry;
  logic [ENTRY_W-1:0] spare_entry;
  logic [ENTRY_W-1:0] entry;
  (* keep *) logic    ready_next;
  logic [ENTRY_W-1:0] port_lanes;

  // fields read from the stream entry
  assign port_entry = {prim_data[PRIM_FORMAT_BIT],
                       prim_data[PRIM_MASK_LSB +: LANES],
                       prim_data[PRIM_TILE_LSB +: 2],
                       prim_data[PRIM_ADDR_LSB + 5 +: ADDR_W - 5]};

  // The input register feeds the tag array. prim_ready is a register, so an
  // entry that arrives while the input register waits goes to the spare one.
  assign accept = prim_valid & prim_ready;
  assign entry_free = ~entry_valid | take;
  assign spare_next = entry_free ? spare_valid & accept : spare_valid | accept;

  // The stop on an L2 error came after the layout was frozen. It gates the kept ready
  // term, reset included, in one gate beside the register, because the term arrives
  // late from prim_valid.
  assign ready_next = ~rst & open & ~spare_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      entry_valid <= ~entry_free | spare_valid | accept;
      spare_valid <= spare_next;
    end
  end

  always_ff @(posedge clk) begin
    prim_ready <= ready_next & ~stopped;
  end

  // LANE_ENABLE came after the layout was frozen. An entry takes the lane enables of the
  // clock in which it is accepted, on its way into either register.
  assign port_lanes = {port_entry[ENTRY_W-1], port_entry[ADDR_W-3 +: LANES] & lane_enable,
                       port_entry[ADDR_W-4:0]};

  always_ff @(posedge clk) begin
    if (entry_free && (spare_valid || accept)) begin
      entry <= spare_valid ? spare_entry : port_lanes;
    end
    if (accept && !(entry_free && !spare_valid)) begin
      spare_entry <= port_lanes;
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

  no_input_overflow: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on)
    accept |-> entry_free || !spare_valid);
`endif

  assign entry_addr = entry[ADDR_W-6:0];
  assign entry_tile = entry[ADDR_W-5 +: 2];
  assign entry_mask = entry[ADDR_W-3 +: LANES];
  assign entry_format = entry[ENTRY_W-1];
  assign empty = ~entry_valid & ~spare_valid;

  // events
  assign ev_accept = accept;
  assign ev_input_stall = prim_valid & ~prim_ready;

endmodule
