# ============================================================================
# test_cases.py
# Generated cases against the model and a brute-force recount
# ============================================================================

import os
import subprocess
import sys
import tempfile
import unittest

HERE = os.path.dirname(os.path.abspath(__file__))
REPOSITORY = os.path.dirname(os.path.dirname(HERE))
CASES = os.path.join(REPOSITORY, "tests", "cases")
sys.path.insert(0, os.path.join(REPOSITORY, "model"))

import ardrossan_model as m  # noqa: E402

CASE_NAMES = ("workload", "config", "edges", "reset", "stalls", "neighbours", "capture", "variance")
CAPTURE_CASES = ("capture",)


def expected_file(name):
    return "groups.hex" if name in CAPTURE_CASES else "dec.hex"


def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def read_ingress(name):
    beats = []
    for word in read_hex(os.path.join(CASES, name, "ingress.hex")):
        beats.append((word >> 128, word & ((1 << 128) - 1)))
    return beats


# ---------------------------------------------------------------- brute force

def superblock_images(beats, index):
    """Thirteen 64x64 images of superblock `index`, placed pixel by pixel."""
    # pixel beats may carry any sideband, so walk superblock by superblock
    found = -1
    position = 0
    while True:
        side, _ = beats[position]
        if side & 3 == m.KIND_HEADER:
            found += 1
            if found == index:
                break
            position += m.PIXEL_BEATS
        position += 1
    images = [[[0] * 64 for _ in range(64)] for _ in range(13)]
    for n in range(m.PIXEL_BEATS):
        data = beats[position + 1 + n][1]
        block, beat = divmod(n, 256)
        k, q = divmod(beat, 4)
        x8 = sum(((k >> (2 * j)) & 1) << j for j in range(3))
        y8 = sum(((k >> (2 * j + 1)) & 1) << j for j in range(3))
        for r in range(2):
            for c in range(8):
                images[block][8 * y8 + 2 * q + r][8 * x8 + c] = (data >> (64 * r + 8 * c)) & 0xFF
    return beats[position], images


def brute_force_stats(images, candidate, part, rows_inside, cols_inside):
    y8, x8, h8, w8 = part
    sad = total = sse = 0
    for y in range(8 * y8, 8 * (y8 + h8)):
        for x in range(8 * x8, 8 * (x8 + w8)):
            if y >= rows_inside or x >= cols_inside:
                continue
            d = images[0][y][x] - images[1 + candidate][y][x]
            sad += abs(d)
            total += d
            sse += d * d
    return sad, total, sse


class BruteForceStatistics(unittest.TestCase):
    """Statistics, costs and bests of one SB recounted from the committed ingress file."""

    def check_superblock(self, case, index):
        beats = read_ingress(case)
        engine = m.Engine()
        engine.run(beats)
        sb = engine.superblocks[index]
        (side, data), images = superblock_images(beats, index)
        self.assertEqual(m.Header(side, data).sb_col, sb.header.sb_col)

        # pixels inside the frame, counted from the frame size and position
        rows_inside = min(64, sb.cfg.height - 64 * sb.header.sb_row)
        cols_inside = min(64, sb.cfg.width - 64 * sb.header.sb_col)
        checked = 0
        for part in m.PARTS:
            y8, x8, _, _ = part
            outside = 8 * y8 >= rows_inside or 8 * x8 >= cols_inside
            self.assertEqual(outside, (0, part) not in sb.part_table, part)
            if outside:
                continue
            costs = []
            for candidate in range(m.CANDIDATES):
                stats = brute_force_stats(images, candidate, part, rows_inside, cols_inside)
                self.assertEqual(stats, sb.part_table[(candidate, part)], (candidate, part))
                costs.append(min(stats[0] + sb.lambda_rates[candidate], m.COST_MAX))
            cost, candidate = min((cost, candidate) for candidate, cost in enumerate(costs))
            self.assertEqual((sb.best[part].candidate, sb.best[part].cost), (candidate, cost), part)
            checked += 1
        return checked

    def test_workload_first_superblock(self):
        self.assertEqual(self.check_superblock("workload", 0), len(m.PARTS))

    def test_edges_corner_superblock(self):
        # SB (67, 119) of 4,320 lines and 7,672 columns: 32 lines and 56 columns inside
        checked = self.check_superblock("edges", 6)
        self.assertGreater(checked, 0)
        self.assertLess(checked, len(m.PARTS))


# ---------------------------------------------------------------- one SB wide frame

def list_from_above(entries):
    """NEAREST, NEAR and contexts from the above row alone (left and above-left off)."""
    scanned = [entries[j] for j in (3, 4, 0, 6)]
    nearest = []
    near = []
    for ref in range(3):
        mvs = [e.mv for e in scanned if e.ref == ref]
        first = mvs[0] if mvs else (0, 0)
        later = [mv for mv in mvs[1:] if mv != first]
        nearest.append(first)
        near.append(later[0] if later else (0, 0))
    mode_ctx = 3 * (scanned[0].mode == m.NEW) + (scanned[0].mode == m.ZERO)
    ref_ctx = int(scanned[0].ref == m.LAST)
    return nearest, near, mode_ctx, ref_ctx


class AboveRowHandover(unittest.TestCase):
    """Each SB of a frame one SB wide takes its list from the SB just before it."""

    def column_superblocks(self):
        engine = m.Engine()
        engine.run(read_ingress("edges"))
        column = [sb for sb in engine.superblocks if sb.cfg.width == 64 and sb.header.sb_col == 0]
        self.assertGreaterEqual(len(column), 3)
        first = column[0].index
        for row, sb in enumerate(column):
            self.assertEqual(sb.index, first + row)
            self.assertEqual((sb.header.stream, sb.header.sb_row, sb.header.sb_col),
                             (column[0].header.stream, row, 0))
            self.assertEqual((sb.header.frame_start, sb.header.row_start), (int(row == 0), 1))
        return column

    def test_list_is_the_bottom_row_of_the_previous_superblock(self):
        column = self.column_superblocks()
        for previous, sb in zip(column, column[1:]):
            with self.subTest(sb_row=sb.header.sb_row):
                bottom = m.coverage_map(previous.records)[7]
                nearest, near, mode_ctx, ref_ctx = list_from_above(bottom)
                self.assertEqual(sb.sb_list.nearest, nearest)
                self.assertEqual(sb.sb_list.near, near)
                self.assertEqual((sb.sb_list.mode_ctx, sb.sb_list.ref_ctx), (mode_ctx, ref_ctx))
                self.assertEqual(sb.sb_list.above_size, [e.size for e in bottom])
                self.assertEqual(sb.sb_list.left_size, [0] * 8)

    def test_bottom_rows_are_distinctive(self):
        # Non-zero list MVs that change from row to row, so a list built from
        # the row before the previous write-back gives other values.
        column = self.column_superblocks()
        for row, sb in enumerate(column[1:], 1):
            with self.subTest(sb_row=row):
                self.assertNotIn((0, 0), sb.sb_list.nearest)
                used = [r for r in sb.records if r.mode in (m.NEAREST, m.NEAR) and r.mv != (0, 0)]
                self.assertTrue(used)
                if row >= 2:
                    stale = list_from_above(m.coverage_map(column[row - 2].records)[7])
                    current = (sb.sb_list.nearest, sb.sb_list.near, sb.sb_list.mode_ctx,
                               sb.sb_list.ref_ctx)
                    self.assertNotEqual(stale, current)
        self.assertTrue(any(mv != (0, 0) for sb in column[1:] for mv in sb.sb_list.near))


# ---------------------------------------------------------------- scan positions

class ScanPositions(unittest.TestCase):
    """Neighbour patterns of the second SB row of the neighbours case."""

    def scanned(self):
        positions = []
        original = m.build_list

        def spy(header, cfg, neighbours):
            positions.append([neighbours.position(kind, index) for kind, index in m.SCAN_ORDER])
            return original(header, cfg, neighbours)

        m.build_list = spy
        try:
            engine = m.Engine()
            engine.run(read_ingress("neighbours"))
        finally:
            m.build_list = original
        return engine, positions

    def test_last_mv_repeats_after_its_first_hit(self):
        # P3 is the first LAST entry and P7 repeats its MV, with no LAST entry
        # between, so NEAR stays zero only if the P3 to P7 compare holds
        engine, positions = self.scanned()
        scan = positions[4]
        self.assertTrue(all(e is not None for e in scan))
        self.assertTrue(all(e.ref != m.LAST for e in scan[:3] + scan[4:7]))
        self.assertEqual((scan[3].ref, scan[7].ref), (m.LAST, m.LAST))
        self.assertEqual(scan[3].mv, scan[7].mv)
        self.assertNotEqual(scan[3].mv, (0, 0))
        self.assertEqual(engine.superblocks[4].sb_list.near[m.LAST], (0, 0))

    def test_above_left_gives_nearest(self):
        # P4 is the first ALTREF entry, and the above-left entry of the SB
        # before differs from it in column bit 1
        engine, positions = self.scanned()
        scan = positions[5]
        self.assertTrue(all(e is None or e.ref != m.ALTREF for e in scan[:4]))
        self.assertEqual(scan[4].ref, m.ALTREF)
        self.assertEqual(engine.superblocks[5].sb_list.nearest[m.ALTREF], scan[4].mv)
        self.assertEqual((scan[4].mv[1] ^ positions[4][4].mv[1]) & 2, 2)
        self.assertEqual(positions[5][0], None)

    def test_zero_variance_squares(self):
        # thresholds of zero at 32x32 and 64x64: the constant-offset squares
        # neither force nor forbid, every other whole square forces
        engine, _ = self.scanned()
        whole = engine.superblocks[6].tree
        self.assertEqual(whole.partition, m.NONE)
        self.assertEqual((whole.trace["force_split"], whole.trace["forbid_split"]), (0, 0))
        quadrants = engine.superblocks[7].tree
        self.assertEqual(quadrants.partition, m.SPLIT)
        self.assertEqual(quadrants.trace["force_split"], 1)
        for child in quadrants.children:
            self.assertEqual((child.partition, child.trace["force_split"], child.trace["forbid_split"]),
                             (m.NONE, 0, 0))


# ---------------------------------------------------------------- variance thresholds

def stuck_sum_bit(lanes, lane, stuck):
    """8x8 statistics with bit 6 of one lane's magnitude stuck where it forms the SUM row.

    A lane takes s = cur + ~pred, magnitude a = s[7:0] ^ {8{~s[8]}} and carry
    c = s[8], so a is d - 1 for d > 0 and -d otherwise, and its SUM row gives
    a + 1 or -a back. At 16 lanes lane 8r + p takes pixel p of the beat's row
    r, and at 8 lanes lane p takes pixel p of either row.
    """
    def stats(current, prediction):
        sad = total = sse = 0
        for index, (a, b) in enumerate(zip(current, prediction)):
            d = a - b
            row, column = divmod(index, 8)
            position = 8 * (row & 1) + column if lanes == 16 else column
            summed = d
            if position == lane:
                magnitude = d - 1 if d > 0 else -d
                magnitude = magnitude | 64 if stuck else magnitude & ~64
                summed = magnitude + 1 if d > 0 else -magnitude
            sad += abs(d)
            total += summed
            sse += d * d
        return sad, total, sse
    return stats


class VarianceThresholds(unittest.TestCase):
    """Squares of the variance case one parity step from a threshold, and stuck SUM bits."""

    def decided_squares(self):
        engine = m.Engine()
        engine.run(read_ingress("variance"))
        squares = []
        for sb in engine.superblocks:
            for node in m.walk_squares(sb.tree):
                if node.trace is None:
                    continue
                part = (node.y8, node.x8, node.span, node.span)
                best = sb.best[part]
                _, total, sse = sb.part_table[(best.candidate, part)]
                pixels = 64 * node.span * node.span
                size = m.SIZE_INDEX[node.span]
                squares.append((sb.index, node, pixels, total, sse,
                                sb.cfg.var_low[size], sb.cfg.var_high[size]))
        return squares

    def near_threshold(self, pixels, total, sse, low, high):
        measure = pixels * sse - total * total
        kind, threshold = min((("low", low), ("high", high)),
                              key=lambda item: abs(measure - pixels * pixels * item[1]))
        return kind, threshold, measure - pixels * pixels * threshold

    def test_every_decided_square_sits_at_a_threshold(self):
        seen = set()
        for sb, node, pixels, total, sse, low, high in self.decided_squares():
            with self.subTest(sb=sb, y8=node.y8, x8=node.x8, span=node.span):
                # within four SSE steps, and never on the threshold itself
                kind, threshold, margin = self.near_threshold(pixels, total, sse, low, high)
                self.assertLessEqual(abs(margin), 4 * pixels)
                self.assertNotEqual(margin, 0)
                trace = node.trace
                costs_split = min(trace["edges"], key=lambda t: (trace["costs"][t], t)) == m.SPLIT
                if kind == "low":
                    self.assertTrue(costs_split)
                    self.assertEqual(trace["forbid_split"], int(margin < 0))
                    self.assertEqual(node.partition == m.SPLIT, margin > 0)
                else:
                    self.assertFalse(costs_split)
                    self.assertEqual(trace["force_split"], int(margin > 0))
                    self.assertEqual(node.partition == m.SPLIT, margin > 0)
                self.assertEqual(trace["variance_changed"], (kind == "low") != (margin > 0))
                seen.add((node.span, kind, margin > 0))
        self.assertEqual(seen, {(span, kind, above) for span in (2, 4, 8)
                                for kind in ("low", "high") for above in (False, True)})

    def test_one_pixel_sum_error_of_64_crosses_every_threshold(self):
        # every fault of the case moves a SUM upwards, so +64 is the step
        for sb, node, pixels, total, sse, low, high in self.decided_squares():
            with self.subTest(sb=sb, y8=node.y8, x8=node.x8, span=node.span):
                kind, threshold, margin = self.near_threshold(pixels, total, sse, low, high)
                moved = pixels * sse - (total + 64) ** 2 - pixels * pixels * threshold
                self.assertNotEqual(margin > 0, moved > 0)

    def test_stuck_sum_bit_in_any_lane_changes_the_records(self):
        beats = read_ingress("variance")
        expected = read_hex(os.path.join(CASES, "variance", "dec.hex"))
        original = m.block_stats
        for lanes in (16, 8):
            for lane in range(lanes):
                for stuck in (0, 1):
                    with self.subTest(lanes=lanes, lane=lane, stuck=stuck):
                        m.block_stats = stuck_sum_bit(lanes, lane, stuck)
                        try:
                            records, _ = m.run(beats)
                        finally:
                            m.block_stats = original
                        self.assertNotEqual(records, expected)


# ---------------------------------------------------------------- committed files

class CommittedCases(unittest.TestCase):

    def test_replay_matches_expected_files(self):
        for name in CASE_NAMES:
            with self.subTest(case=name):
                records, cand = m.run(read_ingress(name), capture=name in CAPTURE_CASES)
                self.assertEqual(records, read_hex(os.path.join(CASES, name, expected_file(name))))
                self.assertEqual(cand, read_hex(os.path.join(CASES, name, "cand.hex")))
                counts = read_hex(os.path.join(CASES, name, "count.hex"))
                self.assertEqual(counts, [len(read_ingress(name)), len(records), len(cand)])

    def test_generator_reproduces_the_committed_cases(self):
        with tempfile.TemporaryDirectory() as folder:
            subprocess.run([sys.executable, os.path.join(REPOSITORY, "model", "make_cases.py"),
                            "--output", folder], check=True, stdout=subprocess.DEVNULL)
            for name in CASE_NAMES:
                for file_name in ("ingress.hex", expected_file(name), "cand.hex", "count.hex"):
                    with self.subTest(case=name, file=file_name):
                        with open(os.path.join(folder, name, file_name)) as new, \
                                open(os.path.join(CASES, name, file_name)) as old:
                            self.assertTrue(new.read() == old.read())


if __name__ == "__main__":
    unittest.main()
