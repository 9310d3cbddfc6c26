deliberate test bug: a W1C write to STATUS clears bits whatever its byte lanes.
--- a/build/eco/byte_writes/src/rtl/ahb_registers.sv
+++ b/build/eco/byte_writes/src/rtl/ahb_registers.sv
@@ -83,7 +83,7 @@
 
   assign write_control = data_phase_write && (data_phase_word == CONTROL_WORD) && data_phase_lanes[0];
   assign write_latency = data_phase_write && (data_phase_word == LATENCY_WORD);
-  assign write_status = data_phase_write && (data_phase_word == STATUS_WORD) && data_phase_lanes[0];
+  assign write_status = data_phase_write && (data_phase_word == STATUS_WORD);
 
   // control and latency
   logic [1:0] interrupt_enable;
