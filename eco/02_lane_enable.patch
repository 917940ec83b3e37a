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
index 517afa9..4aca1b1 100644
--- a/rtl/csr.sv
+++ b/rtl/csr.sv
@@ -29,6 +29,7 @@ module csr
   output logic                  cmd_invalidate,
   output logic                  cmd_clear_counters,
   output logic                  cmd_clear_error,
+  output logic [LANES-1:0]      lane_enable,
 
   input  logic                  status_busy,
   input  logic                  status_idle,
@@ -61,6 +62,11 @@ module csr
   logic                  info_selected;
   logic                  control_selected;
   logic                  id_selected;
+  logic                  lane_read;
+  logic [3:0]            lane_load;
+  logic [3:0]            lane_clear;
+  logic [LANES-1:0]      lane_off;
+  (* keep *) logic [CSR_DATA_W-1:0] read_word;
   logic [CSR_DATA_W-1:0] info_value;
   (* keep *) logic [CSR_DATA_W-1:0] read_value;
   logic [2:0]            control;
@@ -114,7 +120,7 @@ module csr
   assign csr_rvalid = read_respond;
 
   // writes
-  assign write_mapped = csr_awaddr[CSR_ADDR_W-1:2] <= REG_L2_ERROR_INFO[CSR_ADDR_W-1:2];
+  assign write_mapped = csr_awaddr[CSR_ADDR_W-1:2] <= REG_LANE_ENABLE[CSR_ADDR_W-1:2];
   assign write_lands = write_accept && csr_wstrb[0];
 
   always_ff @(posedge port_clk) begin
@@ -133,6 +139,32 @@ module csr
     end
   end
 
+  // LANE_ENABLE came after the layout was frozen. It is kept as the lanes switched off, so
+  // that its reset value is 0 in each flip-flop, and the core reads it directly, since the
+  // clocks are synchronous: a primitive accepted at the core_clk edge at which a write lands
+  // still sees the old value, and one accepted at any later edge sees the new value.
+  // The write's address and strobes, and the domain's reset, are registered at the edge
+  // that starts the transaction, while they are held valid, so that the spare logic that
+  // loads the register in metal starts from flip-flops and has a whole clock, one load and
+  // one clear a nibble, so that no spare flip-flop drives more than four. The register therefore clears
+  // one edge after the domain enters reset.
+  always_ff @(posedge port_clk) begin
+    lane_read <= csr_araddr[CSR_ADDR_W-1:2] == REG_LANE_ENABLE[CSR_ADDR_W-1:2];
+    lane_load <= {4{rst}} | {{2{csr_wstrb[1]}}, {2{csr_wstrb[0]}}}
+               & {4{port_free && write_offered && csr_awaddr[CSR_ADDR_W-1:2] == REG_LANE_ENABLE[CSR_ADDR_W-1:2]}};
+    lane_clear <= {4{rst}};
+  end
+
+  always_ff @(posedge port_clk) begin
+    for (int nibble = 0; nibble < LANES / 4; nibble++) begin
+      if (lane_load[nibble]) begin
+        lane_off[4*nibble +: 4] <= lane_clear[nibble] ? '0 : ~csr_wdata[4*nibble +: 4];
+      end
+    end
+  end
+
+  assign lane_enable = ~lane_off;
+
   always_ff @(posedge port_clk) begin
     if (write_accept) begin
       csr_bresp <= write_mapped ? RESP_OKAY : RESP_SLVERR;
@@ -179,10 +211,16 @@ module csr
   assign info_value = {26'b0, info_selected && status_l2_error ? status_l2_error_info : 6'b0}
                     | {29'b0, control_selected & control[2], 2'b0};
 
+  // LANE_ENABLE came after the layout was frozen too. The register mux returns 0 at its
+  // offset, so its value takes the place of the low half of the word, chosen by the early
+  // select, and a change in metal can load it apart from the late word.
+  assign read_word = (read_value | info_value) ^ (id_selected ? ID_VALUE ^ ID_LAYOUT : '0);
+
   always_ff @(posedge clk) begin
     if (read_accept) begin
-      csr_rdata <= (read_value | info_value) ^ (id_selected ? ID_VALUE ^ ID_LAYOUT : '0);
-      csr_rresp <= (read_mapped || info_selected) ? RESP_OKAY : RESP_SLVERR;
+      csr_rdata[CSR_DATA_W-1:LANES] <= read_word[CSR_DATA_W-1:LANES];
+      csr_rdata[LANES-1:0] <= lane_read ? lane_enable : read_word[LANES-1:0];
+      csr_rresp <= (read_mapped || info_selected || lane_read) ? RESP_OKAY : RESP_SLVERR;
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
index 13524e5..7b98cb9 100644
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
@@ -32,6 +33,7 @@ module prim_in
   logic [ENTRY_W-1:0] spare_entry;
   logic [ENTRY_W-1:0] entry;
   (* keep *) logic    ready_next;
+  logic [ENTRY_W-1:0] port_lanes;
 
   // fields read from the stream entry
   assign port_entry = {prim_data[PRIM_FORMAT_BIT],
@@ -64,12 +66,17 @@ module prim_in
     prim_ready <= ready_next & ~stopped;
   end
 
+  // LANE_ENABLE came after the layout was frozen. An entry takes the lane enables of the
+  // clock in which it is accepted, on its way into either register.
+  assign port_lanes = {port_entry[ENTRY_W-1], port_entry[ADDR_W-3 +: LANES] & lane_enable,
+                       port_entry[ADDR_W-4:0]};
+
   always_ff @(posedge clk) begin
     if (entry_free && (spare_valid || accept)) begin
-      entry <= spare_valid ? spare_entry : port_entry;
+      entry <= spare_valid ? spare_entry : port_lanes;
     end
     if (accept && !(entry_free && !spare_valid)) begin
-      spare_entry <= port_entry;
+      spare_entry <= port_lanes;
     end
   end
 
