module csr
  import moth_pbc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  input  logic                  csr_awvalid,
  output logic                  csr_awready,
  input  logic [CSR_ADDR_W-1:0] csr_awaddr,
  input  logic                  csr_wvalid,
  output logic                  csr_wready,
  input  logic [CSR_DATA_W-1:0] csr_wdata,
  input  logic [3:0]            csr_wstrb,
  output logic                  csr_bvalid,
  input  logic                  csr_bready,
  output logic [1:0]            csr_bresp,
  input  logic                  csr_arvalid,
  output logic                  csr_arready,
  input  logic [CSR_ADDR_W-1:0] csr_araddr,
  output logic                  csr_rvalid,
  input  logic                  csr_rready,
  output logic [CSR_DATA_W-1:0] csr_rdata,
  output logic [1:0]            csr_rresp,

  output logic                  ctrl_run,
  output logic                  ctrl_count_en,
  output logic                  ctrl_stop_on_error,
  output logic                  cmd_invalidate,
  output logic                  cmd_clear_counters,
  output logic                  cmd_clear_error,
  output logic [LANES-1:0]      lane_enable,

  input  logic                  status_busy,
  input  logic                  status_idle,
  input  logic                  decomp_idle,
  input  logic                  broadcast_idle,
  input  logic                  status_l2_error,
  input  logic [5:0]            status_l2_error_info,
  input  logic                  status_core_reset,
  input  logic [CSR_DATA_W-1:0] prim_count,
  input  logic [CSR_DATA_W-1:0] hit_count,
  input  logic [CSR_DATA_W-1:0] miss_count,
  input  logic [CSR_DATA_W-1:0] merge_count,
  input  logic [CSR_DATA_W-1:0] l2_req_count,
  input  logic [CSR_DATA_W-1:0] input_stall_count,
  input  logic [CSR_DATA_W-1:0] lane_stall_count
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  logic                  port_free;
  logic                  write_offered;
  logic                  write_accept;
  logic                  write_respond;
  logic                  read_accept;
  logic                  read_respond;
  logic                  write_lands;
  logic                  port_request;
  logic                  port_withdrawn;
  logic                  lanes_reset;
  logic                  write_mapped;
  (* keep *) logic       read_mapped;
  logic                  info_selected;
  logic                  control_selected;
  logic                  id_selected;
  logic                  lane_read;
  logic [3:0]            lane_write;
  logic [3:0]            lane_hold;
  logic [3:0]            lane_load;
  logic [LANES-1:0]      lane_off;
  (* keep *) logic [CSR_DATA_W-1:0] read_word;
  logic [CSR_DATA_W-1:0] info_value;
  (* keep *) logic [CSR_DATA_W-1:0] read_value;
  logic [2:0]            control;
  logic [2:0]            command;
  logic                  block_idle;
  logic                  port_enable;
  logic                  port_clk;

  // One transaction at a time. Address and data of a write are taken together,
  // and a write goes ahead of a read offered in the same clock.
  assign port_free = !(write_accept || write_respond || read_accept || read_respond);
  assign write_offered = csr_awvalid && csr_wvalid;

  // Handshakes, settings and commands change only with a request on the port,
  // a transaction in progress or a command pulse to end. The readies rise for the clock
  // after the port sees a request, and a master that is reset withdraws its valids before
  // that edge. The gate then stays closed, so that no register of the port acts on a
  // transfer that never took place, and the readies stay up until the request is offered
  // again or the domain's reset opens the gate.
  assign port_request = csr_awvalid | csr_arvalid | !port_free | (|command);
  assign port_withdrawn = (write_accept && !write_offered) || (read_accept && !csr_arvalid);
  assign port_enable = rst | (port_request && !port_withdrawn);

  clock_gate u_port_gate (
    .clk         (clk),
    .enable      (port_enable),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    if (rst) begin
      write_accept <= 1'b0;
      write_respond <= 1'b0;
      read_accept <= 1'b0;
      read_respond <= 1'b0;
    end else begin
      write_accept <= port_free && write_offered;
      read_accept <= port_free && !write_offered && csr_arvalid;
      if (write_accept) begin
        write_respond <= 1'b1;
      end else if (csr_bready) begin
        write_respond <= 1'b0;
      end
      if (read_accept) begin
        read_respond <= 1'b1;
      end else if (csr_rready) begin
        read_respond <= 1'b0;
      end
    end
  end

  assign csr_awready = write_accept;
  assign csr_wready = write_accept;
  assign csr_bvalid = write_respond;
  assign csr_arready = read_accept;
  assign csr_rvalid = read_respond;

  // writes
  assign write_mapped = csr_awaddr[CSR_ADDR_W-1:2] <= REG_LANE_ENABLE[CSR_ADDR_W-1:2];
  assign write_lands = write_accept && csr_wstrb[0];

  always_ff @(posedge port_clk) begin
    if (rst) begin
      control <= 3'b011;
      command <= 3'b000;
    end else begin
      if (write_lands && csr_awaddr[CSR_ADDR_W-1:2] == REG_CTRL[CSR_ADDR_W-1:2]) begin
        control <= csr_wdata[2:0];
      end
      if (write_lands && csr_awaddr[CSR_ADDR_W-1:2] == REG_CMD[CSR_ADDR_W-1:2]) begin
        command <= csr_wdata[2:0];
      end else begin
        command <= 3'b000;
      end
    end
  end

  // LANE_ENABLE came after the layout was frozen. It is kept as the lanes switched off, so
  // that its reset value is 0 in each flip-flop, and the core reads it directly, since the
  // clocks are synchronous: a primitive accepted at the core_clk edge at which a write lands
  // still sees the old value, and one accepted at any later edge sees the new value.
  // The write's address and strobes are registered at the edge that starts the transaction,
  // while they are held valid, so that the spare logic that loads the register in metal
  // starts from flip-flops and has a whole clock. For each nibble one flip-flop loads the
  // write data at the next port clock (lane_load) and one keeps the value (lane_hold);
  // with neither, the nibble clears. A load never comes with a hold, so each bit is one
  // gate between the write data and its flip-flop, and no spare flip-flop drives more than
  // four. They run on the ungated clock, so that a load left by a withdrawn write ends at
  // the next edge, and the register takes them only on the port's clock. It clears only
  // while both domains are in reset, so that a lane that the shader core switched off stays
  // off across a reset of either alone.
  assign lanes_reset = rst && status_core_reset;
  assign lane_write = {{2{csr_wstrb[1]}}, {2{csr_wstrb[0]}}}
                    & {4{port_free && write_offered && csr_awaddr[CSR_ADDR_W-1:2] == REG_LANE_ENABLE[CSR_ADDR_W-1:2]}};

  always_ff @(posedge port_clk) begin
    lane_read <= csr_araddr[CSR_ADDR_W-1:2] == REG_LANE_ENABLE[CSR_ADDR_W-1:2];
  end

  always_ff @(posedge clk) begin
    lane_load <= lane_write & ~{4{lanes_reset}};
    lane_hold <= ~(lane_write | {4{lanes_reset}});
  end

  always_ff @(posedge port_clk) begin
    for (int nibble = 0; nibble < LANES / 4; nibble++) begin
      lane_off[4*nibble +: 4] <= ({4{lane_load[nibble]}} & ~csr_wdata[4*nibble +: 4])
                               | ({4{lane_hold[nibble]}} & lane_off[4*nibble +: 4]);
    end
  end

  assign lane_enable = ~lane_off;

  always_ff @(posedge port_clk) begin
    if (write_accept) begin
      csr_bresp <= write_mapped ? RESP_OKAY : RESP_SLVERR;
    end
  end

  assign ctrl_run = control[0];
  assign ctrl_count_en = control[1];
  assign ctrl_stop_on_error = control[2];
  assign cmd_invalidate = command[0];
  assign cmd_clear_counters = command[1];
  assign cmd_clear_error = command[2];

  // reads
  // Status and counters are core_clk registers, read here as held values because
  // the clocks are synchronous.
  assign block_idle = status_idle && decomp_idle && broadcast_idle;

  always_comb begin
    read_value = '0;
    read_mapped = 1'b1;
    case (csr_araddr[CSR_ADDR_W-1:2])
      REG_CTRL[CSR_ADDR_W-1:2]:              read_value = {30'b0, control[1:0]};
      REG_CMD[CSR_ADDR_W-1:2]:               read_value = '0;
      REG_STATUS[CSR_ADDR_W-1:2]:            read_value = {28'b0, status_core_reset, status_l2_error, block_idle, status_busy};
      REG_ID[CSR_ADDR_W-1:2]:                read_value = ID_LAYOUT;
      REG_PRIM_COUNT[CSR_ADDR_W-1:2]:        read_value = prim_count;
      REG_HIT_COUNT[CSR_ADDR_W-1:2]:         read_value = hit_count;
      REG_MISS_COUNT[CSR_ADDR_W-1:2]:        read_value = miss_count;
      REG_MERGE_COUNT[CSR_ADDR_W-1:2]:       read_value = merge_count;
      REG_L2_REQ_COUNT[CSR_ADDR_W-1:2]:      read_value = l2_req_count;
      REG_INPUT_STALL_COUNT[CSR_ADDR_W-1:2]: read_value = input_stall_count;
      REG_LANE_STALL_COUNT[CSR_ADDR_W-1:2]:  read_value = lane_stall_count;
      default:                               read_mapped = 1'b0;
    endcase
  end

  // L2_ERROR_INFO, CTRL.STOP_ON_ERROR and the ID's new version came after the layout
  // was frozen. They join the read data after the register mux, whose outputs are kept,
  // so that a change in metal finds them. L2_ERROR_INFO reads 0 while the error flag is 0.
  assign info_selected = csr_araddr[CSR_ADDR_W-1:2] == REG_L2_ERROR_INFO[CSR_ADDR_W-1:2];
  assign control_selected = csr_araddr[CSR_ADDR_W-1:2] == REG_CTRL[CSR_ADDR_W-1:2];
  assign id_selected = csr_araddr[CSR_ADDR_W-1:2] == REG_ID[CSR_ADDR_W-1:2];
  assign info_value = {26'b0, info_selected && status_l2_error ? status_l2_error_info : 6'b0}
                    | {29'b0, control_selected & control[2], 2'b0};

  // LANE_ENABLE came after the layout was frozen too. The register mux returns 0 at its
  // offset, so its value takes the place of the low half of the word, chosen by the early
  // select, and a change in metal can load it apart from the late word.
  assign read_word = (read_value | info_value) ^ (id_selected ? ID_VALUE ^ ID_LAYOUT : '0);

  always_ff @(posedge clk) begin
    if (read_accept) begin
      csr_rdata[CSR_DATA_W-1:LANES] <= read_word[CSR_DATA_W-1:LANES];
      csr_rdata[LANES-1:0] <= lane_read ? lane_enable : read_word[LANES-1:0];
      csr_rresp <= (read_mapped || info_selected || lane_read) ? RESP_OKAY : RESP_SLVERR;
    end
  end

endmodule
