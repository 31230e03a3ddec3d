# ============================================================================
# test_rules.py
# Hand-worked checks of the model's decision and list rules
# ============================================================================

import os
import sys
import unittest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import ardrossan_model as m  # noqa: E402


def make_cfg(width=3840, height=2160, lambda_=16, registers=None):
    values = dict(m.RESET_VALUES)
    values[m.ADDR_FRAME_SIZE] = height << 16 | width
    values[m.ADDR_LAMBDA] = lambda_
    values.update(registers or {})
    return m.FrameConfig(values)


def make_header(sb_row=0, sb_col=0, stream=0, newmv=((0, 0), (0, 0), (0, 0)), **flags):
    side, data = m.header_beat(stream, sb_row, sb_col, list(newmv), **flags)
    return m.Header(side, data)


def entry(row, col, ref, mode=m.NEW, size=0):
    return m.NeighbourEntry((row, col), ref, mode, size)


# ---------------------------------------------------------------- rates

class RateRules(unittest.TestCase):

    def test_mv_bins(self):
        cases = {0: 0, 1: 1, 31: 31, 32: 32, 63: 32, 64: 33, 127: 33, 128: 34, 16383: 40, 16384: 41, 32766: 41}
        for value, expected in cases.items():
            self.assertEqual(m.mv_bin(value), expected, value)

    def test_rate_of_each_mode(self):
        # mode ctx 4, ref ctx 1; NEW LAST differs from NEAREST by (-40, 3): bins 32 and 3
        cfg = make_cfg(lambda_=24, registers={m.ADDR_MODE_COST + 4: 0x04030201 * 10,
                                             m.ADDR_REF_COST + 1: 0x00070605})
        sb_list = m.SbList()
        sb_list.mode_ctx = 4
        sb_list.ref_ctx = 1
        sb_list.nearest = [(50, -3), (0, 0), (0, 0)]
        header = make_header(newmv=((10, 0), (0, 0), (0, 0)))
        table = {(0, 32): 100, (1, 3): 7, (0, 0): 1, (1, 0): 2}
        rates, lambda_rates = m.candidate_rates(header, cfg, sb_list, lambda c, n: table[(c, n)])
        self.assertEqual(rates[0], 10 + 5)
        self.assertEqual(rates[1], 20 + 5 + 100 + 7)
        self.assertEqual(rates[3], 20 + 6 + 1 + 2)
        self.assertEqual(rates[11], 40 + 7)
        self.assertEqual(lambda_rates[1], (24 * 132) >> 4)


# ---------------------------------------------------------------- frame edges

class FrameEdgeRules(unittest.TestCase):

    def test_edge_sets(self):
        self.assertEqual(m.edge_set(True, True), [m.NONE, m.HORZ, m.VERT, m.SPLIT])
        self.assertEqual(m.edge_set(False, True), [m.HORZ, m.SPLIT])
        self.assertEqual(m.edge_set(True, False), [m.VERT, m.SPLIT])
        self.assertEqual(m.edge_set(False, False), [m.SPLIT])

    def test_bottom_row_of_4320_lines(self):
        # sb_row 67 has 32 lines inside: the 64x64 lacks rows, the upper 32x32s are whole
        geometry = m.Geometry(make_header(sb_row=67), make_cfg(7680, 4320))
        self.assertFalse(geometry.has_rows(0, 8))
        self.assertTrue(geometry.has_cols(0, 8))
        self.assertTrue(geometry.has_rows(0, 4))
        self.assertTrue(geometry.inside8(3, 7))
        self.assertFalse(geometry.inside8(4, 0))
        self.assertTrue(geometry.part_outside((4, 0, 4, 4)))
        self.assertTrue(geometry.part_outside(m.square_parts(0, 0, 8)["bottom"]))

    def test_bottom_row_of_2160_lines(self):
        # sb_row 33 has 48 lines inside: every partition of the 64x64 is allowed
        geometry = m.Geometry(make_header(sb_row=33), make_cfg(3840, 2160))
        self.assertTrue(geometry.has_rows(0, 8))
        self.assertEqual(m.edge_set(geometry.has_rows(0, 8), geometry.has_cols(0, 8)),
                         [m.NONE, m.HORZ, m.VERT, m.SPLIT])
        self.assertFalse(geometry.has_rows(4, 4))
        self.assertTrue(geometry.inside8(5, 0))
        self.assertTrue(geometry.part_outside((6, 0, 2, 2)))
        self.assertFalse(geometry.part_outside(m.square_parts(4, 0, 4)["whole"]))
        self.assertTrue(geometry.part_outside(m.square_parts(4, 0, 4)["bottom"]))

    def test_right_edge(self):
        # 1,928 columns: SB column 30 has one 8x8 column inside
        geometry = m.Geometry(make_header(sb_col=30), make_cfg(1928, 1080))
        self.assertFalse(geometry.has_cols(0, 8))
        self.assertFalse(geometry.has_cols(0, 2))
        self.assertTrue(geometry.inside8(0, 0))
        self.assertFalse(geometry.inside8(0, 1))


class VarianceRules(unittest.TestCase):

    def test_restrict(self):
        full = [m.NONE, m.HORZ, m.VERT, m.SPLIT]
        self.assertEqual(m.variance_restrict(full, 1, 0), [m.SPLIT])
        self.assertEqual(m.variance_restrict(full, 1, 1), [m.SPLIT])
        self.assertEqual(m.variance_restrict(full, 0, 1), [m.NONE, m.HORZ, m.VERT])
        self.assertEqual(m.variance_restrict([m.HORZ, m.SPLIT], 0, 1), [m.HORZ])
        self.assertEqual(m.variance_restrict([m.SPLIT], 0, 1), [m.SPLIT])

    def test_flags_of_a_16x16(self):
        # 256 pixels, SUM 512, SSE 2048: V = 256 * 2048 - 512^2 = 262,144 = 4 * 256^2
        cfg = make_cfg(registers={m.ADDR_VAR[0]: 4 << 16 | 5})
        self.assertEqual(m.variance_flags((0, 512, 2048), (0, 0, 2, 2), cfg), (0, 1))
        cfg = make_cfg(registers={m.ADDR_VAR[0]: 3 << 16 | 4})
        self.assertEqual(m.variance_flags((0, 512, 2048), (0, 0, 2, 2), cfg), (1, 0))
        cfg = make_cfg(registers={m.ADDR_VAR[0]: 4 << 16 | 4})
        self.assertEqual(m.variance_flags((0, 512, 2048), (0, 0, 2, 2), cfg), (0, 0))
        self.assertEqual(m.variance_flags((0, 512, 2048), (0, 0, 1, 2), cfg), (0, 0))


class PartitionContextRules(unittest.TestCase):

    def test_outer_neighbours_for_every_square(self):
        above = [0, 0, 2, 0, 1, 1, 0, 0]
        left = [3, 0, 0, 0, 0, 0, 0, 0]
        self.assertEqual(m.partition_context(above, left, 0, 0, 8), 1 + 2)
        self.assertEqual(m.partition_context(above, left, 0, 0, 4), 1 + 2)
        self.assertEqual(m.partition_context(above, left, 0, 4, 4), 2)
        self.assertEqual(m.partition_context(above, left, 4, 0, 4), 1)
        self.assertEqual(m.partition_context(above, left, 6, 2, 2), 0)
        self.assertEqual(m.partition_context(above, left, 0, 6, 2), 2)
        self.assertEqual(m.partition_context(above, left, 2, 4, 2), 0)


# ---------------------------------------------------------------- MV list

class ListRules(unittest.TestCase):

    def test_scan_order_dedup_and_contexts(self):
        above = [None] * 8
        left = [None] * 8
        above[3] = entry(4, 4, m.LAST, m.NEW, 1)
        left[3] = entry(0, 0, m.GOLDEN, m.ZERO, 2)
        above[4] = entry(4, 4, m.LAST, m.NEAREST)
        left[4] = entry(8, -8, m.LAST, m.NEW)
        above[0] = entry(12, 12, m.LAST)
        neighbours = m.Neighbours(above, left, entry(-4, 0, m.GOLDEN))
        sb_list = m.build_list(make_header(sb_row=5, sb_col=5), make_cfg(), neighbours)
        self.assertEqual(sb_list.nearest, [(4, 4), (0, 0), (0, 0)])
        self.assertEqual(sb_list.near, [(8, -8), (-4, 0), (0, 0)])
        self.assertEqual(sb_list.mode_ctx, 3 * 1 + 1)
        self.assertEqual(sb_list.ref_ctx, 1)
        self.assertEqual(sb_list.above_size, [0, 0, 0, 1, 0, 0, 0, 0])
        self.assertEqual(sb_list.left_size, [0, 0, 0, 2, 0, 0, 0, 0])

    def test_dedup_uses_unclamped_values(self):
        # at the top-left SB both MVs clamp to (-640, -640), yet they are distinct entries
        above = [None] * 8
        above[3] = entry(-1000, -1000, m.ALTREF)
        above[4] = entry(-2000, -2000, m.ALTREF)
        sb_list = m.build_list(make_header(), make_cfg(), m.Neighbours(above, [None] * 8, None))
        self.assertEqual(sb_list.nearest[m.ALTREF], (-640, -640))
        self.assertEqual(sb_list.near[m.ALTREF], (-640, -640))

    def test_clamp_at_the_bottom_right(self):
        # y0 = 4288 in 4,320 lines: rows up to 8 * 48; x0 = 7616 in 7,672 columns: cols up to 8 * 72
        header = make_header(sb_row=67, sb_col=119)
        cfg = make_cfg(7672, 4320)
        self.assertEqual(m.clamp_list_mv((16383, 16383), header, cfg), (384, 576))
        self.assertEqual(m.clamp_list_mv((-16383, -16383), header, cfg), (-16383, -16383))
        self.assertEqual(m.clamp_list_mv((-16384, 0), header, cfg), (-16383, 0))

    def test_only_near_differs(self):
        left = [None] * 8
        left[3] = entry(6, 6, m.LAST)
        left[4] = entry(6, 6, m.LAST)
        left[0] = entry(6, 6, m.LAST)
        sb_list = m.build_list(make_header(sb_row=1, sb_col=1), make_cfg(),
                               m.Neighbours([None] * 8, left, None))
        self.assertEqual(sb_list.nearest[m.LAST], (6, 6))
        self.assertEqual(sb_list.near[m.LAST], (0, 0))
        self.assertEqual(sb_list.mode_ctx, 3)

    def test_availability(self):
        engine = m.Engine()
        cfg = make_cfg(1920, 1080)
        for flags, above_ok, left_ok in (({"frame_start": 1}, False, False), ({"row_start": 1}, True, False),
                                         ({"tile_start": 1}, True, False), ({}, True, True)):
            engine.above = {gx: entry(gx, 0, m.LAST) for gx in range(1024)}
            engine.left[0] = [entry(0, i, m.GOLDEN) for i in range(8)]
            engine.above_left[0] = entry(1, 1, m.ALTREF)
            neighbours = engine.neighbours(make_header(sb_row=2, sb_col=3, **flags), cfg)
            self.assertEqual(neighbours.above[0] is not None, above_ok, flags)
            self.assertEqual(neighbours.left[0] is not None, left_ok, flags)
            self.assertEqual(neighbours.above_left is not None, above_ok and left_ok, flags)

    def test_availability_at_the_frame_edges(self):
        # 1,928 columns and 1,080 lines: one 8x8 column of SB column 30, seven rows of SB row 16
        engine = m.Engine()
        engine.above = {gx: entry(gx, 0, m.LAST) for gx in range(1024)}
        engine.left[0] = [entry(0, i, m.GOLDEN) for i in range(8)]
        engine.above_left[0] = entry(1, 1, m.ALTREF)
        neighbours = engine.neighbours(make_header(sb_row=16, sb_col=30), make_cfg(1928, 1080))
        self.assertEqual([e is not None for e in neighbours.above], [True] + [False] * 7)
        self.assertEqual([e is not None for e in neighbours.left], [True] * 7 + [False])

    def test_unwritten_neighbour_is_an_error(self):
        engine = m.Engine()
        with self.assertRaises(m.ModelError):
            engine.neighbours(make_header(sb_row=1, sb_col=0, row_start=1), make_cfg())


# ---------------------------------------------------------------- decision

def best_table(costs, flags=None):
    """Best words from a part -> cost map; candidate 0 unless given as (cost, candidate)."""
    best = {}
    for part, value in costs.items():
        cost, candidate = value if isinstance(value, tuple) else (value, 0)
        force, forbid = (flags or {}).get(part, (0, 0))
        best[part] = m.Best(candidate, cost, force, forbid)
    return best


def square_16_costs(whole, top, bottom, left, right, children):
    costs = dict(zip(["whole", "top", "bottom", "left", "right"], [whole, top, bottom, left, right]))
    table = {part: costs[name] for name, part in m.square_parts(0, 0, 2).items()}
    for (y8, x8), cost in zip(((0, 0), (0, 1), (1, 0), (1, 1)), children):
        table[(y8, x8, 1, 1)] = cost
    return table


class DecisionRules(unittest.TestCase):

    def decide_16(self, table, cfg, header=None, flags=None, sb_list=None):
        header = header or make_header()
        geometry = m.Geometry(header, cfg)
        return m.decide_square(0, 0, 2, best_table(table, flags), cfg, geometry, sb_list or m.SbList())

    def test_least_cost_and_rates(self):
        # PART_COST 16x16 ctx 0: none 40, horz 8, vert 16, split 24; lambda 2.0
        cfg = make_cfg(lambda_=32, registers={m.part_cost_address(0, 0): 0x18100828})
        table = square_16_costs(300, 100, 150, 120, 140, [60, 70, 40, 50])
        node = self.decide_16(table, cfg)
        self.assertEqual(node.trace["costs"], [380, 266, 292, 268])
        self.assertEqual(node.partition, m.HORZ)
        self.assertEqual(node.cost, 266)

    def test_ties_go_to_the_earlier_partition(self):
        cfg = make_cfg(lambda_=0)
        node = self.decide_16(square_16_costs(200, 100, 100, 100, 100, [50, 50, 50, 50]), cfg)
        self.assertEqual(node.partition, m.NONE)
        node = self.decide_16(square_16_costs(201, 100, 101, 100, 100, [50, 50, 50, 50]), cfg)
        self.assertEqual(node.partition, m.VERT)

    def test_variance_overrides_cost(self):
        cfg = make_cfg(lambda_=0)
        table = square_16_costs(100, 100, 100, 100, 100, [50, 50, 50, 50])
        whole = (0, 0, 2, 2)
        self.assertEqual(self.decide_16(table, cfg, flags={whole: (1, 0)}).partition, m.SPLIT)
        table = square_16_costs(300, 200, 200, 200, 200, [10, 10, 10, 10])
        self.assertEqual(self.decide_16(table, cfg).partition, m.SPLIT)
        node = self.decide_16(table, cfg, flags={whole: (0, 1)})
        self.assertEqual(node.partition, m.NONE)
        self.assertTrue(node.trace["variance_changed"])

    def test_outside_children_count_zero(self):
        # SB at the bottom of 1,080 lines: 8x8 row 7 is outside (135 rows of 8)
        cfg = make_cfg(1920, 1080, lambda_=0)
        header = make_header(sb_row=16)
        table = {(6, 0, 2, 2): 500, (6, 0, 1, 2): 90, (6, 0, 2, 1): 400, (6, 1, 2, 1): 400,
                 (6, 0, 1, 1): 40, (6, 1, 1, 1): 30}
        geometry = m.Geometry(header, cfg)
        node = m.decide_square(6, 0, 2, best_table(table), cfg, geometry, m.SbList())
        self.assertEqual(node.trace["edges"], [m.HORZ, m.SPLIT])
        self.assertEqual(node.trace["costs"][m.HORZ], 90)
        self.assertEqual(node.trace["costs"][m.SPLIT], 70)
        self.assertEqual(node.partition, m.SPLIT)
        records = m.tree_records(node, header, best_table(table), geometry, m.SbList())
        self.assertEqual([r.part for r in records], [(6, 0, 1, 1), (6, 1, 1, 1)])

    def test_record_order_and_fields(self):
        # 64x64 split; quadrant 0 horz, quadrant 1 split into 16x16s with one vert, others none
        best = {}
        for part in m.PARTS:
            best[part] = m.Best(0, 10 ** 7, 0, 0)
        best[(0, 0, 2, 4)] = m.Best(1, 10, 0, 0)
        best[(2, 0, 2, 4)] = m.Best(6, 10, 0, 0)
        for y8, x8 in ((0, 4), (0, 6), (2, 4), (2, 6)):
            best[(y8, x8, 2, 2)] = m.Best(2, 20, 0, 0)
        best[(2, 6, 2, 2)] = m.Best(2, 400000, 0, 0)
        best[(2, 6, 2, 1)] = m.Best(3, 5, 0, 0)
        best[(2, 7, 2, 1)] = m.Best(7, 300000, 0, 0)
        for y8 in range(4, 8, 4):
            for x8 in range(0, 8, 4):
                best[(y8, x8, 4, 4)] = m.Best(4, 30, 0, 0)
        cfg = make_cfg(lambda_=0)
        header = make_header(sb_row=1, sb_col=1, newmv=((-8, 16), (24, -32), (1, 1)))
        sb_list = m.SbList()
        sb_list.nearest = [(5, 6), (0, 0), (0, 0)]
        sb_list.near = [(-7, 9), (0, 0), (0, 0)]
        geometry = m.Geometry(header, cfg)
        tree = m.decide_square(0, 0, 8, best, cfg, geometry, sb_list)
        records = m.tree_records(tree, header, best, geometry, sb_list)
        self.assertEqual([(r.part, r.size_code, r.partition) for r in records], [
            ((0, 0, 2, 4), 1, m.HORZ), ((2, 0, 2, 4), 1, m.HORZ),
            ((0, 4, 2, 2), 2, m.NONE), ((0, 6, 2, 2), 2, m.NONE), ((2, 4, 2, 2), 2, m.NONE),
            ((2, 6, 2, 1), 2, m.VERT), ((2, 7, 2, 1), 2, m.VERT),
            ((4, 0, 4, 4), 1, m.NONE), ((4, 4, 4, 4), 1, m.NONE)])
        self.assertEqual(records[0].mv, (-8, 16))
        self.assertEqual(records[1].mv, (5, 6))
        self.assertEqual(records[6].mv, (-7, 9))
        self.assertEqual(records[6].cost, m.RECORD_COST_MAX)
        word = records[5].word()
        self.assertEqual(word >> 59 & 7, 2)
        self.assertEqual(word >> 56 & 7, 6)
        self.assertEqual(word >> 50 & 3, m.GOLDEN)
        self.assertEqual(word >> 48 & 3, m.NEW)
        self.assertEqual(m.signed(word >> 33, 15), 24)
        self.assertEqual(m.signed(word >> 18, 15), -32)
        self.assertEqual(word & 0x3FFFF, 5)

    def test_cost_saturation(self):
        cfg = make_cfg(lambda_=0)
        big = m.COST_MAX - 10
        node = self.decide_16(square_16_costs(big, big, big, big, big, [big] * 4), cfg)
        self.assertEqual(node.trace["costs"], [big, m.COST_MAX, m.COST_MAX, m.COST_MAX])


# ---------------------------------------------------------------- engine

def flat_superblock(value=100, offsets=None):
    """Current block of one value; candidate c predicts value + offsets[c] everywhere."""
    offsets = offsets or [0] * 12
    blocks = [[[value] * 64 for _ in range(64)]]
    for c in range(12):
        blocks.append([[value + offsets[c]] * 64 for _ in range(64)])
    return m.pixel_beats(blocks)


def superblock_beats(stream, sb_row, sb_col, pixels, **flags):
    beats = [m.header_beat(stream, sb_row, sb_col, [(0, 0)] * 3, **flags)]
    beats.extend((m.side_word(m.KIND_PIXELS, stream), word) for word in pixels)
    return beats


class EngineRules(unittest.TestCase):

    def test_all_costs_zero_gives_one_record(self):
        # only MV_COST bin 0 written (as 0): every cost is 0, so candidate 0 and none at 64x64 win
        beats = [m.write_beat(0, m.mv_cost_address(c, 0), 0) for c in range(2)]
        records, cand = m.run(beats + superblock_beats(0, 0, 0, flat_superblock(), frame_start=1))
        self.assertEqual(records, [1 << 63])
        self.assertEqual(cand, [1 << 60, 4 << 60, 5 << 60, 6 << 60])

    def test_exact_candidate_wins_each_quadrant(self):
        # candidate 3 is exact, the rest are off by one; lambda 1.0 and REF_COST GOLDEN 5 at ctx 0
        beats = [m.write_beat(1, m.ADDR_LAMBDA, 16), m.write_beat(1, m.ADDR_REF_COST, 0x0500),
                 m.write_beat(1, m.mv_cost_address(0, 0), 3), m.write_beat(1, m.mv_cost_address(1, 0), 4)]
        offsets = [1] * 12
        offsets[3] = 0
        beats += superblock_beats(1, 0, 0, flat_superblock(offsets=offsets), frame_start=1)
        records, _ = m.run(beats)
        self.assertEqual(len(records), 1)
        self.assertEqual(records[0], 1 << 63 | 1 << 62 | m.GOLDEN << 50 | m.NEW << 48 | 5 + 3 + 4)

    def test_header_copies_the_shadow_and_reads_return_it(self):
        engine = m.Engine()
        engine.push(*m.write_beat(0, m.ADDR_LAMBDA, 0x1234))
        engine.push(*m.read_beat(0, m.ADDR_LAMBDA, 7))
        self.assertEqual(engine.cand[-1], m.reply_word(0, 7, m.ADDR_LAMBDA, 0x234))
        engine.push(*m.write_beat(0, m.mv_cost_address(0, 0), 0))
        engine.push(*m.write_beat(0, m.mv_cost_address(1, 0), 0))
        for side, data in superblock_beats(0, 0, 0, flat_superblock(), frame_start=1):
            engine.push(side, data)
        engine.push(*m.write_beat(0, m.ADDR_LAMBDA, 5))
        self.assertEqual(engine.superblocks[0].cfg.lambda_, 0x234)
        engine.push(*m.read_beat(0, m.ADDR_LAMBDA, 8))
        self.assertEqual(engine.cand[-1] & 0xFFFFFFFF, 5)

    def test_register_map_reads(self):
        engine = m.Engine()
        engine.push(*m.write_beat(1, m.ADDR_IDENT, 0))
        engine.push(*m.write_beat(1, 0x2B, 0xFFFF))
        engine.push(*m.write_beat(1, m.ADDR_REF_COST + 2, 0xFFFFFFFF))
        engine.push(*m.write_beat(1, m.mv_cost_address(1, 63), 0xABCDE))
        expected = {m.ADDR_IDENT: m.IDENT_VALUE, 0x2B: 0, m.ADDR_REF_COST + 2: 0xFFFFFF,
                    m.mv_cost_address(1, 63): 0xCDE, m.ADDR_FRAME_SIZE: 0x08700F00}
        for tag, (address, value) in enumerate(expected.items()):
            engine.push(*m.read_beat(1, address, tag))
            self.assertEqual(engine.cand[-1], m.reply_word(1, tag, address, value))
        self.assertEqual(engine.config_read(0, m.ADDR_REF_COST + 2), 0)
        with self.assertRaises(m.ModelError):
            engine.config_read(0, m.mv_cost_address(0, 1))

    def test_pixel_beat_between_superblocks_is_dropped(self):
        engine = m.Engine()
        engine.push(m.side_word(m.KIND_PIXELS), 123)
        self.assertEqual(engine.dropped, 1)
        self.assertIsNone(engine.current)

    def test_write_back_and_above_left(self):
        engine = m.Engine()
        for component in range(2):
            engine.push(*m.write_beat(0, m.mv_cost_address(component, 0), 0))
        engine.above[7] = entry(3, 3, m.ALTREF)
        for side, data in superblock_beats(0, 1, 0, flat_superblock(), frame_start=1):
            engine.push(side, data)
        zero_64 = m.NeighbourEntry((0, 0), m.LAST, m.ZERO, 0)
        self.assertEqual([engine.above[g] for g in range(8)], [zero_64] * 8)
        self.assertEqual(engine.left[0], [zero_64] * 8)
        self.assertEqual(engine.above_left[0], entry(3, 3, m.ALTREF))


# ---------------------------------------------------------------- outside the frame

class OutsideRules(unittest.TestCase):

    def run_outside(self, sb_row, sb_col, width=64, height=192):
        beats = [m.write_beat(1, m.ADDR_FRAME_SIZE, height << 16 | width)]
        beats += [m.write_beat(1, m.ADDR_MV_COST + offset, 0) for offset in range(128)]
        beats += superblock_beats(1, sb_row, sb_col, flat_superblock(), frame_start=1)
        engine = m.Engine()
        return engine, engine.run(beats)

    def test_no_record_and_negative_limits(self):
        # x0 = 192 and y0 = 256 in a 64 x 192 frame: limits 8 * (64 - 192 + 16)
        # and 8 * (192 - 256 + 16), both below the zero vectors
        engine, (records, cand) = self.run_outside(4, 3)
        self.assertEqual(records, [])
        self.assertEqual(cand[0], 1 << 60 | 1 << 59 | 4 << 52 | 3 << 45)
        mv = m.unsigned(-384, 15) << 45 | m.unsigned(-896, 15) << 30 \
            | m.unsigned(-384, 15) << 15 | m.unsigned(-896, 15)
        self.assertEqual(cand[1:], [(4 + ref) << 60 | mv for ref in range(3)])
        self.assertEqual(engine.left[1], [m.OUTSIDE_ENTRY] * 8)

    def test_reach(self):
        # the column limit must stay above -16,384: x0 below width + 2,064
        self.run_outside(0, 33)
        with self.assertRaises(m.ModelError):
            self.run_outside(0, 34)
        with self.assertRaises(m.ModelError):
            self.run_outside(36, 0)

    def test_entries_left_behind_are_not_used(self):
        engine, _ = self.run_outside(0, 2)
        with self.assertRaises(m.ModelError):
            engine.run(superblock_beats(1, 0, 3, flat_superblock()))


# ---------------------------------------------------------------- capture mode

class CaptureRules(unittest.TestCase):

    def test_fold(self):
        # data bit i XOR bit i mod 10 of {we, ce, address}
        self.assertEqual(m.bypass_fold(0, 12, 0), 1 << 8)
        self.assertEqual(m.bypass_fold(0, 20, 0x81, write=1), 1 << 0 | 1 << 7 | 1 << 8 | 1 << 9
                         | 1 << 10 | 1 << 17 | 1 << 18 | 1 << 19)
        self.assertEqual(m.bypass_fold(0xFFF, 12, 0xFF, enable=0), 0x0FF ^ 0xFFF ^ 0xC00)

    def test_mv_cost_reply(self):
        # stream 1, component 1, bin 5: table address 0xC5, data field 0xABC
        engine = m.Engine(capture=True)
        side, data = m.read_beat(1, m.mv_cost_address(1, 5), 0x3C)
        engine.push(side, data | 0x12345ABC << 32)
        expected = (0xABC ^ 0xC5 ^ 1 << 8 ^ 1 << 10) & 0xFFF
        self.assertEqual(engine.cand, [m.reply_word(1, 0x3C, m.mv_cost_address(1, 5), expected)])

    def test_register_reads_are_exact(self):
        engine = m.Engine(capture=True)
        engine.push(*m.write_beat(0, m.ADDR_LAMBDA, 99))
        engine.push(*m.read_beat(0, m.ADDR_LAMBDA, 1))
        engine.push(*m.read_beat(0, m.ADDR_IDENT, 2))
        self.assertEqual(engine.cand, [m.reply_word(0, 1, m.ADDR_LAMBDA, 99),
                                       m.reply_word(0, 2, m.ADDR_IDENT, m.IDENT_VALUE)])

    def test_frame_start_list_and_groups(self):
        beats = []
        for _ in range(4):
            beats += superblock_beats(0, 0, 0, flat_superblock(), frame_start=1)
        groups, cand = m.run(beats, capture=True)
        self.assertEqual(cand, [1 << 60, 4 << 60, 5 << 60, 6 << 60] * 4)
        # only the fourth has two like superblocks before it, the first of
        # them after another superblock
        self.assertEqual(groups, [0xFFFF << 16 | 64] * 3 + [2 << 16 | 64])

    def test_other_lists_and_entries_are_not_specified(self):
        engine = m.Engine(capture=True)
        with self.assertRaises(m.ModelError):
            engine.run(superblock_beats(0, 0, 1, flat_superblock()))
        engine = m.Engine(capture=True)
        engine.run(superblock_beats(0, 0, 0, flat_superblock(), frame_start=1))
        self.assertEqual(engine.left[0], [m.UNKNOWN_ENTRY] * 8)
        self.assertEqual(engine.above_left[0], m.UNKNOWN_ENTRY)

    def test_beats_between_break_the_repeat(self):
        beats = []
        for index in range(4):
            if index == 2:
                beats.append(m.read_beat(0, m.ADDR_IDENT, 0))
            beats += superblock_beats(0, 0, 0, flat_superblock(), frame_start=1)
        groups, _ = m.run(beats, capture=True)
        self.assertEqual([g >> 16 for g in groups], [0xFFFF] * 4)


if __name__ == "__main__":
    unittest.main()
