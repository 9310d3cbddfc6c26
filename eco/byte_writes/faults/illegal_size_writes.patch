deliberate test bug: a 64-bit transfer (hsize 3), which is illegal, writes all four lanes like a word.
--- a/build/eco/byte_writes/src/rtl/ahb_registers.sv
+++ b/build/eco/byte_writes/src/rtl/ahb_registers.sv
@@ -54,7 +54,7 @@
     case (hsize)
       3'd0: transfer_lanes = 4'b0001 << haddr[1:0];
       3'd1: transfer_lanes = haddr[0] ? 4'b0000 : (haddr[1] ? 4'b1100 : 4'b0011);
-      3'd2: transfer_lanes = (haddr[1:0] == 2'b00) ? 4'b1111 : 4'b0000;
+      3'd2, 3'd3: transfer_lanes = (haddr[1:0] == 2'b00) ? 4'b1111 : 4'b0000;
       default: transfer_lanes = 4'b0000;
     endcase
   end
