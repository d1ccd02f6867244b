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
diff --git a/model/study_rotations.py b/model/study_rotations.py
new file mode 100644
index 0000000..2d629e9
--- /dev/null
+++ b/model/study_rotations.py
@@ -0,0 +1,222 @@
+#!/usr/bin/env python3
+# Demultiplexing of arbitrary rotations from reset
+
+import argparse
+import cmath
+import math
+import multiprocessing
+import random
+
+import pdm_lane
+import pdm_matrix
+import pdm_tracker
+from study_coupling import random_unitary
+
+LEVELS = (-60, -20, 20, 60)
+BLOCK_LEN = 64
+HALF = 4
+STEPS = (0, 1, 2, 3, 4)
+WEIGHTS = (0, 8, 16)
+
+# noise sigma per component and laser phase walk per symbol, as in the bench's noisy runs
+CONDITIONS = (("clean", 0.0, 0.0), ("noisy", 2.0, 2e-3))
+
+
+def decide(value):
+    return min(LEVELS, key=lambda level: abs(value - level))
+
+
+def group_streams(jones, offsets, count, noise, linewidth, rng):
+    """Both lanes of one partition group through one Jones matrix, each with its own carrier."""
+    lanes = []
+    for offset in offsets:
+        phase = rng.uniform(-math.pi, math.pi)
+        sent = []
+        samples = []
+        for index in range(count):
+            symbol = [complex(rng.choice(LEVELS), rng.choice(LEVELS)) for _ in range(2)]
+            sent.append(symbol)
+            carrier = cmath.exp(1j * phase)
+            phase += 2 * math.pi * offset + rng.gauss(0, linewidth)
+            parts = []
+            for row in jones:
+                value = (row[0] * symbol[0] + row[1] * symbol[1]) * carrier
+                parts += [value.real + rng.gauss(0, noise), value.imag + rng.gauss(0, noise)]
+            word = pdm_lane.pack([pdm_lane.saturate(int(round(part)), 8) for part in parts])
+            samples.append((1, index % BLOCK_LEN == 0, word))
+        lanes.append((sent, samples))
+    return lanes
+
+
+def block_errors(sent, trace, tail):
+    """Symbol errors of each block, under the polarization order and quarter turns that fit the last tail blocks best."""
+    matches = []
+    for symbol, (_, _, _, parts) in zip(sent, trace):
+        row = []
+        for pol in (0, 1):
+            got = complex(decide(parts[2 * pol]), decide(parts[2 * pol + 1]))
+            row.append([next((turn for turn in range(4) if got == symbol[source] * 1j ** turn), -1) for source in (0, 1)])
+        matches.append(row)
+    first_tail = len(sent) - tail * BLOCK_LEN
+    best = None
+    for swap in (0, 1):
+        for turns in [(first, second) for first in range(4) for second in range(4)]:
+            wrong = [sum(row[pol][pol ^ swap] != turns[pol] for pol in (0, 1)) for row in matches]
+            score = sum(wrong[first_tail:])
+            if best is None or score < best[0]:
+                best = (score, wrong)
+    wrong = best[1]
+    return [sum(wrong[index:index + BLOCK_LEN]) for index in range(0, len(wrong), BLOCK_LEN)]
+
+
+def figures(errors, clean_run):
+    """First block of clean_run error-free blocks, first block from which no error follows, and errors after the first."""
+    acquired = len(errors)
+    for block in range(len(errors) - clean_run + 1):
+        if not any(errors[block:block + clean_run]):
+            acquired = block
+            break
+    error_free = max([block + 1 for block, count in enumerate(errors) if count] or [0])
+    return acquired, error_free, sum(errors[acquired:])
+
+
+def draw_channel(seed):
+    """Jones matrix of one channel and the carrier offsets of its two lanes."""
+    rng = random.Random(seed)
+    jones = random_unitary(rng)
+    return jones, [rng.choice((-1, 1)) * rng.uniform(0.0003, 0.0018) for _ in range(2)]
+
+
+def tracked_matrices(samples, step):
+    return pdm_matrix.matrices(pdm_tracker.track(samples + [(0, False, 0)] * pdm_tracker.SNAP_LAT, step))
+
+
+def group_errors(lanes, mats, weight, tail):
+    """Symbol errors of each block, both lanes together."""
+    errors = None
+    for sent, samples in lanes:
+        lane_errors = block_errors(sent, pdm_lane.run(samples, mats, HALF, weight), tail)
+        errors = lane_errors if errors is None else [total + more for total, more in zip(errors, lane_errors)]
+    return errors
+
+
+def study_channel(task):
+    """Figures of both lanes together, for every condition, step and weight."""
+    seed, blocks, tail, clean_run = task
+    jones, offsets = draw_channel(seed)
+    result = {}
+    for label, noise, linewidth in CONDITIONS:
+        lanes = group_streams(jones, offsets, blocks * BLOCK_LEN, noise, linewidth, random.Random(seed * 7 + len(label)))
+        for step in STEPS:
+            mats = tracked_matrices(lanes[0][1], step)
+            for weight in WEIGHTS:
+                result[label, step, weight] = figures(group_errors(lanes, mats, weight, tail), clean_run)
+    return seed, stokes_normal(jones), offsets, result
+
+
+def show_channel(seed, blocks, tail, clean_run, label, step):
+    """Print the angle of the snapshot normal from the channel's normal and the symbol errors of every 16th block."""
+    jones, offsets = draw_channel(seed)
+    noise, linewidth = {name: (noise, linewidth) for name, noise, linewidth in CONDITIONS}[label]
+    lanes = group_streams(jones, offsets, blocks * BLOCK_LEN, noise, linewidth, random.Random(seed * 7 + len(label)))
+    normals = pdm_tracker.track(lanes[0][1] + [(0, False, 0)] * pdm_tracker.SNAP_LAT, step)
+    mats = pdm_matrix.matrices(normals)
+    target = stokes_normal(jones)
+    angles = []
+    for normal in normals:
+        cosine = abs(sum(a * b for a, b in zip(normal, target))) / math.sqrt(sum(value * value for value in normal))
+        angles.append(math.degrees(math.acos(min(1.0, cosine))))
+    print("channel %d, %s, E = %d, %d blocks, normal (%+.3f, %+.3f, %+.3f), offsets %+.5f %+.5f" %
+          ((seed, label, step, blocks) + target + tuple(offsets)))
+    for weight in WEIGHTS:
+        errors = group_errors(lanes, mats, weight, tail)
+        print("W = %d: first clean block %d, no error from block %d, %d errors after the first clean block" %
+              ((weight,) + figures(errors, clean_run)))
+        print("  block:angle/errors %s" % " ".join("%d:%.0f/%d" % (block, angles[block], errors[block])
+                                                   for block in range(0, blocks, 16)), flush=True)
+
+
+def stokes_normal(jones):
+    x = jones[0][0]
+    y = jones[1][0]
+    return abs(x) ** 2 - abs(y) ** 2, 2 * (x * y.conjugate()).real, 2 * (x.conjugate() * y).imag
+
+
+def percentile(values, fraction):
+    ordered = sorted(values)
+    return ordered[min(len(ordered) - 1, int(fraction * len(ordered)))]
+
+
+def main():
+    parser = argparse.ArgumentParser()
+    parser.add_argument("--channels", type=int, default=60)
+    parser.add_argument("--blocks", type=int, default=256)
+    parser.add_argument("--tail", type=int, default=64)
+    parser.add_argument("--clean-run", type=int, default=16)
+    parser.add_argument("--seed", type=int, default=1)
+    parser.add_argument("--jobs", type=int, default=1)
+    parser.add_argument("--show", type=int, help="trace one channel by its number instead")
+    parser.add_argument("--signal", choices=[label for label, _, _ in CONDITIONS], default="clean")
+    parser.add_argument("--step", type=int, default=4)
+    args = parser.parse_args()
+    if args.show is not None:
+        show_channel(args.show, args.blocks, args.tail, args.clean_run, args.signal, args.step)
+        return
+    print("%d random unitary channels, two lanes each, %d blocks from the reset normal, N = %d" %
+          (args.channels, args.blocks, HALF))
+    print("offsets 0.0003 to 0.0018 turn a symbol, noisy: sigma 2.0 LSB and laser walk 2e-3 rad a symbol")
+    print("errors are counted under the polarization order and quarter turns that fit the last %d blocks" % args.tail)
+    print("a/e/n: first block of %d error-free blocks, first block with no error after it, errors after a" %
+          args.clean_run, flush=True)
+
+    # run the channels, printing each as it finishes
+    tasks = [(args.seed * 1000 + index, args.blocks, args.tail, args.clean_run) for index in range(args.channels)]
+    results = []
+    with multiprocessing.Pool(args.jobs) as pool:
+        for seed, normal, offsets, result in pool.imap_unordered(study_channel, tasks):
+            results.append((seed, normal, offsets, result))
+            angle = math.degrees(math.acos(min(1.0, abs(normal[0]))))
+            print("channel %d (%d of %d), normal (%+.3f, %+.3f, %+.3f), %.0f deg from the reset normal, offsets %+.5f %+.5f" %
+                  (seed, len(results), args.channels, normal[0], normal[1], normal[2], angle, offsets[0], offsets[1]))
+            for label, _, _ in CONDITIONS:
+                print("  %s %s" % (label, "  ".join("E%d %s" % (step, " ".join("%d/%d/%d" % result[label, step, weight]
+                                                                            for weight in WEIGHTS))
+                                                   for step in STEPS)), flush=True)
+
+    # summarize by condition, step and weight
+    print()
+    print("blocks from reset until the outputs of both lanes are error free, %d channels of %d blocks" %
+          (len(results), args.blocks))
+    print("%-6s %-2s %-3s %-22s %-22s %s" % ("signal", "E", "W", "first clean block", "no error from block",
+                                             "errors after the first clean block"))
+    print("%-6s %-2s %-3s %-6s %-6s %-8s %-6s %-6s %-8s %s" % ("", "", "", "median", "worst", "channel", "median",
+                                                                "worst", "channel", "channels, symbols"))
+    later = []
+    for label, _, _ in CONDITIONS:
+        for step in STEPS:
+            for weight in WEIGHTS:
+                figures_of = [(result[label, step, weight], seed) for seed, _, _, result in results]
+                acquired = [(value[0], seed) for value, seed in figures_of]
+                error_free = [(value[1], seed) for value, seed in figures_of]
+                after = [(value[2], seed) for value, seed in figures_of if value[2]]
+                later += [(label, step, weight, seed, value) for value, seed in figures_of if value[2]]
+                print("%-6s %-2d %-3d %-6d %-6d %-8d %-6d %-6d %-8d %d, %d" %
+                      (label, step, weight, percentile([value for value, _ in acquired], 0.5), max(acquired)[0],
+                       max(acquired)[1], percentile([value for value, _ in error_free], 0.5), max(error_free)[0],
+                       max(error_free)[1], len(after), sum(value for value, _ in after)), flush=True)
+
+    # list every channel with errors after its first clean stretch
+    print()
+    print("%d cases with symbol errors after the first clean block" % len(later))
+    for label, step, weight, seed, value in later:
+        print("  channel %d, %s, E = %d, W = %d: first clean block %d, no error from block %d, %d errors after" %
+              (seed, label, step, weight, value[0], value[1], value[2]))
+    never = [(label, step, weight, seed) for seed, _, _, result in sorted(results) for label, _, _ in CONDITIONS
+             for step in STEPS for weight in WEIGHTS if result[label, step, weight][0] >= args.blocks]
+    print("%d cases never give %d error-free blocks" % (len(never), args.clean_run))
+    for label, step, weight, seed in never:
+        print("  channel %d, %s, E = %d, W = %d" % (seed, label, step, weight))
+
+
+if __name__ == "__main__":
+    main()
