diff -ruN a/rtl/pnc_phase_path.v b/rtl/pnc_phase_path.v
--- a/rtl/pnc_phase_path.v
+++ b/rtl/pnc_phase_path.v
@@ -77,6 +77,7 @@
         .smp_valid(smp_valid),
         .ref_freq(ref_freq),
         .take(take),
+        .count_low(sample_count[7:0]),
         .issue(issue),
         .issue_held(issue_held),
         .delay_int(delay_int),
diff -ruN a/rtl/pnc_window.v b/rtl/pnc_window.v
--- a/rtl/pnc_window.v
+++ b/rtl/pnc_window.v
@@ -9,6 +9,7 @@
     input             smp_valid,
     input      [23:0] ref_freq,
     input             take,
+    input      [7:0]  count_low,
     input             issue,
     input             issue_held,
     output reg [9:0]  delay_int,
@@ -22,9 +23,27 @@
     localparam [23:0] DELAY_MIN = 24'h010000;
     localparam [23:0] DELAY_MAX = 24'hFEC000;
 
+    // hold-off until the carrier loop has settled
+    // The flag is set by the taken sample that carries the sample counter
+    // into bit 8 (sample 255 after a core reset), and only a core reset
+    // clears it. It stays set when the counter wraps.
+    reg  settled;
+    wire settle = take & (&count_low) & ~settled;
+    wire settled_next = settled | settle;
+
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            settled <= 1'b0;
+        end else begin
+            settled <= settled_next;
+        end
+    end
+
     // handshake at the pins
     // wd_ready must fall in the cycle after a transfer and rise in the cycle
-    // after the next sample, so its register looks at the pins directly.
+    // after the next sample, so its register looks at the pins directly. It
+    // takes the flag's next state, so that it can first rise two cycles after
+    // sample 255 is at the pins.
     reg  waiting;
     wire transfer = wd_valid & wd_ready;
     wire sample_at_pins = smp_valid & ~bist_mode;
@@ -36,7 +55,7 @@
             wd_ready <= 1'b0;
         end else begin
             waiting <= waiting_next;
-            wd_ready <= ~bist_mode & ~waiting_next;
+            wd_ready <= ~bist_mode & ~waiting_next & settled_next;
         end
     end
 
@@ -90,7 +109,8 @@
             current_delay <= DELAY_MIN;
             held_chirp <= 1'b0;
         end else if (take) begin
-            first <= 1'b0;
+            // sample 256 starts a chirp again, from the settled loop
+            first <= settle;
             current_delay <= fresh_delay;
             held_chirp <= fresh_chirp;
         end
