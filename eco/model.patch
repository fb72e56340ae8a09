--- a/model/cases.py
+++ b/model/cases.py
@@ -77,6 +77,19 @@
         return (qx + qy) >> 2
 
 
+class Stripes:
+    """Rows of random levels, the same along x, so positions that differ in x alone tie."""
+
+    def __init__(self, rng, height):
+        self.levels = [rng.randrange(256) for _ in range(height)]
+
+    def at(self, qx, qy):
+        y, fy = qy >> 2, qy & 3
+        top = self.levels[y % len(self.levels)]
+        bottom = self.levels[(y + 1) % len(self.levels)]
+        return ((4 - fy) * top + fy * bottom + 2) >> 2
+
+
 # SCENES
 
 @dataclass
@@ -234,6 +247,7 @@
     gap_limit: int = 0
     flags: int = 0
     field_sizes: bool = False
+    note: str = ""
 
 
 def field_from_scene(scene, number, blocks, rows, coarse, temporal, packet, **markers):
@@ -475,7 +489,7 @@
             packet += penalty_writes(BROADCAST, [12, 2, 6, 4, 4, 6, 6, 8])
         elif number == 2:
             # Flat picture, so every cost is its penalty alone. Engines 0 and 2 pick the
-            # previous vector, clamped to (-124, -60), and engines 1 and 3 start their
+            # previous vector, clamped to (-123, -59), and engines 1 and 3 start their
             # second row from it through the random candidate (offset (0, 5) with this seed).
             scene = Scene(width, height, Flat(97))
             temporal[1] = temporal[5] = (-2048, -2048)
@@ -543,12 +557,16 @@
 
     The window of a block in slot s keeps column bx + k in slot (s + k) mod 10, and the slot
     counts blocks from 0 in each row. At ten blocks a stripe, blocks 7, 8 and 9 of row 1 take
-    the previous vectors (96, 0), (64, 0) and (32, 0). Position (32k - 1, -1) of each reads lines
-    whose leftmost pixel lies at offset 7 of column bx + k - 1, so their middle and edge words
-    lie in slot s + k, past the wrap, for k = 3, 2 and 1. Flat boxes cover every pixel that
-    the three positions of row -1 read in both frames, and the previous vector has the lowest
-    penalty. So (32k - 1, -1) wins at its penalty alone, and any other pixel in place of the
-    left one of a line moves the choice to (32k, -1).
+    the previous vectors (95, -1), (63, -1) and (31, -1), which are (32k - 1, -1). That
+    position reads lines whose leftmost pixel lies at offset 7 of column bx + k - 1, so their
+    middle and edge words lie in slot s + k, past the wrap, for k = 3, 2 and 1. Flat boxes cover
+    every pixel that the center and (32k, -2) read in both frames, and the previous vector has
+    the lowest penalty. So the center wins at its penalty alone, and any other pixel in place
+    of the left one of a line moves the choice to (32k, -2).
+
+    Release 1.1's case gave the previous vectors (32k, 0), and (32k - 1, -1) won as the first
+    position in row order. The center comes first from release 1.2 on, so the straddling
+    position is now the center itself.
     """
     rng = random.Random(1009)
     blocks, rows = 10, 2
@@ -562,7 +580,7 @@
         # next frame pixels 8 bx + 8k - 1 to 8 bx + 8k + 7, rows 7 to 16
         left = 8 * bx + 8 * k - 1 - 2 * motion / 4
         scene.objects.insert(0, MovingObject(Flat(140), (left, 7, 9, 10), (motion, 0)))
-        temporal[4 * blocks + bx] = (32 * k, 0)
+        temporal[4 * blocks + bx] = (32 * k - 1, -1)
     penalties = [12, 6, 8, 6, 0, 4, 4, 6]
     fields = [field_from_scene(
         scene, 0, blocks, rows, vector_words(plausible_coarse(rng, scene, 0, blocks, rows)),
@@ -573,8 +591,69 @@
 # Blocks of row 1 in the wrap case, with the column step k of their straddling middle word.
 WRAP_BLOCKS = ((7, 3), (8, 2), (9, 1))
 
+
+def tie_rule_changes(case, coarse, temporal, penalties):
+    """Blocks of a one-field case whose result differs under the tie rule of releases up to 1.1."""
+    item = case.fields[0]
+    engines = [model.EngineConfig(list(penalties)) for _ in range(4)]
+    row_order = model.refine_field(item.blocks, item.rows, item.previous, item.next, coarse,
+                                   temporal, engines, order=model.NEIGHBORHOOD)
+    return sum(old != new for old, new in zip(row_order, case.streams.results[0]))
+
+
+def with_tie_note(case, coarse, temporal, penalties):
+    changed = tie_rule_changes(case, coarse, temporal, penalties)
+    case.note = f"{changed} of {len(case.streams.rvec)} blocks differ from the rule of release 1.1"
+    return case
+
+
+def flat_case():
+    """Every pixel 100, with zero coarse and temporal vectors, so all nine positions of a
+    candidate tie.
+
+    The left candidate is the cheapest. Up to release 1.1 the corner position took every tie,
+    so each block took its left value minus (1, 1) and the field crept towards the clamp. From
+    release 1.2 every block is (0, 0).
+    """
+    blocks, rows = 4, 3
+    scene = Scene(32 * blocks, 8 * rows, Flat(100))
+    coarse = [(0, 0)] * (2 * blocks * ((rows + 1) // 2))
+    temporal = [(0, 0)] * (4 * blocks * rows)
+    penalties = [4, 0, 8, 2, 2, 2, 4, 4]
+    fields = [field_from_scene(
+        scene, 0, blocks, rows, vector_words(coarse), vector_words(temporal),
+        geometry_writes(blocks, rows) + penalty_writes(BROADCAST, penalties))]
+    case = Case("flat", fields, streams.build(fields))
+    return with_tie_note(case, coarse, temporal, penalties)
+
+
+def ties_case():
+    """Textured content in which positions of one candidate tie in most blocks.
+
+    The background is rows of random levels, the same along x, which move down. Once a
+    candidate has the right y, its three positions of that row tie, and the center now takes
+    the tie where the row order took dx = -1. Two flat patches tie all nine positions, and a
+    textured object in two dimensions gives blocks without ties.
+    """
+    rng = random.Random(1010)
+    blocks, rows = 8, 3
+    scene = Scene(32 * blocks, 8 * rows, Stripes(rng, 128), motion=(14, 6), objects=[
+        MovingObject(Flat(60), (24, 0, 48, 24), (-10, 4)),
+        MovingObject(Flat(200), (136, 4, 40, 16), (20, -2)),
+        MovingObject(Texture(rng, 128, 64), (196, 2, 40, 18), (-26, 9)),
+    ])
+    coarse = plausible_coarse(rng, scene, 0, blocks, rows)
+    temporal = plausible_temporal(rng, scene, 0, blocks, rows)
+    penalties = [10, 2, 6, 4, 4, 6, 6, 8]
+    fields = [field_from_scene(
+        scene, 0, blocks, rows, vector_words(coarse), vector_words(temporal),
+        geometry_writes(blocks, rows) + penalty_writes(BROADCAST, penalties))]
+    case = Case("ties", fields, streams.build(fields))
+    return with_tie_note(case, coarse, temporal, penalties)
+
+
 CASES = (workload_case, idle_case, integer_case, straddle_case, edges_case, config_case,
-         small_case, coarse_case, wrap_case)
+         small_case, coarse_case, wrap_case, flat_case, ties_case)
 
 
 # OUTPUT
@@ -634,6 +713,8 @@
         types = ",".join(str(count) for count in winners(case))
         print(f"{case.name}: B={case.fields[-1].blocks} R={case.fields[-1].rows} "
               f"fields={len(case.fields)} {sizes} winners={types}")
+        if case.note:
+            print(f"{case.name}: {case.note}")
 
 
 if __name__ == "__main__":
--- a/model/cepheus_model.py
+++ b/model/cepheus_model.py
@@ -15,6 +15,9 @@
 # dy outer, dx inner
 NEIGHBORHOOD = tuple((dx, dy) for dy in (-1, 0, 1) for dx in (-1, 0, 1))
 
+# Position order of the decision from release 1.2 on. Releases up to 1.1 take NEIGHBORHOOD order.
+CENTER_FIRST = ((0, 0),) + tuple(step for step in NEIGHBORHOOD if step != (0, 0))
+
 # Padding around the picture in the interpolation planes. A clamped center moves
 # at most 31 pixels across and 15 down, plus one tap.
 MARGIN = 40
@@ -177,12 +180,12 @@
 
 # DECISION
 
-def choose(candidates, cost):
-    """First position of lowest cost, in candidate order and then NEIGHBORHOOD order."""
+def choose(candidates, cost, order=CENTER_FIRST):
+    """First position of lowest cost, in candidate order and then in the given position order."""
     best = None
     for kind, vector in candidates:
         cx, cy = clamp_center(vector)
-        for dx, dy in NEIGHBORHOOD:
+        for dx, dy in order:
             position = (cx + dx, cy + dy)
             value = cost(kind, position)
             if best is None or value < best[0]:
@@ -198,11 +201,13 @@
     return [list(vectors[row * width:(row + 1) * width]) for row in range(height)]
 
 
-def refine_field(blocks, rows, previous, next_frame, coarse, temporal, engines):
+def refine_field(blocks, rows, previous, next_frame, coarse, temporal, engines,
+                 order=CENTER_FIRST):
     """Refined (x, y, type) of every block in raster order.
 
     Frames are lists of pixel rows. coarse and temporal are (x, y) lists in raster
-    order, and engines holds one EngineConfig a stripe.
+    order, and engines holds one EngineConfig a stripe. order=NEIGHBORHOOD gives the
+    tie rule of releases up to 1.1.
     """
     columns = 4 * blocks
     if len(previous) != 8 * rows or len(previous[0]) != 8 * columns:
@@ -231,7 +236,7 @@
                     sads[position] = block_sad(back, ahead, 8 * bx, 8 * by, position)
                 return sads[position] + penalties[kind]
 
-            position, kind = choose(candidates, cost)
+            position, kind = choose(candidates, cost, order)
             chosen[by][bx] = position
             results.append((position[0], position[1], kind))
     return results
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -116,7 +116,7 @@
     picture = flat(32, 8, 50)
     engines = [model.EngineConfig([3, 3, 0, 3, 3, 3, 3, 3]) for _ in range(4)]
     result = model.refine_field(1, 1, picture, picture, [(0, 0)] * 2, [(0, 0)] * 4, engines)
-    assert result[0] == (1, -1, model.RANDOM)
+    assert result[0] == (2, 0, model.RANDOM)
 
 
 # CANDIDATE EDGE RULES
@@ -164,7 +164,20 @@
 
 # DECISION ORDER
 
-def test_tie_goes_to_first_position_in_row_order():
+def test_center_comes_first():
+    assert model.CENTER_FIRST[0] == (0, 0)
+    assert model.CENTER_FIRST[1:] == tuple(step for step in model.NEIGHBORHOOD if step != (0, 0))
+
+
+def test_tie_with_the_center_goes_to_the_center():
+    def cost(kind, position):
+        return 5 if position in ((2, 3), (3, 4), (4, 5)) else 9
+
+    assert model.choose([(model.LEFT, (3, 4))], cost) == ((3, 4), model.LEFT)
+    assert model.choose([(model.LEFT, (3, 4))], cost, model.NEIGHBORHOOD) == ((2, 3), model.LEFT)
+
+
+def test_tie_without_the_center_goes_to_first_position_in_row_order():
     def cost(kind, position):
         return 5 if position in ((1, -1), (-1, 0)) else 9
 
@@ -187,24 +200,60 @@
         (124, -58), model.COARSE)
 
 
-def test_ramp_ties_resolve_in_row_order():
-    # s depends on qx + qy alone on a ramp, so (0, -1) and (-1, 0) tie at SAD 0
+def test_ramp_ties_go_to_the_center():
+    # s depends on qx + qy alone on a ramp, so (0, -1), (1, -1), (-1, 0), the center,
+    # (1, 0) and (-1, 1) tie at SAD 0
     ramp = [[x + y for x in range(32)] for y in range(24)]
-    result = model.refine_field(1, 3, ramp, ramp, [(0, 0)] * 4, [(0, 0)] * 12,
-                                [model.EngineConfig() for _ in range(4)])
-    assert result[5] == (0, -1, model.ZERO)
+    arguments = (1, 3, ramp, ramp, [(0, 0)] * 4, [(0, 0)] * 12,
+                 [model.EngineConfig() for _ in range(4)])
+    assert model.refine_field(*arguments)[5] == (0, 0, model.ZERO)
+    assert model.refine_field(*arguments, order=model.NEIGHBORHOOD)[5] == (0, -1, model.ZERO)
 
 
 def test_flat_picture_follows_penalties():
     picture = flat(32, 8, 50)
     engines = [model.EngineConfig() for _ in range(4)]
     result = model.refine_field(1, 1, picture, picture, [(0, 0)] * 2, [(0, 0)] * 4, engines)
-    assert result == [(-1, -1, model.ZERO)] * 4
+    assert result == [(0, 0, model.ZERO)] * 4
 
     engines[2].penalties = [4, 4, 4, 4, 1, 1, 4, 4]
     temporal = [(0, 0), (0, 0), (300, -7), (0, 0)]
     result = model.refine_field(1, 1, picture, picture, [(0, 0)] * 2, temporal, engines)
-    assert result[2] == (122, -8, model.PREVIOUS)
+    assert result[2] == (123, -7, model.PREVIOUS)
+
+
+def test_flat_field_stays_at_zero():
+    # every position ties, and the left candidate is the cheapest
+    blocks, rows = 4, 3
+    picture = flat(32 * blocks, 8 * rows, 100)
+    arguments = (blocks, rows, picture, picture, [(0, 0)] * (2 * blocks * 2),
+                 [(0, 0)] * (4 * blocks * rows),
+                 [model.EngineConfig([4, 0, 8, 2, 2, 2, 4, 4]) for _ in range(4)])
+    assert model.refine_field(*arguments) == [(0, 0, model.LEFT)] * (4 * blocks * rows)
+
+    # the rule up to release 1.1 took the corner, so each block crept from its left value
+    row_order = model.refine_field(*arguments, order=model.NEIGHBORHOOD)
+    assert row_order[:4 * blocks] == [(-step, -step, model.LEFT) for step in (1, 2, 3, 4)] * 4
+    assert row_order[-1] == (-12, -12, model.LEFT)
+
+
+def test_textured_tie_goes_to_the_center():
+    # rows of random levels, the same along x, and the next frame one line lower, so the
+    # three positions with vy = 2 tie at SAD 0 whatever their vx
+    rng = random.Random(7)
+    levels = [rng.randrange(256) for _ in range(25)]
+    previous = [[levels[y + 1]] * 32 for y in range(24)]
+    next_frame = [[levels[y]] * 32 for y in range(24)]
+    back, ahead = model.Picture(previous), model.Picture(next_frame)
+    sads = {(dx, dy): model.block_sad(back, ahead, 8, 8, (5 + dx, 2 + dy))
+            for dx, dy in model.NEIGHBORHOOD}
+    assert sads[(-1, 0)] == sads[(0, 0)] == sads[(1, 0)] == 0
+    assert min(sads[step] for step in sads if step[1] != 0) > 0
+
+    engines = [model.EngineConfig([8, 8, 8, 8, 0, 8, 8, 8]) for _ in range(4)]
+    arguments = (1, 3, previous, next_frame, [(0, 0)] * 4, [(5, 2)] * 12, engines)
+    assert model.refine_field(*arguments)[5] == (5, 2, model.PREVIOUS)
+    assert model.refine_field(*arguments, order=model.NEIGHBORHOOD)[5] == (4, 2, model.PREVIOUS)
 
 
 # STREAMS
@@ -268,7 +317,7 @@
     result = streams.build(fields)
     assert result.results[1] is None
     assert len(result.rvec) == 8
-    assert result.rvec[4:] == [model.vector_word(-1, -1, model.LEFT)] * 4
+    assert result.rvec[4:] == [model.vector_word(0, 0, model.LEFT)] * 4
 
 
 def test_reserved_temporal_word_is_dropped():
@@ -282,8 +331,8 @@
     field = streams.Field(1, 1, picture, picture, coarse, vectors[:1] + [reserved] + vectors[1:],
                           packet)
     refined = streams.build([field]).results[0]
-    assert refined == [(-1, -1, model.PREVIOUS), (7, -1, model.PREVIOUS),
-                       (15, -1, model.PREVIOUS), (23, -1, model.PREVIOUS)]
+    assert refined == [(0, 0, model.PREVIOUS), (8, 0, model.PREVIOUS),
+                       (16, 0, model.PREVIOUS), (24, 0, model.PREVIOUS)]
 
 
 # CASES
@@ -426,7 +475,7 @@
     columns = 4 * item.blocks
     by = 1
     for bx, k in cases.WRAP_BLOCKS:
-        assert temporal[by * columns + bx] == (32 * k, 0)
+        assert temporal[by * columns + bx] == (32 * k - 1, -1)
         x, y, kind = case.streams.results[0][by * columns + bx]
         assert (x, y, kind) == (32 * k - 1, -1, model.PREVIOUS)
         # next frame: the leftmost pixel of a line is at offset 7 of column bx + k - 1, so the
@@ -453,4 +502,19 @@
             for row in range(8 * by - 1, 8 * by + 8):
                 changed[row][left] = (changed[row][left] + delta) % 256
             assert replay_block(item, coarse, temporal, engines, expected, (bx, by),
-                                changed) == (32 * k, -1, model.PREVIOUS)
+                                changed) == (32 * k, -2, model.PREVIOUS)
+
+
+# TIE CASES
+
+def test_flat_case_is_zero_in_every_block():
+    case = cases.flat_case()
+    assert case.streams.rvec == [model.vector_word(0, 0, model.LEFT)] * 48
+
+
+def test_ties_case_differs_from_release_11_in_many_blocks():
+    case = cases.ties_case()
+    item, coarse, temporal, engines = case_inputs(case, 0)
+    assert item.blocks * item.rows * 4 == len(case.streams.rvec)
+    changed = cases.tie_rule_changes(case, coarse, temporal, engines[0].penalties)
+    assert changed >= len(case.streams.rvec) // 2
