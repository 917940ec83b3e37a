module perf_count
  import moth_pbc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  input  logic                  set_run,
  input  logic                  set_count_en,
  input  logic                  set_stop_on_error,
  input  logic                  command_invalidate,
  input  logic                  command_clear_counters,
  input  logic                  command_clear_error,
  input  logic                  status_busy,

  input  logic                  ev_accept,
  input  logic                  ev_hit,
  input  logic                  ev_miss,
  input  logic                  ev_merge,
  input  logic                  ev_l2_req,
  input  logic                  ev_input_stall,
  input  logic                  ev_lane_stall,

  output logic                  ctrl_run,
  output logic                  ctrl_stop_on_error,
  output logic                  cmd_invalidate,
  output logic                  cmd_clear_error,

  output logic [CSR_DATA_W-1:0] prim_count,
  output logic [CSR_DATA_W-1:0] hit_count,
  output logic [CSR_DATA_W-1:0] miss_count,
  output logic [CSR_DATA_W-1:0] merge_count,
  output logic [CSR_DATA_W-1:0] l2_req_count,
  output logic [CSR_DATA_W-1:0] input_stall_count,
  output logic [CSR_DATA_W-1:0] lane_stall_count
);

  localparam int EVENTS = 7;

  logic [EVENTS-1:0]                  event_in;
  logic [EVENTS-1:0]                  event_seen;
  logic                               run_seen;
  logic                               count_en_seen;
  logic                               stop_on_error_seen;
  logic [2:0]                         command_seen;
  logic [2:0]                         command_last;
  logic                               first_sweep;
  logic [2:0]                         command_start;
  logic                               clear;
  logic [EVENTS-1:0][CSR_DATA_W-1:0]  count;
  logic [2:0]                         command_in;
  logic                               sample_enable;
  logic                               sample_clk;

  assign event_in = {ev_lane_stall, ev_input_stall, ev_l2_req, ev_merge, ev_miss, ev_hit, ev_accept};

  // Settings and commands are cfg_clk registers, taken over once on the
  // synchronous core_clk. A command is a pulse of one cfg_clk cycle and acts on
  // its rising edge only, so a reset of the register side never issues one.
  // The samples are clocked only while an input differs from its sample.
  assign command_in = {command_clear_error, command_clear_counters, command_invalidate};
  assign sample_enable = rst | (|event_in) | (|event_seen) | (set_run != run_seen) | (set_count_en != count_en_seen)
                       | (command_in != command_seen) | (command_seen != command_last) | (first_sweep & ~status_busy);

  clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (sample_enable),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    if (rst) begin
      event_seen <= '0;
      run_seen <= 1'b0;
      count_en_seen <= 1'b0;
      command_seen <= '0;
      command_last <= '0;
      first_sweep <= 1'b1;
    end else begin
      event_seen <= event_in;
      run_seen <= set_run;
      count_en_seen <= set_count_en;
      command_seen <= command_in;
      command_last <= command_seen;
      first_sweep <= first_sweep & status_busy;
    end
  end

  // The stop setting came after the layout was frozen. It is sampled every clock, so that
  // the sample gate's enable stays as it was.
  always_ff @(posedge clk) begin
    stop_on_error_seen <= set_stop_on_error & ~rst;
  end

  // commands are dropped until the sweep after reset has ended
  assign command_start = command_seen & ~command_last & {3{~first_sweep}};

  assign ctrl_run = run_seen;
  assign ctrl_stop_on_error = stop_on_error_seen;
  assign cmd_invalidate = command_start[0];
  assign clear = command_start[1];
  assign cmd_clear_error = command_start[2];

  // counters, each behind its own gate
  for (genvar k = 0; k < EVENTS; k++) begin : g_counter
    logic                  count_clk;
    logic [CSR_DATA_W-1:0] value;

    clock_gate u_gate (
      .clk         (clk),
      .enable      ((event_seen[k] & count_en_seen) | clear | rst),
      .test_enable (scan_en),
      .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk) begin
      if (rst || clear) begin
        value <= '0;
      end else begin
        value <= value + 1'b1;
      end
    end

    assign count[k] = value;
  end

  assign prim_count = count[0];
  assign hit_count = count[1];
  assign miss_count = count[2];
  assign merge_count = count[3];
  assign l2_req_count = count[4];
  assign input_stall_count = count[5];
  assign lane_stall_count = count[6];

endmodule
