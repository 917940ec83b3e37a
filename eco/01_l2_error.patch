Release 2.2: L2 error report (L2_ERROR_INFO) and stop on error (CTRL.STOP_ON_ERROR).
Written by 'git diff bfc8e9c 98707ce -- rtl', from the release 2.1 commit to the RTL of release 2.2.

diff --git a/rtl/cache_core.sv b/rtl/cache_core.sv
index 577f26e..844ada2 100644
--- a/rtl/cache_core.sv
+++ b/rtl/cache_core.sv
@@ -21,9 +21,11 @@ module cache_core
   input  logic [3:0]             l2_rid,
   input  logic [RECORD_W-1:0]    l2_rdata,
   input  logic                   l2_error_response,
+  input  logic [5:0]             l2_error_beat,
   input  logic                   l2_rlast,
 
   input  logic                   ctrl_run,
+  input  logic                   ctrl_stop_on_error,
   input  logic                   cmd_invalidate,
   input  logic                   cmd_clear_error,
   input  logic [BCAST_SLOTS-1:0] slot_freed,
@@ -37,6 +39,7 @@ module cache_core
   output logic                   status_busy,
   output logic                   status_idle,
   output logic                   status_l2_error,
+  output logic [5:0]             status_l2_error_info,
 
   output logic                   ev_accept,
   output logic                   ev_hit,
@@ -47,6 +50,7 @@ module cache_core
 );
 
   // input register
+  logic                      input_stopped;
   logic                      open;
   logic                      take;
   logic                      entry_valid;
@@ -109,6 +113,9 @@ module cache_core
   logic                      ring_room;
   logic                      queue_empty;
 
+  // an L2 error stops the input as RUN at 0 does, if the setting asks for it
+  assign input_stopped = ctrl_stop_on_error & status_l2_error;
+
   prim_in u_prim_in (
     .clk            (core_clk),
     .rst            (core_rst),
@@ -116,6 +123,7 @@ module cache_core
     .prim_ready     (prim_ready),
     .prim_data      (prim_data),
     .open           (open),
+    .stopped        (input_stopped),
     .take           (take),
     .entry_valid    (entry_valid),
     .entry_addr     (entry_addr),
@@ -192,8 +200,10 @@ module cache_core
     .l2_rid           (l2_rid),
     .l2_rdata         (l2_rdata),
     .l2_error_response (l2_error_response),
+    .l2_error_beat    (l2_error_beat),
     .cmd_clear_error  (cmd_clear_error),
     .l2_error         (status_l2_error),
+    .l2_error_info    (status_l2_error_info),
     .check_set        (check_set),
     .pending          (pending),
     .pending_slot     (pending_slot),
diff --git a/rtl/csr.sv b/rtl/csr.sv
index a3861d3..517afa9 100644
--- a/rtl/csr.sv
+++ b/rtl/csr.sv
@@ -25,6 +25,7 @@ module csr
 
   output logic                  ctrl_run,
   output logic                  ctrl_count_en,
+  output logic                  ctrl_stop_on_error,
   output logic                  cmd_invalidate,
   output logic                  cmd_clear_counters,
   output logic                  cmd_clear_error,
@@ -34,6 +35,7 @@ module csr
   input  logic                  decomp_idle,
   input  logic                  broadcast_idle,
   input  logic                  status_l2_error,
+  input  logic [5:0]            status_l2_error_info,
   input  logic                  status_core_reset,
   input  logic [CSR_DATA_W-1:0] prim_count,
   input  logic [CSR_DATA_W-1:0] hit_count,
@@ -55,9 +57,13 @@ module csr
   logic                  read_respond;
   logic                  write_lands;
   logic                  write_mapped;
-  logic                  read_mapped;
-  logic [CSR_DATA_W-1:0] read_value;
-  logic [1:0]            control;
+  (* keep *) logic       read_mapped;
+  logic                  info_selected;
+  logic                  control_selected;
+  logic                  id_selected;
+  logic [CSR_DATA_W-1:0] info_value;
+  (* keep *) logic [CSR_DATA_W-1:0] read_value;
+  logic [2:0]            control;
   logic [2:0]            command;
   logic                  block_idle;
   logic                  port_enable;
@@ -108,16 +114,16 @@ module csr
   assign csr_rvalid = read_respond;
 
   // writes
-  assign write_mapped = csr_awaddr[CSR_ADDR_W-1:2] <= REG_LANE_STALL_COUNT[CSR_ADDR_W-1:2];
+  assign write_mapped = csr_awaddr[CSR_ADDR_W-1:2] <= REG_L2_ERROR_INFO[CSR_ADDR_W-1:2];
   assign write_lands = write_accept && csr_wstrb[0];
 
   always_ff @(posedge port_clk) begin
     if (rst) begin
-      control <= 2'b11;
+      control <= 3'b011;
       command <= 3'b000;
     end else begin
       if (write_lands && csr_awaddr[CSR_ADDR_W-1:2] == REG_CTRL[CSR_ADDR_W-1:2]) begin
-        control <= csr_wdata[1:0];
+        control <= csr_wdata[2:0];
       end
       if (write_lands && csr_awaddr[CSR_ADDR_W-1:2] == REG_CMD[CSR_ADDR_W-1:2]) begin
         command <= csr_wdata[2:0];
@@ -135,6 +141,7 @@ module csr
 
   assign ctrl_run = control[0];
   assign ctrl_count_en = control[1];
+  assign ctrl_stop_on_error = control[2];
   assign cmd_invalidate = command[0];
   assign cmd_clear_counters = command[1];
   assign cmd_clear_error = command[2];
@@ -148,10 +155,10 @@ module csr
     read_value = '0;
     read_mapped = 1'b1;
     case (csr_araddr[CSR_ADDR_W-1:2])
-      REG_CTRL[CSR_ADDR_W-1:2]:              read_value = {30'b0, control};
+      REG_CTRL[CSR_ADDR_W-1:2]:              read_value = {30'b0, control[1:0]};
       REG_CMD[CSR_ADDR_W-1:2]:               read_value = '0;
       REG_STATUS[CSR_ADDR_W-1:2]:            read_value = {28'b0, status_core_reset, status_l2_error, block_idle, status_busy};
-      REG_ID[CSR_ADDR_W-1:2]:                read_value = ID_VALUE;
+      REG_ID[CSR_ADDR_W-1:2]:                read_value = ID_LAYOUT;
       REG_PRIM_COUNT[CSR_ADDR_W-1:2]:        read_value = prim_count;
       REG_HIT_COUNT[CSR_ADDR_W-1:2]:         read_value = hit_count;
       REG_MISS_COUNT[CSR_ADDR_W-1:2]:        read_value = miss_count;
@@ -163,10 +170,19 @@ module csr
     endcase
   end
 
+  // L2_ERROR_INFO, CTRL.STOP_ON_ERROR and the ID's new version came after the layout
+  // was frozen. They join the read data after the register mux, whose outputs are kept,
+  // so that a change in metal finds them. L2_ERROR_INFO reads 0 while the error flag is 0.
+  assign info_selected = csr_araddr[CSR_ADDR_W-1:2] == REG_L2_ERROR_INFO[CSR_ADDR_W-1:2];
+  assign control_selected = csr_araddr[CSR_ADDR_W-1:2] == REG_CTRL[CSR_ADDR_W-1:2];
+  assign id_selected = csr_araddr[CSR_ADDR_W-1:2] == REG_ID[CSR_ADDR_W-1:2];
+  assign info_value = {26'b0, info_selected && status_l2_error ? status_l2_error_info : 6'b0}
+                    | {29'b0, control_selected & control[2], 2'b0};
+
   always_ff @(posedge clk) begin
     if (read_accept) begin
-      csr_rdata <= read_value;
-      csr_rresp <= read_mapped ? RESP_OKAY : RESP_SLVERR;
+      csr_rdata <= (read_value | info_value) ^ (id_selected ? ID_VALUE ^ ID_LAYOUT : '0);
+      csr_rresp <= (read_mapped || info_selected) ? RESP_OKAY : RESP_SLVERR;
     end
   end
 
diff --git a/rtl/l2_read_slice.sv b/rtl/l2_read_slice.sv
index 6828782..b875059 100644
--- a/rtl/l2_read_slice.sv
+++ b/rtl/l2_read_slice.sv
@@ -17,7 +17,8 @@ module l2_read_slice
   input  logic                beat_ready,
   output logic [3:0]          beat_id,
   output logic [RECORD_W-1:0] beat_data,
-  output logic                error_response
+  output logic                error_response,
+  output logic [5:0]          error_beat
 );
 
   localparam int BEAT_W = 4 + RECORD_W;
@@ -67,6 +68,11 @@ module l2_read_slice
     end
   end
 
+  // ID and response of the last beat offered, read with error_response
+  always_ff @(posedge slice_clk) begin
+    error_beat <= {port_resp, port_id};
+  end
+
   always_ff @(posedge slice_clk) begin
     if (main_free) begin
       main_beat <= spare_valid ? spare_beat : port_beat;
diff --git a/rtl/miss_track.sv b/rtl/miss_track.sv
index 1d8d022..15e9afa 100644
--- a/rtl/miss_track.sv
+++ b/rtl/miss_track.sv
@@ -17,9 +17,11 @@ module miss_track
   input  logic [3:0]                l2_rid,
   input  logic [RECORD_W-1:0]       l2_rdata,
   input  logic                      l2_error_response,
+  input  logic [5:0]                l2_error_beat,
 
   input  logic                      cmd_clear_error,
   output logic                      l2_error,
+  output logic [5:0]                l2_error_info,
 
   input  logic [SET_W-1:0]          check_set,
   output logic [WAYS-1:0]           pending,
@@ -116,6 +118,7 @@ module miss_track
   // control clock
   logic               control_enable;
   logic               control_clk;
+  logic               info_load;
 
   // Request queue, ID table, beat count and error flag change only with a
   // request, an outstanding read, a beat or a command. l2_rready rises in the
@@ -256,6 +259,17 @@ module miss_track
     end
   end
 
+  // The first error beat after a clear or reset is kept. A clear in the clock of an error
+  // beat gives way to the beat, as the flag does. The register is neither reset nor
+  // cleared, because the register port reads it as 0 while the flag is 0.
+  assign info_load = l2_error_response & (~l2_error | cmd_clear_error);
+
+  always_ff @(posedge control_clk) begin
+    if (info_load) begin
+      l2_error_info <= l2_error_beat;
+    end
+  end
+
   // beat buffer
   assign beat_pop = beat_go;
   assign beat_count_next = beat_count + 2'(beat_accept) - 2'(beat_pop);
diff --git a/rtl/moth_pbc.sv b/rtl/moth_pbc.sv
index 71de3a5..05f0d1a 100644
--- a/rtl/moth_pbc.sv
+++ b/rtl/moth_pbc.sv
@@ -160,7 +160,9 @@ module moth_pbc
 
   logic                         run_setting;
   logic                         count_en_setting;
+  logic                         stop_on_error_setting;
   logic                         ctrl_run;
+  logic                         ctrl_stop_on_error;
   logic                         command_invalidate;
   logic                         command_clear_counters;
   logic                         command_clear_error;
@@ -170,6 +172,7 @@ module moth_pbc
   logic                         status_busy;
   logic                         status_idle;
   logic                         status_l2_error;
+  logic [5:0]                   status_l2_error_info;
 
   logic                         ev_accept;
   logic                         ev_hit;
@@ -192,6 +195,7 @@ module moth_pbc
   logic [3:0]                   beat_id;
   logic [RECORD_W-1:0]          beat_data;
   logic                         error_response;
+  logic [5:0]                   error_beat;
 
   // resets
   reset_sync u_core_reset_sync (
@@ -220,7 +224,8 @@ module moth_pbc
     .beat_ready     (beat_ready),
     .beat_id        (beat_id),
     .beat_data      (beat_data),
-    .error_response (error_response)
+    .error_response (error_response),
+    .error_beat     (error_beat)
   );
 
   // lookup, miss handling and release
@@ -243,8 +248,10 @@ module moth_pbc
     .l2_rid          (beat_id),
     .l2_rdata        (beat_data),
     .l2_error_response (error_response),
+    .l2_error_beat   (error_beat),
     .l2_rlast        (l2_rlast),
     .ctrl_run        (ctrl_run),
+    .ctrl_stop_on_error (ctrl_stop_on_error),
     .cmd_invalidate  (cmd_invalidate),
     .cmd_clear_error (cmd_clear_error),
     .slot_freed      (slot_freed),
@@ -256,6 +263,7 @@ module moth_pbc
     .status_busy     (status_busy),
     .status_idle     (status_idle),
     .status_l2_error (status_l2_error),
+    .status_l2_error_info (status_l2_error_info),
     .ev_accept       (ev_accept),
     .ev_hit          (ev_hit),
     .ev_miss         (ev_miss),
@@ -326,6 +334,7 @@ module moth_pbc
     .csr_rresp          (csr_rresp),
     .ctrl_run           (run_setting),
     .ctrl_count_en      (count_en_setting),
+    .ctrl_stop_on_error (stop_on_error_setting),
     .cmd_invalidate     (command_invalidate),
     .cmd_clear_counters (command_clear_counters),
     .cmd_clear_error    (command_clear_error),
@@ -334,6 +343,7 @@ module moth_pbc
     .decomp_idle        (decomp_idle),
     .broadcast_idle     (broadcast_idle),
     .status_l2_error    (status_l2_error),
+    .status_l2_error_info (status_l2_error_info),
     .status_core_reset  (core_rst),
     .prim_count         (prim_count),
     .hit_count          (hit_count),
@@ -351,6 +361,7 @@ module moth_pbc
     .scan_en                (scan_en),
     .set_run                (run_setting),
     .set_count_en           (count_en_setting),
+    .set_stop_on_error      (stop_on_error_setting),
     .command_invalidate     (command_invalidate),
     .command_clear_counters (command_clear_counters),
     .command_clear_error    (command_clear_error),
@@ -363,6 +374,7 @@ module moth_pbc
     .ev_input_stall         (ev_input_stall),
     .ev_lane_stall          (ev_lane_stall),
     .ctrl_run               (ctrl_run),
+    .ctrl_stop_on_error     (ctrl_stop_on_error),
     .cmd_invalidate         (cmd_invalidate),
     .cmd_clear_error        (cmd_clear_error),
     .prim_count             (prim_count),
diff --git a/rtl/moth_pbc_pkg.sv b/rtl/moth_pbc_pkg.sv
index 377f98c..ea3b5f8 100644
--- a/rtl/moth_pbc_pkg.sv
+++ b/rtl/moth_pbc_pkg.sv
@@ -50,8 +50,11 @@ package moth_pbc_pkg;
   localparam logic [11:0] REG_L2_REQ_COUNT = 12'h020;
   localparam logic [11:0] REG_INPUT_STALL_COUNT = 12'h024;
   localparam logic [11:0] REG_LANE_STALL_COUNT = 12'h028;
+  localparam logic [11:0] REG_L2_ERROR_INFO = 12'h02C;
 
-  localparam logic [31:0] ID_VALUE = 32'h4D50_0110;
+  localparam logic [31:0] ID_VALUE = 32'h4D50_0210;
+  // the ID that the register mux of the frozen layout returns
+  localparam logic [31:0] ID_LAYOUT = 32'h4D50_0110;
 
   // record queue ahead of the decompressor
   localparam int RECORD_FIFO_DEPTH = 4;
diff --git a/rtl/perf_count.sv b/rtl/perf_count.sv
index 781514c..62467af 100644
--- a/rtl/perf_count.sv
+++ b/rtl/perf_count.sv
@@ -7,6 +7,7 @@ module perf_count
 
   input  logic                  set_run,
   input  logic                  set_count_en,
+  input  logic                  set_stop_on_error,
   input  logic                  command_invalidate,
   input  logic                  command_clear_counters,
   input  logic                  command_clear_error,
@@ -21,6 +22,7 @@ module perf_count
   input  logic                  ev_lane_stall,
 
   output logic                  ctrl_run,
+  output logic                  ctrl_stop_on_error,
   output logic                  cmd_invalidate,
   output logic                  cmd_clear_error,
 
@@ -39,6 +41,7 @@ module perf_count
   logic [EVENTS-1:0]                  event_seen;
   logic                               run_seen;
   logic                               count_en_seen;
+  logic                               stop_on_error_seen;
   logic [2:0]                         command_seen;
   logic [2:0]                         command_last;
   logic                               first_sweep;
@@ -84,10 +87,17 @@ module perf_count
     end
   end
 
+  // The stop setting came after the layout was frozen. It is sampled every clock, so that
+  // the sample gate's enable stays as it was.
+  always_ff @(posedge clk) begin
+    stop_on_error_seen <= set_stop_on_error & ~rst;
+  end
+
   // commands are dropped until the sweep after reset has ended
   assign command_start = command_seen & ~command_last & {3{~first_sweep}};
 
   assign ctrl_run = run_seen;
+  assign ctrl_stop_on_error = stop_on_error_seen;
   assign cmd_invalidate = command_start[0];
   assign clear = command_start[1];
   assign cmd_clear_error = command_start[2];
diff --git a/rtl/prim_in.sv b/rtl/prim_in.sv
index 6635e14..13524e5 100644
--- a/rtl/prim_in.sv
+++ b/rtl/prim_in.sv
@@ -9,6 +9,7 @@ module prim_in
   input  logic [PRIM_W-1:0]  prim_data,
 
   input  logic               open,
+  input  logic               stopped,
   input  logic               take,
   output logic               entry_valid,
   output logic [ADDR_W-1:5]  entry_addr,
@@ -30,6 +31,7 @@ module prim_in
   logic [ENTRY_W-1:0] port_entry;
   logic [ENTRY_W-1:0] spare_entry;
   logic [ENTRY_W-1:0] entry;
+  (* keep *) logic    ready_next;
 
   // fields read from the stream entry
   assign port_entry = {prim_data[PRIM_FORMAT_BIT],
@@ -43,18 +45,25 @@ module prim_in
   assign entry_free = ~entry_valid | take;
   assign spare_next = entry_free ? spare_valid & accept : spare_valid | accept;
 
+  // The stop on an L2 error came after the layout was frozen. It gates the kept ready
+  // term, reset included, in one gate beside the register, because the term arrives
+  // late from prim_valid.
+  assign ready_next = ~rst & open & ~spare_next;
+
   always_ff @(posedge clk) begin
     if (rst) begin
       entry_valid <= 1'b0;
       spare_valid <= 1'b0;
-      prim_ready <= 1'b0;
     end else begin
       entry_valid <= ~entry_free | spare_valid | accept;
       spare_valid <= spare_next;
-      prim_ready <= open & ~spare_next;
     end
   end
 
+  always_ff @(posedge clk) begin
+    prim_ready <= ready_next & ~stopped;
+  end
+
   always_ff @(posedge clk) begin
     if (entry_free && (spare_valid || accept)) begin
       entry <= spare_valid ? spare_entry : port_entry;
