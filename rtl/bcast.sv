module bcast
  import moth_pbc_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         scan_en,

  input  logic                         in_valid,
  input  logic [4*LANE_DATA_W-1:0]     in_data,
  input  logic [LANES-1:0]             in_mask,
  input  logic [1:0]                   in_tile,
  output logic                         in_ready,

  output logic [LANES-1:0]             lane_valid,
  output logic [LANES*LANE_DATA_W-1:0] lane_data,
  output logic [2*LANES-1:0]           lane_quarter,
  output logic [2*LANES-1:0]           lane_tile,
  input  logic [LANES-1:0]             lane_credit,

  output logic [BCAST_SLOTS-1:0]       slot_freed,
  output logic                         lane_stall,
  output logic                         idle
);

  logic [BCAST_SLOTS-1:0]               occupied;
  logic [BCAST_SLOTS-1:0][LANES-1:0]    pending;
  logic [BCAST_SLOTS-1:0][LANES-1:0]    finish_by_slot;
  logic [LANES-1:0][BCAST_SLOTS-1:0]    finish_by_lane;
  logic [BCAST_SLOTS-1:0]               freeing;
  logic [BCAST_SLOTS-1:0]               available;
  logic [BCAST_SLOTS-1:0]               write_slot;
  logic [BCAST_SLOTS*BCAST_SLOTS-1:0]   older;
  logic [1:0]                           phase;
  logic [1:0]                           next_phase;
  logic [BCAST_SLOTS*LANE_DATA_W-1:0]   quarter_bus;
  logic [2*BCAST_SLOTS-1:0]             slot_tile;
  logic [LANES-1:0]                     stall;
  logic                                 state_enable;
  logic                                 state_clk;

  // A slot frees on the edge its last lane takes its last quarter, and the stage
  // behind may write it on that same edge. This is what keeps four slots at one
  // primitive per clock, and it is the one combinational path from the lanes back
  // to the decompressor.
  for (genvar s = 0; s < BCAST_SLOTS; s++) begin : g_free
    for (genvar n = 0; n < LANES; n++) begin : g_lane
      assign finish_by_slot[s][n] = finish_by_lane[n][s];
    end

    assign freeing[s] = occupied[s] & ~|(pending[s] & ~finish_by_slot[s]);
  end

  assign available = ~occupied | freeing;
  assign in_ready = |available;

  // lowest available slot
  assign write_slot = {BCAST_SLOTS{in_valid}} & available & (~available + 1'b1);

  // Slot state, release order and phase move only while a record arrives, a
  // slot is occupied or a freed slot is still being reported.
  assign state_enable = rst | in_valid | (|occupied) | (|slot_freed);

  clock_gate u_state_gate (
    .clk         (clk),
    .enable      (state_enable),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  // occupancy and pending lanes
  always_ff @(posedge state_clk) begin
    if (rst) begin
      occupied <= '0;
      pending <= '0;
      slot_freed <= '0;
    end else begin
      for (int s = 0; s < BCAST_SLOTS; s++) begin
        if (write_slot[s]) begin
          occupied[s] <= 1'b1;
          pending[s] <= in_mask;
        end else begin
          occupied[s] <= occupied[s] & ~freeing[s];
          pending[s] <= pending[s] & ~finish_by_slot[s];
        end
      end
      slot_freed <= freeing;
    end
  end

  // release order: a written slot becomes younger than every other
  for (genvar i = 0; i < BCAST_SLOTS; i++) begin : g_age
    assign older[BCAST_SLOTS*i + i] = 1'b0;

    for (genvar j = i + 1; j < BCAST_SLOTS; j++) begin : g_pair
      logic i_older;

      always_ff @(posedge state_clk) begin
        if (rst) begin
          i_older <= 1'b0;
        end else if (write_slot[i]) begin
          i_older <= 1'b0;
        end else if (write_slot[j]) begin
          i_older <= 1'b1;
        end
      end

      assign older[BCAST_SLOTS*i + j] = i_older;
      assign older[BCAST_SLOTS*j + i] = ~i_older;
    end
  end

  // The phase holds while every slot is empty, so the quarter bus is still at idle.
  assign next_phase = phase + {1'b0, |occupied};

  always_ff @(posedge state_clk) begin
    if (rst) begin
      phase <= 2'd0;
    end else begin
      phase <= next_phase;
    end
  end

  bcast_slots u_slots (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .write_slot  (write_slot),
    .write_data  (in_data),
    .write_tile  (in_tile),
    .phase       (phase),
    .quarter_bus (quarter_bus),
    .slot_tile   (slot_tile)
  );

  for (genvar n = 0; n < LANES; n++) begin : g_lane
    logic [BCAST_SLOTS-1:0] lane_pending;

    for (genvar s = 0; s < BCAST_SLOTS; s++) begin : g_slot
      assign lane_pending[s] = pending[s][n];
    end

    bcast_lane u_lane (
      .clk          (clk),
      .rst          (rst),
      .scan_en      (scan_en),
      .pending      (lane_pending),
      .older        (older),
      .phase        (phase),
      .next_phase   (next_phase),
      .quarter_bus  (quarter_bus),
      .slot_tile    (slot_tile),
      .finish       (finish_by_lane[n]),
      .stall        (stall[n]),
      .lane_valid   (lane_valid[n]),
      .lane_data    (lane_data[LANE_DATA_W*n +: LANE_DATA_W]),
      .lane_quarter (lane_quarter[2*n +: 2]),
      .lane_tile    (lane_tile[2*n +: 2]),
      .lane_credit  (lane_credit[n])
    );
  end

  assign lane_stall = |stall;
  assign idle = ~|occupied;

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

  for (genvar s = 0; s < BCAST_SLOTS; s++) begin : g_pending
    pending_in_use: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on)
      (pending[s] == '0) || occupied[s]);
  end

  no_overwrite: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on)
    (write_slot & occupied & ~freeing) == '0);

  single_write: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on)
    $onehot0(write_slot) && (|write_slot == (in_valid && in_ready)));
`endif

endmodule
