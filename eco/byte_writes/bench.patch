--- a/tb/ahb_lite_master.sv
+++ b/tb/ahb_lite_master.sv
@@ -22,12 +22,22 @@
 
   localparam logic [1:0] TRANS_IDLE = 2'b00;
   localparam logic [1:0] TRANS_NONSEQ = 2'b10;
+  localparam logic [2:0] SIZE_WORD = 3'd2;
+
+  // Actions tied to one transfer
+  localparam int ACTION_NONE = 0;
+  localparam int ACTION_FABRIC_RESET = 1;
+  localparam int ACTION_MARK = 2;
+  localparam int ACTION_SHORT_FABRIC_RESET = 3;
+  localparam int DATA_PHASE_RESET_CYCLES = 3;
 
   // Pending transfers, oldest first
   logic        queue_write[$];
   logic [31:0] queue_address[$];
   logic [31:0] queue_data[$];
   logic [31:0] queue_mask[$];
+  logic [2:0]  queue_size[$];
+  int          queue_action[$];
   int          issued = 0;
   int          started = 0;
   int          completed = 0;
@@ -39,14 +49,27 @@
   logic [31:0] address_address;
   logic [31:0] address_data;
   logic [31:0] address_mask;
+  logic [2:0]  address_size;
+  int          address_action;
   int          address_ticket;
   logic        data_valid = 1'b0;
   logic        data_write;
   logic [31:0] data_address;
   logic [31:0] data_data;
   logic [31:0] data_mask;
+  logic [2:0]  data_size;
   int          data_ticket;
 
+  // Write repeated while the queue is empty
+  bit          repeat_active = 1'b0;
+  logic [31:0] repeat_address;
+  logic [2:0]  repeat_size;
+  logic [31:0] repeat_data;
+  int          repeats_done = 0;
+
+  // Address phases of marked transfers
+  int          marked_address_phases = 0;
+
   // Reset state
   int          reset_left = 4;
   int          reset_pending = 0;
@@ -76,11 +99,14 @@
   endfunction
 
   // Queue a transfer, checking a read with a nonzero mask
-  function automatic int post(logic write, logic [31:0] address, logic [31:0] data, logic [31:0] mask);
+  function automatic int post(logic write, logic [31:0] address, logic [31:0] data, logic [31:0] mask,
+                              logic [2:0] size = SIZE_WORD, int action = ACTION_NONE);
     queue_write.push_back(write);
     queue_address.push_back(address);
     queue_data.push_back(data);
     queue_mask.push_back(mask);
+    queue_size.push_back(size);
+    queue_action.push_back(action);
     issued++;
     return issued - 1;
   endfunction
@@ -90,8 +116,20 @@
     reset_pending = length;
   endfunction
 
-  task automatic write(logic [31:0] address, logic [31:0] data);
-    void'(post(1'b1, address, data, 32'h0));
+  // Repeat one write in every free cycle until stopped
+  function automatic void start_repeat(logic [31:0] address, logic [2:0] size, logic [31:0] data);
+    repeat_address = address;
+    repeat_size = size;
+    repeat_data = data;
+    repeat_active = 1'b1;
+  endfunction
+
+  function automatic void stop_repeat();
+    repeat_active = 1'b0;
+  endfunction
+
+  task automatic write(logic [31:0] address, logic [31:0] data, logic [2:0] size = SIZE_WORD);
+    void'(post(1'b1, address, data, 32'h0, size));
   endtask
 
   task automatic read(logic [31:0] address, output logic [31:0] data);
@@ -101,14 +139,15 @@
     data = read_data[ticket % 64];
   endtask
 
-  task automatic read_check(logic [31:0] address, logic [31:0] expected, logic [31:0] mask);
+  task automatic read_check(logic [31:0] address, logic [31:0] expected, logic [31:0] mask,
+                            logic [2:0] size = SIZE_WORD);
     int ticket;
-    ticket = post(1'b0, address, expected, mask);
+    ticket = post(1'b0, address, expected, mask, size);
     wait (completed > ticket);
   endtask
 
   task automatic drain();
-    wait (completed == issued && reset_left == 0 && reset_pending == 0);
+    wait (completed == issued && reset_left == 0 && reset_pending == 0 && !data_valid);
   endtask
 
   task automatic idle(int cycles);
@@ -147,10 +186,13 @@
       if (!data_write) begin
         read_data[data_ticket % 64] = hrdata;
         if (data_mask != 0 && (hrdata & data_mask) !== (data_data & data_mask))
-          report($sformatf("read of 0x%02h returned 0x%08h, expected 0x%08h (mask 0x%08h)",
-                           data_address, hrdata, data_data, data_mask));
+          report($sformatf("read of 0x%02h (size %0d) returned 0x%08h, expected 0x%08h (mask 0x%08h)",
+                           data_address, data_size, hrdata, data_data, data_mask));
       end
-      completed++;
+      if (data_ticket >= 0)
+        completed++;
+      else
+        repeats_done++;
       data_valid = 1'b0;
     end
 
@@ -161,7 +203,8 @@
       reset_count++;
       if (address_valid) begin
         report($sformatf("transfer to 0x%02h lost in a fabric reset", address_address));
-        completed++;
+        if (address_ticket >= 0)
+          completed++;
         address_valid = 1'b0;
       end
     end
@@ -173,8 +216,15 @@
       data_address = address_address;
       data_data = address_data;
       data_mask = address_mask;
+      data_size = address_size;
       data_ticket = address_ticket;
       address_valid = 1'b0;
+
+      // reset in the data phase of a marked transfer
+      if (address_action == ACTION_FABRIC_RESET || address_action == ACTION_SHORT_FABRIC_RESET) begin
+        reset_left = address_action == ACTION_FABRIC_RESET ? DATA_PHASE_RESET_CYCLES : 1;
+        reset_count++;
+      end
     end
     hwdata <= (data_valid && data_write) ? data_data : random32();
 
@@ -190,8 +240,21 @@
         address_address = queue_address.pop_front();
         address_data = queue_data.pop_front();
         address_mask = queue_mask.pop_front();
+        address_size = queue_size.pop_front();
+        address_action = queue_action.pop_front();
         address_ticket = started;
         started++;
+        if (address_action == ACTION_MARK)
+          marked_address_phases++;
+      end else if (repeat_active) begin
+        address_valid = 1'b1;
+        address_write = 1'b1;
+        address_address = repeat_address;
+        address_data = repeat_data;
+        address_mask = 32'h0;
+        address_size = repeat_size;
+        address_action = ACTION_NONE;
+        address_ticket = -1;
       end
     end
 
@@ -200,7 +263,7 @@
       htrans <= TRANS_NONSEQ;
       haddr <= address_address;
       hwrite <= address_write;
-      hsize <= 3'(random32() % 3);
+      hsize <= address_size;
       hprot <= 4'(random32());
     end else begin
       hsel <= random32() % 2 == 0;
--- a/tb/tile_prescheduler_tb.sv
+++ b/tb/tile_prescheduler_tb.sv
@@ -12,15 +12,28 @@
   localparam logic [31:0] REG_LATE_COUNT = 32'h10;
   localparam logic [31:0] REG_DUPLICATE_COUNT = 32'h14;
   localparam logic [31:0] REG_DEPTH = 32'h18;
-  localparam logic [31:0] ID_VALUE = 32'h4D495131;
+  localparam logic [31:0] ID_VALUE = 32'h4D495132;
   localparam logic [31:0] LATENCY_RESET = 32'h20181008;
 
+  // Transfer sizes and master actions
+  localparam logic [2:0] SIZE_BYTE = 3'd0;
+  localparam logic [2:0] SIZE_HALFWORD = 3'd1;
+  localparam logic [2:0] SIZE_WORD = 3'd2;
+  localparam int ACTION_FABRIC_RESET = 1;
+  localparam int ACTION_MARK = 2;
+  localparam int ACTION_SHORT_FABRIC_RESET = 3;
+
+  // The case files of the byte-lane write ECO stand in its source copy.
+  localparam string CASE_FOLDER = "build/eco/byte_writes/src/tests/cases/";
+
   localparam int OPERAND_LATENCY_LIMIT = 6;
   localparam int QUIET_CYCLES = 10;
   localparam int INITIAL_RESET_CYCLES = 8;
   localparam int LOAD_READY_RISE_EDGE = 3;
   localparam int ARM_TIMEOUT = 4000;
   localparam int ERROR_LIMIT = 10;
+  localparam int NARROW_WRITE_RESET_CYCLES = 24;
+  localparam int W1C_TAIL_CYCLES = 200;
 
   localparam int SEGMENT_IDLE = 0;
   localparam int SEGMENT_ARMED = 1;
@@ -224,6 +237,13 @@
   int           release_cycle[$];
   logic [4:0]   release_tag[$];
 
+  // Register transfers ahead of the segments
+  bit           transfer_write[$];
+  logic [31:0]  transfer_address[$];
+  logic [2:0]   transfer_size[$];
+  logic [31:0]  transfer_data[$];
+  logic [31:0]  transfer_mask[$];
+
   // Case fields, where -1 or hex_bad marks a malformed one
   bit hex_bad;
 
@@ -289,7 +309,7 @@
     string        line;
     string        word[0:6];
     int           number[0:3];
-    logic [255:0] wide[0:1];
+    logic [255:0] wide[0:2];
     bit           good;
     bit           in_segment;
 
@@ -400,6 +420,25 @@
         good = number[0] >= 0 && number[1] > 0 && segment_core_reset_cycle[segment] < 0;
         segment_core_reset_cycle[segment] = number[0];
         segment_core_reset_length[segment] = number[1];
+      end else if (word[0] == "ahb" && word[1] == "write" && count == 5 && !in_segment) begin
+        wide[0] = hex(word[2], 8);
+        wide[1] = hex(word[4], 8);
+        good = number[2] >= 0 && number[2] <= 7;
+        transfer_write.push_back(1'b1);
+        transfer_address.push_back(wide[0][31:0]);
+        transfer_size.push_back(3'(number[2]));
+        transfer_data.push_back(wide[1][31:0]);
+        transfer_mask.push_back(32'h0);
+      end else if (word[0] == "ahb" && word[1] == "read" && count == 6 && !in_segment) begin
+        wide[0] = hex(word[2], 8);
+        wide[1] = hex(word[4], 8);
+        wide[2] = hex(word[5], 8);
+        good = number[2] >= 0 && number[2] <= 7;
+        transfer_write.push_back(1'b0);
+        transfer_address.push_back(wide[0][31:0]);
+        transfer_size.push_back(3'(number[2]));
+        transfer_data.push_back(wide[1][31:0]);
+        transfer_mask.push_back(wide[2][31:0]);
       end else if (word[0] == "fabric_reset" && count == 3 && in_segment) begin
         good = number[0] >= 0 && number[1] > 0 && segment_fabric_reset_cycle[segment] < 0;
         segment_fabric_reset_cycle[segment] = number[0];
@@ -579,10 +618,16 @@
     early_land_done = 1'b0;
     injected_land_first = -1;
     injected_land_last = -1;
-    if (injection_wanted && injections_made == 0 && segment_core_reset_cycle[s] < 0)
+    if (injection_wanted && injections_made == 0 && segment_core_reset_cycle[s] < 0 &&
+        (test_name != "byte_writes" || s == w1c_segment()))
       plan_duplicate_landing(s);
   endfunction
 
+  // Segment of the W1C stream
+  function automatic int w1c_segment();
+    return segment_name.size() - 1;
+  endfunction
+
   // Plan repeat landings on the entry that stays full longest
   // A burst of up to 20 repeats takes DUPLICATE_COUNT past 16, so its upper bits are tested too.
   function automatic void plan_duplicate_landing(int s);
@@ -973,7 +1018,19 @@
     ahb.request_reset(length);
   endfunction
 
+  // Interrupt pulses
+  int irq_rises = 0;
+  bit irq_previous = 1'b0;
+
+  always @(posedge fabric_clk) begin
+    if (ahb_irq === 1'b1 && !irq_previous)
+      irq_rises++;
+    irq_previous = ahb_irq === 1'b1;
+  end
+
   // Core clock process
+  int marks_seen = 0;
+
   always @(posedge core_clk) begin
     pass_through_cycle();
     reset_output_cycle();
@@ -1007,6 +1064,14 @@
     else
       drive_idle();
 
+    // start a core reset at a marked transfer
+    if (ahb.marked_address_phases > marks_seen) begin
+      marks_seen = ahb.marked_address_phases;
+      core_reset_left = NARROW_WRITE_RESET_CYCLES;
+      $display("core reset for %0d cycles from core cycle %0d, at a marked AHB transfer",
+               NARROW_WRITE_RESET_CYCLES, cycle + 1);
+    end
+
     // drive core reset
     if (core_reset_left > 0) begin
       if (core_rst_n) begin
@@ -1058,10 +1123,138 @@
   endtask
 
   task automatic write_latency(logic [31:0] value);
-    ahb.write(REG_LATENCY, value);
+    if (test_name == "byte_writes")
+      write_latency_narrow(value);
+    else
+      ahb.write(REG_LATENCY, value);
     latency_register = value;
   endtask
 
+  // Write the bytes of LATENCY that change
+  // A halfword goes where both of its bytes change, else a byte. Lanes that are not written carry
+  // random data.
+  task automatic write_latency_narrow(logic [31:0] value);
+    logic [31:0] data;
+    logic [1:0]  changed;
+    for (int half = 0; half < 2; half++) begin
+      data = random32();
+      changed[0] = value[16*half +: 8] != latency_register[16*half +: 8];
+      changed[1] = value[16*half + 8 +: 8] != latency_register[16*half + 8 +: 8];
+      if (changed == 2'b11) begin
+        data[16*half +: 16] = value[16*half +: 16];
+        ahb.write(REG_LATENCY + 2 * half, data, SIZE_HALFWORD);
+        $display("LATENCY halfword %0d written with %04h", half, value[16*half +: 16]);
+      end else
+        for (int lane = 0; lane < 2; lane++)
+          if (changed[lane]) begin
+            data[16*half + 8*lane +: 8] = value[16*half + 8*lane +: 8];
+            ahb.write(REG_LATENCY + 2 * half + lane, data, SIZE_BYTE);
+            $display("LATENCY byte %0d written with %02h", 2 * half + lane, value[16*half + 8*lane +: 8]);
+          end
+    end
+  endtask
+
+  // Replay the case's register transfers
+  // They go out back to back, so every write meets its read in the next transfer.
+  task automatic register_transfers();
+    int writes;
+    int errors_before;
+    writes = 0;
+    errors_before = ahb_errors;
+    foreach (transfer_write[i]) begin
+      void'(ahb.post(transfer_write[i], transfer_address[i], transfer_data[i], transfer_mask[i],
+                     transfer_size[i]));
+      writes += transfer_write[i];
+    end
+    ahb.drain();
+    $display("register transfers: %0d writes and %0d reads from the case, %0d failed reads", writes,
+             transfer_write.size() - writes, ahb_errors - errors_before);
+  endtask
+
+  // Reset the fabric in the data phase of narrow writes
+  // The reset wins, so the reads in the first cycles after its release show reset values. The first
+  // reset lasts one cycle, so a write that beat it would not be covered by a later reset cycle.
+  task automatic fabric_reset_in_narrow_writes();
+    int resets_before;
+    resets_before = ahb.reset_count;
+    ahb.write(REG_CONTROL, 32'h3);
+    ahb.write(REG_LATENCY, 32'h11223344);
+    check_register("LATENCY before the fabric reset", REG_LATENCY, 32'h11223344, 32'hFFFFFFFF);
+    $display("fabric reset of one cycle in the data phase of a byte write to LATENCY");
+    void'(ahb.post(1'b1, REG_LATENCY + 1, 32'h5A5A5A5A, 32'h0, SIZE_BYTE, ACTION_SHORT_FABRIC_RESET));
+    void'(ahb.post(1'b0, REG_LATENCY, LATENCY_RESET, 32'hFFFFFFFF));
+    void'(ahb.post(1'b0, REG_CONTROL, 32'h0, 32'hFFFFFFFF));
+    void'(ahb.post(1'b0, REG_STATUS, 32'h0, 32'h6));
+    ahb.drain();
+
+    $display("fabric reset of three cycles in the data phase of a halfword write to CONTROL");
+    ahb.write(REG_CONTROL, 32'h2);
+    check_register("CONTROL before the fabric reset", REG_CONTROL, 32'h2, 32'hFFFFFFFF);
+    void'(ahb.post(1'b1, REG_CONTROL, 32'hA5C30001, 32'h0, SIZE_HALFWORD, ACTION_FABRIC_RESET));
+    void'(ahb.post(1'b0, REG_CONTROL, 32'h0, 32'hFFFFFFFF));
+    void'(ahb.post(1'b0, REG_LATENCY, LATENCY_RESET, 32'hFFFFFFFF));
+    ahb.drain();
+    latency_register = LATENCY_RESET;
+    if (ahb.reset_count != resets_before + 2)
+      fail($sformatf("%0d fabric resets in narrow writes, expected 2", ahb.reset_count - resets_before));
+    poll_current("after the fabric resets");
+  endtask
+
+  // Reset the core across a narrow LATENCY write
+  // The marked read goes just ahead of the writes, so the core is in reset from before the first
+  // write's data phase until after the last one.
+  task automatic core_reset_in_narrow_write(logic [31:0] value);
+    int resets_before;
+    resets_before = core_resets_done;
+    $display("core reset in the data phase of narrow LATENCY writes");
+    void'(ahb.post(1'b0, REG_LATENCY, latency_register, 32'hFFFFFFFF, SIZE_WORD, ACTION_MARK));
+    write_latency(value);
+    ahb.drain();
+    if (core_resets_done != resets_before + 1 || core_rst_n !== 1'b0)
+      fail("the core was not in reset when the narrow LATENCY writes ended");
+    check_register("LATENCY written in the core reset", REG_LATENCY, value, 32'hFFFFFFFF);
+    if (core_rst_n !== 1'b0)
+      fail("the core reset ended before LATENCY was read back");
+    poll_current("after the core reset in narrow writes");
+  endtask
+
+  // W1C of STATUS on each lane
+  task automatic status_lane_tests();
+    logic [31:0] status;
+    logic [31:0] address;
+    logic [2:0]  size;
+    ahb.read(REG_STATUS, status);
+    $display("status lanes: STATUS reads %08h", status);
+    if (status[1] !== 1'b1) begin
+      fail("STATUS.LATE is not set after the late fills, so W1C lanes are not tested");
+      return;
+    end
+
+    // write ones outside byte 0
+    for (int test = 0; test < 10; test++) begin
+      case (test)
+        0: begin address = REG_STATUS + 1; size = SIZE_BYTE; end
+        1: begin address = REG_STATUS + 2; size = SIZE_BYTE; end
+        2: begin address = REG_STATUS + 3; size = SIZE_BYTE; end
+        3: begin address = REG_STATUS + 2; size = SIZE_HALFWORD; end
+        4: begin address = REG_STATUS + 1; size = SIZE_HALFWORD; end
+        5: begin address = REG_STATUS + 3; size = SIZE_HALFWORD; end
+        6: begin address = REG_STATUS + 2; size = SIZE_WORD; end
+        7: begin address = REG_STATUS + 1; size = SIZE_WORD; end
+        8: begin address = REG_STATUS; size = 3'd3; end
+        default: begin address = REG_STATUS; size = 3'd7; end
+      endcase
+      ahb.write(address, 32'hFFFFFFFF, size);
+      check_register($sformatf("STATUS after W1C at 0x%02h, size %0d", address, size), REG_STATUS,
+                     32'h2, 32'h2);
+    end
+
+    // clear LATE with byte 0
+    ahb.write(REG_STATUS, 32'hFFFFFF02, SIZE_BYTE);
+    check_register("STATUS after a W1C byte of LATE", REG_STATUS, {status[2], 2'b00}, 32'h6);
+    $display("status lanes: 10 writes kept LATE, a byte write to byte 0 cleared it");
+  endtask
+
   task automatic arm_segment(int s, bit preoffer);
     @(negedge core_clk);
     prepare_segment(s);
@@ -1301,7 +1494,7 @@
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
     if (!$value$plusargs("case=%s", case_path))
-      case_path = {"tests/cases/", test_name, ".txt"};
+      case_path = {CASE_FOLDER, test_name, ".txt"};
     if (!$value$plusargs("period_ns=%f", core_period_ns))
       core_period_ns = 1.176;
     if (!$value$plusargs("depth=%d", expected_depth))
@@ -1324,7 +1517,7 @@
       watchdog_cycles += segment_last_cycle[s] + 3000;
     $display("case: %0d segments, %0d beats, %0d engine beats, %0d releases", segment_name.size(),
              beat_cycle.size(), engine_cycle.size(), release_cycle.size());
-    injection_wanted = test_name == "late_fill" || test_name == "random_1";
+    injection_wanted = test_name == "late_fill" || test_name == "random_1" || test_name == "byte_writes";
     settings_ready = 1'b1;
 
     // wait for reset
@@ -1338,6 +1531,10 @@
       fail($sformatf("DEPTH reads %0d, expected %0d", value, expected_depth));
     if (test_name == "config")
       register_tests();
+    if (transfer_write.size() > 0)
+      register_transfers();
+    if (test_name == "byte_writes")
+      fabric_reset_in_narrow_writes();
     if (test_name == "fabric_reset") begin
       ahb.write(REG_CONTROL, 32'h3);
     end
@@ -1355,14 +1552,35 @@
           poll_current($sformatf("before segment %s", segment_name[s]));
         else
           check_register("STATUS.CURRENT", REG_STATUS, 32'h1, 32'h1);
-        if (segment_latency[s] != latency_register) begin
+        if (segment_latency[s] != latency_register && test_name == "byte_writes" && s == 1)
+          core_reset_in_narrow_write(segment_latency[s]);
+        else if (segment_latency[s] != latency_register) begin
           write_latency(segment_latency[s]);
           poll_current($sformatf("after the LATENCY write of %s", segment_name[s]));
         end
+        if (test_name == "byte_writes" && s == w1c_segment())
+          ahb.write(REG_CONTROL, 32'h2);
         arm_segment(s, 1'b0);
       end
       wait (segment_state == SEGMENT_RUNNING);
 
+      // clear DUPLICATE with a byte write in every fabric cycle
+      // Every report then meets a W1C, so an interrupt pulse shows only where the set wins.
+      if (test_name == "byte_writes" && s == w1c_segment()) begin
+        irq_rises = 0;
+        $display("W1C byte writes of STATUS.DUPLICATE in every fabric cycle during %s", segment_name[s]);
+        ahb.start_repeat(REG_STATUS, SIZE_BYTE, 32'hFFFFFF04);
+        wait (segment_state == SEGMENT_DONE);
+        ahb.idle(W1C_TAIL_CYCLES);
+        ahb.stop_repeat();
+        ahb.drain();
+        $display("W1C stream: %0d writes, %0d interrupt pulses", ahb.repeats_done, irq_rises);
+        if (irq_rises == 0)
+          fail("no report set STATUS.DUPLICATE while the W1C byte writes ran");
+        check_register("STATUS after the W1C stream", REG_STATUS, 32'h0, 32'h4);
+        ahb.write(REG_CONTROL, 32'h0);
+      end
+
       // write LATENCY while the core is in reset
       // The core applies nothing before its first snapshot after the reset, so the next segment
       // must run on the new value.
@@ -1396,8 +1614,10 @@
 
     // check status
     core_wait(QUIET_CYCLES * 5);
+    if (test_name == "byte_writes")
+      status_lane_tests();
     status_tests();
-    if (test_name == "late_fill" && injections_made == 0)
+    if ((test_name == "late_fill" || test_name == "byte_writes") && injections_made == 0)
       fail("no landing could be repeated as a duplicate");
 
     // reset the fabric again
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -11,7 +11,9 @@
 Running it
 ----------
 
-You run the bench from the project's root, so that it finds ``tests/cases/``::
+You run the bench from the project's root. In the byte-lane write ECO the bench reads its case
+files from the ECO's source copy, ``build/eco/byte_writes/src/tests/cases/``, which ``make eco-source``
+writes::
 
     verilator --binary --timing -Wno-fatal -f FILES.f --top-module tile_prescheduler_tb
     obj_dir/Vtile_prescheduler_tb +test=workload +period_ns=1.176
@@ -27,7 +29,7 @@
      - use
    * - ``+test=NAME``
      - ``workload``
-     - the run, and the case file ``tests/cases/NAME.txt``
+     - the run, and the case file ``NAME.txt`` in the case folder
    * - ``+case=PATH``
      - from ``+test``
      - another case file for the same run
@@ -98,8 +100,8 @@
      - for every MOPA, the engine-beat cycle minus the case's issue cycle is at most 6.
    * - AHB response
      - ``ahb_hreadyout`` is 1 and ``ahb_hresp`` is 0 in every fabric cycle out of reset. Idle
-       cycles carry random ``hsel``, ``haddr`` and ``hwrite`` with ``htrans`` IDLE, and
-       ``hsize`` is random on every transfer.
+       cycles carry random ``hsel``, ``haddr`` and ``hwrite`` with ``htrans`` IDLE. Word
+       transfers use ``hsize`` 2, and the narrow and illegal transfers are listed with their runs.
    * - ``ID`` and ``DEPTH``
      - read after reset. ``DEPTH`` must equal ``+depth``.
    * - status counters
@@ -166,6 +168,12 @@
        while it is on and fails if the write has not completed before the release. The third
        segment starts like the second and must run on the new value from its first beat.
      - DR-3, DR-7, DR-8; cases 2 and 3 of the second review
+   * - ``+test=byte_writes``
+     - Byte-lane writes of release 1.3 (below), then three segments. The first runs on a
+       ``LATENCY`` written in bytes and halfwords. The second runs on a ``LATENCY`` whose narrow
+       writes meet a core reset. The third makes late FILLs and a burst of repeat landings while a
+       byte W1C of ``STATUS.DUPLICATE`` goes out in every fabric cycle.
+     - none
    * - ``+test=fabric_reset``
      - Fabric reset alone in mid-traffic, with the core's events unchanged. In the first fabric
        cycle after release the bench writes ``CONTROL`` and reads it back at once, then reads
@@ -184,6 +192,46 @@
   holds it, and stays set after a write of the same value.
 * W1C of clear bits changes nothing.
 
+Byte-lane writes
+----------------
+
+Release 1.3 writes only the active byte lanes. The case file of ``+test=byte_writes`` starts with
+register transfers that the reference model writes with its expected reads, as
+``ahb write ADDRESS SIZE DATA`` and ``ahb read ADDRESS SIZE VALUE MASK`` (hex, ``SIZE`` is
+``hsize``). The bench sends them back to back, so each write is read in the next transfer. They
+cover these cases:
+
+* Every byte and both halfwords of ``CONTROL``, ``LATENCY`` and ``STATUS``. The lanes that are
+  not written carry the complement of the register, so a write to a wrong lane shows.
+* Reads of every size and byte address, each returning the whole word.
+* Narrow writes to the read-only registers.
+* Every illegal transfer to each writable register: ``hsize`` 3 to 7, halfwords at offsets 1 and
+  3, and words at offsets 1 to 3. Each carries the complement of the register and changes nothing.
+
+The bench then checks the cases where requests meet, each with its expected outcome:
+
+.. list-table::
+   :header-rows: 1
+
+   * - case
+     - how the bench makes it
+   * - fabric reset in the data phase of a narrow write
+     - the master drives ``fabric_rst_n`` low from the data phase of a byte write to ``LATENCY``
+       for one cycle, and of a halfword write to ``CONTROL`` for three. Reads of ``LATENCY``,
+       ``CONTROL`` and ``STATUS`` from the first cycle after release return reset values.
+   * - core reset in the data phase of a narrow write
+     - a marked read ahead of the narrow ``LATENCY`` writes starts a core reset of 24 cycles,
+       which covers every data phase. ``LATENCY`` reads the new value while the core is still in
+       reset, ``STATUS.CURRENT`` sets after it, and the next segment runs on the new value.
+   * - W1C byte write of ``STATUS`` in the cycle a report sets the bit
+     - with the ``DUPLICATE`` interrupt enabled, a byte W1C goes out in every fabric cycle while
+       repeat landings raise ``DUPLICATE_COUNT``. Every report meets a W1C, so a set shows only
+       where it wins. The bench requires at least one ``ahb_irq`` pulse, and the bit must read 0
+       once the writes stop.
+
+At the end, with ``STATUS.LATE`` set, W1C writes of all ones to bytes 1 to 3, to the upper
+halfword and as illegal transfers keep the bit, and a byte write to byte 0 clears it.
+
 Where the bench chooses
 -----------------------
 
