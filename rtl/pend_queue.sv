module pend_queue
  import moth_pbc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  input  logic                  fresh_valid,
  input  logic                  fresh_hit,
  input  logic [1:0]            fresh_tile,
  input  logic [LANES-1:0]      fresh_mask,
  input  logic                  fresh_format,
  input  logic [9:0]            fresh_location,
  input  logic                  fresh_ready,

  input  logic                  complete,
  input  logic [SLOT_W-1:0]     complete_slot,
  input  logic [RBUF_SLOTS-1:0] complete_flags,

  input  logic                  fill_write,
  input  logic                  fill_aged,
  input  logic                  fill_group,

  input  logic [BCAST_SLOTS-1:0] slot_freed,

  output logic [3:0]            release_pair,
  output logic [7:0]            release_row,
  output logic [1:0]            release_rbuf,
  output logic [SLOT_W-1:0]     release_slot,

  output logic                  rec_valid,
  output logic [LANES-1:0]      rec_mask,
  output logic [1:0]            rec_tile,
  output logic                  rec_format,

  output logic [RING_W-1:0]     ring_tail,
  output logic [RING_W-1:0]     ring_occupancy,
  output logic                  ring_room,
  output logic                  empty
);

  // Entry bits: 27 hit, 26:17 location, 16:1 lane mask, 0 format. A hit's
  // location is bank group, half and row; a miss's is slot and half.
  localparam int ENTRY_W = 28;
  localparam int TOKEN_W = 4;
  localparam logic [RING_W-1:0] RING_ROOM_LIMIT = RING_W'(PQ_ENTRIES - 3);

  logic [ENTRY_W-1:0]  fresh_entry;
  logic [TILES-1:0]    fresh_here;
  logic [TILES-1:0]    candidate;
  logic [TILES-1:0]    eligible;
  logic [TILES-1:0]    winner;
  logic [1:0]          winner_index;
  logic [1:0]          pointer;
  logic [TOKEN_W-1:0]  tokens;
  logic [TOKEN_W-1:0]  tokens_next;
  logic                token_any;
  logic [TOKEN_W-1:0]  returned;
  logic [TILES-1:0]    after_pointer;
  logic [TILES-1:0]    eligible_after;
  logic [ENTRY_W-1:0]  release_entry;
  logic                release_fresh;
  logic                arrive;
  logic                release_valid;
  logic                list_clk;
  logic                control_active;
  logic [1:0]          control_settle;
  logic                control_clk;

  logic [TILES-1:0]    head_valid;
  logic [TILES-1:0]    head_ready;
  logic [ENTRY_W-1:0]  head_entry [TILES];
  logic [RING_W-1:0]   head_index [TILES];
  logic [ENTRY_W-1:0]  candidate_entry [TILES];
  logic [3:0]          candidate_pair [TILES];
  logic [1:0]          candidate_rbuf [TILES];
  logic [RING_W-1:0]   position [TILES];
  logic [RING_W-1:0]   oldest_pair [2];
  logic [RING_W-1:0]   oldest;
  logic [TILES-1:0]    tile_read;
  logic [RING_W-1:0]   tile_read_index [TILES];
  logic [TILES-1:0]    tile_write;
  logic [ENTRY_W-1:0]  tile_write_entry [TILES];
  logic [RING_W-1:0]   tile_write_index [TILES];

  logic                memory_read;
  logic [RING_W-1:0]   memory_read_index;
  logic                memory_write;
  logic [7:0]          memory_write_index;
  logic [63:0]         memory_write_data;
  logic [63:0]         memory_data [2];
  logic [63:0]         stored;
  logic [RING_W-1:0]   stored_index;
  logic                stored_ready;

  assign fresh_entry = {fresh_hit, fresh_location, fresh_mask, fresh_format};

  // candidates: each tile's head, or a fresh hit of a tile with none
  for (genvar t = 0; t < TILES; t++) begin : g_candidate
    logic blocked;
    logic hit;
    logic half;

    assign fresh_here[t] = fresh_valid & fresh_hit & (fresh_tile == 2'(t)) & ~head_valid[t];
    assign candidate[t] = (head_valid[t] & head_ready[t]) | fresh_here[t];
    assign candidate_entry[t] = head_valid[t] ? head_entry[t] : fresh_entry;
    assign hit = candidate_entry[t][27];
    assign half = hit ? candidate_entry[t][25] : candidate_entry[t][17];
    assign candidate_pair[t] = {4{hit}} & (4'b1 << {candidate_entry[t][26], half});
    assign candidate_rbuf[t] = {~hit & half, ~hit & ~half};
    assign blocked = hit & fill_write & fill_aged & (candidate_entry[t][26] == fill_group);
    assign eligible[t] = candidate[t] & ~blocked & token_any;
  end

  // round robin from the tile after the last winner
  assign after_pointer = ~((TILES'(1) << pointer) - 1'b1);

  assign eligible_after = eligible & after_pointer;

  always_comb begin
    logic [TILES-1:0] pick;
    pick = (eligible_after != '0) ? eligible_after : eligible;
    winner = pick & ~(pick - 1'b1);
  end

  assign winner_index = {winner[3] | winner[2], winner[3] | winner[1]};
  assign release_valid = |eligible;

  // what the winner reads, one select per target
  always_comb begin
    release_entry = '0;
    release_pair = '0;
    release_rbuf = '0;
    for (int t = 0; t < TILES; t++) begin
      release_entry = release_entry | ({ENTRY_W{winner[t]}} & candidate_entry[t]);
      release_pair = release_pair | ({4{winner[t]}} & candidate_pair[t]);
      release_rbuf = release_rbuf | ({2{winner[t]}} & candidate_rbuf[t]);
    end
  end

  assign release_row = release_entry[24:17];
  assign release_slot = release_entry[23:18];
  assign release_fresh = |(winner & fresh_here);
  assign arrive = fresh_valid & ~release_fresh;

  // Pointer, tokens, ring tail and the oldest position move only while entries
  // arrive, wait or leave, or tokens come back. The oldest position lags the
  // tail by two registered rounds, so the gate stays open two clocks longer.
  assign control_active = rst | fresh_valid | ~empty | rec_valid | (|slot_freed);

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_active | (|control_settle)),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    control_settle <= {control_settle[0], control_active};
  end

  always_ff @(posedge control_clk) begin
    if (rst) begin
      pointer <= '0;
      rec_valid <= 1'b0;
    end else begin
      if (release_valid) begin
        pointer <= winner_index + 1'b1;
      end
      rec_valid <= release_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (release_valid) begin
      rec_tile <= winner_index;
      rec_mask <= release_entry[LANES:1];
      rec_format <= release_entry[0];
    end
  end

  // release tokens
  always_comb begin
    returned = '0;
    for (int s = 0; s < BCAST_SLOTS; s++) begin
      returned = returned + TOKEN_W'(slot_freed[s]);
    end
  end

  assign tokens_next = tokens - TOKEN_W'(release_valid) + returned;

  always_ff @(posedge control_clk) begin
    if (rst) begin
      tokens <= TOKEN_W'(RELEASE_TOKENS);
      token_any <= 1'b1;
    end else begin
      tokens <= tokens_next;
      token_any <= tokens_next != '0;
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

  token_taken: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on)
    release_valid |-> tokens != '0);

  token_flag: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on)
    token_any == (tokens != '0));

  token_bound: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on)
    tokens <= TOKEN_W'(RELEASE_TOKENS));
`endif

  // ring position and age of the oldest unreleased entry
  always_ff @(posedge control_clk) begin
    if (rst) begin
      ring_tail <= '0;
    end else begin
      ring_tail <= ring_tail + RING_W'(arrive);
    end
  end

  // The oldest unreleased position is found in two registered rounds, each
  // tile standing for the tail while it has no entry. The result lags
  // releases by two clocks and only ever overstates the occupancy, which keeps
  // both the room check and the fill fence on the safe side.
  function automatic logic [RING_W-1:0] older(input logic [RING_W-1:0] a, input logic [RING_W-1:0] b);
    logic [RING_W-1:0] distance;
    distance = b - a;
    return distance[RING_W-1] ? b : a;
  endfunction

  for (genvar t = 0; t < TILES; t++) begin : g_position
    assign position[t] = head_valid[t] ? head_index[t] : ring_tail;
  end

  always_ff @(posedge control_clk) begin
    if (rst) begin
      oldest_pair[0] <= '0;
      oldest_pair[1] <= '0;
      oldest <= '0;
    end else begin
      oldest_pair[0] <= older(position[0], position[1]);
      oldest_pair[1] <= older(position[2], position[3]);
      oldest <= older(oldest_pair[0], oldest_pair[1]);
    end
  end

  assign ring_occupancy = ring_tail - oldest;
  assign ring_room = ring_occupancy < RING_ROOM_LIMIT;
  assign empty = ~|head_valid;

  for (genvar t = 0; t < TILES; t++) begin : g_bound
    logic [RING_W-1:0] age;

    assign age = ring_tail - head_index[t];

`ifndef SYNTHESIS
    ring_bound: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on)
      head_valid[t] |-> age < RING_W'(PQ_ENTRIES));

    stale_oldest: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on)
      head_valid[t] |-> age <= ring_occupancy);
`endif
  end

  // tile lists, clocked while they hold an entry or take one
  clock_gate u_gate (
    .clk         (clk),
    .enable      (arrive | ~empty | rst),
    .test_enable (scan_en),
    .gated_clk   (list_clk)
  );

  for (genvar t = 0; t < TILES; t++) begin : g_tile
    tile_list #(
      .ENTRY_W (ENTRY_W)
    ) u_list (
      .clk           (list_clk),
      .rst           (rst),
      .arrive        (arrive & (fresh_tile == 2'(t))),
      .arrive_entry  (fresh_entry),
      .arrive_ready  (fresh_ready),
      .arrive_index  (ring_tail),
      .leave         (winner[t] & head_valid[t]),
      .complete      (complete),
      .complete_slot (complete_slot),
      .complete_flags (complete_flags),
      .stored_entry  (stored[ENTRY_W-1:0]),
      .stored_link   (stored[ENTRY_W +: RING_W]),
      .stored_ready  (stored_ready),
      .stored_index  (stored_index),
      .head_valid    (head_valid[t]),
      .head_ready    (head_ready[t]),
      .head_entry    (head_entry[t]),
      .head_index    (head_index[t]),
      .read          (tile_read[t]),
      .read_index    (tile_read_index[t]),
      .write         (tile_write[t]),
      .write_entry   (tile_write_entry[t]),
      .write_index   (tile_write_index[t])
    );
  end

  // queue memory, one write and one read a clock
  assign memory_read = |tile_read;
  assign memory_write = |tile_write;
  assign memory_read_index = tile_read_index[winner_index];
  assign memory_write_index = tile_write_index[fresh_tile][7:0];
  assign memory_write_data = {{(64 - ENTRY_W - RING_W){1'b0}}, ring_tail, tile_write_entry[fresh_tile]};

  for (genvar m = 0; m < 2; m++) begin : g_memory
    sram_pq u_pq (
      .clk           (clk),
      .write         (memory_write & (memory_write_index[7] == 1'(m))),
      .write_address (memory_write_index[6:0]),
      .write_data    (memory_write_data),
      .read          (memory_read & (memory_read_index[7] == 1'(m))),
      .read_address  (memory_read_index[6:0]),
      .read_data     (memory_data[m])
    );
  end

  always_ff @(posedge clk) begin
    if (memory_read) begin
      stored_index <= memory_read_index;
    end
  end

  assign stored = memory_data[stored_index[7]];
  assign stored_ready = stored[ENTRY_W-1];

`ifndef SYNTHESIS
  one_read: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on)
    (tile_read & (tile_read - 1'b1)) == '0);

  one_write: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on)
    (tile_write & (tile_write - 1'b1)) == '0);
`endif

endmodule
