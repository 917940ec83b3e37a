module l2_read_slice
  import moth_pbc_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  // port side
  input  logic                port_valid,
  output logic                port_ready,
  input  logic [3:0]          port_id,
  input  logic [RECORD_W-1:0] port_data,
  input  logic [1:0]          port_resp,

  // miss tracking side
  output logic                beat_valid,
  input  logic                beat_ready,
  output logic [3:0]          beat_id,
  output logic [RECORD_W-1:0] beat_data,
  output logic                error_response,
  output logic [5:0]          error_beat
);

  localparam int BEAT_W = 4 + RECORD_W;

  logic              slice_clk;
  logic              main_free;
  logic              spare_valid;
  logic              spare_valid_next;
  logic [BEAT_W-1:0] port_beat;
  logic [BEAT_W-1:0] main_beat;
  logic [BEAT_W-1:0] spare_beat;

  // Every input from the port ends on a register after a few gates. The data
  // registers load on register states alone, and l2_rvalid reaches the valid
  // and ready registers and the slice's clock-gate enable.
  assign port_beat = {port_id, port_data};
  assign main_free = ~beat_valid | beat_ready;
  assign spare_valid_next = spare_valid ? ~main_free : (port_valid & port_ready & ~main_free);

  // Quiet while no beat is on the port or in the slice. A low port_ready opens
  // the gate too, so that ready rises in the first clock after reset.
  clock_gate u_gate (
    .clk         (clk),
    .enable      (port_valid | beat_valid | spare_valid | ~port_ready | rst),
    .test_enable (scan_en),
    .gated_clk   (slice_clk)
  );

  // An error response is flagged one clock after the port takes it, however
  // long its beat then waits, so that a later CLEAR_ERROR clears it.
  // A beat goes straight to the main register when that is free. The spare
  // register takes one beat while the main one is stalled, and the port is
  // not ready while the spare is full. Ready stays low in reset.
  always_ff @(posedge slice_clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
      spare_valid <= 1'b0;
      port_ready <= 1'b0;
      error_response <= 1'b0;
    end else begin
      if (main_free) begin
        beat_valid <= spare_valid | (port_valid & port_ready);
      end
      spare_valid <= spare_valid_next;
      port_ready <= ~spare_valid_next;
      error_response <= port_valid & port_ready & (port_resp != 2'b00);
    end
  end

  // ID and response of the last beat offered, read with error_response
  always_ff @(posedge slice_clk) begin
    error_beat <= {port_resp, port_id};
  end

  always_ff @(posedge slice_clk) begin
    if (main_free) begin
      main_beat <= spare_valid ? spare_beat : port_beat;
    end
    if (!spare_valid) begin
      spare_beat <= port_beat;
    end
  end

  assign {beat_id, beat_data} = main_beat;

`ifndef SYNTHESIS
  logic reset_seen = 1'b0;
  logic checks_on = 1'b0;

  always @(posedge clk) begin
    reset_seen <= rst === 1'b1;
    if (reset_seen && rst === 1'b1) begin
      checks_on <= 1'b1;
    end
  end

  // a stalled beat stays, unchanged, until it is taken
  beat_held: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on)
    beat_valid && !beat_ready |=> beat_valid && $stable(main_beat));
  no_spare_overrun: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on)
    spare_valid |-> !port_ready);
`endif

endmodule
