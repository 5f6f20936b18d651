--- a/tb/cbn_tb_tests.svh
+++ b/tb/cbn_tb_tests.svh
@@ -14,6 +14,7 @@
   localparam int EDGE_RING = 1;
   localparam int EDGE_CMD_NEW = 2;
   localparam int EDGE_CMD_OLD = 3;
+  localparam int EDGE_NBW = 4;
   localparam int EDGE_PORT = 5;
   int unsigned edge_value[HOSTS];
   bit edge_error[HOSTS];
@@ -1972,10 +1973,9 @@
     // NOC_RESETS in the clk_host cycles around the rise of NOC_UP
     // Each NoC reset below is released at the same phase of both clocks (4 clk_host cycles are 5 clk_noc cycles
     // at the 8 ns period), so NOC_UP rises in the same cycle after each release. One access follows each release,
-    // on all four hosts at once, decoded in a chosen clk_host cycle after it. CTRL reads find the first cycle whose
-    // read shows NOC_UP at 1 (the rise). While NOC_UP is 0 the release has not been seen and NOC_RESETS holds the
-    // old count; from the cycle after the rise on, RING shows the new count and RING_CMD needs it. In the rise
-    // cycle itself the bench takes either.
+    // on all four hosts at once, decoded in a chosen clk_host cycle after it. CTRL reads find the rise cycle, the
+    // first whose read shows NOC_UP at 1. NOC_RESETS holds the old count before the rise cycle and the new one from
+    // it on. A RING_CMD judged in the rise cycle is refused with either count.
     task test_noc_up_edge();
       int up_at[HOSTS];
       int first_up;
@@ -2016,26 +2016,16 @@
       end
       if (last_up < 0) return;
 
-      // RING read decoded in cycle d
+      // RING read decoded in cycle d, which is also the cycle whose count it returns
       for (int d = (first_up > 0 ? first_up - 1 : 0); d <= last_up + 2; d++) begin
         noc_edge_access(EDGE_RING, d);
-        line = "";
-        for (int h = 0; h < HOSTS; h++) begin
-          int count;
-          count = int'(edge_value[h][19:16]);
-          line = {line, $sformatf(" %0d", count)};
-          if (edge_error[h]) fail($sformatf("host %0d RING read %0d cycles after a NoC release refused", h, d));
-          if (d < up_at[h] && count != ((noc_resets - 1) & 15)) begin
-            fail($sformatf("host %0d NOC_RESETS %0d read in cycle %0d after a NoC release, NOC_UP rises in %0d: expected %0d",
-                           h, count, d, up_at[h], (noc_resets - 1) & 15));
-          end
-          if (d > up_at[h] && count != (noc_resets & 15)) begin
-            fail($sformatf("host %0d NOC_RESETS %0d read in cycle %0d after a NoC release, NOC_UP rose in %0d: expected %0d",
-                           h, count, d, up_at[h], noc_resets & 15));
-          end
-        end
-        $display("BENCH NOC_RESETS read in cycle %0d after NoC release %0d (NOC_UP from cycle %0d):%s", d, noc_resets,
-                 first_up, line);
+        check_edge_count("RING", d, d, up_at, first_up);
+      end
+
+      // NBW read decoded in cycle d, whose count is taken two cycles later
+      for (int d = (first_up > 1 ? first_up - 3 : -1); d <= last_up; d++) begin
+        noc_edge_access(EDGE_NBW, d);
+        check_edge_count("NBW", d, d + 2, up_at, first_up);
       end
 
       // RING_CMD with the new count, then with the count of before the reset, judged in cycle d + 1
@@ -2048,6 +2038,10 @@
             fail($sformatf("host %0d RING_CMD judged in cycle %0d after a NoC release accepted, NOC_UP rises in %0d", h,
                            d + 1, up_at[h]));
           end
+          if (d + 1 == up_at[h] && !edge_error[h]) begin
+            fail($sformatf("host %0d RING_CMD with the new NOC_RESETS %0d judged in the rise cycle %0d of NOC_UP accepted",
+                           h, noc_resets & 15, d + 1));
+          end
           if (d + 1 > up_at[h] && edge_error[h]) begin
             fail($sformatf("host %0d RING_CMD with the new NOC_RESETS %0d judged in cycle %0d refused, NOC_UP rose in %0d",
                            h, noc_resets & 15, d + 1, up_at[h]));
@@ -2061,7 +2055,10 @@
         line = "";
         for (int h = 0; h < HOSTS; h++) begin
           line = {line, $sformatf(" %b", edge_error[h])};
-          if (d + 1 != up_at[h] && !edge_error[h]) begin
+          if (d + 1 == up_at[h] && !edge_error[h]) begin
+            fail($sformatf("host %0d RING_CMD with the old NOC_RESETS %0d judged in the rise cycle %0d of NOC_UP accepted",
+                           h, (noc_resets - 1) & 15, d + 1));
+          end else if (!edge_error[h]) begin
             fail($sformatf("host %0d RING_CMD with the old NOC_RESETS %0d judged in cycle %0d accepted, NOC_UP rises in %0d",
                            h, (noc_resets - 1) & 15, d + 1, up_at[h]));
           end
@@ -2076,8 +2073,30 @@
       for (int h = 0; h < HOSTS; h++) disable_port(h, EDGE_PORT);
     endtask
 
+    // Compare the NOC_RESETS of the last edge reads with the count expected in the cycle that the read takes
+    function void check_edge_count(string name, int d, int taken, int up_at[HOSTS], int first_up);
+      string line;
+      line = "";
+      for (int h = 0; h < HOSTS; h++) begin
+        int count;
+        int expected;
+        count = int'(edge_value[h][19:16]);
+        expected = taken < up_at[h] ? (noc_resets - 1) & 15 : noc_resets & 15;
+        line = {line, $sformatf(" %0d", count)};
+        if (edge_error[h]) fail($sformatf("host %0d %s read %0d cycles after a NoC release refused", h, name, d));
+        if (count != expected) begin
+          fail($sformatf("host %0d NOC_RESETS %0d in %s taken in cycle %0d after a NoC release, NOC_UP rises in %0d: expected %0d",
+                         h, count, name, taken, up_at[h], expected));
+        end
+      end
+      $display("BENCH NOC_RESETS in %s taken in cycle %0d after NoC release %0d (NOC_UP from cycle %0d):%s", name, taken,
+               noc_resets, first_up, line);
+    endfunction
+
     // Pulse the NoC reset, release it at a fixed phase of both clocks and make one access on every host, decoded in
     // clk_host cycle d after the release (cycle 0 begins 15 ns after the rise of noc_rst_n)
+    // The release and the access start from the same clk_host edge, so that d = -1 puts the address phase in the
+    // cycle of the rise. The bench count goes up before both, because a RING_CMD reads it as its data.
     task noc_edge_access(int kind, int d);
       noc_wait(30);
       noc_rst_n = 1'b0;
@@ -2085,17 +2104,24 @@
       noc_assert_cycle = noc_cycle;
       model_noc_reset();
       noc_wait(20);
-      do @(negedge clk_host); while (host_cycle % 4 != 3);
-      noc_rst_n = 1'b1;
-      noc_held = 1'b0;
-      noc_release_cycle = noc_cycle;
+      do @(negedge clk_host); while (host_cycle % 4 != 2);
       noc_resets++;
-      repeat (d) @(negedge clk_host);
       fork
-        edge_access(0, kind);
-        edge_access(1, kind);
-        edge_access(2, kind);
-        edge_access(3, kind);
+        begin
+          @(negedge clk_host);
+          noc_rst_n = 1'b1;
+          noc_held = 1'b0;
+          noc_release_cycle = noc_cycle;
+        end
+        begin
+          repeat (d + 1) @(negedge clk_host);
+          fork
+            edge_access(0, kind);
+            edge_access(1, kind);
+            edge_access(2, kind);
+            edge_access(3, kind);
+          join
+        end
       join
     endtask
 
@@ -2105,6 +2131,7 @@
       case (kind)
         EDGE_CTRL: ahb_access(h, 1'b0, HOST_CTRL, 0, value, error);
         EDGE_RING: ahb_access(h, 1'b0, host_port(EDGE_PORT, PORT_RING), 0, value, error);
+        EDGE_NBW: ahb_access(h, 1'b0, host_port(EDGE_PORT, PORT_NBW), 0, value, error);
         EDGE_CMD_NEW: ahb_access(h, 1'b1, host_port(EDGE_PORT, PORT_RING_CMD), {12'd0, 4'(noc_resets), 16'd1}, value,
                                  error);
         default: ahb_access(h, 1'b1, host_port(EDGE_PORT, PORT_RING_CMD), {12'd0, 4'(noc_resets - 1), 16'd1}, value,
