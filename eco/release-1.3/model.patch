diff --git a/model/pdm_lane.py b/model/pdm_lane.py
index 4f42022..da4b8ed 100644
--- a/model/pdm_lane.py
+++ b/model/pdm_lane.py
@@ -19,6 +19,23 @@ GAIN = 311
 ATAN14 = [2048, 1209, 639, 324, 163, 81, 41, 20, 10, 5]
 ATAN16 = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20]
 
+# alignment of the Y sum, round(7 cos(2 pi k / 64)) for k = 0 to 16
+ALIGN_SCALE = 7
+ALIGN_COS = [7, 7, 7, 7, 6, 6, 6, 5, 5, 4, 4, 3, 3, 2, 1, 1, 0]
+ALIGN_PRESHIFT = 3
+ALIGN_STEP = 256
+ALIGN_SHIFT = 4
+
+# a measurement at window c moves the alignment of windows c + ALIGN_LAG on
+ALIGN_LAG = 19
+
+# The window centred on the symbol taken at edge m registers its sums at
+# m + MTX_LATCH + 17 with the N and W that the lane's input register holds
+# before that edge. A setting driven after edge e acts from edge e + 2, so
+# the window takes the settings driven MTX_LATCH + 15 cycles after its centre.
+SETTINGS_LEAD = 15
+WEIGHT_LIMIT = 16
+
 
 def signed(value, bits):
     value &= (1 << bits) - 1
@@ -74,13 +91,15 @@ def fourth_power(re, im, valid):
 
 
 def window_sums(powers, half):
-    """Sum over 2N+1 cycles centred on each cycle, zero outside the stream."""
+    """Sum over 2N+1 cycles centred on each cycle, zero outside the stream.
+    N is a constant or one value for each window."""
     count = len(powers)
+    halves = half if isinstance(half, (list, tuple)) else [half] * count
     sums = []
-    for centre in range(count):
+    for centre, width in enumerate(halves):
         total_re = 0
         total_im = 0
-        for index in range(centre - half, centre + half + 1):
+        for index in range(centre - width, centre + width + 1):
             if 0 <= index < count:
                 total_re += powers[index][0]
                 total_im += powers[index][1]
@@ -89,10 +108,56 @@ def window_sums(powers, half):
 
 
 def couple(own, other, weight):
-    scale = min(weight, 16)
+    scale = min(weight, WEIGHT_LIMIT)
     return tuple(mine + ((scale * theirs) >> 4) for mine, theirs in zip(own, other))
 
 
+def align_vector(index):
+    """Vector of length about 7 at index / 64 turn, both parts exact integers."""
+    low = index & 15
+    cos = ALIGN_COS[low]
+    sin = ALIGN_COS[16 - low]
+    return [(cos, sin), (-sin, cos), (-cos, -sin), (sin, -cos)][index >> 4]
+
+
+def align_index(delta):
+    """Alignment delta rounded to 1/64 turn."""
+    return ((delta + ALIGN_STEP // 2) >> 8) & 63
+
+
+def turn_back(total, vector):
+    """total shifted right by 3, times the conjugate of vector."""
+    re = total[0] >> ALIGN_PRESHIFT
+    im = total[1] >> ALIGN_PRESHIFT
+    cos, sin = vector
+    return re * cos + im * sin, im * cos - re * sin
+
+
+class Alignment:
+    """Phase difference of the Y sum against the X sum, full turn 2^14."""
+
+    def __init__(self):
+        self.delta = 0
+        self.locked = False
+        self.pending = []
+        self.used = (0, False)
+
+    def state(self, cycle):
+        """delta and locked as seen by the window centred on `cycle`."""
+        while self.pending and self.pending[0][0] <= cycle:
+            self.used = self.pending.pop(0)[1]
+        return self.used
+
+    def measure(self, cycle, difference):
+        if self.locked:
+            error = signed(difference - self.delta, 14)
+            self.delta = (self.delta + (error >> ALIGN_SHIFT)) & 0x3FFF
+        else:
+            self.delta = difference
+            self.locked = True
+        self.pending.append((cycle + ALIGN_LAG, (self.delta, True)))
+
+
 def normalize(re, im):
     """Shift both parts so that the larger one fills 11 bits."""
     size_re = re if re >= 0 else ~re
@@ -119,9 +184,42 @@ def estimate(total):
     angle, size = cordic_vector(*normalize(*total))
     if size == 0:
         return None
+    return quarter(angle)
+
+
+def quarter(angle):
+    """arg(-S)/4 from the angle t of S."""
     return signed(angle ^ 0x2000, 14) & 0xFFFF
 
 
+def couple_aligned(sums, weight, start, alignment, cycle):
+    """Both polarizations' (vectoring angle, final x) of one window, and
+    whether the unwrap skips it.
+
+    The window centred on a block's first cycle, every window before the
+    first measurement and every window at weight 0 are not coupled. The
+    unwrap skips the first kind where the others would have been coupled.
+    """
+    delta, aligned = alignment.state(cycle)
+    scale = min(weight, WEIGHT_LIMIT)
+    skip = start and aligned and scale != 0
+    if start or not aligned or scale == 0:
+        index = 0
+        coupled = [sums[0], sums[1]]
+    else:
+        index = align_index(delta)
+        turned = turn_back(sums[1], align_vector(index))
+        assert all(-(1 << 15) <= part < (1 << 15) for part in turned)
+        coupled = [couple(sums[0], turned, scale), couple(turned, sums[0], scale)]
+    result = []
+    for pol in (0, 1):
+        angle, size = cordic_vector(*normalize(*coupled[pol]))
+        if pol == 1:
+            angle = (angle + ALIGN_STEP * index) & 0x3FFF
+        result.append((angle, size))
+    return result, skip
+
+
 def unwrap(previous, phase):
     turns = ((previous - phase + 0x2000) >> 14) & 3
     return (phase + (turns << 14)) & 0xFFFF
@@ -143,8 +241,29 @@ def derotate(re, im, phase):
     return [saturate((part * GAIN + (1 << (shift - 1))) >> shift, 8) for part in (x, y)]
 
 
-def run(samples, mats, half, weight):
-    """Per cycle (valid, rotated parts, unwrapped phases, output parts)."""
+def window_settings(setting, count, latch):
+    """The value of a setting that each of `count` windows takes.
+
+    A setting is a constant, or one value for every input cycle from the
+    first sample on, the last of which holds.
+    """
+    if not isinstance(setting, (list, tuple)):
+        return [setting] * count
+    if latch is None:
+        raise ValueError("a settings schedule needs MTX_LATCH")
+    last = len(setting) - 1
+    return [setting[min(centre + latch + SETTINGS_LEAD, last)] for centre in range(count)]
+
+
+def run(samples, mats, half, weight, latch=None):
+    """Per cycle (valid, rotated parts, unwrapped phases, output parts).
+
+    half and weight are constants or per-cycle schedules (see
+    window_settings), and a schedule needs the lane's MTX_LATCH.
+    """
+    halves = window_settings(half, len(samples), latch)
+    weights = window_settings(weight, len(samples), latch)
+
     block = -1
     matrix = IDENTITY
     rotated = []
@@ -159,26 +278,31 @@ def run(samples, mats, half, weight):
     for pol in (0, 1):
         powers = [fourth_power(parts[2 * pol], parts[2 * pol + 1], sample[0])
                   for sample, parts in zip(samples, rotated)]
-        sums.append(window_sums(powers, half))
+        sums.append(window_sums(powers, halves))
 
+    alignment = Alignment()
     phases = [0, 0]
     result = []
-    for index, (valid, _, _) in enumerate(samples):
-        coupled = [couple(sums[0][index], sums[1][index], weight),
-                   couple(sums[1][index], sums[0][index], weight)]
+    for index, (valid, start, _) in enumerate(samples):
+        vectors, skip = couple_aligned((sums[0][index], sums[1][index]), weights[index], start, alignment, index)
+
+        # measure the phase difference on the uncoupled sums
+        if start and valid and vectors[0][1] != 0 and vectors[1][1] != 0:
+            alignment.measure(index, (vectors[1][0] - vectors[0][0]) & 0x3FFF)
+
         parts = []
         for pol in (0, 1):
-            phase = estimate(coupled[pol])
-            if valid and phase is not None:
-                phases[pol] = unwrap(phases[pol], phase)
+            angle, size = vectors[pol]
+            if valid and size != 0 and not skip:
+                phases[pol] = unwrap(phases[pol], quarter(angle))
             parts += derotate(rotated[index][2 * pol], rotated[index][2 * pol + 1], phases[pol])
         result.append((valid, rotated[index], tuple(phases), parts))
     return result
 
 
-def lane(samples, mats, half, weight):
+def lane(samples, mats, half, weight, latch=None):
     """Output word for every valid input cycle, None for the others."""
-    return [pack(parts) if valid else None for valid, _, _, parts in run(samples, mats, half, weight)]
+    return [pack(parts) if valid else None for valid, _, _, parts in run(samples, mats, half, weight, latch)]
 
 
 def check_tables():
@@ -189,6 +313,9 @@ def check_tables():
     for step in range(ROTATE_STEPS):
         gain *= math.sqrt(1 + 4.0 ** -step)
     assert GAIN == round((1 << 9) / gain)
+    for index in range(64):
+        turn = 2 * math.pi * index / 64
+        assert align_vector(index) == (round(ALIGN_SCALE * math.cos(turn)), round(ALIGN_SCALE * math.sin(turn)))
 
 
 check_tables()
diff --git a/model/study_coupling.py b/model/study_coupling.py
new file mode 100644
index 0000000..4bf9156
--- /dev/null
+++ b/model/study_coupling.py
@@ -0,0 +1,138 @@
+# Cross-polarization coupling on rotated channels
+
+import argparse
+import cmath
+import math
+import random
+
+import pdm_lane
+import pdm_matrix
+
+LEVELS = (-60, -20, 20, 60)
+NORM_ONE = 1 << 14
+
+
+def decide(value):
+    return min(LEVELS, key=lambda level: abs(value - level))
+
+
+def random_unitary(rng):
+    """Random 2x2 unitary Jones matrix, uniform on the Poincare sphere."""
+    a = complex(rng.gauss(0, 1), rng.gauss(0, 1))
+    b = complex(rng.gauss(0, 1), rng.gauss(0, 1))
+    norm = math.sqrt(abs(a) ** 2 + abs(b) ** 2)
+    a /= norm
+    b /= norm
+    phase = cmath.exp(1j * rng.uniform(-math.pi, math.pi))
+    return ((a, -b.conjugate() * phase), (b, a.conjugate() * phase))
+
+
+def channel_normal(jones):
+    """Stokes normal of the channel's first column, Q3.14, s3 = 2 Im(X* Y)."""
+    x = jones[0][0]
+    y = jones[1][0]
+    parts = (abs(x) ** 2 - abs(y) ** 2, 2 * (x * y.conjugate()).real, 2 * (x.conjugate() * y).imag)
+    return tuple(round(NORM_ONE * part) for part in parts)
+
+
+def stream(jones, offset, count, rng):
+    """Clean 16QAM through the channel with a carrier offset, 8-bit components."""
+    sent = []
+    samples = []
+    start_phase = rng.uniform(-math.pi, math.pi)
+    for index in range(count):
+        symbol = [complex(rng.choice(LEVELS), rng.choice(LEVELS)) for _ in range(2)]
+        sent.append(symbol)
+        carrier = cmath.exp(1j * (start_phase + 2 * math.pi * offset * index))
+        parts = []
+        for row in jones:
+            value = (row[0] * symbol[0] + row[1] * symbol[1]) * carrier
+            parts += [value.real, value.imag]
+        word = pdm_lane.pack([pdm_lane.saturate(round(part), 8) for part in parts])
+        samples.append((1, index % 64 == 0, word))
+    return sent, samples
+
+
+def first_estimate(trace, half):
+    """First cycle at which the windows of both polarizations hold a ring symbol."""
+    first = 0
+    for pol in (0, 1):
+        for index, (valid, rotated, _, _) in enumerate(trace):
+            if pdm_lane.fourth_power(rotated[2 * pol], rotated[2 * pol + 1], valid) != (0, 0):
+                first = max(first, index - half)
+                break
+    return max(first, 0)
+
+
+def error_rates(sent, trace, half):
+    """Symbol error rate of X and Y from the first estimate on.
+
+    Each polarization is compared with the sent polarization and quarter turn
+    that give it the fewest errors.
+    """
+    first = first_estimate(trace, half)
+    rates = []
+    for pol in (0, 1):
+        decided = [(decide(parts[2 * pol]), decide(parts[2 * pol + 1])) for _, _, _, parts in trace[first:]]
+        best = len(decided)
+        for source in (0, 1):
+            for quarter in range(4):
+                turn = 1j ** quarter
+                wrong = 0
+                for symbol, got in zip(sent[first:], decided):
+                    want = symbol[source] * turn
+                    wrong += got != (round(want.real), round(want.imag))
+                best = min(best, wrong)
+        rates.append(best / len(decided))
+    return rates
+
+
+def run(jones, offset, weight, blocks, seed, half=4):
+    """Error rates with the matrix that the matrix unit derives from the channel's normal."""
+    rng = random.Random(seed)
+    sent, samples = stream(jones, offset, 64 * blocks, rng)
+    mats = pdm_matrix.matrices([channel_normal(jones)] * blocks)
+    return error_rates(sent, pdm_lane.run(samples, mats, half, weight), half)
+
+
+def birefringence(degrees):
+    return ((1, 0), (0, cmath.exp(1j * math.radians(degrees))))
+
+
+def main():
+    parser = argparse.ArgumentParser()
+    parser.add_argument("--blocks", type=int, default=20)
+    parser.add_argument("--channels", type=int, default=20)
+    parser.add_argument("--seed", type=int, default=1)
+    args = parser.parse_args()
+    weights = (0, 4, 8, 16)
+
+    # plain birefringence, the table of the fault
+    print("clean 16QAM, %d blocks, N = 4, matrix of the channel's own normal" % args.blocks)
+    print("symbol error rate of X through diag(1, exp(j a)), offset 0.001 turn per symbol")
+    print("%-8s %s" % ("a deg", " ".join("W = %-6d" % weight for weight in weights)))
+    for degrees in (22.5, 33.75, 45.0):
+        rates = [run(birefringence(degrees), 0.001, weight, args.blocks, args.seed)[0] for weight in weights]
+        print("%-8g %s" % (degrees, " ".join("%-10.4f" % rate for rate in rates)), flush=True)
+
+    # both signs of the difference at every sixteenth of a half turn
+    worst = 0.0
+    for step in range(-16, 17):
+        jones = birefringence(step * 11.25)
+        for weight in (8, 16):
+            worst = max(worst, max(run(jones, 0.001, weight, args.blocks, args.seed + step)))
+    print("diag(1, exp(j k pi/16)), k = -16 to 16, W = 8 and 16: worst rate %.4f" % worst)
+
+    # random channels and offsets at every weight
+    print("%d random unitary channels, offsets 0.0003 to 0.0018 turn per symbol" % args.channels)
+    print("%-4s %-20s %s" % ("W", "channels with errors", "worst rate of either polarization"))
+    rng = random.Random(args.seed)
+    channels = [(random_unitary(rng), rng.uniform(0.0003, 0.0018)) for _ in range(args.channels)]
+    for weight in range(17):
+        rates = [max(run(jones, offset, weight, args.blocks, args.seed + index))
+                 for index, (jones, offset) in enumerate(channels)]
+        print("%-4d %-20d %.4f" % (weight, sum(1 for rate in rates if rate > 0), max(rates)), flush=True)
+
+
+if __name__ == "__main__":
+    main()
