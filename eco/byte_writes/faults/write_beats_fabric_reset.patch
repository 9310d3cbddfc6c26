deliberate test bug: a LATENCY write whose data phase meets a fabric reset still writes its lanes.
--- a/build/eco/byte_writes/src/rtl/ahb_registers.sv
+++ b/build/eco/byte_writes/src/rtl/ahb_registers.sv
@@ -108,11 +108,10 @@
   always_ff @(posedge latency_clk) begin
     if (reset) begin
       latency <= LATENCY_RESET;
-    end else begin
-      for (int lane = 0; lane < 4; lane++) begin
-        if (data_phase_lanes[lane]) begin
-          latency[8*lane +: 8] <= hwdata[8*lane +: 8];
-        end
+    end
+    for (int lane = 0; lane < 4; lane++) begin
+      if (data_phase_lanes[lane]) begin
+        latency[8*lane +: 8] <= hwdata[8*lane +: 8];
       end
     end
   end
