deliberate test bug: the AHB registers also take the core reset, so a core reset in a narrow write's data phase loses the write.
--- a/build/eco/byte_writes/src/rtl/tile_prescheduler.sv
+++ b/build/eco/byte_writes/src/rtl/tile_prescheduler.sv
@@ -420,7 +420,7 @@
         .CALENDAR_DEPTH(CALENDAR_DEPTH)
     ) u_ahb_registers (
         .clk          (fabric_clk),
-        .reset        (fabric_reset),
+        .reset        (fabric_reset || core_reset),
         .scan_en      (scan_en),
         .hsel         (ahb_hsel),
         .haddr        (ahb_haddr),
