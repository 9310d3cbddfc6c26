deliberate test bug: the data phase takes its byte lanes from the live haddr[1:0], which by then
belongs to the next transfer, and keeps only the size from the address phase.
--- a/build/eco/byte_writes/src/rtl/ahb_registers.sv
+++ b/build/eco/byte_writes/src/rtl/ahb_registers.sv
@@ -60,15 +60,25 @@
   end
 
   logic [3:0] data_phase_lanes;
+  logic [2:0] data_phase_size;
+
+  always_comb begin
+    case (data_phase_size)
+      3'd0: data_phase_lanes = data_phase_write ? 4'b0001 << haddr[1:0] : 4'b0000;
+      3'd1: data_phase_lanes = (data_phase_write && !haddr[0]) ? (haddr[1] ? 4'b1100 : 4'b0011) : 4'b0000;
+      3'd2: data_phase_lanes = (data_phase_write && haddr[1:0] == 2'b00) ? 4'b1111 : 4'b0000;
+      default: data_phase_lanes = 4'b0000;
+    endcase
+  end
 
   always_ff @(posedge clk) begin
     if (reset) begin
       data_phase_write <= 1'b0;
-      data_phase_lanes <= '0;
+      data_phase_size <= 3'd2;
       data_phase_word <= ID_WORD;
     end else begin
       data_phase_write <= transfer && hwrite;
-      data_phase_lanes <= (transfer && hwrite) ? transfer_lanes : 4'b0000;
+      data_phase_size <= hsize;
       if (transfer) begin
         data_phase_word <= haddr[7:2];
       end
