--- a/tb/pnc_tb.sv	2026-12-23 04:34:54.619361747 +0000
+++ b/tb/pnc_tb.sv	2026-12-23 04:36:34.851285675 +0000
@@ -33,7 +33,7 @@
   localparam logic [9:0] ADDR_LENGTH = 10'h00B;
   localparam logic [9:0] ADDR_WEIGHT = 10'h100;
 
-  localparam logic [31:0] ID_VALUE = 32'h504E_4302;
+  localparam logic [31:0] ID_VALUE = 32'h504E_4303;
   localparam logic [31:0] LENGTH_VALUE = LOG2_LEN;
   localparam logic [31:0] SCALE_RESET = 32'h0000_00FF;
   localparam logic [23:0] DELAY_MIN = 24'h01_0000;
@@ -44,6 +44,7 @@
   localparam int STATUS_OVERFLOW = 2;
   localparam int STATUS_BIST_DONE = 3;
   localparam int STATUS_BIST_FAIL = 4;
+  localparam int STATUS_CLAMP_HIGH = 5;
 
   localparam int CHECK_NONE = 0;
   localparam int CHECK_STRICT = 1;
@@ -302,6 +303,7 @@
   logic [23:0] delay_expected = DELAY_MIN;
   logic [23:0] delay_last_transfer = DELAY_MIN;
   bit clamp_expected = 1'b0;
+  bit clamp_high_expected = 1'b0;
   bit cadence_expected = 1'b0;
 
   // window delay monitor state
@@ -349,6 +351,7 @@
     samples_sent = 0;
     delay_expected = DELAY_MIN;
     clamp_expected = 1'b0;
+    clamp_high_expected = 1'b0;
     cadence_expected = 1'b0;
     // leaves the caller at the falling edge of the first cycle out of reset
     @(negedge clk);
@@ -518,6 +521,7 @@
       transfer_cycle[delay_next] = cycle;
       delay_next++;
       if (clamp_delay(value) !== value) clamp_expected = 1'b1;
+      if (value > DELAY_MAX) clamp_high_expected = 1'b1;
     end
   endtask
 
@@ -845,10 +849,10 @@
     if (out_index != start) fail($sformatf("%0d outputs after the last expected one", out_index - start));
   endtask
 
-  task automatic check_status(input logic [4:0] expected, input string what);
+  task automatic check_status(input logic [5:0] expected, input string what);
     logic [31:0] data;
     reg_read(ADDR_STATUS, data);
-    if (data !== {27'd0, expected}) fail($sformatf("%s: STATUS is 0x%08x, expected 0x%08x", what, data, {27'd0, expected}));
+    if (data !== {26'd0, expected}) fail($sformatf("%s: STATUS is 0x%08x, expected 0x%08x", what, data, {26'd0, expected}));
   endtask
 
   task automatic check_counters(input int blocks);
@@ -871,7 +875,7 @@
     send_stream(0, samples_count);
     wait_outputs(expect_count, 4000);
     expect_quiet(700);
-    check_status({2'b00, 1'b0, clamp_expected, cadence_expected}, name);
+    check_status({clamp_high_expected, 2'b00, 1'b0, clamp_expected, cadence_expected}, name);
     check_counters(expect_count / BLOCK);
   endtask
 
@@ -960,7 +964,7 @@
         wait (out_index >= stalled * BLOCK);
         ready_mode = READY_ALWAYS;
         drops_before_stall = predicted_drops;
-        check_status(5'b00000, "after the short stalls");
+        check_status(6'b000000, "after the short stalls");
 
         // One stall then drops blocks. The drain of the stalled block is placed
         // in the middle of the gap between the decision windows of the third
@@ -980,7 +984,7 @@
     if (drops_before_stall != 0) fail("a block was predicted lost during the short stalls");
     if (predicted_drops == 0) fail("the long stall dropped no block");
     $display("%0d blocks output, %0d dropped", received_blocks, predicted_drops);
-    check_status({2'b00, predicted_drops != 0, clamp_expected, cadence_expected}, "after the long stall");
+    check_status({clamp_high_expected, 2'b00, predicted_drops != 0, clamp_expected, cadence_expected}, "after the long stall");
     check_counters(received_blocks);
   endtask
 
@@ -1052,7 +1056,7 @@
     drive_idle();
     wait_outputs(2 * BLOCK, 4000);
     expect_quiet(2000);
-    check_status(5'b00001, "after a late sample while the engine is busy");
+    check_status(6'b000001, "after a late sample while the engine is busy");
     check_counters(2);
   endtask
 
@@ -1089,7 +1093,7 @@
     $display("blocks: %0d old, %0d new, %0d during the change", blocks_old, blocks_new, blocks_mixed);
     if (blocks_old < 2) fail("fewer than two blocks used the old weights");
     if (blocks_new < blocks / 4) fail($sformatf("only %0d of %0d blocks came after the weight change", blocks_new, blocks));
-    check_status({2'b00, 1'b0, clamp_expected, cadence_expected}, "weights");
+    check_status({clamp_high_expected, 2'b00, 1'b0, clamp_expected, cadence_expected}, "weights");
     check_counters(blocks);
 
     // the new set survives a core reset, checked on the first blocks of a second stream
@@ -1101,7 +1105,7 @@
     send_stream(0, second_blocks * BLOCK);
     wait_outputs(second_blocks * BLOCK, 4000);
     expect_quiet(700);
-    check_status({2'b00, 1'b0, clamp_expected, cadence_expected}, "second weight set");
+    check_status({clamp_high_expected, 2'b00, 1'b0, clamp_expected, cadence_expected}, "second weight set");
     check_counters(second_blocks);
   endtask
 
@@ -1194,9 +1198,16 @@
     join
     wait_outputs(expect_count, 4000);
     expect_quiet(700);
-    check_status({2'b00, 1'b0, clamp_expected, cadence_expected}, "after the port reset");
+    check_status({clamp_high_expected, 2'b00, 1'b0, clamp_expected, cadence_expected}, "after the port reset");
     check_counters(expect_count / BLOCK);
 
+    // CLAMP_HIGH is core state, which a port reset leaves alone
+    lone_delay(24'hFF_F000);
+    repeat (4) @(negedge clk);
+    check_status(6'b100010, "after a delay above range");
+    reg_reset(3);
+    reg_expect(ADDR_STATUS, 32'h22, "STATUS in the first cycle after a port reset");
+
     // A port reset up to 8 ns after the port takes a write withdraws the request
     // while the core may have seen it for one cycle. The write then completes or
     // is lost, and is never acknowledged.
@@ -1297,12 +1308,18 @@
     reg_expect(ADDR_DELAY, 32'h000C_8000, "DELAY offered in the first cycle out of reset");
     reg_expect(ADDR_REF_FREQ, 32'h0, "REF_FREQ after a core reset");
     reg_expect(ADDR_SCALE, SCALE_RESET, "SCALE after a core reset");
-    check_status(5'b00000, "after the first samples out of reset");
+    check_status(6'b000000, "after the first samples out of reset");
     wait_outputs(outputs + samples_sent / BLOCK * BLOCK, 4000);
     expect_quiet(700);
 
-    // the whole case again from a quiet reset
+    // CLAMP_HIGH through a core reset
+    lone_delay(24'hFF_F000);
+    repeat (4) @(negedge clk);
+    check_status(6'b100010, "after a delay above range");
     core_reset(6);
+    reg_expect(ADDR_STATUS, 32'h0, "STATUS in the first cycle after a core reset");
+
+    // the whole case again from a quiet reset
     run_case("drain");
   endtask
 
@@ -1352,7 +1369,7 @@
         reg_write(ADDR_WEIGHT + 10'd7, 32'hCAFE_F00D);
         reg_expect(ADDR_WEIGHT + 10'd7, 32'h0, "weight read during the self-test");
         if (bist_done === 1'b1) fail("the self-test finished before the register accesses");
-        check_status(5'b00000, "during the self-test");
+        check_status(6'b000000, "during the self-test");
         while (bist_done !== 1'b1 && cycle - core_release_cycle < 4 * BIST_CYCLES) @(negedge clk);
         stream_stop = 1'b1;
       end
@@ -1385,7 +1402,7 @@
     join
     run_self_test(BIST_CYCLES);
     if (bist_fail !== 1'b0) fail("bist_fail is high on good memories");
-    check_status(5'b01000, "after the self-test");
+    check_status(6'b001000, "after the self-test");
     reg_expect(ADDR_BIST_RESULT, 32'h0, "BIST_RESULT");
 
     core_reset_assert();
@@ -1396,7 +1413,7 @@
     core_reset_release();
     repeat (20) @(negedge clk);
     if (bist_done !== 1'b0) fail("bist_done is high after a reset without self-test");
-    check_status(5'b00000, "after the reset that ends the self-test");
+    check_status(6'b000000, "after the reset that ends the self-test");
 
     // the march leaves the weights overwritten, so only check that access works again
     reg_write(ADDR_WEIGHT + 10'd7, 32'h1234_5678);
@@ -1420,7 +1437,7 @@
     // reset synchronizer is bypassed, which takes its two cycles off the time.
     run_self_test(BIST_CYCLES - 2);
     if (bist_fail !== 1'b1) fail("bist_fail is low after a self-test on disabled macros");
-    check_status(5'b11000, "after the self-test in test mode");
+    check_status(6'b011000, "after the self-test in test mode");
     reg_expect(ADDR_BIST_RESULT, 32'h0000_1FFF, "BIST_RESULT in test mode");
   endtask
 
@@ -1448,7 +1465,7 @@
     $display("%s: sample 255 in cycle %0d, wd_ready rose in cycle %0d, delays taken %0d", what, wd_settle_cycle, wd_first_rise, delay_next);
     wait_outputs(expect_count, 4000);
     expect_quiet(300);
-    check_status({2'b00, 1'b0, clamp_expected, cadence_expected}, what);
+    check_status({clamp_high_expected, 2'b00, 1'b0, clamp_expected, cadence_expected}, what);
     check_counters(expect_count / BLOCK);
     check_first_rise(what);
   endtask
@@ -1563,6 +1580,64 @@
     finish_holdoff("delay offered after the self-test");
   endtask
 
+  // A high-clamp transfer is moved one clk cycle a step across a write of 0x22 to STATUS, so that in one
+  // step the event and the clearing write meet in the same cycle. The ports do not show that cycle, but
+  // CLAMP (bit 1) has the same event and the same write, so CLAMP_HIGH must read like it after every step.
+  localparam int SWEEP_FIRST = -4;
+  localparam int SWEEP_LAST = 6;
+
+  task automatic clamp_high_sweep();
+    int shift;
+    int target;
+    int first_set;
+    bit broken;
+    realtime launch_ns;
+    realtime after_edge_ns;
+    logic [31:0] data;
+
+    first_set = SWEEP_LAST + 1;
+    broken = 1'b0;
+    for (shift = SWEEP_FIRST; shift <= SWEEP_LAST; shift++) begin
+      lone_sample(6);
+
+      // The host raises rp_req on the next falling reg_clk edge, and the port passes it to the core on the
+      // second rising edge after that, 50 ns from here. The transfer is counted from the first clk edge
+      // after that rising edge, so the meeting falls on the same shift in every step. A start whose edge
+      // lies within 0.5 ns of a clk edge is skipped, because the order of the two would be a race.
+      do begin
+        @(negedge reg_clk);
+        launch_ns = $realtime + 50.0;
+        target = int'($floor((launch_ns - edge_ns(0)) / period_ns)) + 1;
+        after_edge_ns = launch_ns - edge_ns(target - 1);
+      end while (after_edge_ns < 0.5 || edge_ns(target) - launch_ns < 0.5);
+      target += shift;
+
+      fork
+        reg_write(ADDR_STATUS, 32'h22);
+        begin
+          do @(negedge clk); while (cycle < target);
+          if (cycle != target || wd_ready !== 1'b1)
+            fail($sformatf("sweep shift %0d: no transfer in cycle %0d (cycle %0d, wd_ready %b)", shift, target, cycle, wd_ready));
+          wd_valid = 1'b1;
+          wd_delay = 24'hFF_F000;
+          @(negedge clk);
+          wd_valid = 1'b0;
+        end
+      join
+
+      reg_read(ADDR_STATUS, data);
+      if (data[STATUS_CLAMP_HIGH] !== data[STATUS_CLAMP])
+        fail($sformatf("sweep shift %0d: STATUS is 0x%08x, CLAMP_HIGH differs from CLAMP", shift, data));
+      if (data[STATUS_CLAMP_HIGH] === 1'b1 && first_set > SWEEP_LAST) first_set = shift;
+      if (data[STATUS_CLAMP_HIGH] !== 1'b1 && first_set <= SWEEP_LAST) broken = 1'b1;
+    end
+
+    $display("CLAMP_HIGH sweep: cleared up to shift %0d, set from shift %0d", first_set - 1, first_set);
+    if (first_set == SWEEP_FIRST || first_set > SWEEP_LAST)
+      fail($sformatf("the sweep from shift %0d to %0d did not cross the clearing write", SWEEP_FIRST, SWEEP_LAST));
+    if (broken) fail("CLAMP_HIGH was cleared by a write that came before its event");
+  endtask
+
   task automatic test_registers();
     int entry;
     int n;
@@ -1570,6 +1645,8 @@
     int spacings [0:3] = '{1, 2, 4, 5};
     logic [31:0] observe_first;
     logic [31:0] observe_second;
+    logic [31:0] data;
+    bit done;
     logic [31:0] history_observe [0:3];
     logic [11:0] reference_i [0:3] = '{12'h400, 12'h000, 12'h300, 12'hC00};
     logic [11:0] reference_q [0:3] = '{12'h000, 12'h400, 12'h300, 12'h100};
@@ -1674,13 +1751,21 @@
     lone_delay(24'hFF_F000);
     lone_sample(4);
     reg_expect(ADDR_DELAY, {8'd0, DELAY_MAX}, "DELAY after 1023.75");
-    reg_expect(ADDR_STATUS, 32'h3, "STATUS after a late sample and a delay above range");
+    reg_expect(ADDR_STATUS, 32'h23, "STATUS after a late sample and a delay above range");
     reg_write(ADDR_STATUS, 32'h0);
-    reg_expect(ADDR_STATUS, 32'h3, "STATUS after a write of zero");
+    reg_expect(ADDR_STATUS, 32'h23, "STATUS after a write of zero");
     reg_write(ADDR_STATUS, 32'h1);
-    reg_expect(ADDR_STATUS, 32'h2, "STATUS after clearing CADENCE");
+    reg_expect(ADDR_STATUS, 32'h22, "STATUS after clearing CADENCE");
     reg_write(ADDR_STATUS, 32'h2);
-    reg_expect(ADDR_STATUS, 32'h0, "STATUS after clearing CLAMP");
+    reg_expect(ADDR_STATUS, 32'h20, "STATUS after clearing CLAMP");
+
+    // bit 5 written at every address one bit away from STATUS, and a read of STATUS with bit 5 on rp_wdata
+    for (entry = 0; entry < 10; entry++) reg_write(ADDR_STATUS ^ (10'd1 << entry), 32'h20);
+    reg_access(1'b0, ADDR_STATUS, 32'h20, data, done);
+    if (data !== 32'h20) fail($sformatf("STATUS read with bit 5 on rp_wdata gives 0x%08x, expected 0x00000020", data));
+    reg_expect(ADDR_STATUS, 32'h20, "STATUS after writes of bit 5 near its address and a read");
+    reg_write(ADDR_STATUS, 32'h20);
+    reg_expect(ADDR_STATUS, 32'h0, "STATUS after clearing CLAMP_HIGH");
 
     lone_delay(24'h00_4000);
     lone_sample(5);
@@ -1724,6 +1809,20 @@
     reg_expect(ADDR_SAMPLE_COUNT, HOLD_OFF_SAMPLES + 246, "SAMPLE_COUNT after the trains");
     reg_write(ADDR_STATUS, 32'h1);
 
+    // CLAMP_HIGH at the upper bound itself, and cleared alone
+    lone_delay(DELAY_MAX);
+    lone_sample(4);
+    reg_expect(ADDR_DELAY, {8'd0, DELAY_MAX}, "DELAY after 1019.0");
+    reg_expect(ADDR_STATUS, 32'h1, "STATUS after a late sample and a delay of 1019.0");
+    lone_delay(24'hFF_F000);
+    lone_sample(5);
+    reg_expect(ADDR_STATUS, 32'h23, "STATUS after a second delay above range");
+    reg_write(ADDR_STATUS, 32'h20);
+    reg_expect(ADDR_STATUS, 32'h3, "STATUS after clearing CLAMP_HIGH alone");
+    reg_write(ADDR_STATUS, 32'h3);
+
+    clamp_high_sweep();
+
     // a core reset returns every register but the weights to its reset value
     core_reset(6);
     reg_expect(ADDR_CONTROL, 32'h0, "CONTROL after a core reset");
