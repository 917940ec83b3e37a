module lookup
  import moth_pbc_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,

  input  logic                      ctrl_run,
  input  logic                      cmd_invalidate,
  input  logic                      rest_empty,
  output logic                      open,
  output logic                      busy,
  output logic                      pipe_empty,

  input  logic                      entry_valid,
  input  logic [ADDR_W-1:5]         entry_addr,
  input  logic [1:0]                entry_tile,
  input  logic [LANES-1:0]          entry_mask,
  input  logic                      entry_format,
  output logic                      take,

  output logic [SET_W-1:0]          check_set,
  input  logic [WAYS-1:0]           pending,
  input  logic [WAYS*SLOT_W-1:0]    pending_slot,
  input  logic [WAYS-1:0]           pending_complete,
  input  logic [WAYS-1:0]           pending_full,
  input  logic                      free_any,
  input  logic [SLOT_W-1:0]         free_slot,

  output logic                      alloc,
  output logic [SLOT_W-1:0]         alloc_slot,
  output logic [SET_W-1:0]          alloc_set,
  output logic [1:0]                alloc_way,
  output logic                      alloc_reader,
  output logic [RING_W-1:0]         alloc_position,
  output logic                      merge,
  output logic [SLOT_W-1:0]         merge_slot,

  input  logic                      request_room,
  input  logic                      ring_room,
  input  logic [RING_W-1:0]         ring_tail,

  output logic                      fresh_valid,
  output logic                      fresh_hit,
  output logic [1:0]                fresh_tile,
  output logic [LANES-1:0]          fresh_mask,
  output logic                      fresh_format,
  output logic [9:0]                fresh_location,
  output logic                      fresh_ready,

  output logic                      request,
  output logic [ADDR_W-7:0]         request_line,
  output logic [SLOT_W-1:0]         request_slot,

  output logic                      ev_hit,
  output logic                      ev_miss,
  output logic                      ev_merge
);

  typedef enum logic [1:0] {
    RUN,
    DRAIN,
    SWEEP
  } mode_t;

  mode_t            mode;
  mode_t            mode_next;
  logic [SET_W-1:0] sweep_set;
  logic             sweep;

  // cycle 2 entry
  logic              s2_valid;
  logic              s2_fresh;
  logic [ADDR_W-1:5] s2_addr;
  logic [1:0]        s2_tile;
  logic [LANES-1:0]  s2_mask;
  logic              s2_format;
  logic [SET_W-1:0]  s2_set;
  logic [TAG_W-1:0]  s2_tag;

  // cycle 3 entry
  logic              s3_valid;
  logic              s3_hit;
  logic              s3_merge;
  logic              s3_miss;
  logic [SET_W-1:0]  s3_set;
  logic [TAG_W-1:0]  s3_tag;
  logic              s3_half;
  logic [1:0]        s3_way;
  logic [SLOT_W-1:0] s3_slot;
  logic [1:0]        s3_tile;
  logic [LANES-1:0]  s3_mask;
  logic              s3_nonempty;
  logic              s3_format;
  logic              s3_ready;
  logic [31:0]       s3_partner;
  logic [2:0]        s3_tree;

  // tag array
  logic [63:0]       tag_data [2];
  logic [31:0]       way_word [WAYS];
  logic [WAYS-1:0]   way_valid;
  logic [WAYS-1:0]   hit_way;
  logic              hit;
  logic [1:0]        hit_index;
  logic              hit_pending;
  logic              hit_full;
  logic              hit_complete;
  logic [SLOT_W-1:0] hit_slot;
  logic [31:0]       tag_new;
  logic [63:0]       tag_write_data;
  logic              tag_write;
  logic              port_free;
  logic              hold;
  logic              reread;
  logic [SET_W-1:0]  tag_address;

  // replacement
  logic [2:0]        tree;
  logic [2:0]        used_tree;
  logic [WAYS-1:0]   open_way;
  logic [WAYS-1:0]   invalid_way;
  logic              go_right;
  logic              left_pick;
  logic              right_pick;
  logic [1:0]        victim;
  logic [1:0]        used_way;

  logic              evaluate;
  logic              check_held;
  logic              replay;
  logic              nonempty;
  logic              stall;
  logic              advance;

  // control clock
  logic              control_enable;
  logic              control_clk;

  // drain and sweep
  always_comb begin
    mode_next = mode;
    case (mode)
      RUN: begin
        if (cmd_invalidate) begin
          mode_next = DRAIN;
        end
      end
      DRAIN: begin
        if (rest_empty && pipe_empty) begin
          mode_next = SWEEP;
        end
      end
      default: begin
        if (sweep_set == SET_W'(SETS - 1)) begin
          mode_next = RUN;
        end
      end
    endcase
  end

  // Mode and the stage valids change only with an entry, a lookup in flight, a
  // drain or sweep, or an invalidate.
  assign control_enable = rst | entry_valid | s2_valid | s3_valid | (mode != RUN) | cmd_invalidate;

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_enable),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (rst) begin
      mode <= SWEEP;
      sweep_set <= '0;
    end else begin
      mode <= mode_next;
      if (sweep) begin
        sweep_set <= sweep_set + 1'b1;
      end
    end
  end

  assign sweep = mode == SWEEP;
  assign open = ctrl_run & (mode_next == RUN);
  assign busy = mode != RUN;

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

  // The sweep begins only on an empty core. A lookup that read its tag word
  // before the sweep cleared the set would write the old partner way back.
  no_lookup_in_sweep: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on)
    sweep |-> !entry_valid && pipe_empty);
`endif

  // tag read and compare
  assign s2_set = s2_addr[12:6];
  assign s2_tag = s2_addr[ADDR_W-1:13];
  // The slot table compares the set in the clock of the tag read. It is told
  // early whether the held lookup or the new one reads; a held lookup that
  // was not foreseen reads once more.
  assign check_held = s2_valid & (~s2_fresh | replay);
  assign check_set = check_held ? s2_set : entry_addr[12:6];

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    assign way_word[w] = tag_data[w / 2][(w % 2) * 32 +: 32];
    assign way_valid[w] = way_word[w][31];
    assign hit_way[w] = way_valid[w] & (way_word[w][TAG_W-1:0] == s2_tag);
  end

  assign hit = |hit_way;
  assign hit_index = {hit_way[3] | hit_way[2], hit_way[3] | hit_way[1]};
  assign hit_pending = |(hit_way & pending);
  assign hit_full = |(hit_way & pending_full);
  assign hit_complete = |(hit_way & pending_complete);

  always_comb begin
    hit_slot = '0;
    for (int w = 0; w < WAYS; w++) begin
      hit_slot = hit_slot | ({SLOT_W{hit_way[w]}} & pending_slot[w*SLOT_W +: SLOT_W]);
    end
  end

  // victim: an invalid way, else the pseudo-LRU way among those not pending
  assign open_way = ~pending;
  assign invalid_way = ~way_valid & open_way;
  assign go_right = (tree[0] & (open_way[2] | open_way[3])) | ~(open_way[0] | open_way[1]);
  assign left_pick = (tree[1] & open_way[1]) | ~open_way[0];
  assign right_pick = (tree[2] & open_way[3]) | ~open_way[2];

  always_comb begin
    if (invalid_way[0]) begin
      victim = 2'd0;
    end else if (invalid_way[1]) begin
      victim = 2'd1;
    end else if (invalid_way[2]) begin
      victim = 2'd2;
    end else if (invalid_way[3]) begin
      victim = 2'd3;
    end else if (go_right) begin
      victim = {1'b1, right_pick};
    end else begin
      victim = {1'b0, left_pick};
    end
  end

  assign used_way = hit ? hit_index : victim;

  // Bit 0 points to the pair to replace next, bit 1 into ways 0 and 1, bit 2
  // into ways 2 and 3. An access points each bit on its path away from it.
  // The bits are written from cycle 3, and a lookup of the same set right
  // behind reads them before that write.

  always_comb begin
    used_tree = tree;
    used_tree[0] = ~used_way[1];
    if (used_way[1]) begin
      used_tree[2] = ~used_way[0];
    end else begin
      used_tree[1] = ~used_way[0];
    end
  end

  plru u_plru (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .read_set   (s2_set),
    .read_bits  (tree),
    .write      (s3_valid | sweep),
    .write_set  (sweep ? sweep_set : s3_set),
    .write_bits (sweep ? 3'b0 : s3_tree)
  );

  // A lookup behind a miss on its set read the word before the miss wrote
  // it, so it reads again after the write.
  assign evaluate = s2_valid & s2_fresh;
  assign replay = s3_valid & s3_miss & (s3_set == s2_set);
  assign nonempty = |s2_mask;
  assign stall = (hit & hit_pending & nonempty & hit_full)
               | (~hit & (&pending | ~free_any | ~request_room))
               | (nonempty & ~ring_room);
  assign advance = evaluate & ~replay & ~stall;

`ifndef SYNTHESIS
  no_line_twice: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on)
    evaluate |-> (hit_way & (hit_way - 1'b1)) == '0);
`endif

  // slot table updates, from cycle 3
  assign alloc = s3_valid & s3_miss;
  assign alloc_slot = s3_slot;
  assign alloc_set = s3_set;
  assign alloc_way = s3_way;
  assign alloc_reader = s3_nonempty;
  assign alloc_position = ring_tail;
  assign merge = s3_valid & s3_merge & s3_nonempty;
  assign merge_slot = s3_slot;

  // tag port: miss write, sweep, read again, new lookup
  assign tag_write = s3_valid & s3_miss;
  assign port_free = ~tag_write & ~sweep;
  assign hold = s2_valid & ~advance;
  assign reread = hold & port_free;
  assign take = entry_valid & port_free & ~hold;

  always_comb begin
    if (tag_write) begin
      tag_address = s3_set;
    end else if (sweep) begin
      tag_address = sweep_set;
    end else if (hold) begin
      tag_address = s2_set;
    end else begin
      tag_address = entry_addr[12:6];
    end
  end

  assign tag_new = {1'b1, 4'b0, s3_tag};
  assign tag_write_data = s3_way[0] ? {tag_new, s3_partner} : {s3_partner, tag_new};

  for (genvar m = 0; m < 2; m++) begin : g_tag
    logic write_here;

    assign write_here = (tag_write & (s3_way[1] == 1'(m))) | sweep;

    sram_tag u_tag (
      .clk        (clk),
      .enable     (write_here | reread | take),
      .write      (write_here),
      .address    (tag_address),
      .write_data (sweep ? 64'b0 : tag_write_data),
      .read_data  (tag_data[m])
    );
  end

  // cycle 2 register
  always_ff @(posedge control_clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
      s2_fresh <= 1'b0;
    end else begin
      s2_valid <= take | hold;
      s2_fresh <= take | (reread & check_held);
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      s2_addr <= entry_addr;
      s2_tile <= entry_tile;
      s2_mask <= entry_mask;
      s2_format <= entry_format;
    end
  end

  // cycle 3 register
  always_ff @(posedge control_clk) begin
    if (rst) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= advance;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      s3_hit <= hit & ~hit_pending;
      s3_merge <= hit & hit_pending;
      s3_miss <= ~hit;
      s3_set <= s2_set;
      s3_tag <= s2_tag;
      s3_half <= s2_addr[5];
      s3_way <= used_way;
      s3_slot <= hit ? hit_slot : free_slot;
      s3_tile <= s2_tile;
      s3_mask <= s2_mask;
      s3_nonempty <= nonempty;
      s3_format <= s2_format;
      s3_ready <= hit & (~hit_pending | hit_complete);
      s3_partner <= way_word[{victim[1], ~victim[0]}];
      s3_tree <= used_tree;
    end
  end

  assign pipe_empty = ~s2_valid & ~s3_valid;

  // cycle 3 outputs
  assign fresh_valid = s3_valid & s3_nonempty;
  assign fresh_hit = s3_hit;
  assign fresh_tile = s3_tile;
  assign fresh_mask = s3_mask;
  assign fresh_format = s3_format;
  assign fresh_location = s3_hit ? {s3_way[1], s3_half, s3_way[0], s3_set} : {3'b0, s3_slot, s3_half};
  assign fresh_ready = s3_ready;

  assign request = s3_valid & s3_miss;
  assign request_line = {s3_tag, s3_set};
  assign request_slot = s3_slot;

  assign ev_hit = s3_valid & s3_hit;
  assign ev_miss = s3_valid & s3_miss;
  assign ev_merge = s3_valid & s3_merge;

endmodule
