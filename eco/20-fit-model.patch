--- a/model/ofi_model.py
+++ b/model/ofi_model.py
@@ -12,6 +12,10 @@
 EMPTY = 0xFFFF
 SWEEPS = 4
 
+# entries of this cost and above weigh nothing in the fit (release 1.3.1);
+# 0xFF, the empty cost, gives release 1.3's rule
+CUTOFF = 224
+
 
 def merge(cands):
     best = {}
@@ -67,12 +71,12 @@
     return max(-32768, min(32767, value))
 
 
-def fit_node(x, y, lst, seeds, thresh):
+def fit_node(x, y, lst, seeds, thresh, cutoff=CUTOFF):
     W = X = Y = XX = XY = YY = 0
     U = XU = YU = V = XV = YV = 0
     for entry in lst:
         cost = entry >> 8
-        if cost == 0xFF:
+        if cost >= cutoff:
             continue
         w = 1 << (7 - (cost >> 5))
         seed_x, seed_y, u, v = seeds[entry & 0xFF]
@@ -107,13 +111,13 @@
     return sat16((8 * NU + D) // (2 * D)), sat16((8 * NV + D) // (2 * D)), False, False
 
 
-def slice_tile(edges, seeds, thresh=4096):
+def slice_tile(edges, seeds, thresh=4096, cutoff=CUTOFF):
     lists = sweep_tile(edges, seeds)
     results = []
     n_zero = 0
     n_fallback = 0
     for i in range(NODES):
-        u, v, zero, fallback = fit_node(i % TILE, i // TILE, lists[i], seeds, thresh)
+        u, v, zero, fallback = fit_node(i % TILE, i // TILE, lists[i], seeds, thresh, cutoff)
         results.append((u, v))
         n_zero += zero
         n_fallback += fallback
@@ -243,12 +247,12 @@
     return edge_beats, seed_beats
 
 
-def run_frame(frame):
+def run_frame(frame, cutoff=CUTOFF):
     tile_results = []
     n_zero = 0
     n_fallback = 0
     for edges, seeds in frame["tiles"]:
-        results, zero, fallback = slice_tile(edges, seeds, frame["thresh"])
+        results, zero, fallback = slice_tile(edges, seeds, frame["thresh"], cutoff)
         tile_results.append(results)
         n_zero += zero
         n_fallback += fallback
@@ -326,7 +330,7 @@
 
 # offset, name, access, reset value, bits that a write or a read can reach
 REGISTERS = (
-    (0x000, "ID", "RO", 0x4F464901, 0xFFFFFFFF),
+    (0x000, "ID", "RO", 0x4F464902, 0xFFFFFFFF),
     (0x004, "FIT_THRESH", "RW", 0x00001000, 0xFFFFFFFF),
     (0x008, "FRAME_SIZE", "RW", 0x021C03C0, 0x03FF03FF),
     (0x00C, "TILE_GRID", "RW", 0x00001423, 0x00001F3F),
@@ -470,13 +474,22 @@
     _check(failures, "fit collinear", fit_node(5, 5, line, seeds, 4096),
            (69, -69, False, True))
 
-    # unit weights on a unit triangle give D = 1
+    # weights of 2 on a unit triangle give D = 8
     seeds = [(0, 0, 4, 0), (1, 0, 8, -1), (0, 1, -4, -2)]
-    triangle = [0xE000, 0xE601, 0xFE02] + [EMPTY] * 5
-    _check(failures, "fit below threshold", fit_node(0, 0, triangle, seeds, 2),
+    triangle = [0xC000, 0xC601, 0xDF02] + [EMPTY] * 5
+    _check(failures, "fit below threshold", fit_node(0, 0, triangle, seeds, 9),
            (11, -4, False, True))
-    _check(failures, "fit at threshold", fit_node(0, 0, triangle, seeds, 1),
+    _check(failures, "fit at threshold", fit_node(0, 0, triangle, seeds, 8),
+           (16, 0, False, False))
+
+    # costs of 224 and above weigh nothing
+    high = [0xE000, 0xE601, 0xFE02] + [EMPTY] * 5
+    _check(failures, "fit cutoff", fit_node(0, 0, high, seeds, 1), (0, 0, True, False))
+    _check(failures, "fit cutoff at 255", fit_node(0, 0, high, seeds, 1, cutoff=0xFF),
            (16, 0, False, False))
+    mixed = [0x1000, 0xDF01, 0xE002] + [EMPTY] * 5
+    _check(failures, "fit cutoff mixed", fit_node(0, 0, mixed, seeds, 1),
+           (16, 0, False, True))
 
     # a steep plane seen from the far corner
     seeds = [(0, 0, -2048, 2047), (1, 0, 2047, -2048), (0, 1, 2047, -2048)]
@@ -557,7 +570,7 @@
 def _selftest_registers(failures):
     regs = RegisterFile()
     _check(failures, "register resets", [regs.read(offset) for offset in range(0, 0x20, 4)],
-           [(0x4F464901, 0), (0x1000, 0), (0x021C03C0, 0), (0x1423, 0), (1, 0), (0, 0), (0, 0), (0, 0)])
+           [(0x4F464902, 0), (0x1000, 0), (0x021C03C0, 0), (0x1423, 0), (1, 0), (0, 0), (0, 0), (0, 0)])
     _check(failures, "counter in core reset", regs.read(0x028), (0, 1))
     regs.core_reset = False
     regs.config_pending = False
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -134,6 +134,28 @@
     return frame(88, 60, 3, 2, tiles)
 
 
+def cutoff_frame(generator_seed):
+    rng = random.Random(generator_seed)
+    tiles = []
+
+    # a column of cost 210: the seeds left of it reach the right side at 216 to 254, beside the near ones
+    edges = [1] * model.NODES
+    for y in range(model.TILE):
+        edges[model.TILE * y + 12] = 210
+    positions = [(1, 2), (3, 9), (0, 16), (2, 23), (6, 12), (20, 6), (26, 20), (17, 27)]
+    tiles.append((edges, make_seeds(rng, positions)))
+
+    # walls of cost 224 and 223 with no seed behind them; behind the 223 wall only the three nodes facing
+    # a seed keep a weighing entry
+    for wall in (224, 223):
+        edges = [1] * model.NODES
+        for y in range(model.TILE):
+            edges[model.TILE * y + 20] = wall
+        positions = [(19, 3), (19, 15), (19, 28), (4, 4), (10, 20), (2, 27), (12, 10)]
+        tiles.append((edges, make_seeds(rng, positions)))
+    return frame(88, 32, 3, 1, tiles)
+
+
 def build_frame(number):
     if number == 0:
         return random_frame(1000, 88, 60, 3, 2)
@@ -163,10 +185,12 @@
     if number == 9:
         # ten tile columns, so that the bottom overlap words reach 64 and above
         return random_frame(1009, 284, 60, 10, 2, counts=(5, 20))
+    if number == 10:
+        return cutoff_frame(1010)
     raise ValueError(f"no frame {number}")
 
 
-FRAME_NUMBERS = range(10)
+FRAME_NUMBERS = range(11)
 
 
 def check_special(number, case):
@@ -182,6 +206,28 @@
     assert saturated > 0 and counts[5][2] > 0
 
 
+def check_cutoff(number, case):
+    if number != 10:
+        return
+
+    # entries at both sides of the cutoff beside weighing ones, and nodes that only the cutoff empties
+    beside = {223: 0, 224: 0, 254: 0}
+    above = 0
+    for edges, seeds in case["tiles"]:
+        for lst in model.sweep_tile(edges, seeds):
+            costs = [entry >> 8 for entry in lst if entry != model.EMPTY]
+            for cost in beside:
+                beside[cost] += cost in costs and min(costs) < min(cost, model.CUTOFF)
+            above += bool(costs) and min(costs) >= model.CUTOFF
+    assert all(beside.values()) and above > 0
+
+    # the rule of release 1.3 weighs those nodes and gives other flow
+    beats, n_zero, n_fallback = model.run_frame(case)
+    old_beats, old_zero, old_fallback = model.run_frame(case, cutoff=0xFF)
+    assert n_zero == old_zero + above and n_fallback != old_fallback
+    assert sum(beat != old for beat, old in zip(beats, old_beats)) > 0
+
+
 def write_frame(number, case, folder):
     edge_beats, seed_beats = model.frame_streams(case)
     flow_beats, n_zero, n_fallback = model.run_frame(case)
@@ -203,6 +249,7 @@
     for number in FRAME_NUMBERS:
         case = build_frame(number)
         check_special(number, case)
+        check_cutoff(number, case)
         info = write_frame(number, case, CASES)
         size = sum(os.path.getsize(os.path.join(CASES, f"frame_{number:02d}.{kind}.hex"))
                    for kind in ("edge", "seed", "flow", "info"))
