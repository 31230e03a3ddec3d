diff -ru a/model/ardrossan_model.py b/model/ardrossan_model.py
--- a/model/ardrossan_model.py
+++ b/model/ardrossan_model.py
@@ -35,6 +35,7 @@
 ADDR_FRAME_SIZE = 0x000
 ADDR_LAMBDA = 0x001
 ADDR_VAR = (0x002, 0x003, 0x004)
+ADDR_CONTROL = 0x006
 ADDR_PART_COST = 0x010
 ADDR_MODE_COST = 0x020
 ADDR_REF_COST = 0x028
@@ -72,6 +73,12 @@
 for address in ADDR_VAR:
     RESET_VALUES[address] = 0xFFFF << 16
 
+# CONTROL exists from metal ECO 1 of the 16-lane block. Without it 0x006 is
+# an unlisted address, so the map of the earlier layouts stays as it is.
+EDGE_VAR_OFF = 1
+CONTROL_MASKS = {ADDR_CONTROL: EDGE_VAR_OFF}
+CONTROL_RESET_VALUES = {ADDR_CONTROL: 0}
+
 
 class ModelError(Exception):
     """Input outside the specification, or a read of state that was never written."""
@@ -111,6 +118,7 @@
         self.lambda_ = registers[ADDR_LAMBDA] & 0xFFF
         self.var_low = [registers[address] & 0xFFFF for address in ADDR_VAR]
         self.var_high = [(registers[address] >> 16) & 0xFFFF for address in ADDR_VAR]
+        self.edge_var_off = registers.get(ADDR_CONTROL, 0) & EDGE_VAR_OFF
         self.part_cost = [[[byte_field(registers[part_cost_address(s, ctx)], t) for t in range(4)]
                            for ctx in range(4)] for s in range(3)]
         self.mode_cost = [[byte_field(registers[ADDR_MODE_COST + ctx], m) for m in range(4)]
@@ -443,8 +451,14 @@
 
     parts = square_parts(y8, x8, span)
     whole = best[parts["whole"]]
-    edges = edge_set(geometry.has_rows(y8, span), geometry.has_cols(x8, span))
-    allowed = variance_restrict(edges, whole.force_split, whole.forbid_split)
+    has_rows = geometry.has_rows(y8, span)
+    has_cols = geometry.has_cols(x8, span)
+    edges = edge_set(has_rows, has_cols)
+    # EDGE_VAR_OFF leaves a square that the frame limits its whole edge set
+    if cfg.edge_var_off and not (has_rows and has_cols):
+        allowed = list(edges)
+    else:
+        allowed = variance_restrict(edges, whole.force_split, whole.forbid_split)
     ctx = partition_context(sb_list.above_size, sb_list.left_size, y8, x8, span)
     part_rates = [(cfg.lambda_ * cfg.part_cost[SIZE_INDEX[span]][ctx][t]) >> 4 for t in range(4)]
 
@@ -647,14 +661,21 @@
 
     With capture set the engine follows capture mode, in which records are
     checked against groups (stream, covered area, equal to an earlier one)
-    instead of exact words.
+    instead of exact words. With control set it is the block of metal ECO 1,
+    which has the CONTROL register.
     """
 
-    def __init__(self, capture=False):
+    def __init__(self, capture=False, control=False):
         self.capture = capture
+        self.control = control
+        self.register_masks = dict(REGISTER_MASKS)
+        reset_values = dict(RESET_VALUES)
+        if control:
+            self.register_masks.update(CONTROL_MASKS)
+            reset_values.update(CONTROL_RESET_VALUES)
         self.groups = []
         self.since_header = []
-        self.shadow = [dict(RESET_VALUES) for _ in range(2)]
+        self.shadow = [dict(reset_values) for _ in range(2)]
         self.mv_cost = {}
         self.above = {}
         self.left = [[None] * 8 for _ in range(2)]
@@ -705,8 +726,8 @@
         if ADDR_MV_COST <= address < ADDR_MV_COST + 128:
             offset = address - ADDR_MV_COST
             self.mv_cost[(stream, offset >> 6, offset & 63)] = data & 0xFFF
-        elif address in REGISTER_MASKS:
-            self.shadow[stream][address] = data & REGISTER_MASKS[address]
+        elif address in self.register_masks:
+            self.shadow[stream][address] = data & self.register_masks[address]
 
     def config_read(self, stream, address):
         if address == ADDR_IDENT:
@@ -875,9 +896,9 @@
         self.left[stream] = [grid[y8][7] for y8 in range(8)]
 
 
-def run(beats, capture=False):
+def run(beats, capture=False, control=False):
     """Expected decision records (capture groups in capture mode) and candidate-egress words."""
-    return Engine(capture).run(beats)
+    return Engine(capture, control).run(beats)
 
 
 # ---------------------------------------------------------------- beat encoding
diff -ru a/model/make_cases.py b/model/make_cases.py
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -160,13 +160,15 @@
 # ---------------------------------------------------------------- case builder
 
 class CaseBuilder:
-    def __init__(self, name, capture=False):
+    def __init__(self, name, capture=False, control=False):
         self.name = name
         self.capture = capture
-        self.engine = m.Engine(capture)
+        self.control = control
+        self.engine = m.Engine(capture, control)
         self.beats = []
         self.sb_count = 0
         self.noisy_side = None
+        self.notes = []
 
     def emit(self, side, data):
         self.beats.append((side, data))
@@ -216,7 +218,7 @@
     def write_files(self, output):
         folder = os.path.join(output, self.name)
         os.makedirs(folder, exist_ok=True)
-        records, cand = m.Engine(self.capture).run(self.beats)
+        records, cand = m.Engine(self.capture, self.control).run(self.beats)
         built = [g.word() for g in self.engine.groups] if self.capture else \
             [r.word() for r in self.engine.records]
         if records != built or cand != self.engine.cand:
@@ -891,6 +893,231 @@
                      tile_start=int(column == 0), blocks=blocks)
     return b
 
+# ---------------------------------------------------------------- edge variance case
+#
+# Squares that the frame limits, with and without EDGE_VAR_OFF (metal ECO 1).
+# Every superblock carries frame start, so no neighbour is available and
+# every square takes partition context 0. A base candidate of random signs
+# of 12 covers the superblock and wins the 64x64 without a flag, while each
+# chosen square has its own winner: random signs for a forced split, a flat
+# offset of 2 for a forbidden one (a variance of c^2 f (1 - f) over a square
+# with a fraction f inside), and children of fine residuals that make split
+# the cheaper partition of a forbidden square.
+EDGE_VAR_THRESHOLDS = ((2, 40), (2, 20), (2, 100)), ((2, 40), (2, 20), (2, 150))
+EDGE_BASE, EDGE_UNLIMITED, EDGE_LIMITED, EDGE_FLAT, EDGE_UNLIMITED_FLAT = 0, 1, 2, 3, 4
+EDGE_CHILDREN, EDGE_UNLIMITED_CHILDREN = (5, 6), (7, 8)
+EDGE_LAST = m.CANDIDATES - 1
+
+
+def edge_residual(kind, rng):
+    name, value = kind
+    if name == "signs":
+        return [rng.choice((-value, value)) for _ in range(64)]
+    if name == "flat":
+        return [value] * 64
+    if name == "fine":
+        return [rng.randint(-value, value) for _ in range(64)]
+    raise ValueError("unknown residual %r" % (kind,))
+
+
+def square_blocks(y8, x8, span):
+    return [(y, x) for y in range(y8, y8 + span) for x in range(x8, x8 + span)]
+
+
+def forced_square(candidate, amplitude, y8, x8, span):
+    return [(candidate, ("signs", amplitude), square_blocks(y8, x8, span))]
+
+
+def forbidden_square(candidate, children, y8, x8, span):
+    """Flat winner of the square, and fine children of two candidates in a checkerboard."""
+    regions = [(candidate, ("flat", 2), square_blocks(y8, x8, span))]
+    half = span // 2
+    corners = ((y8, x8), (y8, x8 + half), (y8 + half, x8), (y8 + half, x8 + half))
+    for index, (cy, cx) in enumerate(corners):
+        regions.append((children[index in (1, 2)], ("fine", 1), square_blocks(cy, cx, half)))
+    return regions
+
+
+def edge_var_blocks(regions, rng):
+    """Current block and predictions; later regions overwrite earlier ones."""
+    residuals = [[None] * 64 for _ in range(m.CANDIDATES)]
+    for candidate, kind, blocks in regions:
+        for y8, x8 in blocks:
+            residuals[candidate][m.BLOCK_INDEX[(y8, x8)]] = edge_residual(kind, rng)
+    return predictions(residuals, (100, 155), (40, 60), rng)
+
+
+def edge_var_scenes():
+    """Regions of the superblock kinds, by name."""
+    base = [(EDGE_BASE, ("signs", 12), square_blocks(0, 0, 8))]
+
+    # 4,320 lines, SB row 67: 32 lines inside, the 64x64 has no rows below.
+    # Candidate 11 wins every part with a variance above every high
+    # threshold. The flags of the last candidate reach the decision without
+    # passing the best store, so this square needs the gate on that path too.
+    bottom_last = [(EDGE_LAST, ("signs", 20), square_blocks(0, 0, 8))]
+
+    # 2,160 lines, SB row 33: the lower 32x32s have 16 lines inside and no
+    # rows below. One is forced, and the other, won by candidate 11, is
+    # forbidden. The upper two have the same flags inside the frame.
+    bottom_thirty_two = (base + forbidden_square(EDGE_UNLIMITED_FLAT, EDGE_UNLIMITED_CHILDREN, 0, 0, 4)
+                         + forced_square(EDGE_UNLIMITED, 6, 0, 4, 4)
+                         + forced_square(EDGE_LIMITED, 10, 4, 0, 4)
+                         + forbidden_square(EDGE_LAST, EDGE_CHILDREN, 4, 4, 4))
+
+    # 7,640 columns, SB column 119: 24 columns inside, so the 64x64 and the
+    # 16x16s of 8x8 column 2 have no columns to their right. Candidate 11
+    # wins one of the forbidden 16x16s.
+    right_sixteen = (base + forced_square(EDGE_UNLIMITED, 8, 0, 0, 2)
+                     + forced_square(EDGE_LIMITED, 10, 0, 2, 2)
+                     + forbidden_square(EDGE_UNLIMITED_FLAT, EDGE_UNLIMITED_CHILDREN, 2, 0, 2)
+                     + forbidden_square(EDGE_LAST, EDGE_CHILDREN, 2, 2, 2)
+                     + forbidden_square(EDGE_UNLIMITED_FLAT, EDGE_UNLIMITED_CHILDREN, 4, 0, 2)
+                     + forced_square(EDGE_LIMITED, 10, 4, 2, 2)
+                     + forced_square(EDGE_UNLIMITED, 8, 6, 0, 2)
+                     + forbidden_square(EDGE_FLAT, EDGE_CHILDREN, 6, 2, 2))
+
+    # 2,160 lines and 1,960 columns, SB (33, 30): 48 lines and 40 columns
+    # inside. The upper right 32x32 and the 16x16 below it have no columns to
+    # their right, the lower left 32x32 no rows below.
+    corner_thirty_two = (base + forced_square(EDGE_UNLIMITED, 6, 0, 0, 4)
+                         + forced_square(EDGE_LIMITED, 10, 0, 4, 4)
+                         + forbidden_square(EDGE_FLAT, EDGE_CHILDREN, 4, 0, 4)
+                         + forced_square(EDGE_LIMITED, 10, 4, 4, 2))
+
+    # 4,320 lines and 7,640 columns, SB (67, 119): 32 lines and 24 columns
+    # inside, one 32x32 with 16x16s limited on the right
+    corner_sixteen = (base + forced_square(EDGE_UNLIMITED, 8, 0, 0, 2)
+                      + forced_square(EDGE_LIMITED, 10, 0, 2, 2)
+                      + forbidden_square(EDGE_UNLIMITED_FLAT, EDGE_UNLIMITED_CHILDREN, 2, 0, 2)
+                      + forbidden_square(EDGE_FLAT, EDGE_CHILDREN, 2, 2, 2))
+    # 1,080 lines, SB row 16: 56 lines inside, so the 16x16s of 8x8 row 6
+    # have no rows below
+    bottom_sixteen = (base + forced_square(EDGE_UNLIMITED, 6, 0, 0, 4)
+                      + forbidden_square(EDGE_UNLIMITED_FLAT, EDGE_UNLIMITED_CHILDREN, 0, 4, 4)
+                      + forbidden_square(EDGE_UNLIMITED_FLAT, EDGE_UNLIMITED_CHILDREN, 4, 0, 2)
+                      + forced_square(EDGE_UNLIMITED, 8, 4, 2, 2)
+                      + forced_square(EDGE_UNLIMITED, 8, 4, 4, 2)
+                      + forbidden_square(EDGE_UNLIMITED_FLAT, EDGE_UNLIMITED_CHILDREN, 4, 6, 2)
+                      + forced_square(EDGE_LIMITED, 10, 6, 0, 2)
+                      + forbidden_square(EDGE_FLAT, EDGE_CHILDREN, 6, 2, 2)
+                      + forced_square(EDGE_LIMITED, 10, 6, 4, 2)
+                      + forbidden_square(EDGE_LAST, EDGE_CHILDREN, 6, 6, 2))
+
+    # 1,440 columns, SB column 22: 32 columns inside, the 64x64 has no
+    # columns to its right and is forced by a candidate before the last
+    right_forced = [(EDGE_LIMITED, ("signs", 20), square_blocks(0, 0, 8))]
+    return {"bottom_last": bottom_last, "bottom_thirty_two": bottom_thirty_two,
+            "right_sixteen": right_sixteen, "corner_thirty_two": corner_thirty_two,
+            "corner_sixteen": corner_sixteen, "bottom_sixteen": bottom_sixteen,
+            "right_forced": right_forced}
+
+
+def control_cleared(beats):
+    """The beats with EDGE_VAR_OFF cleared in every CONTROL write."""
+    cleared = []
+    remaining = 0
+    for side, data in beats:
+        kind = side & 3
+        if remaining:
+            remaining -= 1
+        elif kind == m.KIND_HEADER:
+            remaining = m.PIXEL_BEATS
+        elif kind == m.KIND_WRITE and data & 0x3FF == m.ADDR_CONTROL:
+            data &= ~(m.EDGE_VAR_OFF << 32)
+        cleared.append((side, data))
+    return cleared
+
+
+def changed_squares(first, second):
+    """Highest squares of two trees of one superblock whose partitions differ."""
+    if first.partition != second.partition:
+        return [(first, second)]
+    if first.partition != m.SPLIT:
+        return []
+    changed = []
+    for a, b in zip(first.children, second.children):
+        if a is not None and a.trace is not None:
+            changed.extend(changed_squares(a, b))
+    return changed
+
+
+def edge_var_changes(beats):
+    """Records that change when EDGE_VAR_OFF stays clear, and the highest squares that change."""
+    gated = m.Engine(control=True)
+    gated.run(beats)
+    plain = m.Engine(control=True)
+    plain.run(control_cleared(beats))
+    records = 0
+    squares = []
+    for sb, other in zip(gated.superblocks, plain.superblocks):
+        other_words = [r.word() for r in other.records]
+        records += sum(1 for r in sb.records if r.word() not in other_words)
+        geometry = m.Geometry(sb.header, sb.cfg)
+        for first, second in changed_squares(sb.tree, other.tree):
+            limited = not (geometry.has_rows(first.y8, first.span) and geometry.has_cols(first.x8, first.span))
+            squares.append((sb.index, first, second, limited))
+    return gated, plain, records, squares
+
+
+def case_edge_var():
+    b = CaseBuilder("edge_var", control=True)
+    rng = random.Random(9909)
+
+    # stream 0: 7,640 by 4,320 with EDGE_VAR_OFF, stream 1: 1,960 by 2,160 without
+    sizes = ((7640, 4320, 1), (1960, 2160, 0))
+    for stream, (width, height, edge_var_off) in enumerate(sizes):
+        b.read(stream, m.ADDR_CONTROL, 0x90 + stream)
+        regs = random_config(rng, width, height, 16, EDGE_VAR_THRESHOLDS[stream])
+        for size_index in range(3):
+            for ctx in range(4):
+                regs[m.part_cost_address(size_index, ctx)] = pack_bytes([4, 6, 6, 10])
+        for ctx in range(7):
+            regs[m.ADDR_MODE_COST + ctx] = pack_bytes([10, 6, 12, 8])
+        for ctx in range(3):
+            regs[m.ADDR_REF_COST + ctx] = pack_bytes([3, 5, 4])
+        regs[m.ADDR_CONTROL] = edge_var_off
+        b.configure(stream, regs, {(c, n): 4 + n + c for c in range(2) for n in range(USED_MV_BINS)})
+    for stream in (0, 1):
+        b.read(stream, m.ADDR_CONTROL, 0x92 + stream)
+
+    scenes = edge_var_scenes()
+    plan = [
+        (0, 67, 40, "bottom_last"),
+        (1, 33, 12, "bottom_thirty_two"),
+        (0, 20, 119, "right_sixteen"),
+        (1, 33, 30, "corner_thirty_two"),
+        (1, 33, 30, "corner_thirty_two"),
+        (0, 67, 119, "corner_sixteen"),
+        (0, 67, 119, "corner_sixteen"),
+        (1, 16, 5, "bottom_sixteen"),
+        (1, 10, 22, "right_forced"),
+    ]
+    for index, (stream, sb_row, sb_col, scene) in enumerate(plan):
+        # The second of each repeated pair follows a CONTROL write that moves
+        # while the first is still decided. Only bit 0 of the data is stored.
+        if index == 4:
+            b.write(1, m.ADDR_CONTROL, 0xFFFFFFFF)
+            b.read(1, m.ADDR_CONTROL, 0x94)
+        elif index == 6:
+            b.write(0, m.ADDR_CONTROL, 0xFFFFFFFE)
+            b.read(0, m.ADDR_CONTROL, 0x95)
+
+        # stream 1 changes to a frame of 1,440 by 1,080 and keeps the bit
+        elif index == 7:
+            b.write(1, m.ADDR_FRAME_SIZE, 1080 << 16 | 1440)
+        newmv = [(8 + 4 * index, -8), (12, 4 - 4 * index), (-6, 10 + 2 * index)]
+        blocks = edge_var_blocks(scenes[scene], random.Random("edge_var/%d" % index))
+        b.superblock(stream, sb_row, sb_col, newmv, None, frame_start=1, row_start=1, tile_start=1,
+                     blocks=blocks)
+
+    _, _, records, squares = edge_var_changes(b.beats)
+    if records == 0 or not all(limited for _, _, _, limited in squares):
+        raise m.ModelError("EDGE_VAR_OFF must change the records through limited squares alone")
+    b.notes.append("records that differ with EDGE_VAR_OFF clear on both streams: %d, under %d limited squares"
+                   % (records, len(squares)))
+    return b
+
 
 CASES = {
     "workload": case_workload,
@@ -901,6 +1128,7 @@
     "neighbours": case_neighbours,
     "capture": case_capture,
     "variance": case_variance,
+    "edge_var": case_edge_var,
 }
 
 
@@ -917,6 +1145,8 @@
         builder = CASES[name]()
         records, cand = builder.write_files(arguments.output)
         print(summary(builder, records, cand))
+        for note in builder.notes:
+            print("          " + note)
         if arguments.verbose:
             print(describe(builder))
 
Only in b/model: make_cases.py.keep
