module cache_core
  import moth_pbc_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_rst,
  input  logic                   scan_en,

  input  logic                   prim_valid,
  output logic                   prim_ready,
  input  logic [PRIM_W-1:0]      prim_data,

  output logic                   l2_arvalid,
  input  logic                   l2_arready,
  output logic [3:0]             l2_arid,
  output logic [ADDR_W-1:0]      l2_araddr,
  output logic [7:0]             l2_arlen,
  output logic [2:0]             l2_arsize,
  output logic [1:0]             l2_arburst,
  input  logic                   l2_rvalid,
  output logic                   l2_rready,
  input  logic [3:0]             l2_rid,
  input  logic [RECORD_W-1:0]    l2_rdata,
  input  logic                   l2_error_response,
  input  logic [5:0]             l2_error_beat,
  input  logic                   l2_rlast,

  input  logic                   ctrl_run,
  input  logic                   ctrl_stop_on_error,
  input  logic                   cmd_invalidate,
  input  logic                   cmd_clear_error,
  input  logic [LANES-1:0]       lane_enable,
  input  logic [BCAST_SLOTS-1:0] slot_freed,

  output logic                   rec_valid,
  output logic [RECORD_W-1:0]    rec_data,
  output logic [LANES-1:0]       rec_mask,
  output logic [1:0]             rec_tile,
  output logic                   rec_format,

  output logic                   status_busy,
  output logic                   status_idle,
  output logic                   status_l2_error,
  output logic [5:0]             status_l2_error_info,

  output logic                   ev_accept,
  output logic                   ev_hit,
  output logic                   ev_miss,
  output logic                   ev_merge,
  output logic                   ev_l2_req,
  output logic                   ev_input_stall
);

  // input register
  logic                      input_stopped;
  logic                      open;
  logic                      take;
  logic                      entry_valid;
  logic [ADDR_W-1:5]         entry_addr;
  logic [1:0]                entry_tile;
  logic [LANES-1:0]          entry_mask;
  logic                      entry_format;
  logic                      input_empty;

  // lookup
  logic                      lookup_busy;
  logic                      pipe_empty;
  logic                      rest_empty;
  logic [SET_W-1:0]          check_set;
  logic [WAYS-1:0]           pending;
  logic [WAYS*SLOT_W-1:0]    pending_slot;
  logic [WAYS-1:0]           pending_complete;
  logic [WAYS-1:0]           pending_full;
  logic                      free_any;
  logic [SLOT_W-1:0]         free_slot;
  logic                      alloc;
  logic [SLOT_W-1:0]         alloc_slot;
  logic [SET_W-1:0]          alloc_set;
  logic [1:0]                alloc_way;
  logic                      alloc_reader;
  logic [RING_W-1:0]         alloc_position;
  logic                      merge;
  logic [SLOT_W-1:0]         merge_slot;
  logic                      request;
  logic [ADDR_W-7:0]         request_line;
  logic [SLOT_W-1:0]         request_slot;
  logic                      request_room;
  logic                      fresh_valid;
  logic                      fresh_hit;
  logic [1:0]                fresh_tile;
  logic [LANES-1:0]          fresh_mask;
  logic                      fresh_format;
  logic [9:0]                fresh_location;
  logic                      fresh_ready;

  // return tracking
  logic                      complete_seen;
  logic [SLOT_W-1:0]         complete_seen_slot;
  logic [RBUF_SLOTS-1:0]     complete_flags;
  logic                      fill_write;
  logic                      fill_aged;
  logic                      fill_group;
  logic [7:0]                fill_row;
  logic                      fill_write_grant;
  logic [2*RECORD_W-1:0]     rbuf_data;
  logic                      miss_empty;

  // queue and release
  logic [3:0]                release_pair;
  logic [7:0]                release_row;
  logic [1:0]                release_rbuf;
  logic [SLOT_W-1:0]         release_slot;
  logic [RING_W-1:0]         ring_tail;
  logic [RING_W-1:0]         ring_occupancy;
  logic                      ring_room;
  logic                      queue_empty;

  // an L2 error stops the input as RUN at 0 does, if the setting asks for it
  assign input_stopped = ctrl_stop_on_error & status_l2_error;

  prim_in u_prim_in (
    .clk            (core_clk),
    .rst            (core_rst),
    .prim_valid     (prim_valid),
    .prim_ready     (prim_ready),
    .prim_data      (prim_data),
    .open           (open),
    .stopped        (input_stopped),
    .take           (take),
    .lane_enable    (lane_enable),
    .entry_valid    (entry_valid),
    .entry_addr     (entry_addr),
    .entry_tile     (entry_tile),
    .entry_mask     (entry_mask),
    .entry_format   (entry_format),
    .empty          (input_empty),
    .ev_accept      (ev_accept),
    .ev_input_stall (ev_input_stall)
  );

  lookup u_lookup (
    .clk              (core_clk),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .ctrl_run         (ctrl_run),
    .cmd_invalidate   (cmd_invalidate),
    .rest_empty       (rest_empty),
    .open             (open),
    .busy             (lookup_busy),
    .pipe_empty       (pipe_empty),
    .entry_valid      (entry_valid),
    .entry_addr       (entry_addr),
    .entry_tile       (entry_tile),
    .entry_mask       (entry_mask),
    .entry_format     (entry_format),
    .take             (take),
    .check_set        (check_set),
    .pending          (pending),
    .pending_slot     (pending_slot),
    .pending_complete (pending_complete),
    .pending_full     (pending_full),
    .free_any         (free_any),
    .free_slot        (free_slot),
    .alloc            (alloc),
    .alloc_slot       (alloc_slot),
    .alloc_set        (alloc_set),
    .alloc_way        (alloc_way),
    .alloc_reader     (alloc_reader),
    .alloc_position   (alloc_position),
    .merge            (merge),
    .merge_slot       (merge_slot),
    .request_room     (request_room),
    .ring_room        (ring_room),
    .ring_tail        (ring_tail),
    .fresh_valid      (fresh_valid),
    .fresh_hit        (fresh_hit),
    .fresh_tile       (fresh_tile),
    .fresh_mask       (fresh_mask),
    .fresh_format     (fresh_format),
    .fresh_location   (fresh_location),
    .fresh_ready      (fresh_ready),
    .request          (request),
    .request_line     (request_line),
    .request_slot     (request_slot),
    .ev_hit           (ev_hit),
    .ev_miss          (ev_miss),
    .ev_merge         (ev_merge)
  );

  miss_track u_miss_track (
    .clk              (core_clk),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .l2_arvalid       (l2_arvalid),
    .l2_arready       (l2_arready),
    .l2_arid          (l2_arid),
    .l2_araddr        (l2_araddr),
    .l2_arlen         (l2_arlen),
    .l2_arsize        (l2_arsize),
    .l2_arburst       (l2_arburst),
    .l2_rvalid        (l2_rvalid),
    .l2_rready        (l2_rready),
    .l2_rid           (l2_rid),
    .l2_rdata         (l2_rdata),
    .l2_error_response (l2_error_response),
    .l2_error_beat    (l2_error_beat),
    .cmd_clear_error  (cmd_clear_error),
    .l2_error         (status_l2_error),
    .l2_error_info    (status_l2_error_info),
    .check_set        (check_set),
    .pending          (pending),
    .pending_slot     (pending_slot),
    .pending_complete (pending_complete),
    .pending_full     (pending_full),
    .free_any         (free_any),
    .free_slot        (free_slot),
    .alloc            (alloc),
    .alloc_slot       (alloc_slot),
    .alloc_set        (alloc_set),
    .alloc_way        (alloc_way),
    .alloc_reader     (alloc_reader),
    .alloc_position   (alloc_position),
    .merge            (merge),
    .merge_slot       (merge_slot),
    .request          (request),
    .request_line     (request_line),
    .request_slot     (request_slot),
    .request_room     (request_room),
    .ring_tail        (ring_tail),
    .ring_occupancy   (ring_occupancy),
    .release_rbuf     (release_rbuf),
    .release_slot     (release_slot),
    .complete_seen    (complete_seen),
    .complete_seen_slot (complete_seen_slot),
    .complete_flags   (complete_flags),
    .fill_write       (fill_write),
    .fill_aged        (fill_aged),
    .fill_group       (fill_group),
    .fill_row         (fill_row),
    .fill_write_grant (fill_write_grant),
    .rbuf_data        (rbuf_data),
    .empty            (miss_empty),
    .ev_l2_req        (ev_l2_req)
  );

  pend_queue u_pend_queue (
    .clk              (core_clk),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .fresh_valid      (fresh_valid),
    .fresh_hit        (fresh_hit),
    .fresh_tile       (fresh_tile),
    .fresh_mask       (fresh_mask),
    .fresh_format     (fresh_format),
    .fresh_location   (fresh_location),
    .fresh_ready      (fresh_ready),
    .complete         (complete_seen),
    .complete_slot    (complete_seen_slot),
    .complete_flags   (complete_flags),
    .fill_write       (fill_write),
    .fill_aged        (fill_aged),
    .fill_group       (fill_group),
    .slot_freed       (slot_freed),
    .release_pair     (release_pair),
    .release_row      (release_row),
    .release_rbuf     (release_rbuf),
    .release_slot     (release_slot),
    .rec_valid        (rec_valid),
    .rec_mask         (rec_mask),
    .rec_tile         (rec_tile),
    .rec_format       (rec_format),
    .ring_tail        (ring_tail),
    .ring_occupancy   (ring_occupancy),
    .ring_room        (ring_room),
    .empty            (queue_empty)
  );

  bank_xbar u_bank_xbar (
    .clk              (core_clk),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .release_pair     (release_pair),
    .release_row      (release_row),
    .release_rbuf     (release_rbuf),
    .fill_write       (fill_write),
    .fill_aged        (fill_aged),
    .fill_group       (fill_group),
    .fill_row         (fill_row),
    .fill_write_grant (fill_write_grant),
    .rbuf_data        (rbuf_data),
    .rec_data         (rec_data)
  );

`ifndef SYNTHESIS
  // Checks start after two edges of the synchronized reset, which gated registers
  // need too. A two-state run from a random start breaks them before that.
  logic reset_seen = 1'b0;
  logic checks_on = 1'b0;

  always @(posedge core_clk) begin
    reset_seen <= core_rst === 1'b1;
    if (reset_seen && core_rst === 1'b1) begin
      checks_on <= 1'b1;
    end
  end

  no_bank_clash: assert property (@(posedge core_clk) disable iff (core_rst !== 1'b0 || !checks_on)
    fill_write_grant |-> (release_pair & (fill_group ? 4'b1100 : 4'b0011)) == '0);
`endif

  // status
  assign rest_empty = input_empty & miss_empty & queue_empty;
  assign status_busy = core_rst | lookup_busy;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      status_idle <= 1'b0;
    end else begin
      status_idle <= rest_empty & pipe_empty;
    end
  end

endmodule
