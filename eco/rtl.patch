diff -ru a/rtl/pnc.v b/rtl/pnc.v
--- a/rtl/pnc.v	2026-12-23 04:29:27.252191696 +0000
+++ b/rtl/pnc.v	2026-12-23 04:29:27.484484806 +0000
@@ -105,6 +105,7 @@
     wire [31:0] weight_rdata;
     wire        cadence_event;
     wire        clamp_event;
+    wire        clamp_high_event;
     wire [31:0] sample_count;
     wire [23:0] delay_now;
     wire [23:0] carrier;
@@ -139,6 +140,7 @@
         .weight_rdata(weight_rdata),
         .cadence_event(cadence_event),
         .clamp_event(clamp_event),
+        .clamp_high_event(clamp_high_event),
         .sample_count(sample_count),
         .delay_now(delay_now),
         .carrier(carrier),
@@ -192,6 +194,7 @@
         .rotated_break(rotated_break),
         .cadence_event(cadence_event),
         .clamp_event(clamp_event),
+        .clamp_high_event(clamp_high_event),
         .sample_count(sample_count),
         .delay_now(delay_now),
         .carrier(carrier),
diff -ru a/rtl/pnc_phase_path.v b/rtl/pnc_phase_path.v
--- a/rtl/pnc_phase_path.v	2026-12-23 04:29:27.252929726 +0000
+++ b/rtl/pnc_phase_path.v	2026-12-23 04:29:27.483404990 +0000
@@ -20,6 +20,7 @@
     output        rotated_break,
     output        cadence_event,
     output        clamp_event,
+    output        clamp_high_event,
     output [31:0] sample_count,
     output [23:0] delay_now,
     output [23:0] carrier,
@@ -85,6 +86,7 @@
         .fraction_late(fraction_late),
         .sweep(sweep),
         .clamp_event(clamp_event),
+        .clamp_high_event(clamp_high_event),
         .delay_now(delay_now)
     );
 
diff -ru a/rtl/pnc_regs.v b/rtl/pnc_regs.v
--- a/rtl/pnc_regs.v	2026-12-23 04:29:27.253020225 +0000
+++ b/rtl/pnc_regs.v	2026-12-23 04:29:27.484733666 +0000
@@ -25,6 +25,7 @@
     input  [31:0] weight_rdata,
     input         cadence_event,
     input         clamp_event,
+    input         clamp_high_event,
     input  [31:0] sample_count,
     input  [23:0] delay_now,
     input  [23:0] carrier,
@@ -36,9 +37,10 @@
     input  [12:0] observe
 );
 
-    // ID names the part: 0x504E_4302 for the 256-point transform, 0x504E_4301
-    // for the 128-point one, so that software can tell which weight set to load
-    localparam [31:0] BLOCK_ID = (LOG2_LEN == 8) ? 32'h504E_4302 : 32'h504E_4301;
+    // ID names the part: 0x504E_4303 for the 256-point transform with CLAMP_HIGH (release 3.1 read
+    // 0x504E_4302 and had no bit 5), 0x504E_4301 for the 128-point one, so that software can tell which
+    // weight set to load
+    localparam [31:0] BLOCK_ID = (LOG2_LEN == 8) ? 32'h504E_4303 : 32'h504E_4301;
 
     // the length field: the transform's LOG2_LEN in bits 3:0
     localparam [31:0] LENGTH_FIELD = LOG2_LEN;
@@ -184,6 +186,22 @@
         end
     end
 
+    // CLAMP_HIGH (bit 5): set with CLAMP when the delay was above the range, sticky like the others
+    wire status_high_clear = write_strobe & (copy_addr == 10'h004) & copy_wdata[5];
+    reg  status_high_q;
+
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            status_high_q <= 1'b0;
+        end else begin
+            status_high_q <= clamp_high_event | (status_high_q & ~status_high_clear);
+        end
+    end
+
+    // an event leaves its bit set in the next cycle, whatever a write in the same cycle does
+    assert property (@(posedge clk) disable iff (!rst_n) clamp_high_event |=> status_high_q)
+        else $error("CLAMP_HIGH: an event did not set STATUS bit 5");
+
     // block count
     wire       count_clk;
     reg [31:0] block_count;
@@ -212,7 +230,7 @@
             10'h001: register_value = {31'd0, control_deskew};
             10'h002: register_value = {8'd0, ref_freq_q};
             10'h003: register_value = {16'd0, scale_q};
-            10'h004: register_value = {27'd0, bist_fail, bist_done, status_q};
+            10'h004: register_value = {26'd0, status_high_q, bist_fail, bist_done, status_q};
             10'h005: register_value = {19'd0, bist_result};
             10'h006: register_value = sample_count;
             10'h007: register_value = {8'd0, delay_now};
diff -ru a/rtl/pnc_window.v b/rtl/pnc_window.v
--- a/rtl/pnc_window.v	2026-12-23 04:29:27.253571705 +0000
+++ b/rtl/pnc_window.v	2026-12-23 04:29:27.482239345 +0000
@@ -17,6 +17,7 @@
     output reg [13:0] fraction_late,
     output     [15:0] sweep,
     output reg        clamp_event,
+    output            clamp_high_event,
     output     [23:0] delay_now
 );
 
@@ -100,6 +101,10 @@
         end
     end
 
+    // The bound that the clamp took: the delay just loaded is 1,019.0 (top bit set) after a delay above the
+    // range and 4.0 (top bit clear) after one below it, in the cycle in which clamp_event is high.
+    assign clamp_high_event = clamp_event & pending_delay[23];
+
     // delay of each taken sample
     reg         first;
     reg  [23:0] current_delay;
