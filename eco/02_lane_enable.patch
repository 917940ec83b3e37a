diff --git a/rtl/cache_core.sv b/rtl/cache_core.sv
index 844ada2..3e82d4c 100644
--- a/rtl/cache_core.sv
+++ b/rtl/cache_core.sv
@@ -28,6 +28,7 @@ module cache_core
   input  logic                   ctrl_stop_on_error,
   input  logic                   cmd_invalidate,
   input  logic                   cmd_clear_error,
+  input  logic [LANES-1:0]       lane_enable,
   input  logic [BCAST_SLOTS-1:0] slot_freed,
 
   output logic                   rec_valid,
@@ -125,6 +126,7 @@ module cache_core
     .open           (open),
     .stopped        (input_stopped),
     .take           (take),
+    .lane_enable    (lane_enable),
     .entry_valid    (entry_valid),
     .entry_addr     (entry_addr),
     .entry_tile     (entry_tile),
diff --git a/rtl/csr.sv b/rtl/csr.sv
index 517afa9..932dcfc 100644
--- a/rtl/csr.sv
+++ b/rtl/csr.sv
@@ -29,6 +29,7 @@ module csr
   output logic                  cmd_invalidate,
   output logic                  cmd_clear_counters,
   output logic                  cmd_clear_error,
+  output logic [LANES-1:0]      lane_enable,
 
   input  logic                  status_busy,
   input  logic                  status_idle,
@@ -61,6 +62,10 @@ module csr
   logic                  info_selected;
   logic                  control_selected;
   logic                  id_selected;
+  logic                  lane_selected;
+  logic                  lane_write;
+  logic [LANES-1:0]      lane_off;
+  (* keep *) logic [CSR_DATA_W-1:0] read_word;
   logic [CSR_DATA_W-1:0] info_value;
   (* keep *) logic [CSR_DATA_W-1:0] read_value;
   logic [2:0]            control;
@@ -114,7 +119,7 @@ module csr
   assign csr_rvalid = read_respond;
 
   // writes
-  assign write_mapped = csr_awaddr[CSR_ADDR_W-1:2] <= REG_L2_ERROR_INFO[CSR_ADDR_W-1:2];
+  assign write_mapped = csr_awaddr[CSR_ADDR_W-1:2] <= REG_LANE_ENABLE[CSR_ADDR_W-1:2];
   assign write_lands = write_accept && csr_wstrb[0];
 
   always_ff @(posedge port_clk) begin
@@ -133,6 +138,27 @@ module csr
     end
   end
 
+  // LANE_ENABLE came after the layout was frozen. It is kept as the lanes switched off, so
+  // that its reset value is 0 in each flip-flop, and the core reads it directly, since the
+  // clocks are synchronous: a primitive accepted at the core_clk edge at which a write lands
+  // still sees the old value, and one accepted at any later edge sees the new value.
+  assign lane_write = write_accept && csr_awaddr[CSR_ADDR_W-1:2] == REG_LANE_ENABLE[CSR_ADDR_W-1:2];
+
+  always_ff @(posedge port_clk) begin
+    if (rst) begin
+      lane_off <= '0;
+    end else begin
+      if (lane_write && csr_wstrb[0]) begin
+        lane_off[7:0] <= ~csr_wdata[7:0];
+      end
+      if (lane_write && csr_wstrb[1]) begin
+        lane_off[15:8] <= ~csr_wdata[15:8];
+      end
+    end
+  end
+
+  assign lane_enable = ~lane_off;
+
   always_ff @(posedge port_clk) begin
     if (write_accept) begin
       csr_bresp <= write_mapped ? RESP_OKAY : RESP_SLVERR;
@@ -176,13 +202,18 @@ module csr
   assign info_selected = csr_araddr[CSR_ADDR_W-1:2] == REG_L2_ERROR_INFO[CSR_ADDR_W-1:2];
   assign control_selected = csr_araddr[CSR_ADDR_W-1:2] == REG_CTRL[CSR_ADDR_W-1:2];
   assign id_selected = csr_araddr[CSR_ADDR_W-1:2] == REG_ID[CSR_ADDR_W-1:2];
+  assign lane_selected = csr_araddr[CSR_ADDR_W-1:2] == REG_LANE_ENABLE[CSR_ADDR_W-1:2];
   assign info_value = {26'b0, info_selected && status_l2_error ? status_l2_error_info : 6'b0}
                     | {29'b0, control_selected & control[2], 2'b0};
 
+  // LANE_ENABLE joins the read data after the kept word too.
+  assign read_word = read_value | info_value;
+
   always_ff @(posedge clk) begin
     if (read_accept) begin
-      csr_rdata <= (read_value | info_value) ^ (id_selected ? ID_VALUE ^ ID_LAYOUT : '0);
-      csr_rresp <= (read_mapped || info_selected) ? RESP_OKAY : RESP_SLVERR;
+      csr_rdata <= (read_word | {{(CSR_DATA_W-LANES){1'b0}}, lane_selected ? lane_enable : '0})
+                 ^ (id_selected ? ID_VALUE ^ ID_LAYOUT : '0);
+      csr_rresp <= (read_mapped || info_selected || lane_selected) ? RESP_OKAY : RESP_SLVERR;
     end
   end
 
diff --git a/rtl/moth_pbc.sv b/rtl/moth_pbc.sv
index 05f0d1a..2fbbf17 100644
--- a/rtl/moth_pbc.sv
+++ b/rtl/moth_pbc.sv
@@ -168,6 +168,7 @@ module moth_pbc
   logic                         command_clear_error;
   logic                         cmd_invalidate;
   logic                         cmd_clear_error;
+  logic [LANES-1:0]             lane_enable;
 
   logic                         status_busy;
   logic                         status_idle;
@@ -254,6 +255,7 @@ module moth_pbc
     .ctrl_stop_on_error (ctrl_stop_on_error),
     .cmd_invalidate  (cmd_invalidate),
     .cmd_clear_error (cmd_clear_error),
+    .lane_enable     (lane_enable),
     .slot_freed      (slot_freed),
     .rec_valid       (rec_valid),
     .rec_data        (rec_data),
@@ -338,6 +340,7 @@ module moth_pbc
     .cmd_invalidate     (command_invalidate),
     .cmd_clear_counters (command_clear_counters),
     .cmd_clear_error    (command_clear_error),
+    .lane_enable        (lane_enable),
     .status_busy        (status_busy),
     .status_idle        (status_idle),
     .decomp_idle        (decomp_idle),
diff --git a/rtl/moth_pbc_pkg.sv b/rtl/moth_pbc_pkg.sv
index ea3b5f8..90823a2 100644
--- a/rtl/moth_pbc_pkg.sv
+++ b/rtl/moth_pbc_pkg.sv
@@ -51,8 +51,9 @@ package moth_pbc_pkg;
   localparam logic [11:0] REG_INPUT_STALL_COUNT = 12'h024;
   localparam logic [11:0] REG_LANE_STALL_COUNT = 12'h028;
   localparam logic [11:0] REG_L2_ERROR_INFO = 12'h02C;
+  localparam logic [11:0] REG_LANE_ENABLE = 12'h030;
 
-  localparam logic [31:0] ID_VALUE = 32'h4D50_0210;
+  localparam logic [31:0] ID_VALUE = 32'h4D50_0310;
   // the ID that the register mux of the frozen layout returns
   localparam logic [31:0] ID_LAYOUT = 32'h4D50_0110;
 
diff --git a/rtl/prim_in.sv b/rtl/prim_in.sv
index 13524e5..1e1f77a 100644
--- a/rtl/prim_in.sv
+++ b/rtl/prim_in.sv
@@ -11,6 +11,7 @@ module prim_in
   input  logic               open,
   input  logic               stopped,
   input  logic               take,
+  input  logic [LANES-1:0]   lane_enable,
   output logic               entry_valid,
   output logic [ADDR_W-1:5]  entry_addr,
   output logic [1:0]         entry_tile,
@@ -32,6 +33,9 @@ module prim_in
   logic [ENTRY_W-1:0] spare_entry;
   logic [ENTRY_W-1:0] entry;
   (* keep *) logic    ready_next;
+  (* keep *) logic [ENTRY_W-1:0] entry_next;
+  logic [ENTRY_W-1:0] entry_lanes;
+  logic [ENTRY_W-1:0] spare_lanes;
 
   // fields read from the stream entry
   assign port_entry = {prim_data[PRIM_FORMAT_BIT],
@@ -64,12 +68,20 @@ module prim_in
     prim_ready <= ready_next & ~stopped;
   end
 
+  // LANE_ENABLE came after the layout was frozen. An entry takes the lane enables of the
+  // clock in which it is accepted: one that goes straight to the input register is masked
+  // after the register's kept input mux, and one that waits in the spare register is masked
+  // on its way in and passes unchanged later, so that a change in metal finds the mux.
+  assign entry_next = spare_valid ? spare_entry : port_entry;
+  assign entry_lanes = {1'b1, {LANES{spare_valid}} | lane_enable, {(ADDR_W - 3){1'b1}}};
+  assign spare_lanes = {1'b1, lane_enable, {(ADDR_W - 3){1'b1}}};
+
   always_ff @(posedge clk) begin
     if (entry_free && (spare_valid || accept)) begin
-      entry <= spare_valid ? spare_entry : port_entry;
+      entry <= entry_next & entry_lanes;
     end
     if (accept && !(entry_free && !spare_valid)) begin
-      spare_entry <= port_entry;
+      spare_entry <= port_entry & spare_lanes;
     end
   end
 
