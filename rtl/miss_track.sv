module miss_track
  import moth_pbc_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,

  output logic                      l2_arvalid,
  input  logic                      l2_arready,
  output logic [3:0]                l2_arid,
  output logic [ADDR_W-1:0]         l2_araddr,
  output logic [7:0]                l2_arlen,
  output logic [2:0]                l2_arsize,
  output logic [1:0]                l2_arburst,
  input  logic                      l2_rvalid,
  output logic                      l2_rready,
  input  logic [3:0]                l2_rid,
  input  logic [RECORD_W-1:0]       l2_rdata,
  input  logic                      l2_error_response,
  input  logic [5:0]                l2_error_beat,

  input  logic                      cmd_clear_error,
  output logic                      l2_error,
  output logic [5:0]                l2_error_info,

  input  logic [SET_W-1:0]          check_set,
  output logic [WAYS-1:0]           pending,
  output logic [WAYS*SLOT_W-1:0]    pending_slot,
  output logic [WAYS-1:0]           pending_complete,
  output logic [WAYS-1:0]           pending_full,
  output logic                      free_any,
  output logic [SLOT_W-1:0]         free_slot,

  input  logic                      alloc,
  input  logic [SLOT_W-1:0]         alloc_slot,
  input  logic [SET_W-1:0]          alloc_set,
  input  logic [1:0]                alloc_way,
  input  logic                      alloc_reader,
  input  logic [RING_W-1:0]         alloc_position,
  input  logic                      merge,
  input  logic [SLOT_W-1:0]         merge_slot,

  input  logic                      request,
  input  logic [ADDR_W-7:0]         request_line,
  input  logic [SLOT_W-1:0]         request_slot,
  output logic                      request_room,

  input  logic [RING_W-1:0]         ring_tail,
  input  logic [RING_W-1:0]         ring_occupancy,

  input  logic [1:0]                release_rbuf,
  input  logic [SLOT_W-1:0]         release_slot,

  output logic                      complete_seen,
  output logic [SLOT_W-1:0]         complete_seen_slot,
  output logic [RBUF_SLOTS-1:0]     complete_flags,

  output logic                      fill_write,
  output logic                      fill_aged,
  output logic                      fill_group,
  output logic [7:0]                fill_row,
  input  logic                      fill_write_grant,

  output logic [2*RECORD_W-1:0]     rbuf_data,

  output logic                      empty,
  output logic                      ev_l2_req
);

  localparam int LINE_W = ADDR_W - 6;
  localparam int ENTRY_W = LINE_W + SLOT_W;

  // request queue, two entries, head first
  logic [1:0]         queue_count;
  logic [ENTRY_W-1:0] queue_head;
  logic [ENTRY_W-1:0] queue_tail;
  logic               queue_pop;
  logic               queue_push;

  // read address channel and IDs
  logic [L2_IDS-1:0]  id_busy;
  logic [L2_IDS-1:0]  id_second;
  logic [SLOT_W-1:0]  id_slot [L2_IDS];
  logic               id_free_any;
  logic [3:0]         id_free;
  logic               ar_load;
  logic [LINE_W-1:0]  ar_line;

  // read data, two beats buffered, head first
  logic               beat_accept;
  logic               beat_pop;
  logic [1:0]         beat_count;
  logic [1:0]         beat_count_next;
  logic [3:0]         beat_head_id;
  logic [3:0]         beat_tail_id;
  logic [RECORD_W-1:0] beat_head_data;
  logic [RECORD_W-1:0] beat_tail_data;
  logic               beat_head_load;
  logic               beat_tail_load;
  logic               beat_head_clk;
  logic               beat_tail_clk;
  logic               beat_head_second;
  logic [SLOT_W-1:0]  beat_head_slot;
  logic               complete;
  logic [SLOT_W-1:0]  complete_slot;

  // return buffer ports
  logic [1:0]         record_read;
  logic               fill_read;
  logic               fill_read_go;
  logic               beat_go;
  logic [SLOT_W-1:0]  fill_slot;
  logic [SET_W-1:0]   fill_set;
  logic [1:0]         fill_way;
  logic               filled_now;
  logic               any_occupied;

  // control clock
  logic               control_enable;
  logic               control_clk;
  logic               info_load;

  // Request queue, ID table, beat count and error flag change only with a
  // request, an outstanding read, a beat or a command. l2_rready rises in the
  // first clock after reset, so a low l2_rready also opens the gate.
  assign control_enable = rst | request | (queue_count != 2'd0) | l2_arvalid | (|id_busy) | l2_rvalid
                        | l2_error_response | (beat_count != 2'd0) | complete_seen | cmd_clear_error | ~l2_rready;

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_enable),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  assign queue_push = request;
  assign queue_pop = ar_load;

  always_ff @(posedge control_clk) begin
    if (rst) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count + 2'(queue_push) - 2'(queue_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push && (queue_count == 2'd0 || (queue_count == 2'd1 && queue_pop))) begin
      queue_head <= {request_line, request_slot};
    end else if (queue_pop) begin
      queue_head <= queue_tail;
    end
    if (queue_push && (queue_count == 2'd2 || (queue_count == 2'd1 && !queue_pop))) begin
      queue_tail <= {request_line, request_slot};
    end
  end

  // room for a miss in cycle 2 behind one in cycle 3
  assign request_room = (queue_count + 2'(request)) < 2'd2;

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

  no_queue_overflow: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on)
    queue_push |-> queue_count != 2'd2 || queue_pop);
`endif

  // lowest free ID
  find_first #(
    .WIDTH   (L2_IDS),
    .INDEX_W (4)
  ) u_id (
    .bits  (~id_busy),
    .found (id_free_any),
    .index (id_free)
  );

  assign ar_load = (queue_count != 2'd0) & id_free_any & (~l2_arvalid | l2_arready);

  always_ff @(posedge control_clk) begin
    if (rst) begin
      l2_arvalid <= 1'b0;
    end else if (ar_load) begin
      l2_arvalid <= 1'b1;
    end else if (l2_arready) begin
      l2_arvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (ar_load) begin
      l2_arid <= id_free;
      ar_line <= queue_head[SLOT_W +: LINE_W];
    end
  end

  assign l2_araddr = {ar_line, 6'b0};
  assign l2_arlen = 8'd1;
  assign l2_arsize = 3'd5;
  assign l2_arburst = 2'd1;

  assign ev_l2_req = l2_arvalid & l2_arready;

  // ID table. A beat finds its slot when it is written, and the ID is freed
  // with its second beat.
  assign beat_accept = l2_rvalid & l2_rready;
  assign beat_head_second = id_second[beat_head_id];
  assign beat_head_slot = id_slot[beat_head_id];

  for (genvar i = 0; i < L2_IDS; i++) begin : g_id
    logic load_here;
    logic write_here;

    assign load_here = ar_load & (id_free == 4'(i));
    assign write_here = beat_go & (beat_head_id == 4'(i));

    always_ff @(posedge control_clk) begin
      if (rst) begin
        id_busy[i] <= 1'b0;
      end else if (load_here) begin
        id_busy[i] <= 1'b1;
      end else if (write_here && id_second[i]) begin
        id_busy[i] <= 1'b0;
      end
    end

    always_ff @(posedge control_clk) begin
      if (load_here) begin
        id_slot[i] <= queue_head[SLOT_W-1:0];
        id_second[i] <= 1'b0;
      end else if (write_here) begin
        id_second[i] <= ~id_second[i];
      end
    end
  end

`ifndef SYNTHESIS
  one_per_id: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on)
    beat_accept |-> id_busy[l2_rid]);
`endif

  always_ff @(posedge control_clk) begin
    if (rst) begin
      l2_error <= 1'b0;
    end else if (l2_error_response) begin
      l2_error <= 1'b1;
    end else if (cmd_clear_error) begin
      l2_error <= 1'b0;
    end
  end

  // The first error beat after a clear or reset is kept. A clear in the clock of an error
  // beat gives way to the beat, as the flag does. The register is neither reset nor
  // cleared, because the register port reads it as 0 while the flag is 0.
  assign info_load = l2_error_response & (~l2_error | cmd_clear_error);

  always_ff @(posedge control_clk) begin
    if (info_load) begin
      l2_error_info <= l2_error_beat;
    end
  end

  // beat buffer
  assign beat_pop = beat_go;
  assign beat_count_next = beat_count + 2'(beat_accept) - 2'(beat_pop);
  assign beat_head_load = (beat_accept & (beat_count == 2'd0 | (beat_count == 2'd1 & beat_pop)))
                        | (beat_pop & beat_count == 2'd2);
  assign beat_tail_load = beat_accept & (beat_count != 2'd0);

  always_ff @(posedge control_clk) begin
    if (rst) begin
      beat_count <= '0;
      l2_rready <= 1'b0;
    end else begin
      beat_count <= beat_count_next;
      l2_rready <= beat_count_next != 2'd2;
    end
  end

`ifndef SYNTHESIS
  no_beat_overflow: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on)
    beat_accept |-> beat_count != 2'd2);
`endif

  // A pop is decided late in the clock, so neither gate waits for it. The head's
  // gate opens for any beat traffic and the head loads on its own enable. The
  // tail takes every beat that meets an occupied head, and is only read when
  // the head stays.
  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (beat_accept | (beat_count == 2'd2) | rst),
    .test_enable (scan_en),
    .gated_clk   (beat_head_clk)
  );

  clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (beat_tail_load | rst),
    .test_enable (scan_en),
    .gated_clk   (beat_tail_clk)
  );

  always_ff @(posedge beat_head_clk) begin
    if (beat_head_load) begin
      if (beat_count == 2'd2) begin
        beat_head_data <= beat_tail_data;
        beat_head_id <= beat_tail_id;
      end else begin
        beat_head_data <= l2_rdata;
        beat_head_id <= l2_rid;
      end
    end
  end

  always_ff @(posedge beat_tail_clk) begin
    beat_tail_data <= l2_rdata;
    beat_tail_id <= l2_rid;
  end

  // Return buffer priority: record read, a fill read that has waited, a beat
  // write, any other fill read. A fill reads both macros at once.
  assign record_read = release_rbuf;
  assign fill_read_go = fill_read & ~|record_read & (fill_aged | beat_count == 2'd0);
  assign beat_go = (beat_count != 2'd0) & ~record_read[beat_head_second] & ~fill_read_go;

  for (genvar h = 0; h < 2; h++) begin : g_rbuf
    logic              write_here;
    logic [SLOT_W-1:0] address;

    assign write_here = beat_go & (beat_head_second == 1'(h));

    always_comb begin
      if (record_read[h]) begin
        address = release_slot;
      end else if (fill_read_go) begin
        address = fill_slot;
      end else begin
        address = beat_head_slot;
      end
    end

    sram_rbuf u_rbuf (
      .clk        (clk),
      .enable     (record_read[h] | fill_read_go | write_here),
      .write      (write_here),
      .address    (address),
      .write_data (beat_head_data),
      .read_data  (rbuf_data[h*RECORD_W +: RECORD_W])
    );
  end

  assign complete = beat_go & beat_head_second;
  assign complete_slot = beat_head_slot;

  // Held entries see a line complete one clock after its second beat is
  // written, when the slot table shows it too.
  always_ff @(posedge control_clk) begin
    if (rst) begin
      complete_seen <= 1'b0;
    end else begin
      complete_seen <= complete;
    end
  end

  always_ff @(posedge control_clk) begin
    complete_seen_slot <= complete_slot;
  end

  // slots and fills
  slot_table u_slot_table (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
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
    .release_read     (|release_rbuf),
    .release_slot     (release_slot),
    .complete         (complete),
    .complete_slot    (complete_slot),
    .complete_flags   (complete_flags),
    .ring_tail        (ring_tail),
    .ring_occupancy   (ring_occupancy),
    .fill_ready       (fill_read),
    .fill_slot        (fill_slot),
    .fill_set         (fill_set),
    .fill_way         (fill_way),
    .fill_read        (fill_read_go),
    .filled_now       (filled_now),
    .any_occupied     (any_occupied)
  );

  fill_ctrl u_fill_ctrl (
    .clk           (clk),
    .rst           (rst),
    .fill_ready    (fill_read),
    .fill_set      (fill_set),
    .fill_way      (fill_way),
    .read_grant    (fill_read_go),
    .aged          (fill_aged),
    .write_request (fill_write),
    .write_group   (fill_group),
    .write_row     (fill_row),
    .write_grant   (fill_write_grant),
    .done          (filled_now)
  );

  assign empty = ~any_occupied & (queue_count == 2'd0) & ~l2_arvalid & ~|id_busy
               & (beat_count == 2'd0);

endmodule
