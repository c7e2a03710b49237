diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -185,23 +185,82 @@
 def test_pixel_center_boundaries():
     for column in (-3, -1, 0, 5, 1000):
         center = 256 * column + 128
-        assert model.holds_center(center, center)
-        assert model.holds_center(center - 255, center)
-        assert model.holds_center(center, center + 255)
-        assert not model.holds_center(center + 1, center + 255)
-        assert not model.holds_center(center - 255, center - 1)
-        assert model.holds_center(center + 1, center + 256)
+        assert model.holds_sample_line(center, center, 8)
+        assert model.holds_sample_line(center - 255, center, 8)
+        assert model.holds_sample_line(center, center + 255, 8)
+        assert not model.holds_sample_line(center + 1, center + 255, 8)
+        assert not model.holds_sample_line(center - 255, center - 1, 8)
+        assert model.holds_sample_line(center + 1, center + 256, 8)
 
 
 def test_vertex_on_center_keeps_primitive():
     touching = [fixed_vertex(128, 128), fixed_vertex(200, 140), fixed_vertex(150, 250)]
-    assert model.covers_center(touching)
+    assert model.covers_sample(touching)
     assert model.cull_reason(model.CULL_SMALL, touching) is None
     missing = [fixed_vertex(129, 128), fixed_vertex(200, 140), fixed_vertex(150, 250)]
-    assert not model.covers_center(missing)
+    assert not model.covers_sample(missing)
     assert model.cull_reason(model.CULL_SMALL, missing) == "small"
     below = [fixed_vertex(-128, -129), fixed_vertex(-100, -250), fixed_vertex(-50, -140)]
-    assert model.covers_center(below[:1] + [fixed_vertex(-128, -128)]) and not model.covers_center(below)
+    assert model.covers_sample(below[:1] + [fixed_vertex(-128, -128)]) and not model.covers_sample(below)
+
+
+def test_reset_positions_give_pixel_centers():
+    rng = random.Random(5)
+    for trial in range(20000):
+        low = rng.randrange(-2000, 2000)
+        high = low + rng.randrange(0, 600)
+        center_column = (high - 128) // 256 >= (low - 128 + 255) // 256
+        assert model.holds_sample_line(low, high, 8) == center_column
+
+
+def test_sample_on_each_edge_keeps_primitive():
+    standard = 0xEAA26E26
+    for column, row in model.sample_offsets(standard):
+        x = 256 * 7 + 16 * column
+        y = 256 * 3 + 16 * row
+        for box in ((x, x + 40, y - 20, y + 20), (x - 40, x, y - 20, y + 20),
+                    (x - 20, x + 20, y, y + 40), (x - 20, x + 20, y - 40, y)):
+            prim = [fixed_vertex(box[0], box[2]), fixed_vertex(box[1], box[2]), fixed_vertex(box[0], box[3])]
+            assert model.cull_reason(model.CULL_SMALL, prim, standard) is None
+
+
+def test_sample_column_and_row_without_sample():
+    # Under the standard pattern, x and y in [90, 100] hold the column of sample 0 and the row of sample 1
+    standard = 0xEAA26E26
+    prim = [fixed_vertex(90, 90), fixed_vertex(100, 90), fixed_vertex(90, 100)]
+    assert model.cull_reason(model.CULL_SMALL, prim, standard) == "small"
+    assert model.cull_reason(model.CULL_SMALL, prim, 0x00000000) == "small"
+    assert model.cull_reason(model.CULL_SMALL, prim, 0x66666666) is None
+
+
+def equality_form_holds(low, high, offset):
+    """The second stage of one axis as the specification builds it, on 24-bit two's complement fields."""
+    low &= model.MASK24
+    high &= model.MASK24
+    pixel_low = low >> 8
+    pixel_high = high >> 8
+    inverted = ~pixel_low & 0xFFFF
+    same = pixel_high == pixel_low
+    carries = ((pixel_high | inverted) << 1) & 0xFFFF
+    following = (pixel_high ^ inverted) == carries
+    first_late = (low & 0xFF) > 16 * offset
+    last_early = ((high >> 4) & 0xF) < offset
+    return ((not first_late and not last_early) or (not same and not (first_late and last_early))
+            or (not same and not following))
+
+
+def test_equality_form_matches_literal_rule():
+    for pixel in (-32768, -2, -1, 0, 1, 32760):
+        for distance in range(4):
+            for low_byte in range(256):
+                low = 256 * pixel + low_byte
+                for high_nibble in range(16):
+                    high = 256 * (pixel + distance) + 16 * high_nibble
+                    if high < low or high >= 1 << 23:
+                        continue
+                    for offset in range(16):
+                        assert equality_form_holds(low, high, offset) == model.holds_sample_line(low, high, offset), \
+                            (low, high, offset)
 
 
 def test_area_and_facing_both_windings():
diff -ruN a/model/vpc_model.py b/model/vpc_model.py
--- a/model/vpc_model.py
+++ b/model/vpc_model.py
@@ -24,6 +24,8 @@
 CULL_ZERO = 8
 CULL_SMALL = 16
 
+PIXEL_CENTERS = 0x88888888
+
 
 # Split FP32 fields
 
@@ -168,6 +170,7 @@
     guard_x: int = 0x3F800000
     guard_y: int = 0x3F800000
     cull_ctrl: int = 0
+    sample_pos: int = PIXEL_CENTERS
 
     def words(self):
         return [
@@ -346,16 +349,25 @@
     return (x1 - x0) * (y2 - y0) - (x2 - x0) * (y1 - y0)
 
 
-def holds_center(low, high):
-    a = low - 128
-    b = high - 128
+def sample_offsets(sample_pos):
+    """Return the four (x, y) sample offsets in sixteenths of a pixel."""
+    return [((sample_pos >> (8 * k)) & 0xF, (sample_pos >> (8 * k + 4)) & 0xF) for k in range(4)]
+
+
+def holds_sample_line(low, high, offset):
+    """Return whether a line 256 n + 16 offset of some pixel n lies in [low, high]."""
+    a = low - 16 * offset
+    b = high - 16 * offset
     return b // 256 >= (a + 255) // 256
 
 
-def covers_center(vertices):
+def covers_sample(vertices, sample_pos=PIXEL_CENTERS):
     xs = [vertex.x for vertex in vertices]
     ys = [vertex.y for vertex in vertices]
-    return holds_center(min(xs), max(xs)) and holds_center(min(ys), max(ys))
+    for column, row in sample_offsets(sample_pos):
+        if holds_sample_line(min(xs), max(xs), column) and holds_sample_line(min(ys), max(ys), row):
+            return True
+    return False
 
 
 def facing(cull_ctrl, area):
@@ -366,7 +378,7 @@
     return "front" if front else "back"
 
 
-def cull_reason(cull_ctrl, vertices):
+def cull_reason(cull_ctrl, vertices, sample_pos=PIXEL_CENTERS):
     """Return the first cull test that removes the primitive, or None."""
     side = facing(cull_ctrl, snapped_area(vertices))
     if cull_ctrl & CULL_BACK and side == "back":
@@ -375,7 +387,7 @@
         return "front"
     if cull_ctrl & CULL_ZERO and side == "zero":
         return "zero"
-    if cull_ctrl & CULL_SMALL and not covers_center(vertices):
+    if cull_ctrl & CULL_SMALL and not covers_sample(vertices, sample_pos):
         return "small"
     return None
 
@@ -465,7 +477,7 @@
             counts["CLIP"] += 1
             result.clip.append(ClipRequest(tag, number, pack_clip_record(tag, slots, outcodes)))
         else:
-            reason = cull_reason(settings.cull_ctrl, prim)
+            reason = cull_reason(settings.cull_ctrl, prim, settings.sample_pos)
             if reason is None:
                 counts["SETUP"] += 1
                 result.setup.append(SetupSlot(tag, number, slots, pack_setup_slot(tag, prim)))
diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -933,6 +933,37 @@
     return case.finish()
 
 
+# Build the guard-band edge cases
+
+# Every bit of the exponent and the mantissa is set in one word and clear in the other
+GUARD_FOUR_THIRDS = 0x3FAAAAAA
+GUARD_TEN_THIRDS = 0x40555555
+
+
+def build_guard_edges(name, guard_x, guard_y, seed):
+    settings = model.Settings(f32(4096.0), f32(4096.0), 0, 0, guard_x, guard_y, 0)
+    case = Case(name, settings, seed=seed)
+    rng = case.rng
+
+    # Put one vertex on each band edge, then one ulp beyond it, with the other two well inside
+    for w in (1.0, 4.0, 0.25, 1.5):
+        w_word = f32(w)
+        for axis, guard in ((0, guard_x), (1, guard_y)):
+            band = model.fmul(guard, w_word)
+            for edge in (band, model.negate(band)):
+                for beyond in (0, 1):
+                    inside = from_f32(edge) * 0.75
+                    corners = [(edge + beyond, f32(rng.uniform(-0.5, 0.5) * w)),
+                               (f32(inside), f32(rng.uniform(-0.5, 0.0) * w)),
+                               (f32(inside * 0.9), f32(rng.uniform(0.0, 0.5) * w))]
+                    vertices = []
+                    for along, across in corners:
+                        x, y = (along, across) if axis == 0 else (across, along)
+                        vertices.append(case.vertex(model.join_position(x, y, f32(rng.uniform(0.1, 0.9) * w), w_word)))
+                    case.prim(*vertices)
+    return case.finish()
+
+
 ARITH_CULLS = (0x00, 0x00, 0x00, 0x00, 0x08, 0x11)
 
 
@@ -953,6 +984,8 @@
 }
 for number, cull_ctrl in enumerate(ARITH_CULLS, start=1):
     BUILDERS["arith_%d" % number] = (lambda number=number, cull_ctrl=cull_ctrl: build_arith(number, 200 + number, cull_ctrl))
+BUILDERS["guard_edges_1"] = lambda: build_guard_edges("guard_edges_1", GUARD_FOUR_THIRDS, GUARD_TEN_THIRDS, 41)
+BUILDERS["guard_edges_2"] = lambda: build_guard_edges("guard_edges_2", GUARD_TEN_THIRDS, GUARD_FOUR_THIRDS, 42)
 
 
 def main(names, folder=CASES_DIR):
