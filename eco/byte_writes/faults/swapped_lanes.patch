deliberate test bug: byte lanes 1 and 2 are swapped when the lanes are registered.
--- a/build/eco/byte_writes/src/rtl/ahb_registers.sv
+++ b/build/eco/byte_writes/src/rtl/ahb_registers.sv
@@ -68,7 +68,7 @@
       data_phase_word <= ID_WORD;
     end else begin
       data_phase_write <= transfer && hwrite;
-      data_phase_lanes <= (transfer && hwrite) ? transfer_lanes : 4'b0000;
+      data_phase_lanes <= (transfer && hwrite) ? {transfer_lanes[3], transfer_lanes[1], transfer_lanes[2], transfer_lanes[0]} : 4'b0000;
       if (transfer) begin
         data_phase_word <= haddr[7:2];
       end
