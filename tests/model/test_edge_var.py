# ============================================================================
# test_edge_var.py
# CONTROL and the edge variance case of metal ECO 1
# ============================================================================

import importlib.util
import os
import shutil
import subprocess
import sys
import tempfile
import unittest

HERE = os.path.dirname(os.path.abspath(__file__))
REPOSITORY = os.path.dirname(os.path.dirname(HERE))
CASES = os.path.join(REPOSITORY, "tests", "cases")
MODEL_PATCH = os.path.join(REPOSITORY, "eco", "model.patch")
CASE = "edge_var"
OTHER_CASES = ("workload", "config", "edges", "reset", "stalls", "neighbours", "capture", "variance")
CAPTURE_CASES = ("capture",)

# records of the case that change when EDGE_VAR_OFF is never set, as Testbench cases gives
CHANGED_RECORDS = 21


# ---------------------------------------------------------------- patched model

def load_patched_model(folder):
    """The model and case generator of ECO 1, patched in a copy under folder.

    Both load under names of their own, and sys.path and sys.modules are left
    as they were, so the other model tests keep the frozen model.
    """
    shutil.copytree(os.path.join(REPOSITORY, "model"), os.path.join(folder, "model"))
    with open(MODEL_PATCH) as handle:
        subprocess.run(["patch", "-p1", "-s", "--no-backup-if-mismatch"], cwd=folder, stdin=handle, check=True)

    def load(name, file_name):
        spec = importlib.util.spec_from_file_location(name, os.path.join(folder, "model", file_name))
        module = importlib.util.module_from_spec(spec)
        spec.loader.exec_module(module)
        return module

    model = load("eco_ardrossan_model", "ardrossan_model.py")
    saved_path = list(sys.path)
    saved_module = sys.modules.get("ardrossan_model")
    sys.modules["ardrossan_model"] = model
    try:
        generator = load("eco_make_cases", "make_cases.py")
    finally:
        sys.path[:] = saved_path
        if saved_module is None:
            del sys.modules["ardrossan_model"]
        else:
            sys.modules["ardrossan_model"] = saved_module
    return model, generator


FOLDER = tempfile.mkdtemp(prefix="edge_var_model_")
m, cases = load_patched_model(FOLDER)


def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def read_ingress(name):
    return [(word >> 128, word & ((1 << 128) - 1)) for word in read_hex(os.path.join(CASES, name, "ingress.hex"))]


def replay(beats=None, control=True):
    engine = m.Engine(control=control)
    engine.run(read_ingress(CASE) if beats is None else beats)
    return engine


def limited(sb, node):
    geometry = m.Geometry(sb.header, sb.cfg)
    return not (geometry.has_rows(node.y8, node.span) and geometry.has_cols(node.x8, node.span))


def decided_squares(engine):
    for sb in engine.superblocks:
        for node in m.walk_squares(sb.tree):
            if node.trace is not None:
                yield sb, node


def tearDownModule():
    shutil.rmtree(FOLDER, ignore_errors=True)


# ---------------------------------------------------------------- register

class ControlRegister(unittest.TestCase):

    def test_reset_read_back_and_stored_bit(self):
        engine = m.Engine(control=True)
        values = []
        for tag, data in enumerate((None, 0xFFFFFFFF, 0xFFFFFFFE, 0x80000001)):
            if data is not None:
                engine.push(*m.write_beat(1, m.ADDR_CONTROL, data))
            engine.push(*m.read_beat(1, m.ADDR_CONTROL, tag))
            values.append(engine.cand[-1])
        self.assertEqual(values, [m.reply_word(1, tag, m.ADDR_CONTROL, value)
                                  for tag, value in enumerate((0, 1, 0, 1))])
        self.assertEqual(engine.config_read(0, m.ADDR_CONTROL), 0)

    def test_unlisted_before_the_eco(self):
        engine = m.Engine()
        engine.push(*m.write_beat(0, m.ADDR_CONTROL, 1))
        engine.push(*m.read_beat(0, m.ADDR_CONTROL, 3))
        self.assertEqual(engine.cand[-1], m.reply_word(0, 3, m.ADDR_CONTROL, 0))
        self.assertNotIn(m.ADDR_CONTROL, m.REGISTER_MASKS)

    def test_header_copies_the_bit(self):
        # the case's active bits per superblock, against its CONTROL writes
        engine = replay()
        self.assertEqual([sb.cfg.edge_var_off for sb in engine.superblocks], [1, 0, 1, 0, 1, 1, 0, 1, 1])


# ---------------------------------------------------------------- rule

class GateRule(unittest.TestCase):
    """Every decided square of the case against the rule, from its costs, flags and edge set."""

    def test_every_square_of_the_case(self):
        seen = set()
        for sb, node in decided_squares(replay()):
            with self.subTest(sb=sb.index, y8=node.y8, x8=node.x8, span=node.span):
                trace = node.trace
                if sb.cfg.edge_var_off and limited(sb, node):
                    allowed = trace["edges"]
                else:
                    allowed = m.variance_restrict(trace["edges"], trace["force_split"], trace["forbid_split"])
                chosen = min(allowed, key=lambda t: (trace["costs"][t], t))
                self.assertEqual(node.partition, chosen)
                flagged = trace["force_split"] or trace["forbid_split"]
                narrowed = m.variance_restrict(trace["edges"], trace["force_split"], trace["forbid_split"])
                changes = min(narrowed, key=lambda t: (trace["costs"][t], t)) != \
                    min(trace["edges"], key=lambda t: (trace["costs"][t], t))
                seen.add((sb.cfg.edge_var_off, limited(sb, node), bool(flagged and changes)))
        # flags that would change the outcome, on limited squares with and
        # without the bit, and on squares with the frame around them with it
        for kind in ((1, True, True), (0, True, True), (1, False, True)):
            self.assertIn(kind, seen)


# ---------------------------------------------------------------- case

class EdgeVarCase(unittest.TestCase):

    def test_replay_matches_expected_files(self):
        records, cand = m.run(read_ingress(CASE), control=True)
        self.assertEqual(records, read_hex(os.path.join(CASES, CASE, "dec.hex")))
        self.assertEqual(cand, read_hex(os.path.join(CASES, CASE, "cand.hex")))
        self.assertEqual(read_hex(os.path.join(CASES, CASE, "count.hex")),
                         [len(read_ingress(CASE)), len(records), len(cand)])

    def test_frozen_model_differs(self):
        records, cand = m.run(read_ingress(CASE))
        self.assertNotEqual(cand, read_hex(os.path.join(CASES, CASE, "cand.hex")))
        self.assertNotEqual(records, read_hex(os.path.join(CASES, CASE, "dec.hex")))

    def test_frames_and_streams(self):
        engine = replay()
        sizes = {(sb.cfg.width, sb.cfg.height) for sb in engine.superblocks}
        self.assertEqual({height for _, height in sizes}, {4320, 2160, 1080})
        self.assertTrue(any(width % 64 for width, _ in sizes))
        first = {}
        for sb in engine.superblocks:
            first.setdefault(sb.header.stream, sb.cfg.edge_var_off)
        self.assertEqual(first, {0: 1, 1: 0})

    def test_last_candidate_on_the_bottom_row(self):
        # 4,320 lines, SB row 67: the 64x64 has no rows below, candidate 11
        # wins it with its variance above the high threshold
        engine = replay()
        sb = engine.superblocks[0]
        self.assertEqual((sb.cfg.height, sb.header.sb_row, sb.cfg.edge_var_off), (4320, 67, 1))
        geometry = m.Geometry(sb.header, sb.cfg)
        self.assertFalse(geometry.has_rows(0, 8))
        self.assertTrue(geometry.has_cols(0, 8))
        whole = sb.best[(0, 0, 8, 8)]
        self.assertEqual((whole.candidate, whole.force_split), (m.CANDIDATES - 1, 1))
        self.assertEqual(sb.tree.partition, m.HORZ)
        plain = replay(cases.control_cleared(read_ingress(CASE)))
        self.assertEqual(plain.superblocks[0].tree.partition, m.SPLIT)

    def test_write_between_superblocks_of_one_stream(self):
        # A CONTROL write right after the last pixel beat of a superblock and
        # before the next header, which is of the same stream. The earlier
        # superblock keeps its bit and the next takes the new one.
        beats = read_ingress(CASE)
        engine = replay()
        headers = [index for index, (side, _) in enumerate(beats) if side & 3 == m.KIND_HEADER]
        found = 0
        for number, (start, following) in enumerate(zip(headers, headers[1:])):
            between = beats[start + 1 + m.PIXEL_BEATS:following]
            writes = [data for side, data in between
                      if side & 3 == m.KIND_WRITE and data & 0x3FF == m.ADDR_CONTROL]
            if not writes:
                continue
            side, data = between[0]
            self.assertEqual((side & 3, data & 0x3FF), (m.KIND_WRITE, m.ADDR_CONTROL))
            earlier, later = engine.superblocks[number], engine.superblocks[number + 1]
            self.assertEqual(earlier.header.stream, later.header.stream)
            self.assertEqual((side >> 2) & 1, later.header.stream)
            self.assertNotEqual(earlier.cfg.edge_var_off, later.cfg.edge_var_off)
            self.assertEqual(later.cfg.edge_var_off, (writes[-1] >> 32) & 1)
            found += 1
        self.assertEqual(found, 2)

    def test_changes_with_the_bit_clear(self):
        gated, _, records, squares = cases.edge_var_changes(read_ingress(CASE))
        self.assertEqual(records, CHANGED_RECORDS)
        self.assertTrue(squares)
        for index, first, second, is_limited in squares:
            with self.subTest(sb=index, y8=first.y8, x8=first.x8, span=first.span):
                self.assertTrue(is_limited)
                self.assertEqual(gated.superblocks[index].cfg.edge_var_off, 1)
                trace = first.trace
                self.assertTrue(trace["force_split"] or trace["forbid_split"])
                self.assertEqual(second.partition == m.SPLIT, bool(trace["force_split"]))
        # each square size, limited below and on the right
        kinds = set()
        for index, first, _, _ in squares:
            geometry = m.Geometry(gated.superblocks[index].header, gated.superblocks[index].cfg)
            kinds.add((first.span, geometry.has_rows(first.y8, first.span), geometry.has_cols(first.x8, first.span)))
        self.assertEqual(kinds, {(span, rows, not rows) for span in (2, 4, 8) for rows in (False, True)})
        flags = {(first.trace["force_split"], first.trace["forbid_split"]) for _, first, _, _ in squares}
        self.assertEqual(flags, {(1, 0), (0, 1)})


# ---------------------------------------------------------------- generator

class PatchedGenerator(unittest.TestCase):

    def test_generator_reproduces_every_case(self):
        with tempfile.TemporaryDirectory() as folder:
            subprocess.run([sys.executable, os.path.join(FOLDER, "model", "make_cases.py"), "--output", folder],
                           check=True, stdout=subprocess.DEVNULL)
            for name in OTHER_CASES + (CASE,):
                expected = "groups.hex" if name in CAPTURE_CASES else "dec.hex"
                for file_name in ("ingress.hex", expected, "cand.hex", "count.hex"):
                    with self.subTest(case=name, file=file_name):
                        with open(os.path.join(folder, name, file_name)) as new, \
                                open(os.path.join(CASES, name, file_name)) as old:
                            self.assertTrue(new.read() == old.read())


if __name__ == "__main__":
    unittest.main()
