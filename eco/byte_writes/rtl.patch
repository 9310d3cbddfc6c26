--- a/rtl/ahb_registers.sv
+++ b/rtl/ahb_registers.sv
@@ -32,7 +32,7 @@
   localparam logic [5:0] DUPLICATE_COUNT_WORD = 6'h05;
   localparam logic [5:0] DEPTH_WORD = 6'h06;
 
-  localparam logic [31:0] BLOCK_ID = 32'h4D49_5131;
+  localparam logic [31:0] BLOCK_ID = 32'h4D49_5132;
   localparam logic [31:0] LATENCY_RESET = 32'h2018_1008;
 
   // The slave never waits and never fails.
@@ -46,12 +46,29 @@
 
   assign transfer = hsel && hready && htrans[1];
 
+  // find the byte lanes of the transfer
+  // A size over a word or an address not aligned to its size is illegal and selects no lane, so it writes nothing.
+  logic [3:0] transfer_lanes;
+
+  always_comb begin
+    case (hsize)
+      3'd0: transfer_lanes = 4'b0001 << haddr[1:0];
+      3'd1: transfer_lanes = haddr[0] ? 4'b0000 : (haddr[1] ? 4'b1100 : 4'b0011);
+      3'd2: transfer_lanes = (haddr[1:0] == 2'b00) ? 4'b1111 : 4'b0000;
+      default: transfer_lanes = 4'b0000;
+    endcase
+  end
+
+  logic [3:0] data_phase_lanes;
+
   always_ff @(posedge clk) begin
     if (reset) begin
       data_phase_write <= 1'b0;
+      data_phase_lanes <= '0;
       data_phase_word <= ID_WORD;
     end else begin
       data_phase_write <= transfer && hwrite;
+      data_phase_lanes <= (transfer && hwrite) ? transfer_lanes : 4'b0000;
       if (transfer) begin
         data_phase_word <= haddr[7:2];
       end
@@ -59,13 +76,14 @@
   end
 
   // decode the write
+  // CONTROL and STATUS have fields in byte 0 alone.
   logic write_control;
   logic write_latency;
   logic write_status;
 
-  assign write_control = data_phase_write && (data_phase_word == CONTROL_WORD);
+  assign write_control = data_phase_write && (data_phase_word == CONTROL_WORD) && data_phase_lanes[0];
   assign write_latency = data_phase_write && (data_phase_word == LATENCY_WORD);
-  assign write_status = data_phase_write && (data_phase_word == STATUS_WORD);
+  assign write_status = data_phase_write && (data_phase_word == STATUS_WORD) && data_phase_lanes[0];
 
   // control and latency
   logic [1:0] interrupt_enable;
@@ -91,7 +109,11 @@
     if (reset) begin
       latency <= LATENCY_RESET;
     end else begin
-      latency <= hwdata;
+      for (int lane = 0; lane < 4; lane++) begin
+        if (data_phase_lanes[lane]) begin
+          latency[8*lane +: 8] <= hwdata[8*lane +: 8];
+        end
+      end
     end
   end
 
@@ -178,8 +200,8 @@
     endcase
   end
 
-  // Size, burst, protection, the sequential flag and the undecoded address bits are not used.
+  // Burst, protection, the sequential flag and the undecoded address bits are not used.
   logic unused_inputs;
-  assign unused_inputs = ^{hsize, hburst, hprot, htrans[0], haddr[31:8], haddr[1:0]};
+  assign unused_inputs = ^{hburst, hprot, htrans[0], haddr[31:8]};
 
 endmodule
