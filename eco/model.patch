diff -ruN a/model/make_cases.py b/model/make_cases.py
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -100,8 +100,8 @@
     rng = np.random.RandomState(seed)
     laser = Laser(rng, count, 1100)
 
-    # These cases send their first delay before sample 0, where the held carrier step is 0.
-    # Keep the carrier step well inside half a turn so that the tap differences unwrap.
+    # These cases offer their first delay before sample 0, and it applies from sample 256. The
+    # carrier step stays well inside half a turn, which release 1.1's chirp at sample 0 needed.
     carrier = rng.uniform(-0.4, 0.4)
     targets = []
     for window in windows or [delays[0][1]]:
@@ -122,6 +122,34 @@
                 breaks=[], deskew=False)
 
 
+def holdoff_cases():
+    # One stimulus near half a turn serves every hold-off case. The cases differ only in when
+    # their delays are offered. The one with a break pauses before sample 256 with its first
+    # delay taken, and runs past sample 511.
+    rng = np.random.RandomState(10)
+    count = 640
+    # The fractions set every bit of mu between them, and REF_FREQ mirrors the other cases'
+    # 0x03_F000, so every bit of it takes both values over the cases.
+    windows = (200 + 0x2A55 / 16384, 300 + 0x15AA / 16384)
+    ref_freq = 0xFC0FFF
+    laser = Laser(rng, count, 1100, step_noise=200)
+    targets = [(900.0, int(window * OVERSAMPLE), 0.0) for window in (4.0,) + windows]
+    samples = make_samples(rng, count, laser, 32586 / 65536, targets, beat_noise=30.0,
+                           ref_freq=ref_freq)
+    first, second = (delay_word(window) for window in windows)
+
+    def case(length, delays, breaks=()):
+        return dict(samples=samples[:length], delays=delays, breaks=list(breaks), deskew=False,
+                    ref_freq=ref_freq)
+
+    return {
+        "holdoff/none": case(384, []),
+        "holdoff/early": case(384, [(0, first), (320, second)]),
+        "holdoff/late": case(384, [(257, first), (320, second)]),
+        "holdoff/cadence": case(count, [(0, first), (400, second)], breaks=[256]),
+    }
+
+
 def new_samples(log2_len):
     size = 1 << log2_len
     return size - size // 4
@@ -157,6 +185,9 @@
     cases["saturation"].update(scale=0x1510, weight_gain=1.9)
 
     cases["registers"] = dict(samples=[], delays=[], breaks=[], deskew=False, registers_only=True)
+
+    # window delays around the hold-off after a core reset
+    cases.update(holdoff_cases())
     return cases
 
 
@@ -186,12 +217,13 @@
     folder.mkdir(parents=True, exist_ok=True)
     weights = deskew_weights(log2_len, gain=case.get("weight_gain", 1.0)) if case["deskew"] else []
     scale = case.get("scale", model.DEFAULT_SCALE)
+    ref_freq = case.get("ref_freq", REF_FREQ)
     registers = []
     if not case.get("registers_only"):
-        registers = [(model.REG_REF_FREQ, REF_FREQ), (model.REG_SCALE, scale),
+        registers = [(model.REG_REF_FREQ, ref_freq), (model.REG_SCALE, scale),
                      (model.REG_CONTROL, int(case["deskew"]))]
 
-    options = dict(delays=case["delays"], breaks=case["breaks"], ref_freq=REF_FREQ,
+    options = dict(delays=case["delays"], breaks=case["breaks"], ref_freq=ref_freq,
                    scale=scale, enable=case["deskew"], log2_len=log2_len)
     output, trace, _ = model.run(case["samples"], weights=weights, **options)
     alternate = []
diff -ruN a/model/pnc_model.py b/model/pnc_model.py
--- a/model/pnc_model.py
+++ b/model/pnc_model.py
@@ -12,6 +12,7 @@
 
 DELAY_MIN = 4 << 14
 DELAY_MAX = 1019 << 14
+SETTLE_SAMPLES = 256
 DEFAULT_SCALE = 0x00FF
 
 REG_CONTROL = 0x001
@@ -124,7 +125,12 @@
         self.sweep = 0
         self.sweep_step = 0
 
+    # A delay offered before sample 256 is held at the port until the hold-off ends, and the
+    # port holds one delay only.
     def set_delay(self, raw):
+        if self.pending is not None:
+            raise ValueError(f"a second window delay offered before sample {SETTLE_SAMPLES}, "
+                             "while the first is still held off")
         self.pending, clamped = clamp_delay(raw)
         self.clamps += clamped
 
@@ -140,11 +146,12 @@
 
     def step(self, ref_i, ref_q, beat_i, beat_q):
         n = self.count
-        if self.pending is not None:
+        settling = n < SETTLE_SAMPLES
+        if self.pending is not None and not settling:
             self.delay = self.pending
             self.pending = None
             self.start_chirp()
-        elif n == 0:
+        elif n in (0, SETTLE_SAMPLES):
             self.start_chirp()
 
         # integrator and carrier loop
@@ -451,6 +458,37 @@
     failures += verdict != "ok"
     print(f"interpolator on a carrier ramp: largest error {worst:.0f} units {verdict}")
 
+    # hold-off on a noisy carrier ramp near half a turn
+    # A delay of 200.5 offered at reset must wait for sample 256 and take a settled carrier
+    # step, around which every tap difference unwraps the same way. The loop may settle on
+    # either side of half a turn, and the midpoint between two taps follows that side. With
+    # the step of 0 that a chirp holds at reset, some differences would unwrap the other way.
+    # Before sample 256 the delay is 4.0.
+    carrier = 32650
+    ref_freq = 0x03F000
+    steps = carrier + rng.randint(-200, 201, size=SETTLE_SAMPLES + 64)
+    path = PhasePath(ref_freq)
+    path.set_delay(int(200.5 * 16384))
+    worst = 0
+    for n, step in enumerate(steps):
+        turns = ((n * ref_freq) % (1 << 24)) / (1 << 24) + step / 65536
+        ref_i = int(round(1950 * math.cos(2 * math.pi * turns)))
+        ref_q = int(round(1950 * math.sin(2 * math.pi * turns)))
+        _, phid, _ = path.step(ref_i, ref_q, 0, 0)
+        if n < SETTLE_SAMPLES:
+            expect = path.tap(n - 4)
+        else:
+            side = path.held_carrier + wrap16(carrier - path.held_carrier)
+            newer, older = path.tap(n - 200), path.tap(n - 201)
+            expect = newer - (side + wrap16(newer - older - side)) / 2
+        if corrupt and n == SETTLE_SAMPLES:
+            expect += 400
+        worst = max(worst, abs(wrap16(round(phid - expect))))
+    verdict = "ok" if worst <= 100 else "MISMATCH"
+    failures += verdict != "ok"
+    print(f"delay held off to sample {SETTLE_SAMPLES} on a carrier near half a turn: "
+          f"largest error {worst} units {verdict}")
+
     return failures
 
 
