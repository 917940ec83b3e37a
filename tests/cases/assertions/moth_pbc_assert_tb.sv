`timescale 1ns/1ps
module moth_pbc_assert_tb;

  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;
  string case_name = "none";

  always #0.5 core_clk = !core_clk;
  always #1.0 cfg_clk = !cfg_clk;

  moth_pbc dut (
    .core_clk(core_clk), .cfg_clk(cfg_clk), .core_rst_n(core_rst_n), .cfg_rst_n(cfg_rst_n),
    .prim_valid(1'b0), .prim_ready(), .prim_data(128'b0),
    .csr_awvalid(1'b0), .csr_awready(), .csr_awaddr(12'b0), .csr_wvalid(1'b0), .csr_wready(),
    .csr_wdata(32'b0), .csr_wstrb(4'b0), .csr_bvalid(), .csr_bready(1'b1), .csr_bresp(),
    .csr_arvalid(1'b0), .csr_arready(), .csr_araddr(12'b0), .csr_rvalid(), .csr_rready(1'b1),
    .csr_rdata(), .csr_rresp(),
    .l2_arvalid(), .l2_arready(1'b1), .l2_arid(), .l2_araddr(), .l2_arlen(), .l2_arsize(),
    .l2_arburst(), .l2_rvalid(1'b0), .l2_rready(), .l2_rid(4'b0), .l2_rdata(256'b0),
    .l2_rresp(2'b0), .l2_rlast(1'b0),
    .lane0_valid(), .lane0_data(), .lane0_quarter(), .lane0_tile(), .lane0_credit(1'b0),
    .lane1_valid(), .lane1_data(), .lane1_quarter(), .lane1_tile(), .lane1_credit(1'b0),
    .lane2_valid(), .lane2_data(), .lane2_quarter(), .lane2_tile(), .lane2_credit(1'b0),
    .lane3_valid(), .lane3_data(), .lane3_quarter(), .lane3_tile(), .lane3_credit(1'b0),
    .lane4_valid(), .lane4_data(), .lane4_quarter(), .lane4_tile(), .lane4_credit(1'b0),
    .lane5_valid(), .lane5_data(), .lane5_quarter(), .lane5_tile(), .lane5_credit(1'b0),
    .lane6_valid(), .lane6_data(), .lane6_quarter(), .lane6_tile(), .lane6_credit(1'b0),
    .lane7_valid(), .lane7_data(), .lane7_quarter(), .lane7_tile(), .lane7_credit(1'b0),
    .lane8_valid(), .lane8_data(), .lane8_quarter(), .lane8_tile(), .lane8_credit(1'b0),
    .lane9_valid(), .lane9_data(), .lane9_quarter(), .lane9_tile(), .lane9_credit(1'b0),
    .lane10_valid(), .lane10_data(), .lane10_quarter(), .lane10_tile(), .lane10_credit(1'b0),
    .lane11_valid(), .lane11_data(), .lane11_quarter(), .lane11_tile(), .lane11_credit(1'b0),
    .lane12_valid(), .lane12_data(), .lane12_quarter(), .lane12_tile(), .lane12_credit(1'b0),
    .lane13_valid(), .lane13_data(), .lane13_quarter(), .lane13_tile(), .lane13_credit(1'b0),
    .lane14_valid(), .lane14_data(), .lane14_quarter(), .lane14_tile(), .lane14_credit(1'b0),
    .lane15_valid(), .lane15_data(), .lane15_quarter(), .lane15_tile(), .lane15_credit(1'b0),
    .scan_en(1'b0), .scan_in(16'b0), .scan_out()
  );

  task automatic edge_forced();
    @(posedge core_clk);
    @(negedge core_clk);
  endtask

  // Each case forces internal signals into a state that its check forbids, from
  // one falling edge over the next rising edge, after reset and the sweep.
  initial begin
    void'($value$plusargs("case=%s", case_name));
    #0.2;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (20) @(posedge core_clk);
    #0.3;
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (200) @(posedge core_clk);
    @(negedge core_clk);
    $display("forcing %s at %0.1f ns", case_name, $realtime);

    case (case_name)
      "none": ;

      // broadcast
      "pending_in_use": begin
        force dut.u_bcast.pending = 64'h1;
        edge_forced();
        release dut.u_bcast.pending;
      end
      "no_overwrite": begin
        force dut.u_bcast.write_slot = 4'b0001;
        force dut.u_bcast.occupied = 4'b0001;
        force dut.u_bcast.freeing = 4'b0000;
        edge_forced();
        release dut.u_bcast.write_slot;
        release dut.u_bcast.occupied;
        release dut.u_bcast.freeing;
      end
      "single_write": begin
        force dut.u_bcast.write_slot = 4'b0011;
        edge_forced();
        release dut.u_bcast.write_slot;
      end

      // lane 5 of the broadcast
      "credit_range": begin
        force dut.u_bcast.g_lane[5].u_lane.credits = 4'd9;
        edge_forced();
        release dut.u_bcast.g_lane[5].u_lane.credits;
      end
      "one_slot": begin
        force dut.u_bcast.g_lane[5].u_lane.select = 4'b0011;
        edge_forced();
        release dut.u_bcast.g_lane[5].u_lane.select;
      end
      "slot_held": begin
        force dut.u_bcast.g_lane[5].u_lane.taken = 4'b0001;
        force dut.u_bcast.g_lane[5].u_lane.has_slot = 1'b0;
        edge_forced();
        release dut.u_bcast.g_lane[5].u_lane.taken;
        release dut.u_bcast.g_lane[5].u_lane.has_slot;
      end
      "quarter_flags": begin
        force dut.u_bcast.g_lane[5].u_lane.have = 1'b1;
        edge_forced();
        release dut.u_bcast.g_lane[5].u_lane.have;
      end
      "slot_steady": begin
        force dut.u_bcast.g_lane[5].u_lane.beat = 1'b1;
        force dut.u_bcast.g_lane[5].u_lane.last = 1'b0;
        force dut.u_bcast.g_lane[5].u_lane.select = 4'b0001;
        edge_forced();
        force dut.u_bcast.g_lane[5].u_lane.select = 4'b0010;
        edge_forced();
        release dut.u_bcast.g_lane[5].u_lane.beat;
        release dut.u_bcast.g_lane[5].u_lane.last;
        release dut.u_bcast.g_lane[5].u_lane.select;
      end

      // banks
      "no_bank_clash": begin
        force dut.u_cache_core.fill_write_grant = 1'b1;
        force dut.u_cache_core.fill_group = 1'b0;
        force dut.u_cache_core.release_pair = 4'b0001;
        edge_forced();
        release dut.u_cache_core.fill_write_grant;
        release dut.u_cache_core.fill_group;
        release dut.u_cache_core.release_pair;
      end

      // lookup
      "no_lookup_in_sweep": begin
        force dut.u_cache_core.u_lookup.sweep = 1'b1;
        force dut.u_cache_core.u_lookup.entry_valid = 1'b1;
        edge_forced();
        release dut.u_cache_core.u_lookup.sweep;
        release dut.u_cache_core.u_lookup.entry_valid;
      end
      "no_line_twice": begin
        force dut.u_cache_core.u_lookup.evaluate = 1'b1;
        force dut.u_cache_core.u_lookup.hit_way = 4'b0011;
        edge_forced();
        release dut.u_cache_core.u_lookup.evaluate;
        release dut.u_cache_core.u_lookup.hit_way;
      end

      // miss tracking
      "no_queue_overflow": begin
        force dut.u_cache_core.u_miss_track.queue_push = 1'b1;
        force dut.u_cache_core.u_miss_track.queue_pop = 1'b0;
        force dut.u_cache_core.u_miss_track.queue_count = 2'd2;
        edge_forced();
        release dut.u_cache_core.u_miss_track.queue_push;
        release dut.u_cache_core.u_miss_track.queue_pop;
        release dut.u_cache_core.u_miss_track.queue_count;
      end
      "one_per_id": begin
        force dut.u_cache_core.u_miss_track.beat_accept = 1'b1;
        edge_forced();
        release dut.u_cache_core.u_miss_track.beat_accept;
      end
      "no_beat_overflow": begin
        force dut.u_cache_core.u_miss_track.beat_accept = 1'b1;
        force dut.u_cache_core.u_miss_track.beat_count = 2'd2;
        edge_forced();
        release dut.u_cache_core.u_miss_track.beat_accept;
        release dut.u_cache_core.u_miss_track.beat_count;
      end

      // return buffer slots, slot 0
      "one_slot_per_line": begin
        force dut.u_cache_core.u_miss_track.u_slot_table.alloc = 1'b1;
        force dut.u_cache_core.u_miss_track.u_slot_table.line_taken = 1'b1;
        edge_forced();
        release dut.u_cache_core.u_miss_track.u_slot_table.alloc;
        release dut.u_cache_core.u_miss_track.u_slot_table.line_taken;
      end
      "no_reader_overflow": begin
        force dut.u_cache_core.u_miss_track.u_slot_table.readers[0] = '1;
        force dut.u_cache_core.u_miss_track.u_slot_table.g_state[0].merge_here = 1'b1;
        edge_forced();
        release dut.u_cache_core.u_miss_track.u_slot_table.readers[0];
        release dut.u_cache_core.u_miss_track.u_slot_table.g_state[0].merge_here;
      end
      "no_reader_underflow": begin
        force dut.u_cache_core.u_miss_track.u_slot_table.g_state[0].release_here = 1'b1;
        edge_forced();
        release dut.u_cache_core.u_miss_track.u_slot_table.g_state[0].release_here;
      end
      "no_merge_on_free": begin
        force dut.u_cache_core.u_miss_track.u_slot_table.g_state[0].merge_here = 1'b1;
        edge_forced();
        release dut.u_cache_core.u_miss_track.u_slot_table.g_state[0].merge_here;
      end
      "no_alloc_in_use": begin
        force dut.u_cache_core.u_miss_track.u_slot_table.g_state[0].allocate_here = 1'b1;
        force dut.u_cache_core.u_miss_track.u_slot_table.occupied = 64'h1;
        edge_forced();
        release dut.u_cache_core.u_miss_track.u_slot_table.g_state[0].allocate_here;
        release dut.u_cache_core.u_miss_track.u_slot_table.occupied;
      end
      "no_free_with_readers": begin
        force dut.u_cache_core.u_miss_track.u_slot_table.occupied = 64'h1;
        force dut.u_cache_core.u_miss_track.u_slot_table.filled = 64'h1;
        force dut.u_cache_core.u_miss_track.u_slot_table.readers[0] = 'd1;
        edge_forced();
        force dut.u_cache_core.u_miss_track.u_slot_table.occupied = 64'h0;
        edge_forced();
        release dut.u_cache_core.u_miss_track.u_slot_table.occupied;
        release dut.u_cache_core.u_miss_track.u_slot_table.filled;
        release dut.u_cache_core.u_miss_track.u_slot_table.readers[0];
      end

      // pending queue
      "token_taken": begin
        force dut.u_cache_core.u_pend_queue.release_valid = 1'b1;
        force dut.u_cache_core.u_pend_queue.tokens = 4'd0;
        force dut.u_cache_core.u_pend_queue.token_any = 1'b0;
        edge_forced();
        release dut.u_cache_core.u_pend_queue.release_valid;
        release dut.u_cache_core.u_pend_queue.tokens;
        release dut.u_cache_core.u_pend_queue.token_any;
      end
      "token_flag": begin
        force dut.u_cache_core.u_pend_queue.token_any = 1'b0;
        edge_forced();
        release dut.u_cache_core.u_pend_queue.token_any;
      end
      "token_bound": begin
        force dut.u_cache_core.u_pend_queue.tokens = 4'd15;
        edge_forced();
        release dut.u_cache_core.u_pend_queue.tokens;
      end
      "ring_bound": begin
        force dut.u_cache_core.u_pend_queue.head_valid = 4'b0001;
        force dut.u_cache_core.u_pend_queue.g_bound[0].age = 9'd300;
        edge_forced();
        release dut.u_cache_core.u_pend_queue.head_valid;
        release dut.u_cache_core.u_pend_queue.g_bound[0].age;
      end
      "stale_oldest": begin
        force dut.u_cache_core.u_pend_queue.head_valid = 4'b0001;
        force dut.u_cache_core.u_pend_queue.g_bound[0].age = 9'd5;
        edge_forced();
        release dut.u_cache_core.u_pend_queue.head_valid;
        release dut.u_cache_core.u_pend_queue.g_bound[0].age;
      end
      "one_read": begin
        force dut.u_cache_core.u_pend_queue.tile_read = 4'b0011;
        edge_forced();
        release dut.u_cache_core.u_pend_queue.tile_read;
      end
      "one_write": begin
        force dut.u_cache_core.u_pend_queue.tile_write = 4'b0011;
        edge_forced();
        release dut.u_cache_core.u_pend_queue.tile_write;
      end

      // tile list of tile 2, whose clock runs only while the forced gate enable holds
      "tail_behind_second": begin
        force dut.u_cache_core.u_pend_queue.u_gate.enable = 1'b1;
        force dut.u_cache_core.u_pend_queue.g_tile[2].u_list.tail_valid = 1'b1;
        edge_forced();
        release dut.u_cache_core.u_pend_queue.g_tile[2].u_list.tail_valid;
        release dut.u_cache_core.u_pend_queue.u_gate.enable;
      end
      "second_behind_head": begin
        force dut.u_cache_core.u_pend_queue.u_gate.enable = 1'b1;
        force dut.u_cache_core.u_pend_queue.g_tile[2].u_list.next_valid = 1'b1;
        edge_forced();
        release dut.u_cache_core.u_pend_queue.g_tile[2].u_list.next_valid;
        release dut.u_cache_core.u_pend_queue.u_gate.enable;
      end
      "one_next": begin
        force dut.u_cache_core.u_pend_queue.u_gate.enable = 1'b1;
        force dut.u_cache_core.u_pend_queue.g_tile[2].u_list.next_valid = 1'b1;
        force dut.u_cache_core.u_pend_queue.g_tile[2].u_list.fetch = 1'b1;
        edge_forced();
        release dut.u_cache_core.u_pend_queue.g_tile[2].u_list.next_valid;
        release dut.u_cache_core.u_pend_queue.g_tile[2].u_list.fetch;
        release dut.u_cache_core.u_pend_queue.u_gate.enable;
      end
      "leave_ready": begin
        force dut.u_cache_core.u_pend_queue.u_gate.enable = 1'b1;
        force dut.u_cache_core.u_pend_queue.g_tile[2].u_list.leave = 1'b1;
        edge_forced();
        release dut.u_cache_core.u_pend_queue.g_tile[2].u_list.leave;
        release dut.u_cache_core.u_pend_queue.u_gate.enable;
      end

      // input buffer
      "no_input_overflow": begin
        force dut.u_cache_core.u_prim_in.accept = 1'b1;
        force dut.u_cache_core.u_prim_in.entry_free = 1'b0;
        force dut.u_cache_core.u_prim_in.spare_valid = 1'b1;
        edge_forced();
        release dut.u_cache_core.u_prim_in.accept;
        release dut.u_cache_core.u_prim_in.entry_free;
        release dut.u_cache_core.u_prim_in.spare_valid;
      end

      // L2 read slice
      "beat_held": begin
        force dut.u_l2_read_slice.beat_valid = 1'b1;
        force dut.u_l2_read_slice.beat_ready = 1'b0;
        edge_forced();
        force dut.u_l2_read_slice.beat_valid = 1'b0;
        edge_forced();
        release dut.u_l2_read_slice.beat_valid;
        release dut.u_l2_read_slice.beat_ready;
      end
      "no_spare_overrun": begin
        force dut.u_l2_read_slice.spare_valid = 1'b1;
        force dut.u_l2_read_slice.port_ready = 1'b1;
        edge_forced();
        release dut.u_l2_read_slice.spare_valid;
        release dut.u_l2_read_slice.port_ready;
      end

      // record queue of the decompressor
      "no_overflow": begin
        force dut.u_decomp.u_record_fifo.push = 1'b1;
        force dut.u_decomp.u_record_fifo.pop = 1'b0;
        force dut.u_decomp.u_record_fifo.count = 3'd4;
        edge_forced();
        release dut.u_decomp.u_record_fifo.push;
        release dut.u_decomp.u_record_fifo.pop;
        release dut.u_decomp.u_record_fifo.count;
      end
      "no_underflow": begin
        force dut.u_decomp.u_record_fifo.pop = 1'b1;
        edge_forced();
        release dut.u_decomp.u_record_fifo.pop;
      end

      default: begin
        $display("unknown case %s", case_name);
        $finish;
      end
    endcase

    repeat (10) @(posedge core_clk);
    $display("case %s ended", case_name);
    $finish;
  end

endmodule
