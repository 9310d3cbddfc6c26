deliberate test bug: a W1C write to STATUS wins over a report that sets the bit in the same cycle.
--- a/build/eco/byte_writes/src/rtl/ahb_registers.sv
+++ b/build/eco/byte_writes/src/rtl/ahb_registers.sv
@@ -170,8 +170,8 @@
       late <= 1'b0;
       duplicate <= 1'b0;
     end else begin
-      late <= late_set || (late && !(write_status && hwdata[1]));
-      duplicate <= duplicate_set || (duplicate && !(write_status && hwdata[2]));
+      late <= (late_set || late) && !(write_status && hwdata[1]);
+      duplicate <= (duplicate_set || duplicate) && !(write_status && hwdata[2]);
     end
   end
 
