module bcast_lane
  import moth_pbc_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst,
  input  logic                               scan_en,

  input  logic [BCAST_SLOTS-1:0]             pending,
  input  logic [BCAST_SLOTS*BCAST_SLOTS-1:0] older,
  input  logic [1:0]                         phase,
  input  logic [1:0]                         next_phase,
  input  logic [BCAST_SLOTS*LANE_DATA_W-1:0] quarter_bus,
  input  logic [2*BCAST_SLOTS-1:0]           slot_tile,
  output logic [BCAST_SLOTS-1:0]             finish,
  output logic                               stall,

  output logic                               lane_valid,
  output logic [LANE_DATA_W-1:0]             lane_data,
  output logic [1:0]                         lane_quarter,
  output logic [1:0]                         lane_tile,
  input  logic                               lane_credit
);

  logic                     credit_in;
  logic [3:0]               credits;
  logic [3:0]               taken;
  logic [3:0]               next_taken;
  logic [3:0]               next_phase_bit;
  logic                     have;
  logic                     last;
  logic [BCAST_SLOTS-1:0]   select;
  logic [3:0]               phase_bit;
  logic                     has_slot;
  logic                     has_credit;
  logic                     beat;
  logic [LANE_DATA_W-1:0]   next_data;
  logic [1:0]               next_tile;
  logic                     beat_clk;
  logic                     state_enable;
  logic                     state_clk;

  // oldest slot that still holds this lane's bit
  for (genvar s = 0; s < BCAST_SLOTS; s++) begin : g_select
    logic [BCAST_SLOTS-1:0] older_pending;

    for (genvar t = 0; t < BCAST_SLOTS; t++) begin : g_pair
      assign older_pending[t] = pending[t] & older[BCAST_SLOTS*t + s];
    end

    assign select[s] = pending[s] & ~|older_pending;
  end

  // beat decision
  assign has_slot = |pending;
  assign has_credit = credits != 4'd0;
  assign beat = has_slot & ~have & has_credit;
  assign finish = select & {BCAST_SLOTS{beat & last}};
  assign stall = has_slot & ~have & ~has_credit;

  assign phase_bit = 4'b0001 << phase;
  assign next_phase_bit = 4'b0001 << next_phase;

  always_comb begin
    next_taken = taken;
    if (beat && last) begin
      next_taken = 4'b0000;
    end else if (beat) begin
      next_taken = taken | phase_bit;
    end
  end

  // Lane state only moves with a credit, a slot to serve, a beat to end or a
  // phase step, so its clock stops when the lane and the slots are empty.
  assign state_enable = rst | lane_credit | credit_in | lane_valid | has_slot | (next_phase != phase);

  clock_gate u_state_gate (
    .clk         (clk),
    .enable      (state_enable),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  // Whether the lane already took the quarter on the bus (have) and whether it is
  // the only one left (last) are registered a clock ahead from the next phase, to
  // keep the phase decode off the slot-free path. A credit counts one clock after
  // the pin is sampled, so the lane can spend it on a beat three edges later.
  always_ff @(posedge state_clk) begin
    if (rst) begin
      credit_in <= 1'b0;
      credits <= 4'(LANE_CREDITS);
      taken <= 4'b0000;
      have <= 1'b0;
      last <= 1'b0;
      lane_valid <= 1'b0;
    end else begin
      credit_in <= lane_credit;
      credits <= credits + {3'b000, credit_in} - {3'b000, beat};
      taken <= next_taken;
      have <= |(next_taken & next_phase_bit);
      last <= &(next_taken | next_phase_bit);
      lane_valid <= beat;
    end
  end

  // slot select on the quarter bus
  always_comb begin
    next_data = '0;
    next_tile = '0;
    for (int s = 0; s < BCAST_SLOTS; s++) begin
      next_data = next_data | ({LANE_DATA_W{select[s]}} & quarter_bus[LANE_DATA_W*s +: LANE_DATA_W]);
      next_tile = next_tile | ({2{select[s]}} & slot_tile[2*s +: 2]);
    end
  end

  // output register, loaded on beats only
  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (beat | rst),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    lane_data <= next_data;
    lane_quarter <= phase;
    lane_tile <= next_tile;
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

  // checks wait until the synchronized reset is known in four-state runs
  credit_range: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on)
    credits <= 4'(LANE_CREDITS));

  one_slot: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on)
    $onehot0(select) && (has_slot == |select));

  // a started primitive keeps its slot until its fourth quarter
  slot_held: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on)
    (taken != 4'b0000) |-> has_slot);

  quarter_flags: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on)
    (have == |(taken & phase_bit)) && (last == &(taken | phase_bit)));

  slot_steady: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on)
    (beat && !last) |=> (select == $past(select)));
`endif

endmodule
