module moth_pbc
  import moth_pbc_pkg::*;
(
  // clocks and resets
  input  logic         core_clk,
  input  logic         cfg_clk,
  input  logic         core_rst_n,
  input  logic         cfg_rst_n,

  // primitive stream
  input  logic         prim_valid,
  output logic         prim_ready,
  input  logic [127:0] prim_data,

  // register port
  input  logic         csr_awvalid,
  output logic         csr_awready,
  input  logic [11:0]  csr_awaddr,
  input  logic         csr_wvalid,
  output logic         csr_wready,
  input  logic [31:0]  csr_wdata,
  input  logic [3:0]   csr_wstrb,
  output logic         csr_bvalid,
  input  logic         csr_bready,
  output logic [1:0]   csr_bresp,
  input  logic         csr_arvalid,
  output logic         csr_arready,
  input  logic [11:0]  csr_araddr,
  output logic         csr_rvalid,
  input  logic         csr_rready,
  output logic [31:0]  csr_rdata,
  output logic [1:0]   csr_rresp,

  // l2 read port
  output logic         l2_arvalid,
  input  logic         l2_arready,
  output logic [3:0]   l2_arid,
  output logic [39:0]  l2_araddr,
  output logic [7:0]   l2_arlen,
  output logic [2:0]   l2_arsize,
  output logic [1:0]   l2_arburst,
  input  logic         l2_rvalid,
  output logic         l2_rready,
  input  logic [3:0]   l2_rid,
  input  logic [255:0] l2_rdata,
  input  logic [1:0]   l2_rresp,
  input  logic         l2_rlast,

  // fragment lanes
  output logic         lane0_valid,
  output logic [127:0] lane0_data,
  output logic [1:0]   lane0_quarter,
  output logic [1:0]   lane0_tile,
  input  logic         lane0_credit,
  output logic         lane1_valid,
  output logic [127:0] lane1_data,
  output logic [1:0]   lane1_quarter,
  output logic [1:0]   lane1_tile,
  input  logic         lane1_credit,
  output logic         lane2_valid,
  output logic [127:0] lane2_data,
  output logic [1:0]   lane2_quarter,
  output logic [1:0]   lane2_tile,
  input  logic         lane2_credit,
  output logic         lane3_valid,
  output logic [127:0] lane3_data,
  output logic [1:0]   lane3_quarter,
  output logic [1:0]   lane3_tile,
  input  logic         lane3_credit,
  output logic         lane4_valid,
  output logic [127:0] lane4_data,
  output logic [1:0]   lane4_quarter,
  output logic [1:0]   lane4_tile,
  input  logic         lane4_credit,
  output logic         lane5_valid,
  output logic [127:0] lane5_data,
  output logic [1:0]   lane5_quarter,
  output logic [1:0]   lane5_tile,
  input  logic         lane5_credit,
  output logic         lane6_valid,
  output logic [127:0] lane6_data,
  output logic [1:0]   lane6_quarter,
  output logic [1:0]   lane6_tile,
  input  logic         lane6_credit,
  output logic         lane7_valid,
  output logic [127:0] lane7_data,
  output logic [1:0]   lane7_quarter,
  output logic [1:0]   lane7_tile,
  input  logic         lane7_credit,
  output logic         lane8_valid,
  output logic [127:0] lane8_data,
  output logic [1:0]   lane8_quarter,
  output logic [1:0]   lane8_tile,
  input  logic         lane8_credit,
  output logic         lane9_valid,
  output logic [127:0] lane9_data,
  output logic [1:0]   lane9_quarter,
  output logic [1:0]   lane9_tile,
  input  logic         lane9_credit,
  output logic         lane10_valid,
  output logic [127:0] lane10_data,
  output logic [1:0]   lane10_quarter,
  output logic [1:0]   lane10_tile,
  input  logic         lane10_credit,
  output logic         lane11_valid,
  output logic [127:0] lane11_data,
  output logic [1:0]   lane11_quarter,
  output logic [1:0]   lane11_tile,
  input  logic         lane11_credit,
  output logic         lane12_valid,
  output logic [127:0] lane12_data,
  output logic [1:0]   lane12_quarter,
  output logic [1:0]   lane12_tile,
  input  logic         lane12_credit,
  output logic         lane13_valid,
  output logic [127:0] lane13_data,
  output logic [1:0]   lane13_quarter,
  output logic [1:0]   lane13_tile,
  input  logic         lane13_credit,
  output logic         lane14_valid,
  output logic [127:0] lane14_data,
  output logic [1:0]   lane14_quarter,
  output logic [1:0]   lane14_tile,
  input  logic         lane14_credit,
  output logic         lane15_valid,
  output logic [127:0] lane15_data,
  output logic [1:0]   lane15_quarter,
  output logic [1:0]   lane15_tile,
  input  logic         lane15_credit,

  // scan
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  logic                         core_rst;
  logic                         cfg_rst;

  logic                         rec_valid;
  logic [RECORD_W-1:0]          rec_data;
  logic [LANES-1:0]             rec_mask;
  logic [1:0]                   rec_tile;
  logic                         rec_format;
  logic [BCAST_SLOTS-1:0]       slot_freed;

  logic                         decomp_valid;
  logic [2*RECORD_W-1:0]        decomp_data;
  logic [LANES-1:0]             decomp_mask;
  logic [1:0]                   decomp_tile;
  logic                         decomp_ready;
  logic                         decomp_idle;
  logic                         broadcast_idle;

  logic [LANES-1:0]             lane_valid;
  logic [LANES*LANE_DATA_W-1:0] lane_data;
  logic [2*LANES-1:0]           lane_quarter;
  logic [2*LANES-1:0]           lane_tile;
  logic [LANES-1:0]             lane_credit;

  logic                         run_setting;
  logic                         count_en_setting;
  logic                         stop_on_error_setting;
  logic                         ctrl_run;
  logic                         ctrl_stop_on_error;
  logic                         command_invalidate;
  logic                         command_clear_counters;
  logic                         command_clear_error;
  logic                         cmd_invalidate;
  logic                         cmd_clear_error;
  logic [LANES-1:0]             lane_enable;

  logic                         status_busy;
  logic                         status_idle;
  logic                         status_l2_error;
  logic [5:0]                   status_l2_error_info;

  logic                         ev_accept;
  logic                         ev_hit;
  logic                         ev_miss;
  logic                         ev_merge;
  logic                         ev_l2_req;
  logic                         ev_input_stall;
  logic                         ev_lane_stall;

  logic [CSR_DATA_W-1:0]        prim_count;
  logic [CSR_DATA_W-1:0]        hit_count;
  logic [CSR_DATA_W-1:0]        miss_count;
  logic [CSR_DATA_W-1:0]        merge_count;
  logic [CSR_DATA_W-1:0]        l2_req_count;
  logic [CSR_DATA_W-1:0]        input_stall_count;
  logic [CSR_DATA_W-1:0]        lane_stall_count;

  logic                         beat_valid;
  logic                         beat_ready;
  logic [3:0]                   beat_id;
  logic [RECORD_W-1:0]          beat_data;
  logic                         error_response;
  logic [5:0]                   error_beat;

  // resets
  reset_sync u_core_reset_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .rst   (core_rst)
  );

  reset_sync u_cfg_reset_sync (
    .clk   (cfg_clk),
    .rst_n (cfg_rst_n),
    .rst   (cfg_rst)
  );

  // L2 read data, registered at the port
  l2_read_slice u_l2_read_slice (
    .clk            (core_clk),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .port_valid     (l2_rvalid),
    .port_ready     (l2_rready),
    .port_id        (l2_rid),
    .port_data      (l2_rdata),
    .port_resp      (l2_rresp),
    .beat_valid     (beat_valid),
    .beat_ready     (beat_ready),
    .beat_id        (beat_id),
    .beat_data      (beat_data),
    .error_response (error_response),
    .error_beat     (error_beat)
  );

  // lookup, miss handling and release
  cache_core u_cache_core (
    .core_clk        (core_clk),
    .core_rst        (core_rst),
    .scan_en         (scan_en),
    .prim_valid      (prim_valid),
    .prim_ready      (prim_ready),
    .prim_data       (prim_data),
    .l2_arvalid      (l2_arvalid),
    .l2_arready      (l2_arready),
    .l2_arid         (l2_arid),
    .l2_araddr       (l2_araddr),
    .l2_arlen        (l2_arlen),
    .l2_arsize       (l2_arsize),
    .l2_arburst      (l2_arburst),
    .l2_rvalid       (beat_valid),
    .l2_rready       (beat_ready),
    .l2_rid          (beat_id),
    .l2_rdata        (beat_data),
    .l2_error_response (error_response),
    .l2_error_beat   (error_beat),
    .l2_rlast        (l2_rlast),
    .ctrl_run        (ctrl_run),
    .ctrl_stop_on_error (ctrl_stop_on_error),
    .cmd_invalidate  (cmd_invalidate),
    .cmd_clear_error (cmd_clear_error),
    .lane_enable     (lane_enable),
    .slot_freed      (slot_freed),
    .rec_valid       (rec_valid),
    .rec_data        (rec_data),
    .rec_mask        (rec_mask),
    .rec_tile        (rec_tile),
    .rec_format      (rec_format),
    .status_busy     (status_busy),
    .status_idle     (status_idle),
    .status_l2_error (status_l2_error),
    .status_l2_error_info (status_l2_error_info),
    .ev_accept       (ev_accept),
    .ev_hit          (ev_hit),
    .ev_miss         (ev_miss),
    .ev_merge        (ev_merge),
    .ev_l2_req       (ev_l2_req),
    .ev_input_stall  (ev_input_stall)
  );

  // record queue and decompression, E4 to E6
  decomp u_decomp (
    .clk        (core_clk),
    .rst        (core_rst),
    .scan_en    (scan_en),
    .rec_valid  (rec_valid),
    .rec_data   (rec_data),
    .rec_mask   (rec_mask),
    .rec_tile   (rec_tile),
    .rec_format (rec_format),
    .out_valid  (decomp_valid),
    .out_data   (decomp_data),
    .out_mask   (decomp_mask),
    .out_tile   (decomp_tile),
    .out_ready  (decomp_ready),
    .idle       (decomp_idle)
  );

  // broadcast slots and lanes, E6 to E8
  bcast u_bcast (
    .clk          (core_clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .in_valid     (decomp_valid),
    .in_data      (decomp_data),
    .in_mask      (decomp_mask),
    .in_tile      (decomp_tile),
    .in_ready     (decomp_ready),
    .lane_valid   (lane_valid),
    .lane_data    (lane_data),
    .lane_quarter (lane_quarter),
    .lane_tile    (lane_tile),
    .lane_credit  (lane_credit),
    .slot_freed   (slot_freed),
    .lane_stall   (ev_lane_stall),
    .idle         (broadcast_idle)
  );

  // registers on cfg_clk
  csr u_csr (
    .clk                (cfg_clk),
    .rst                (cfg_rst),
    .scan_en            (scan_en),
    .csr_awvalid        (csr_awvalid),
    .csr_awready        (csr_awready),
    .csr_awaddr         (csr_awaddr),
    .csr_wvalid         (csr_wvalid),
    .csr_wready         (csr_wready),
    .csr_wdata          (csr_wdata),
    .csr_wstrb          (csr_wstrb),
    .csr_bvalid         (csr_bvalid),
    .csr_bready         (csr_bready),
    .csr_bresp          (csr_bresp),
    .csr_arvalid        (csr_arvalid),
    .csr_arready        (csr_arready),
    .csr_araddr         (csr_araddr),
    .csr_rvalid         (csr_rvalid),
    .csr_rready         (csr_rready),
    .csr_rdata          (csr_rdata),
    .csr_rresp          (csr_rresp),
    .ctrl_run           (run_setting),
    .ctrl_count_en      (count_en_setting),
    .ctrl_stop_on_error (stop_on_error_setting),
    .cmd_invalidate     (command_invalidate),
    .cmd_clear_counters (command_clear_counters),
    .cmd_clear_error    (command_clear_error),
    .lane_enable        (lane_enable),
    .status_busy        (status_busy),
    .status_idle        (status_idle),
    .decomp_idle        (decomp_idle),
    .broadcast_idle     (broadcast_idle),
    .status_l2_error    (status_l2_error),
    .status_l2_error_info (status_l2_error_info),
    .status_core_reset  (core_rst),
    .prim_count         (prim_count),
    .hit_count          (hit_count),
    .miss_count         (miss_count),
    .merge_count        (merge_count),
    .l2_req_count       (l2_req_count),
    .input_stall_count  (input_stall_count),
    .lane_stall_count   (lane_stall_count)
  );

  // settings, commands and counters in core_clk
  perf_count u_perf_count (
    .clk                    (core_clk),
    .rst                    (core_rst),
    .scan_en                (scan_en),
    .set_run                (run_setting),
    .set_count_en           (count_en_setting),
    .set_stop_on_error      (stop_on_error_setting),
    .command_invalidate     (command_invalidate),
    .command_clear_counters (command_clear_counters),
    .command_clear_error    (command_clear_error),
    .status_busy            (status_busy),
    .ev_accept              (ev_accept),
    .ev_hit                 (ev_hit),
    .ev_miss                (ev_miss),
    .ev_merge               (ev_merge),
    .ev_l2_req              (ev_l2_req),
    .ev_input_stall         (ev_input_stall),
    .ev_lane_stall          (ev_lane_stall),
    .ctrl_run               (ctrl_run),
    .ctrl_stop_on_error     (ctrl_stop_on_error),
    .cmd_invalidate         (cmd_invalidate),
    .cmd_clear_error        (cmd_clear_error),
    .prim_count             (prim_count),
    .hit_count              (hit_count),
    .miss_count             (miss_count),
    .merge_count            (merge_count),
    .l2_req_count           (l2_req_count),
    .input_stall_count      (input_stall_count),
    .lane_stall_count       (lane_stall_count)
  );

  // lane ports
  assign lane0_valid = lane_valid[0];
  assign lane0_data = lane_data[127:0];
  assign lane0_quarter = lane_quarter[1:0];
  assign lane0_tile = lane_tile[1:0];
  assign lane_credit[0] = lane0_credit;

  assign lane1_valid = lane_valid[1];
  assign lane1_data = lane_data[255:128];
  assign lane1_quarter = lane_quarter[3:2];
  assign lane1_tile = lane_tile[3:2];
  assign lane_credit[1] = lane1_credit;

  assign lane2_valid = lane_valid[2];
  assign lane2_data = lane_data[383:256];
  assign lane2_quarter = lane_quarter[5:4];
  assign lane2_tile = lane_tile[5:4];
  assign lane_credit[2] = lane2_credit;

  assign lane3_valid = lane_valid[3];
  assign lane3_data = lane_data[511:384];
  assign lane3_quarter = lane_quarter[7:6];
  assign lane3_tile = lane_tile[7:6];
  assign lane_credit[3] = lane3_credit;

  assign lane4_valid = lane_valid[4];
  assign lane4_data = lane_data[639:512];
  assign lane4_quarter = lane_quarter[9:8];
  assign lane4_tile = lane_tile[9:8];
  assign lane_credit[4] = lane4_credit;

  assign lane5_valid = lane_valid[5];
  assign lane5_data = lane_data[767:640];
  assign lane5_quarter = lane_quarter[11:10];
  assign lane5_tile = lane_tile[11:10];
  assign lane_credit[5] = lane5_credit;

  assign lane6_valid = lane_valid[6];
  assign lane6_data = lane_data[895:768];
  assign lane6_quarter = lane_quarter[13:12];
  assign lane6_tile = lane_tile[13:12];
  assign lane_credit[6] = lane6_credit;

  assign lane7_valid = lane_valid[7];
  assign lane7_data = lane_data[1023:896];
  assign lane7_quarter = lane_quarter[15:14];
  assign lane7_tile = lane_tile[15:14];
  assign lane_credit[7] = lane7_credit;

  assign lane8_valid = lane_valid[8];
  assign lane8_data = lane_data[1151:1024];
  assign lane8_quarter = lane_quarter[17:16];
  assign lane8_tile = lane_tile[17:16];
  assign lane_credit[8] = lane8_credit;

  assign lane9_valid = lane_valid[9];
  assign lane9_data = lane_data[1279:1152];
  assign lane9_quarter = lane_quarter[19:18];
  assign lane9_tile = lane_tile[19:18];
  assign lane_credit[9] = lane9_credit;

  assign lane10_valid = lane_valid[10];
  assign lane10_data = lane_data[1407:1280];
  assign lane10_quarter = lane_quarter[21:20];
  assign lane10_tile = lane_tile[21:20];
  assign lane_credit[10] = lane10_credit;

  assign lane11_valid = lane_valid[11];
  assign lane11_data = lane_data[1535:1408];
  assign lane11_quarter = lane_quarter[23:22];
  assign lane11_tile = lane_tile[23:22];
  assign lane_credit[11] = lane11_credit;

  assign lane12_valid = lane_valid[12];
  assign lane12_data = lane_data[1663:1536];
  assign lane12_quarter = lane_quarter[25:24];
  assign lane12_tile = lane_tile[25:24];
  assign lane_credit[12] = lane12_credit;

  assign lane13_valid = lane_valid[13];
  assign lane13_data = lane_data[1791:1664];
  assign lane13_quarter = lane_quarter[27:26];
  assign lane13_tile = lane_tile[27:26];
  assign lane_credit[13] = lane13_credit;

  assign lane14_valid = lane_valid[14];
  assign lane14_data = lane_data[1919:1792];
  assign lane14_quarter = lane_quarter[29:28];
  assign lane14_tile = lane_tile[29:28];
  assign lane_credit[14] = lane14_credit;

  assign lane15_valid = lane_valid[15];
  assign lane15_data = lane_data[2047:1920];
  assign lane15_quarter = lane_quarter[31:30];
  assign lane15_tile = lane_tile[31:30];
  assign lane_credit[15] = lane15_credit;

  // chains are stitched after placement
  assign scan_out = '0;

endmodule
