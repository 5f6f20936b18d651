--- a/rtl/cbn_if_ahb.sv
+++ b/rtl/cbn_if_ahb.sv
@@ -142,6 +142,7 @@
   logic                 noc_up_last;
   logic                 noc_down_seen;
   logic [3:0]           noc_resets;
+  logic [3:0]           noc_resets_next;
 
   // register the address phase inputs
   always_ff @(posedge clk or negedge rst_n) begin
@@ -253,7 +254,10 @@
         end
         WRITE_RING: begin
           if (wdata_q[0]) begin
-            if (!port_event || (port_send ? ring_full : ring_empty) || !noc_up || wdata_q[19:16] != noc_resets) begin
+            // noc_down_seen with NOC_UP at 1 marks the cycle in which NOC_UP first reads 1 after a NoC reset: a
+            // release judged there is refused whatever count it carries, since no host can have read the new one
+            if (!port_event || (port_send ? ring_full : ring_empty) || !noc_up || noc_down_seen ||
+                wdata_q[19:16] != noc_resets) begin
               command_refuse = 1'b1;
             end else begin
               ring_command = 1'b1;
@@ -291,7 +295,7 @@
       case (port_register)
         3'd0: read_value = cfg_word;
         3'd1: read_value = state_word;
-        3'd3: read_value = {12'd0, noc_resets, ring_word};
+        3'd3: read_value = {12'd0, noc_resets_next, ring_word};
         default: read_value = '0;
       endcase
     end
@@ -378,7 +382,7 @@
           if (wait_kind == READ_NBW) begin
             phase <= LAST;
             hreadyout <= 1'b1;
-            hrdata <= {12'd0, noc_resets, nbw_value};
+            hrdata <= {12'd0, noc_resets_next, nbw_value};
           end else begin
             phase <= WAIT3;
           end
@@ -531,6 +535,10 @@
   // count NoC reset releases seen here
   // A rise is counted only after a fall was seen, because the first rise after a host reset is no release.
   // The count still holds its old value during a NoC reset, where ring commands are refused on NOC_UP.
+  // Reads return the register's next-state value, so that the new count shows in the cycle in which NOC_UP
+  // first reads 1, together with NOC_UP (interface specification, "The rise of NOC_UP").
+  assign noc_resets_next = (!noc_up_last && noc_up && noc_down_seen) ? noc_resets + 4'd1 : noc_resets;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       noc_down_seen <= 1'b0;
