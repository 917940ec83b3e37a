module slot_table
  import moth_pbc_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,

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

  input  logic                      release_read,
  input  logic [SLOT_W-1:0]         release_slot,

  input  logic                      complete,
  input  logic [SLOT_W-1:0]         complete_slot,
  output logic [RBUF_SLOTS-1:0]     complete_flags,

  input  logic [RING_W-1:0]         ring_tail,
  input  logic [RING_W-1:0]         ring_occupancy,

  output logic                      fill_ready,
  output logic [SLOT_W-1:0]         fill_slot,
  output logic [SET_W-1:0]          fill_set,
  output logic [1:0]                fill_way,
  input  logic                      fill_read,
  input  logic                      filled_now,

  output logic                      any_occupied
);

  localparam int READER_W = 4;
  localparam logic [READER_W-1:0] READER_FULL = '1;
  localparam logic [READER_W-1:0] READER_NEAR = READER_FULL - 1'b1;

  logic                  table_clk;
  logic [RBUF_SLOTS-1:0] occupied;
  logic [RBUF_SLOTS-1:0] filled;
  logic [RBUF_SLOTS-1:0] fenced;
  logic [READER_W-1:0]   readers [RBUF_SLOTS];
  logic [SET_W-1:0]      line_set [RBUF_SLOTS];
  logic [1:0]            line_way [RBUF_SLOTS];
  logic [RING_W-1:0]     position [RBUF_SLOTS];

  logic [RBUF_SLOTS-1:0] set_match;
  logic [RBUF_SLOTS-1:0] set_equal;
  logic [RBUF_SLOTS-1:0] open_line;
  logic                  line_taken;
  logic [RBUF_SLOTS-1:0] way_match [WAYS];
  logic [RBUF_SLOTS-1:0] freeing;
  logic [RBUF_SLOTS-1:0] full;
  logic [RBUF_SLOTS-1:0] free;
  logic [RBUF_SLOTS-1:0] merging;
  logic                  release_late;
  logic [SLOT_W-1:0]     release_late_slot;

  logic [SLOT_W-1:0]     scan_slot;
  logic [SLOT_W-1:0]     scan_next;
  logic                  above_found;
  logic [SLOT_W-1:0]     above_next;
  logic                  wrap_found;
  logic [SLOT_W-1:0]     wrap_next;
  logic                  check_valid;
  logic [SLOT_W-1:0]     check_slot;
  logic [RING_W-1:0]     check_position;
  logic [RBUF_SLOTS-1:0] unfenced;
  logic [RBUF_SLOTS-1:0] unfenced_above;
  logic [RING_W-1:0]     scan_age;
  logic                  scan_fence;
  logic [RBUF_SLOTS-1:0] fillable;
  logic                  fill_found;
  logic [SLOT_W-1:0]     fill_next;
  logic [RBUF_SLOTS-1:0] fill_chosen;
  logic [RBUF_SLOTS-1:0] writing;
  logic [RBUF_SLOTS-1:0] free_chosen;
  logic [SLOT_W-1:0]     free_next;
  logic                  free_found;

  // The table clock runs while a slot is in use. Every change but an
  // allocation needs an occupied slot.
  assign any_occupied = |occupied;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (any_occupied | alloc | rst),
    .test_enable (scan_en),
    .gated_clk   (table_clk)
  );

  // A release lowers the reader count a clock later, which only delays the
  // free.
  always_ff @(posedge table_clk) begin
    if (rst) begin
      release_late <= 1'b0;
    end else begin
      release_late <= release_read;
    end
  end

  always_ff @(posedge table_clk) begin
    release_late_slot <= release_slot;
  end

  // Fill-pending check. Sets are compared in cycle 1 against the set being
  // read from the tag array, and the slot's own state is applied in cycle 2.
  // An allocation writes the tag array in the same clock, so no lookup reads
  // then and no compare with the slot's old set is used.
  for (genvar s = 0; s < RBUF_SLOTS; s++) begin : g_match
    always_ff @(posedge table_clk) begin
      set_equal[s] <= line_set[s] == check_set;
    end

    assign open_line[s] = occupied[s] & ~filled[s];
    assign set_match[s] = open_line[s] & set_equal[s];
    assign merging[s] = merge & (merge_slot == SLOT_W'(s));
    assign freeing[s] = occupied[s] & filled[s] & (readers[s] == '0) & ~merging[s];
    assign free[s] = ~occupied[s] & ~free_chosen[s];
    assign free_chosen[s] = free_any & (free_slot == SLOT_W'(s));

    // A merge still in cycle 3 may add one more reader.
    assign full[s] = readers[s] >= READER_NEAR;
  end

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    logic [SLOT_W-1:0] index;

    for (genvar s = 0; s < RBUF_SLOTS; s++) begin : g_slot
      assign way_match[w][s] = set_match[s] & (line_way[s] == 2'(w));
    end

    always_comb begin
      index = '0;
      for (int s = 0; s < RBUF_SLOTS; s++) begin
        index = index | ({SLOT_W{way_match[w][s]}} & SLOT_W'(s));
      end
    end

    assign pending[w] = |way_match[w];
    assign pending_slot[w*SLOT_W +: SLOT_W] = index;
    assign pending_complete[w] = |(way_match[w] & complete_flags);
    assign pending_full[w] = |(way_match[w] & full);
  end

  // no two open lines on one set and way
  always_comb begin
    line_taken = 1'b0;
    for (int s = 0; s < RBUF_SLOTS; s++) begin
      line_taken = line_taken | (open_line[s] & (line_set[s] == alloc_set) & (line_way[s] == alloc_way));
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

  one_slot_per_line: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on)
    alloc |-> !line_taken);
`endif

  // The free slot for the next clock is chosen a clock ahead. It leaves out the
  // slot now offered, which the lookup may take and which is marked occupied
  // only from cycle 3. The clock after an allocation writes the tag, so no
  // lookup can take the slot offered then.
  find_first #(
    .WIDTH   (RBUF_SLOTS),
    .INDEX_W (SLOT_W)
  ) u_free (
    .bits  (free),
    .found (free_found),
    .index (free_next)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      free_any <= 1'b0;
    end else begin
      free_any <= free_found;
    end
  end

  always_ff @(posedge clk) begin
    free_slot <= free_next;
  end

  // Fence check, one slot a clock, round the slots still waiting for it. Each
  // is visited within 64 clocks, long before its ring position could wrap, so
  // its age is exact when the fence is taken.
  assign unfenced = occupied & ~fenced;
  assign unfenced_above = unfenced & ({RBUF_SLOTS{1'b1}} << scan_slot << 1);

  find_first #(
    .WIDTH   (RBUF_SLOTS),
    .INDEX_W (SLOT_W)
  ) u_scan_above (
    .bits  (unfenced_above),
    .found (above_found),
    .index (above_next)
  );

  find_first #(
    .WIDTH   (RBUF_SLOTS),
    .INDEX_W (SLOT_W)
  ) u_scan_wrap (
    .bits  (unfenced),
    .found (wrap_found),
    .index (wrap_next)
  );

  assign scan_next = above_found ? above_next : wrap_found ? wrap_next : scan_slot;

  always_ff @(posedge table_clk) begin
    if (rst) begin
      scan_slot <= '0;
    end else begin
      scan_slot <= scan_next;
    end
  end

  always_ff @(posedge table_clk) begin
    if (rst) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= unfenced[scan_slot];
    end
  end

  always_ff @(posedge table_clk) begin
    check_slot <= scan_slot;
    check_position <= position[scan_slot];
  end

  assign scan_age = ring_tail - check_position;
  assign scan_fence = check_valid & (ring_occupancy <= scan_age);

  // The fill candidate for the next clock is the lowest slot whose line can be
  // written to the banks. It leaves out the slot now offered and the slot
  // being written, so a candidate that is not taken waits a clock.
  assign fillable = occupied & complete_flags & ~filled & fenced & ~writing & ~fill_chosen;

  find_first #(
    .WIDTH   (RBUF_SLOTS),
    .INDEX_W (SLOT_W)
  ) u_fill (
    .bits  (fillable),
    .found (fill_found),
    .index (fill_next)
  );

  always_ff @(posedge table_clk) begin
    if (rst) begin
      fill_ready <= 1'b0;
      writing <= '0;
    end else begin
      fill_ready <= fill_found;
      writing <= {RBUF_SLOTS{fill_read}} & fill_chosen;
    end
  end

  always_ff @(posedge table_clk) begin
    fill_slot <= fill_next;
  end

  assign fill_set = line_set[fill_slot];
  assign fill_way = line_way[fill_slot];

  always_ff @(posedge table_clk) begin
    if (rst) begin
      fill_chosen <= '0;
    end else begin
      fill_chosen <= {RBUF_SLOTS{fill_found}} & (RBUF_SLOTS'(1) << fill_next);
    end
  end

  // slot state
  for (genvar s = 0; s < RBUF_SLOTS; s++) begin : g_state
    logic allocate_here;
    logic merge_here;
    logic release_here;

    assign allocate_here = alloc & (alloc_slot == SLOT_W'(s));
    assign merge_here = merging[s];
    assign release_here = release_late & (release_late_slot == SLOT_W'(s));

    always_ff @(posedge table_clk) begin
      if (rst) begin
        occupied[s] <= 1'b0;
      end else if (allocate_here) begin
        occupied[s] <= 1'b1;
      end else if (freeing[s]) begin
        occupied[s] <= 1'b0;
      end
    end

    always_ff @(posedge table_clk) begin
      if (allocate_here) begin
        line_set[s] <= alloc_set;
        line_way[s] <= alloc_way;
        position[s] <= alloc_position;
      end
    end

    always_ff @(posedge table_clk) begin
      if (allocate_here) begin
        readers[s] <= READER_W'(alloc_reader);
        complete_flags[s] <= 1'b0;
        filled[s] <= 1'b0;
        fenced[s] <= 1'b0;
      end else begin
        readers[s] <= readers[s] + READER_W'(merge_here) - READER_W'(release_here);
        if (complete & (complete_slot == SLOT_W'(s))) begin
          complete_flags[s] <= 1'b1;
        end
        if (filled_now & writing[s]) begin
          filled[s] <= 1'b1;
        end
        if (scan_fence & (check_slot == SLOT_W'(s))) begin
          fenced[s] <= 1'b1;
        end
      end
    end

`ifndef SYNTHESIS
    no_reader_overflow: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on)
      merge_here |-> readers[s] != READER_FULL);

    no_reader_underflow: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on)
      release_here |-> occupied[s] && readers[s] != '0);

    no_merge_on_free: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on)
      merge_here |-> occupied[s]);

    no_alloc_in_use: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on)
      allocate_here |-> !occupied[s]);

    no_free_with_readers: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on)
      occupied[s] && filled[s] && readers[s] != '0 |=> occupied[s]);
`endif
  end

endmodule
