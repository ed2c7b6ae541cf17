diff -ruN a/tb/pnc_tb.sv b/tb/pnc_tb.sv
--- a/tb/pnc_tb.sv
+++ b/tb/pnc_tb.sv
@@ -16,6 +16,7 @@
   localparam int MAX_BLOCKS = 128;
   localparam int BREAK_PAUSE = 3000;
   localparam int REG_TIMEOUT = 600;
+  localparam int HOLD_OFF_SAMPLES = 256;
 
   localparam logic [9:0] ADDR_ID = 10'h000;
   localparam logic [9:0] ADDR_CONTROL = 10'h001;
@@ -282,6 +283,9 @@
   bit same_cycle_delays = 1'b0;
   int start_gap = 3;
   int delay_next = 0;
+  int transfer_cycle [0:64];
+  bit first_offer_timed = 1'b0;
+  int first_offer_shift = 0;
   logic [23:0] delay_expected = DELAY_MIN;
   logic [23:0] delay_last_transfer = DELAY_MIN;
   bit clamp_expected = 1'b0;
@@ -290,6 +294,10 @@
   // window delay monitor state
   bit wd_pending = 1'b0;
   int wd_free_cycle = 0;
+  int wd_samples = 0;
+  int wd_settle_cycle = -1;
+  int wd_open_cycle = 0;
+  int wd_first_rise = -1;
 
   // output bookkeeping
   int check_mode = CHECK_NONE;
@@ -318,8 +326,12 @@
     rst_n = 1'b1;
     core_release_cycle = cycle;
     wd_pending = 1'b0;
-    // wd_ready comes from a register that is still held in the first cycle out of reset
     wd_free_cycle = cycle + 3;
+    // wd_ready stays low until two cycles after sample 255 is at the pins
+    wd_samples = 0;
+    wd_settle_cycle = -1;
+    wd_open_cycle = 32'h7FFF_FFFF;
+    wd_first_rise = -1;
     out_presented = 1'b0;
     samples_sent = 0;
     delay_expected = DELAY_MIN;
@@ -441,6 +453,23 @@
     for (entry = 0; entry < regs_count; entry++) reg_expect(regs_mem[1 + entry][41:32], regs_mem[1 + entry][31:0], "setting of the case");
   endtask
 
+  function automatic int planned_in_cycle(input int n);
+    return stream_start_cycle + 3 * n;
+  endfunction
+
+  // A delay due before sample 256 is held off and applies from sample 256.
+  function automatic int delay_applies(input int entry);
+    return (delay_index(entry) < HOLD_OFF_SAMPLES) ? HOLD_OFF_SAMPLES : delay_index(entry);
+  endfunction
+
+  // The first delay of a hold-off case may be offered at a set cycle from sample 255 instead.
+  function automatic bit delay_due(input int n);
+    if (delay_next >= delays_count) return 1'b0;
+    if (delay_next == 0 && first_offer_timed)
+      return samples_sent > 0 && cycle >= planned_in_cycle(HOLD_OFF_SAMPLES - 1) + first_offer_shift;
+    return delay_index(delay_next) <= n;
+  endfunction
+
   // sample and window delay driver
   task automatic drive_idle();
     logic [31:0] garbage;
@@ -468,11 +497,12 @@
     logic [23:0] value;
     wd_valid = 1'b0;
     wd_delay = next_noise()[23:0];
-    if (delay_next >= delays_count || delay_index(delay_next) > n) return;
+    if (!delay_due(n)) return;
     value = delays_mem[1 + delay_next][23:0];
     wd_valid = 1'b1;
     wd_delay = value;
     if (wd_ready === 1'b1) begin
+      transfer_cycle[delay_next] = cycle;
       delay_next++;
       if (clamp_delay(value) !== value) clamp_expected = 1'b1;
     end
@@ -527,22 +557,18 @@
         wd_valid = 1'b0;
         return;
       end
-      if (delay_next < delays_count && delay_index(delay_next) <= n)
+      if (delay_next < delays_count && delay_applies(delay_next) <= n)
         fail($sformatf("the delay for sample %0d was not taken before it", n));
       if (n == first) stream_start_cycle = cycle;
       drive_sample(n);
       if (same_cycle_delays) offer_delay(n + 1);
-      else if (delay_next < delays_count && delay_index(delay_next) <= n) offer_delay(n);
+      else if (delay_due(n)) offer_delay(n);
       else wd_valid = 1'b0;
     end
     @(negedge clk);
     drive_idle();
     wd_valid = 1'b0;
   endtask
-
-  function automatic int planned_in_cycle(input int n);
-    return stream_start_cycle + 3 * n;
-  endfunction
 
   // core domain checks, a moment after the falling edge when every input has been driven
   always @(negedge clk) begin
@@ -555,10 +581,26 @@
         if (out_valid !== 1'b0) out_seen_in_bist = 1'b1;
         if (wd_ready !== 1'b0) fail("wd_ready is not low during the self-test");
       end else begin
-        if (wd_pending) begin
+        if (cycle < wd_open_cycle) begin
+          if (wd_ready !== 1'b0 && wd_samples < HOLD_OFF_SAMPLES)
+            fail($sformatf("wd_ready is high during the hold-off, after %0d samples since the core reset", wd_samples));
+          else if (wd_ready !== 1'b0)
+            fail($sformatf("wd_ready is high %0d cycle after sample 255, expected from the second cycle", cycle - wd_settle_cycle));
+        end else if (wd_pending) begin
           if (wd_ready !== 1'b0) fail("wd_ready is high while a window delay is pending");
+        end else if (cycle == wd_open_cycle) begin
+          if (wd_ready !== 1'b1) fail("wd_ready is low two cycles after sample 255, where the hold-off ends");
         end else if (cycle >= wd_free_cycle) begin
           if (wd_ready !== 1'b1) fail("wd_ready is low with no window delay pending");
+        end
+        if (wd_ready === 1'b1 && wd_first_rise < 0) wd_first_rise = cycle;
+        if (smp_valid && wd_samples < HOLD_OFF_SAMPLES) begin
+          wd_samples++;
+          if (wd_samples == HOLD_OFF_SAMPLES) begin
+            wd_settle_cycle = cycle;
+            wd_open_cycle = cycle + 2;
+            wd_free_cycle = cycle + 2;
+          end
         end
         if (wd_pending && smp_valid) begin
           wd_pending = 1'b0;
@@ -959,6 +1001,13 @@
   task automatic test_delays();
     same_cycle_delays = 1'b1;
     run_case("delays");
+    same_cycle_delays = 1'b0;
+
+    // hold-off streams on REF_FREQ 0xFC_0FFF
+    // The first delay is taken in the cycle of sample 256, so samples 256 and 257 both start a
+    // chirp. The second stream reads DELAY between a transfer and the sample that applies it.
+    holdoff_offset(3);
+    holdoff_cadence();
   endtask
 
   task automatic test_cadence();
@@ -1201,9 +1250,12 @@
         drive_sample(0);
         wd_valid = 1'b1;
         wd_delay = 24'h0C_8000;
+
+        // the delay waits out the hold-off while samples go on at the steady cadence
         while (wd_ready !== 1'b1) begin
           @(negedge clk);
           drive_idle();
+          if (cycle == in_cycle[0] + 3 * samples_sent) drive_sample(samples_sent);
         end
         @(negedge clk);
         wd_valid = 1'b0;
@@ -1222,7 +1274,8 @@
     reg_expect(ADDR_REF_FREQ, 32'h0, "REF_FREQ after a core reset");
     reg_expect(ADDR_SCALE, SCALE_RESET, "SCALE after a core reset");
     check_status(5'b00000, "after the first samples out of reset");
-    if (out_index != outputs) fail("outputs after a core reset and seven samples");
+    wait_outputs(outputs + samples_sent / BLOCK * BLOCK, 4000);
+    expect_quiet(700);
 
     // the whole case again from a quiet reset
     core_reset(6);
@@ -1347,6 +1400,145 @@
     reg_expect(ADDR_BIST_RESULT, 32'h0000_1FFF, "BIST_RESULT in test mode");
   endtask
 
+  // hold-off of the window delay after a core reset
+  task automatic check_first_rise(input string what);
+    if (wd_settle_cycle < 0) fail($sformatf("%s: sample 255 was never taken", what));
+    else if (wd_first_rise != wd_settle_cycle + 2)
+      fail($sformatf("%s: wd_ready first rose in cycle %0d, sample 255 was at the pins in cycle %0d", what, wd_first_rise, wd_settle_cycle));
+  endtask
+
+  task automatic check_transfer(input int entry, input int expected, input string what);
+    if (delay_next <= entry) fail($sformatf("%s: delay %0d was never taken", what, entry));
+    else if (transfer_cycle[entry] != expected)
+      fail($sformatf("%s: delay %0d was taken in cycle %0d, expected %0d (sample 255 in cycle %0d)", what, entry, transfer_cycle[entry], expected, wd_settle_cycle));
+  endtask
+
+  // The first delay is held on the port from the cycle in which the caller stands,
+  // the first out of reset.
+  task automatic offer_at_reset();
+    wd_valid = 1'b1;
+    wd_delay = delays_mem[1][23:0];
+  endtask
+
+  task automatic finish_holdoff(input string what);
+    $display("%s: sample 255 in cycle %0d, wd_ready rose in cycle %0d, delays taken %0d", what, wd_settle_cycle, wd_first_rise, delay_next);
+    wait_outputs(expect_count, 4000);
+    expect_quiet(300);
+    check_status({2'b00, 1'b0, clamp_expected, cadence_expected}, what);
+    check_counters(expect_count / BLOCK);
+    check_first_rise(what);
+  endtask
+
+  // delay offered at a given cycle from sample 255, whose smp_valid is at c
+  task automatic holdoff_offset(input int shift);
+    string what;
+    if (shift < 0) what = $sformatf("delay offered at c-%0d", -shift);
+    else what = $sformatf("delay offered at c+%0d", shift);
+    core_reset(6);
+    load_case(shift <= 2 ? "holdoff/early" : "holdoff/late");
+    load_registers();
+    start_checking(CHECK_STRICT);
+    first_offer_timed = 1'b1;
+    first_offer_shift = shift;
+    send_stream(0, samples_count);
+    first_offer_timed = 1'b0;
+    check_transfer(0, wd_settle_cycle + (shift < 2 ? 2 : shift), what);
+    finish_holdoff(what);
+  endtask
+
+  // The first delay is taken as the hold-off ends, and the input then pauses before sample 256,
+  // which restarts the stream. The second delay comes after the restart.
+  task automatic holdoff_cadence();
+    core_reset(6);
+    load_case("holdoff/cadence");
+    load_registers();
+    start_checking(CHECK_STRICT);
+    fork
+      send_stream(0, samples_count);
+      begin
+        wait (samples_sent == HOLD_OFF_SAMPLES && delay_next > 0);
+        reg_expect(ADDR_DELAY, {8'd0, DELAY_MIN}, "DELAY after a transfer and before the next sample");
+        if (samples_sent != HOLD_OFF_SAMPLES) fail("sample 256 came before DELAY was read");
+      end
+    join
+    check_transfer(0, wd_settle_cycle + 2, "cadence error");
+    finish_holdoff("cadence error");
+  endtask
+
+  task automatic test_holdoff();
+    int shift;
+
+    // delay offered in the first cycle out of reset, register port resets during and after the hold-off
+    load_case("holdoff/early");
+    offer_at_reset();
+    load_registers();
+    start_checking(CHECK_STRICT);
+    fork
+      send_stream(0, samples_count);
+      begin
+        wait (samples_sent >= 100);
+        reg_reset(3);
+        reg_expect(ADDR_REF_FREQ, regs_mem[1][31:0], "REF_FREQ after a port reset in the hold-off");
+        wait (samples_sent >= 300);
+        reg_reset(3);
+        reg_expect(ADDR_REF_FREQ, regs_mem[1][31:0], "REF_FREQ after a port reset past the hold-off");
+      end
+    join
+    check_transfer(0, wd_settle_cycle + 2, "delay offered at reset");
+    finish_holdoff("delay offered at reset");
+
+    // no delay at all, so sample 256 takes the default chirp again
+    core_reset(6);
+    load_case("holdoff/none");
+    load_registers();
+    start_checking(CHECK_STRICT);
+    send_stream(0, samples_count);
+    finish_holdoff("no delay");
+
+    // core reset in mid-traffic after the hold-off has ended, which arms it again
+    core_reset(6);
+    load_registers();
+    start_checking(CHECK_STRICT);
+    fork
+      send_stream(0, samples_count);
+      begin
+        wait (samples_sent >= 300);
+        stream_stop = 1'b1;
+        check_mode = CHECK_NONE;
+        core_reset_assert();
+        repeat (10) @(negedge clk);
+        core_reset_release();
+      end
+    join
+    load_case("holdoff/early");
+    offer_at_reset();
+    load_registers();
+    start_checking(CHECK_STRICT);
+    send_stream(0, samples_count);
+    check_transfer(0, wd_settle_cycle + 2, "delay offered after a core reset in mid-traffic");
+    finish_holdoff("delay offered after a core reset in mid-traffic");
+
+    // delays offered around samples 254 to 256 and the first rise of wd_ready
+    for (shift = -4; shift <= 4; shift++) holdoff_offset(shift);
+
+    holdoff_cadence();
+
+    // self-test, then a core reset that starts the hold-off from sample 0
+    run_self_test(BIST_CYCLES);
+    if (bist_fail !== 1'b0) fail("bist_fail is high on good memories");
+    core_reset_assert();
+    bist_mode = 1'b0;
+    repeat (6) @(negedge clk);
+    core_reset_release();
+    load_case("holdoff/early");
+    offer_at_reset();
+    load_registers();
+    start_checking(CHECK_STRICT);
+    send_stream(0, samples_count);
+    check_transfer(0, wd_settle_cycle + 2, "delay offered after the self-test");
+    finish_holdoff("delay offered after the self-test");
+  endtask
+
   task automatic test_registers();
     int entry;
     int n;
@@ -1441,14 +1633,15 @@
     reg_write(ADDR_SCALE, SCALE_RESET);
     samples_mem[0] = 48'd16;
     for (n = 1; n <= 16; n++) samples_mem[n] = {36'd0, 12'(n * 64)};
+    // the delays below wait for the end of the hold-off
     @(negedge clk);
-    for (n = 0; n < 4; n++) begin
-      drive_sample(n);
+    for (n = 0; n < HOLD_OFF_SAMPLES; n++) begin
+      drive_sample(n % 16);
       @(negedge clk);
       drive_idle();
       repeat (2) @(negedge clk);
     end
-    reg_expect(ADDR_SAMPLE_COUNT, 32'd4, "SAMPLE_COUNT");
+    reg_expect(ADDR_SAMPLE_COUNT, HOLD_OFF_SAMPLES, "SAMPLE_COUNT");
     reg_expect(ADDR_STATUS, 32'h0, "STATUS at a steady cadence");
 
     lone_delay(24'hFF_F000);
@@ -1468,7 +1661,7 @@
     reg_expect(ADDR_STATUS, 32'h3, "STATUS after a late sample and a delay below range");
     reg_write(ADDR_STATUS, 32'h3);
     reg_expect(ADDR_STATUS, 32'h0, "STATUS after clearing both");
-    reg_expect(ADDR_SAMPLE_COUNT, 32'd6, "SAMPLE_COUNT");
+    reg_expect(ADDR_SAMPLE_COUNT, HOLD_OFF_SAMPLES + 2, "SAMPLE_COUNT");
 
     // A steady train with CADENCE cleared, then one sample 1, 2, 4 or 5 cycles
     // after the one before it, which must be taken and set CADENCE.
@@ -1501,7 +1694,7 @@
       repeat (40) @(negedge clk);
       reg_expect(ADDR_STATUS, 32'h1, $sformatf("STATUS after a sample %0d cycles after the one before", spacings[entry]));
     end
-    reg_expect(ADDR_SAMPLE_COUNT, 32'd250, "SAMPLE_COUNT after the trains");
+    reg_expect(ADDR_SAMPLE_COUNT, HOLD_OFF_SAMPLES + 246, "SAMPLE_COUNT after the trains");
     reg_write(ADDR_STATUS, 32'h1);
 
     // a core reset returns every register but the weights to its reset value
@@ -1552,6 +1745,7 @@
     else if (test_name == "bist") test_bist();
     else if (test_name == "registers") test_registers();
     else if (test_name == "saturation") test_saturation();
+    else if (test_name == "holdoff") test_holdoff();
     else fail($sformatf("unknown test %s", test_name));
     finish_test();
   end
