diff --git a/rtl/csr.sv b/rtl/csr.sv
index 4aca1b1..58a80c7 100644
--- a/rtl/csr.sv
+++ b/rtl/csr.sv
@@ -57,6 +57,9 @@ module csr
   logic                  read_accept;
   logic                  read_respond;
   logic                  write_lands;
+  logic                  port_request;
+  logic                  port_withdrawn;
+  logic                  lanes_reset;
   logic                  write_mapped;
   (* keep *) logic       read_mapped;
   logic                  info_selected;
@@ -81,8 +84,14 @@ module csr
   assign write_offered = csr_awvalid && csr_wvalid;
 
   // Handshakes, settings and commands change only with a request on the port,
-  // a transaction in progress or a command pulse to end.
-  assign port_enable = rst | csr_awvalid | csr_arvalid | !port_free | (|command);
+  // a transaction in progress or a command pulse to end. The readies rise for the clock
+  // after the port sees a request, and a master that is reset withdraws its valids before
+  // that edge. The gate then stays closed, so that no register of the port acts on a
+  // transfer that never took place, and the readies stay up until the request is offered
+  // again or the domain's reset opens the gate.
+  assign port_request = csr_awvalid | csr_arvalid | !port_free | (|command);
+  assign port_withdrawn = (write_accept && !write_offered) || (read_accept && !csr_arvalid);
+  assign port_enable = rst | (port_request && !port_withdrawn);
 
   clock_gate u_port_gate (
     .clk         (clk),
@@ -143,21 +152,28 @@ module csr
   // that its reset value is 0 in each flip-flop, and the core reads it directly, since the
   // clocks are synchronous: a primitive accepted at the core_clk edge at which a write lands
   // still sees the old value, and one accepted at any later edge sees the new value.
-  // The write's address and strobes, and the domain's reset, are registered at the edge
-  // that starts the transaction, while they are held valid, so that the spare logic that
-  // loads the register in metal starts from flip-flops and has a whole clock, one load and
-  // one clear a nibble, so that no spare flip-flop drives more than four. The register therefore clears
-  // one edge after the domain enters reset.
+  // The write's address and strobes are registered at the edge that starts the transaction,
+  // while they are held valid, so that the spare logic that loads the register in metal
+  // starts from flip-flops and has a whole clock, one load and one clear a nibble, so that
+  // no spare flip-flop drives more than four. The loads and clears run on the ungated clock,
+  // so that a load left by a withdrawn write ends at the next edge, and the register takes
+  // them only on the port's clock. It clears only while both domains are in reset, so that
+  // a lane that the shader core switched off stays off across a reset of either alone.
+  assign lanes_reset = rst && status_core_reset;
+
   always_ff @(posedge port_clk) begin
     lane_read <= csr_araddr[CSR_ADDR_W-1:2] == REG_LANE_ENABLE[CSR_ADDR_W-1:2];
-    lane_load <= {4{rst}} | {{2{csr_wstrb[1]}}, {2{csr_wstrb[0]}}}
+  end
+
+  always_ff @(posedge clk) begin
+    lane_load <= {{2{csr_wstrb[1]}}, {2{csr_wstrb[0]}}}
                & {4{port_free && write_offered && csr_awaddr[CSR_ADDR_W-1:2] == REG_LANE_ENABLE[CSR_ADDR_W-1:2]}};
-    lane_clear <= {4{rst}};
+    lane_clear <= {4{lanes_reset}};
   end
 
   always_ff @(posedge port_clk) begin
     for (int nibble = 0; nibble < LANES / 4; nibble++) begin
-      if (lane_load[nibble]) begin
+      if (lane_load[nibble] || lane_clear[nibble]) begin
         lane_off[4*nibble +: 4] <= lane_clear[nibble] ? '0 : ~csr_wdata[4*nibble +: 4];
       end
     end
