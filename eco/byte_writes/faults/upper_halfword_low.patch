deliberate test bug: a halfword at offset 2 is written to lanes 0 and 1.
--- a/build/eco/byte_writes/src/rtl/ahb_registers.sv
+++ b/build/eco/byte_writes/src/rtl/ahb_registers.sv
@@ -53,7 +53,7 @@
   always_comb begin
     case (hsize)
       3'd0: transfer_lanes = 4'b0001 << haddr[1:0];
-      3'd1: transfer_lanes = haddr[0] ? 4'b0000 : (haddr[1] ? 4'b1100 : 4'b0011);
+      3'd1: transfer_lanes = haddr[0] ? 4'b0000 : 4'b0011;
       3'd2: transfer_lanes = (haddr[1:0] == 2'b00) ? 4'b1111 : 4'b0000;
       default: transfer_lanes = 4'b0000;
     endcase
