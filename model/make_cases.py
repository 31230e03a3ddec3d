#!/usr/bin/env python3
# ============================================================================
# make_cases.py
# Generator of the top-level testbench cases
# ============================================================================

import argparse
import copy
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import ardrossan_model as m  # noqa: E402

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DEFAULT_OUTPUT = os.path.join(REPOSITORY, "tests", "cases")

USED_MV_BINS = 42
CAPTURE_VAR16_HIGH = 42000


# ---------------------------------------------------------------- block layouts
#
# A layout names the favoured candidate of every 8x8 block: an int fills the
# square with one candidate, ("h", top, bottom) and ("v", left, right) split it
# in halves, ("q", a, b, c, d) in quadrants (Z order), ("r",) picks a
# candidate per 8x8 at random, and ("g", fill, {(y8, x8): candidate}) names
# single 8x8 blocks over a fill.

def fill_layout(grid, spec, y8, x8, height, width, rng):
    if isinstance(spec, int):
        for y in range(y8, y8 + height):
            for x in range(x8, x8 + width):
                grid[y][x] = spec
        return
    kind = spec[0]
    if kind == "h":
        half = height // 2
        fill_layout(grid, spec[1], y8, x8, half, width, rng)
        fill_layout(grid, spec[2], y8 + half, x8, half, width, rng)
    elif kind == "v":
        half = width // 2
        fill_layout(grid, spec[1], y8, x8, height, half, rng)
        fill_layout(grid, spec[2], y8, x8 + half, height, half, rng)
    elif kind == "q":
        h = height // 2
        w = width // 2
        corners = ((y8, x8), (y8, x8 + w), (y8 + h, x8), (y8 + h, x8 + w))
        for (cy, cx), child in zip(corners, spec[1:]):
            fill_layout(grid, child, cy, cx, h, w, rng)
    elif kind == "g":
        fill_layout(grid, spec[1], y8, x8, height, width, rng)
        for (y, x), candidate in spec[2].items():
            grid[y8 + y][x8 + x] = candidate
    elif kind == "r":
        for y in range(y8, y8 + height):
            for x in range(x8, x8 + width):
                grid[y][x] = rng.randrange(m.CANDIDATES)
    else:
        raise ValueError("unknown layout %r" % (spec,))


class Scene:
    """Favoured candidates and residual sizes of one superblock's predictions."""

    def __init__(self, layout, good=1, bad=(6, 12), offsets=(), noise=False):
        self.layout = layout
        self.good = good
        self.bad = bad
        self.offsets = offsets
        self.noise = noise


def make_blocks(label, header, sb_list, scene):
    """Current block and the twelve predictions, Z order, 64 pixels per 8x8.

    A prediction depends only on its reference and MV, so candidates that share
    both are identical and their costs differ only by rate.
    """
    layout_rng = random.Random(label + "/layout")
    grid = [[0] * 8 for _ in range(8)]
    fill_layout(grid, scene.layout, 0, 0, 8, 8, layout_rng)

    current_rng = random.Random(label + "/current")
    current = []
    for k in range(64):
        y8, x8 = m.ZORDER[k]
        base = 70 + 9 * y8 + 7 * x8
        current.append([base + current_rng.randint(-25, 25) for _ in range(64)])

    # full-range pixels, current and predictions drawn apart, so that every
    # carry of the statistic trees toggles
    if scene.noise:
        noise_rng = random.Random(label + "/noise")
        return [[[noise_rng.randrange(256) for _ in range(64)] for _ in range(64)]
                for _ in range(m.BLOCKS)]

    keys = [(m.CANDIDATE_REF[c], m.candidate_mv(c, header, sb_list)) for c in range(m.CANDIDATES)]
    offsets = {}
    for candidate, blocks, value in scene.offsets:
        for k in blocks:
            offsets[(keys[candidate], k)] = value

    blocks = [current]
    cache = {}
    for candidate in range(m.CANDIDATES):
        key = keys[candidate]
        if key in cache:
            blocks.append(cache[key])
            continue
        prediction = []
        for k in range(64):
            y8, x8 = m.ZORDER[k]
            rng = random.Random("%s/%d/%d/%d/%d" % (label, key[0], key[1][0], key[1][1], k))
            if (key, k) in offsets:
                residual = [offsets[(key, k)]] * 64
            else:
                if key == keys[grid[y8][x8]]:
                    amplitude = scene.good
                else:
                    amplitude = rng.randint(*scene.bad)
                residual = [rng.randint(-amplitude, amplitude) for _ in range(64)]
            prediction.append([min(255, max(0, p - d)) for p, d in zip(current[k], residual)])
        cache[key] = prediction
        blocks.append(prediction)
    return blocks


# ---------------------------------------------------------------- configuration

def pack_bytes(values):
    word = 0
    for i, value in enumerate(values):
        word |= (value & 0xFF) << (8 * i)
    return word


def random_config(rng, width, height, lambda_, var):
    """Register values of one stream; var holds (low, high) per square size."""
    registers = {m.ADDR_FRAME_SIZE: height << 16 | width, m.ADDR_LAMBDA: lambda_}
    for index, (low, high) in enumerate(var):
        registers[m.ADDR_VAR[index]] = high << 16 | low
    for size_index in range(3):
        for ctx in range(4):
            costs = [rng.randint(4, 40), rng.randint(20, 90), rng.randint(20, 90), rng.randint(30, 120)]
            registers[m.part_cost_address(size_index, ctx)] = pack_bytes(costs)
    for ctx in range(7):
        registers[m.ADDR_MODE_COST + ctx] = pack_bytes([rng.randint(8, 90) for _ in range(4)])
    for ctx in range(3):
        registers[m.ADDR_REF_COST + ctx] = pack_bytes([rng.randint(4, 60) for _ in range(3)])
    return registers


def random_mv_costs(rng):
    return {(c, n): min(4095, 12 + 11 * n + rng.randint(0, 9)) for c in range(2) for n in range(USED_MV_BINS)}


# ---------------------------------------------------------------- case builder

class CaseBuilder:
    def __init__(self, name, capture=False):
        self.name = name
        self.capture = capture
        self.engine = m.Engine(capture)
        self.beats = []
        self.sb_count = 0
        self.noisy_side = None

    def emit(self, side, data):
        self.beats.append((side, data))
        self.engine.push(side, data)

    def write(self, stream, address, value):
        self.emit(*m.write_beat(stream, address, value))

    def read(self, stream, address, tag, filler=0):
        side, data = m.read_beat(stream, address, tag)
        self.emit(side, data | filler << 32)

    def read_back(self, stream, rng, first_tag):
        """Every register of the map read twice, with filler in the data field of each read."""
        tag = first_tag
        for address in sorted(m.REGISTER_MASKS) + [m.ADDR_IDENT]:
            for _ in range(2):
                self.read(stream, address, tag & 0xFF, rng.randrange(1 << 32))
                tag += 1

    def configure(self, stream, registers, mv_costs=None):
        for address in sorted(registers):
            self.write(stream, address, registers[address])
        for (component, bin_index), value in sorted((mv_costs or {}).items()):
            self.write(stream, m.mv_cost_address(component, bin_index), value)

    def probe(self, beat):
        """Header and list that a header beat would get now, without taking it."""
        engine = copy.deepcopy(self.engine)
        engine.push(*beat)
        return engine.current.header, engine.current.sb_list

    def superblock(self, stream, sb_row, sb_col, newmv, scene, frame_start=0, row_start=0,
                   tile_start=0, reserved=0, blocks=None):
        side, data = m.header_beat(stream, sb_row, sb_col, newmv, frame_start, row_start, tile_start)
        self.emit(side | reserved << 3, data)
        sb = self.engine.current
        label = "%s/%d" % (self.name, self.sb_count)
        self.sb_count += 1
        if blocks is None:
            blocks = make_blocks(label, sb.header, sb.sb_list, scene)
        side_rng = random.Random(label + "/side")
        for word in m.pixel_beats(blocks):
            side = side_rng.randrange(1 << 16) if self.noisy_side else m.side_word(m.KIND_PIXELS, stream)
            self.emit(side, word)

    def write_files(self, output):
        folder = os.path.join(output, self.name)
        os.makedirs(folder, exist_ok=True)
        records, cand = m.Engine(self.capture).run(self.beats)
        built = [g.word() for g in self.engine.groups] if self.capture else \
            [r.word() for r in self.engine.records]
        if records != built or cand != self.engine.cand:
            raise m.ModelError("replay of case %s differs from its build" % self.name)
        with open(os.path.join(folder, "ingress.hex"), "w") as handle:
            for side, data in self.beats:
                handle.write("%04x%032x\n" % (side, data))
        # a capture case has record groups in place of exact records
        with open(os.path.join(folder, "groups.hex" if self.capture else "dec.hex"), "w") as handle:
            for word in records:
                handle.write("%016x\n" % word)
        with open(os.path.join(folder, "cand.hex"), "w") as handle:
            for word in cand:
                handle.write("%016x\n" % word)
        with open(os.path.join(folder, "count.hex"), "w") as handle:
            handle.write("%08x\n%08x\n%08x\n" % (len(self.beats), len(records), len(cand)))
        return records, cand


def summary(builder, records, cand):
    if builder.capture:
        same = sum(1 for group in builder.engine.groups if group.same_as is not None)
        return ("%-9s SBs %d  ingress %6d  groups %4d  cand beats %3d  groups repeating an earlier one %d"
                % (builder.name, builder.sb_count, len(builder.beats), len(records), len(cand), same))
    partitions = [0, 0, 0, 0]
    modes = [0, 0, 0, 0]
    refs = [0, 0, 0]
    forced = forbidden = 0
    for sb in builder.engine.superblocks:
        if sb.tree is None:
            continue
        for node in m.walk_squares(sb.tree):
            if node.trace is None:
                continue
            partitions[node.partition] += 1
            if node.trace["variance_changed"]:
                if node.trace["force_split"]:
                    forced += 1
                else:
                    forbidden += 1
        for record in sb.records:
            modes[record.mode] += 1
            refs[record.ref] += 1
    return ("%-9s SBs %d  ingress %6d  records %4d  cand beats %3d  "
            "partitions n/h/v/s %s  modes z/new/nst/nr %s  refs %s  variance forced %d forbidden %d"
            % (builder.name, builder.sb_count, len(builder.beats), len(records), len(cand),
               "/".join(map(str, partitions)), "/".join(map(str, modes)), "/".join(map(str, refs)),
               forced, forbidden))


def describe(builder):
    names = "NHVS"
    lines = []
    for sb in builder.engine.superblocks:
        h = sb.header
        lines.append("  SB %d stream %d (%d, %d) fs/rs/ts %d%d%d  mode_ctx %d ref_ctx %d  nearest %s near %s"
                     % (sb.index, h.stream, h.sb_row, h.sb_col, h.frame_start, h.row_start, h.tile_start,
                        sb.sb_list.mode_ctx, sb.sb_list.ref_ctx, sb.sb_list.nearest, sb.sb_list.near))
        lines.append("    above %s left %s  LR %s" % (sb.sb_list.above_size, sb.sb_list.left_size, sb.lambda_rates))
        if sb.tree is None:
            continue
        for node in m.walk_squares(sb.tree):
            if node.trace is None:
                continue
            t = node.trace
            lines.append("    %2d at (%d, %d): %s of %s ctx %d costs %s flags %d%d"
                         % (8 * node.span, node.y8, node.x8, names[node.partition],
                            "".join(names[p] for p in t["allowed"]), t["ctx"], t["costs"],
                            t["force_split"], t["forbid_split"]))
        for record in sb.records:
            y8, x8, h8, w8 = record.part
            lines.append("    record (%d, %d) %dx%d cand %2d mv %s cost %d%s"
                         % (y8, x8, 8 * h8, 8 * w8, record.candidate, record.mv, record.cost,
                            " last" if record.last else ""))
    return "\n".join(lines)


# ---------------------------------------------------------------- cases

def case_workload():
    b = CaseBuilder("workload")
    rng = random.Random(1101)

    # stream 0 is 1080p, stream 1 is 4K; thresholds force at 64x64 and forbid at 16x16
    regs0 = random_config(rng, 1920, 1080, 24, [(1, 0xFFFF), (0, 0xFFFF), (0, 30)])
    regs0[m.ADDR_MODE_COST] = pack_bytes([30, 45, 30, 30])
    regs1 = random_config(rng, 3840, 2160, 40, [(0, 0xFFFF), (0, 40), (0, 28)])
    regs1[m.ADDR_MODE_COST] = pack_bytes([40, 50, 35, 20])
    b.configure(0, regs0, random_mv_costs(rng))
    b.configure(1, regs1, random_mv_costs(rng))

    # SB 4 has 16x16 blocks whose 8x8s favour different candidates while one more
    # candidate is off by a constant over the whole 16x16, so split is cheaper but
    # the zero variance forbids it
    split_16 = ("q", ("q", 1, 6, 9, 11), ("q", 8, 2, 10, 7), ("q", 11, 3, 6, 9), 2)
    scenes = [
        (0, Scene(("q", 0, ("h", 1, 3), ("v", 2, 4), ("q", 5, 3, ("q", 7, 8, 9, 10), 5)))),
        (1, Scene(("h", 1, ("v", 3, 5)))),
        (0, Scene(("h", 8, 6))),
        (1, Scene(6)),
        (0, Scene(("q", split_16, 10, ("v", 5, 7), 0), bad=(10, 16),
                  offsets=((8, range(0, 4), 4), (6, range(4, 8), -4), (0, range(8, 12), 4)))),
        (1, Scene(11, good=10, bad=(13, 15))),
    ]
    columns = [0, 0]
    newmvs = [[(12, -40), (-96, 7), (300, 180)], [(-8, 64), (40, -40), (-520, 333)]]
    for stream, scene in scenes:
        first = columns[stream] == 0
        newmv = [(r + 8 * columns[stream], c - 4 * columns[stream]) for r, c in newmvs[stream]]
        b.superblock(stream, 0, columns[stream], newmv, scene,
                     frame_start=int(first), row_start=int(first), tile_start=int(first))
        columns[stream] += 1
    return b


def case_config():
    b = CaseBuilder("config")
    b.noisy_side = True
    rng = random.Random(2202)
    stream = 1

    # reads before any write return reset values
    b.read(stream, m.ADDR_IDENT, 0x11)
    b.read(0, m.ADDR_FRAME_SIZE, 0x12)
    b.read(stream, m.ADDR_VAR[2], 0x13)

    frame_f = random_config(rng, 128, 64, 20, [(1, 0xFFFF), (0, 0xFFFF), (0, 0xFFFF)])
    frame_f[m.ADDR_REF_COST + 1] = pack_bytes([17, 33, 49]) | 0x7F000000
    mv_costs = random_mv_costs(rng)
    b.configure(stream, frame_f, mv_costs)

    # ignored writes, then reads of shadow, table, identity and holes in the map
    b.write(stream, m.ADDR_IDENT, 0x12345678)
    b.write(stream, 0x005, 0xDEADBEEF)
    b.write(stream, 0x3FE, 0x0BADCAFE)
    b.read(stream, 0x005, 0x21)
    b.read(stream, m.ADDR_LAMBDA, 0x22)
    b.read(stream, m.mv_cost_address(1, 5), 0x23)
    b.read(stream, m.ADDR_REF_COST + 1, 0x24)
    b.read(stream, m.ADDR_IDENT, 0x25)
    b.read(stream, 0x3FE, 0x26)
    b.read(stream, 0x1C0, 0x27)
    b.read(0, m.ADDR_LAMBDA, 0x28)

    # a pixel-kind beat between superblocks is dropped
    b.emit(m.side_word(m.KIND_PIXELS, stream), 0x55AA55AA)

    b.superblock(stream, 0, 0, [(4, 4), (-12, 20), (64, -64)], Scene(("v", 1, ("h", 2, 7))),
                 frame_start=1, row_start=1, tile_start=1, reserved=0x15)
    b.superblock(stream, 0, 1, [(20, -4), (-12, 28), (72, -56)],
                 Scene(("q", 6, ("h", 3, 1), 0, ("r",))))

    # frame f+1: new size, lambda, thresholds and partition costs right after the last SB of frame f
    b.write(stream, m.ADDR_FRAME_SIZE, 64 << 16 | 96)
    b.write(stream, m.ADDR_LAMBDA, 56)
    b.write(stream, m.ADDR_VAR[0], 0xFFFF << 16 | 0)
    b.write(stream, m.ADDR_VAR[1], 12 << 16 | 0)
    b.write(stream, m.ADDR_VAR[2], 20 << 16 | 0)
    for ctx in range(4):
        b.write(stream, m.part_cost_address(2, ctx), pack_bytes([90, 8, 8, 10 + ctx]))
    b.write(stream, m.part_cost_address(1, 0), pack_bytes([60, 5, 70, 9]))
    b.write(stream, m.part_cost_address(0, 0), pack_bytes([3, 50, 50, 80]))

    b.superblock(stream, 0, 0, [(-16, 8), (48, 0), (0, 0)], Scene(("h", 5, ("v", 3, 4))),
                 frame_start=1, row_start=1, tile_start=1)

    # an MV_COST write to every bin that the next SB's NEW rates read
    newmv = [(-40, 96), (3, -700), (1000, 12)]
    header, sb_list = b.probe(m.header_beat(stream, 0, 1, newmv))
    bins = set()
    for ref in range(3):
        bins.add((0, m.mv_bin(abs(newmv[ref][0] - sb_list.nearest[ref][0]))))
        bins.add((1, m.mv_bin(abs(newmv[ref][1] - sb_list.nearest[ref][1]))))
    for tag, (component, bin_index) in enumerate(sorted(bins)):
        b.write(stream, m.mv_cost_address(component, bin_index), 2 + 3 * tag)
    component, bin_index = sorted(bins)[0]
    b.read(stream, m.mv_cost_address(component, bin_index), 0x31)
    b.read(stream, m.ADDR_FRAME_SIZE, 0x32)
    b.read(stream, m.part_cost_address(2, 3), 0x33)

    b.superblock(stream, 0, 1, newmv, Scene(("q", 1, 3, 5, ("h", 1, 6))))

    # distinct full-width values in every register of both streams, then each
    # register read twice, so a word loaded on a wrong cycle or from the other
    # stream reads back wrong
    fill_rng = random.Random(2203)
    for address in sorted(m.REGISTER_MASKS):
        for write_stream in (0, 1):
            b.write(write_stream, address, fill_rng.randrange(1 << 32) | 0x80000001)
    b.read_back(0, fill_rng, 0x80)
    b.read_back(1, fill_rng, 0xC0)
    return b


def case_edges():
    b = CaseBuilder("edges")
    rng = random.Random(3303)

    # stream 0: 4,320 lines and 7,672 columns (56 columns inside SB column 119)
    # stream 1: 2,160 lines and 1,928 columns (8 columns inside SB column 30)
    regs0 = random_config(rng, 7672, 4320, 16, [(1, 0xFFFF), (0, 0xFFFF), (0, 0xFFFF)])
    regs1 = random_config(rng, 1928, 2160, 32, [(0, 0xFFFF), (0, 0xFFFF), (0, 0xFFFF)])
    b.configure(0, regs0, random_mv_costs(rng))
    b.configure(1, regs1, random_mv_costs(rng))

    big = [(16383, -16383), (-16383, 16383), (16383, 16383)]
    flipped = [(-16383, 16383), (16383, -16383), (-16383, -16383)]

    # The first SB row that the case sends carries frame_start, because the rows above
    # were never sent and an available neighbour must have been written.
    b.superblock(0, 66, 118, big, Scene(("h", 0, ("v", 1, 5))), frame_start=1, tile_start=1)
    b.superblock(1, 32, 29, flipped, Scene(("h", 2, ("v", 3, 5))), frame_start=1, tile_start=1)
    b.superblock(0, 66, 119, big, Scene(("v", 3, 5)), frame_start=1)
    b.superblock(1, 32, 30, big, Scene(("q", 5, 0, 1, 3)), frame_start=1)
    b.superblock(0, 67, 118, flipped, Scene(("q", 6, 8, ("h", 10, 3), 1)), row_start=1)
    b.superblock(1, 33, 29, big, Scene(("q", ("h", 7, 9), 6, 11, ("r",))), tile_start=1)
    b.superblock(0, 67, 119, big, Scene(("q", 10, ("v", 6, 8), 1, 7)))

    # Stream 1 then goes to a frame one SB wide, so each SB sits right under the
    # previous one and its list must come from that SB's bottom row. The bottom
    # rows carry NEW and NEAREST MVs that change from row to row, so a list read
    # before the previous write-back would differ.
    b.write(1, m.ADDR_FRAME_SIZE, 192 << 16 | 64)
    column = [(8, -16), (-12, 4), (20, 12)]
    b.superblock(1, 0, 0, column, Scene(("h", ("v", 0, 2), ("v", ("v", 3, 1), ("v", 5, 0)))),
                 frame_start=1, row_start=1)
    column = [(4, -4), (-4, 10), (12, 20)]
    b.superblock(1, 1, 0, column, Scene(("h", ("v", 6, 10), ("v", ("v", 1, 5), ("v", 8, 3)))),
                 row_start=1)
    column = [(-20, 8), (16, -8), (-4, -12)]
    b.superblock(1, 2, 0, column, Scene(("h", ("v", 9, 6), ("v", ("v", 7, 11), ("v", 3, 1)))),
                 row_start=1)

    # A superblock wholly outside that frame, 128 pixels past its right edge
    # and 64 past its bottom edge, has no records. Its list clamps the zero
    # vectors to the negative upper limits 8 * (64 - 192 + 16) = -896 (column)
    # and 8 * (192 - 256 + 16) = -384 (row).
    b.superblock(1, 4, 3, column, Scene(0), frame_start=1, row_start=1, tile_start=1)
    return b


def case_reset():
    b = CaseBuilder("reset")
    rng = random.Random(4404)

    # first beat after reset reads a reset value
    b.read(0, m.ADDR_FRAME_SIZE, 0x01)
    b.read(1, m.ADDR_LAMBDA, 0x02)
    regs = random_config(rng, 640, 360, 28, [(0, 0xFFFF), (0, 0xFFFF), (0, 25)])
    b.configure(0, regs, random_mv_costs(rng))
    b.superblock(0, 0, 0, [(24, -16), (-5, 9), (200, 88)], Scene(("q", 1, 2, 6, 4)),
                 frame_start=1, row_start=1, tile_start=1)
    b.superblock(0, 0, 1, [(16, -20), (-5, 17), (-180, 90)], Scene(("h", 7, ("v", 1, 3))))
    return b


def case_stalls():
    b = CaseBuilder("stalls")
    b.noisy_side = True
    rng = random.Random(5505)
    b.configure(0, random_config(rng, 1280, 720, 20, [(1, 0xFFFF), (0, 30), (0, 0xFFFF)]),
                random_mv_costs(rng))
    b.configure(1, random_config(rng, 1920, 1080, 36, [(0, 0xFFFF), (0, 0xFFFF), (0, 24)]),
                random_mv_costs(rng))
    b.superblock(0, 0, 0, [(8, 8), (-24, 40), (0, 96)], Scene(("q", ("r",), 1, ("h", 3, 6), 5)),
                 frame_start=1, row_start=1, tile_start=1)
    b.read(0, m.ADDR_VAR[1], 0x41)
    b.read(1, m.ADDR_IDENT, 0x42)
    b.superblock(1, 0, 0, [(-8, 16), (32, 32), (-64, 0)], Scene(("v", 2, 9)),
                 frame_start=1, row_start=1, tile_start=1)
    b.read(1, m.mv_cost_address(0, 7), 0x43)
    b.superblock(0, 0, 1, [(0, 12), (-24, 48), (8, 96)], Scene(("q", 7, ("r",), 11, ("v", 1, 6))))
    return b


def case_neighbours():
    b = CaseBuilder("neighbours")
    rng = random.Random(6606)

    # Stream 0 is a frame of three SB columns by two rows, the last column 16
    # pixels wide. Its bottom rows and right columns place chosen candidates
    # at the scan positions of the second row's lists.
    regs0 = random_config(rng, 144, 128, 1, [(0, 0xFFFF), (0, 0xFFFF), (0, 0xFFFF)])
    for size_index in range(3):
        for ctx in range(4):
            regs0[m.part_cost_address(size_index, ctx)] = pack_bytes([40, 60, 60, 4])
    b.configure(0, regs0, random_mv_costs(rng))

    # NEW LAST is the same MV in every SB; the two NEW ALTREF MVs of the top
    # row differ in column bit 1
    last = (24, -40)
    rows = [
        [((-8, 12), (-16, 36), Scene(("g", 0, {(7, 7): 5}))),
         ((12, -20), (-16, 38), Scene(("g", 0, {(7, 0): 3, (7, 3): 3, (7, 4): 3, (7, 6): 1, (7, 7): 5}))),
         ((4, 28), (40, 72), Scene(2))],
        [((-36, 4), (56, -8), Scene(("g", 0, {(0, 7): 3, (3, 7): 3, (4, 7): 1}))),
         ((20, 20), (-48, 16), Scene(0)),
         ((-4, -28), (64, 24), Scene(("v", 0, 2)))],
    ]
    for sb_row, row in enumerate(rows):
        for sb_col, (golden, altref, scene) in enumerate(row):
            scene.bad = (20, 30)
            b.superblock(0, sb_row, sb_col, [last, golden, altref], scene,
                         frame_start=int(sb_row == 0 and sb_col == 0), row_start=int(sb_col == 0),
                         tile_start=int(sb_row == 0 and sb_col == 0))

    # Stream 1 tests variance at zero thresholds for 32x32 and 64x64: one
    # candidate off by a constant over a square has a variance of exactly 0,
    # so it neither forces nor forbids a split there.
    regs1 = random_config(rng, 1920, 1080, 24, [(0, 0xFFFF), (0, 0), (0, 0)])
    b.configure(1, regs1, random_mv_costs(rng))
    newmv = [(-8, 16), (32, -24), (-64, 40)]
    b.superblock(1, 0, 0, newmv, Scene(1, offsets=((1, range(64), -1),)),
                 frame_start=1, row_start=1, tile_start=1)
    quadrants = ((1, range(0, 16), -1), (3, range(16, 32), -1), (5, range(32, 48), -1),
                 (2, range(48, 64), -1))
    b.superblock(1, 0, 1, newmv, Scene(("q", 1, 3, 5, 2), offsets=quadrants))
    b.superblock(1, 0, 2, newmv, Scene(0, noise=True))
    return b


def case_capture():
    b = CaseBuilder("capture", capture=True)
    rng = random.Random(7707)

    # LAMBDA at its maximum and no mode or reference cost, so LR is zero for
    # every candidate without a NEWMV rate. Split is free at 32x32 and 64x64
    # and the other partitions cost 255, so that the 16x16 decisions, where
    # the variance test alone decides, reach the records. VAR_16 high sits
    # between two variance values that differ by 2^27, that is by one bit 19
    # of a folded 8x8 SSE of the last candidate.
    regs = random_config(rng, 1920, 1080, 4095, [(0, CAPTURE_VAR16_HIGH), (0, 0xFFFF), (0, 0xFFFF)])
    for ctx in range(4):
        regs[m.part_cost_address(0, ctx)] = 0
        for size_index in (1, 2):
            regs[m.part_cost_address(size_index, ctx)] = pack_bytes([255, 255, 255, 0])
    for ctx in range(7):
        regs[m.ADDR_MODE_COST + ctx] = 0
    for ctx in range(3):
        regs[m.ADDR_REF_COST + ctx] = 0
    b.configure(0, regs, random_mv_costs(rng))

    # register reads are exact, MV_COST reads return the fold of the read beat
    b.read(0, m.ADDR_IDENT, 0x61)
    b.read(0, m.ADDR_VAR[0], 0x62, rng.randrange(1 << 32))
    b.read(1, m.ADDR_FRAME_SIZE, 0x63)
    b.read(0, m.mv_cost_address(0, 3), 0x64, rng.randrange(1 << 32))
    b.read(0, m.mv_cost_address(1, 41), 0x65, rng.randrange(1 << 32))
    b.read(1, m.mv_cost_address(1, 63), 0x66, rng.randrange(1 << 32))
    b.read(0, 0x1C0, 0x67, rng.randrange(1 << 32))

    # Four equal frame-start superblocks back to back: the lists are exact,
    # and the last two, each after an equal superblock, must give the same
    # records although their parities differ. The last candidate predicts
    # zero, so the current pixels seen in capture mode (the prediction beat
    # folded with its address) give 8x8 SSEs with bit 19 set.
    pixel_rng = random.Random(7708)
    blocks = [[[pixel_rng.randrange(256) for _ in range(64)] for _ in range(64)]
              for _ in range(m.BLOCKS - 1)]
    blocks.append([[0] * 64 for _ in range(64)])
    newmv = [(40, -24), (-8, 96), (120, 16)]
    for _ in range(4):
        b.superblock(0, 0, 0, newmv, None, frame_start=1, row_start=1, tile_start=1, blocks=blocks)

    b.read(0, m.mv_cost_address(0, 3), 0x68, rng.randrange(1 << 32))
    b.read(0, m.ADDR_LAMBDA, 0x69)
    return b


# ---------------------------------------------------------------- variance case
#
# Thresholds in pixel-variance units (V / N^2) of 16x16, 32x32 and 64x64. In
# a high SB one candidate is best everywhere, and a 32x32 whose 16x16s have
# sums a, b, b, a measures the sum of their measures plus 4 * (a - b)^2. It
# lands on its own threshold when a - b = 512 * sqrt(H32 - H16), and a 64x64
# likewise at 2,048 * sqrt(H64 - H32), so both steps are squares.
VARIANCE_LOW = (16, 64, 144)
VARIANCE_HIGH = (3200, 3300, 3325)

# Residual mixes as (pixels a lane in each 16x16, low, high). Every lane
# carries more positive than non-positive differences with bit 6 of the
# magnitude clear, and in the high mix more negative than positive ones with
# it set, so bit 6 stuck at either value in any lane's SUM row raises the sum
# of every square. A raised sum lowers V where the sum is positive and raises
# it where the sum is below minus half the error, so squares above a
# threshold get positive sums and squares below it sums of -128 times the
# lane excess or less. Either side then crosses.
LOW_MIXES = {2: ((9, 1, 12), (7, -12, 0)),
             4: ((9, 1, 24), (7, -24, 0)),
             8: ((9, 1, 36), (7, -36, 0))}
HIGH_MIX = ((6, 1, 64), (4, -63, 0), (2, 65, 110), (4, -110, -64))

# Candidates of the low SBs: 8x8 favourites in a checkerboard, one best per
# 16x16 position in its 32x32, one per 32x32, one for the 64x64
LOW_EIGHT = (0, 2)
LOW_SIXTEEN = (1, 3, 4, 5)
LOW_THIRTY_TWO = (6, 7, 8, 9)
LOW_SIXTY_FOUR = 10


def square_sse(pixels, threshold, total, above):
    """Nearest SSE with V = pixels * SSE - total^2 strictly above or below pixels^2 * threshold."""
    bound = pixels * pixels * threshold + total * total
    sse = bound // pixels + 1 if above else (bound - 1) // pixels
    if (sse - total) % 2:
        sse += 1 if above else -1
    return sse


def split_targets(total, sse, parts):
    """Equal shares of a sum and a sum of squares, each share of matching parity."""
    base = total // parts
    totals = [base + (1 if i < total - base * parts else 0) for i in range(parts)]
    sses = [sse // parts for _ in range(parts)]
    sses = [s + (s - t) % 2 for s, t in zip(sses, totals)]
    step = 0
    while sum(sses) != sse:
        sses[step % parts] += 2 if sum(sses) < sse else -2
        step += 1
    return list(zip(totals, sses))


def lane_mix(mix, rng):
    """Value range of every pixel of a 16x16 (four 8x8 blocks of 64), each lane holding the whole mix."""
    ranges = [[None] * 64 for _ in range(4)]
    for lane in range(16):
        members = [(block, 8 * y + (lane & 7)) for block in range(4) for y in range(lane >> 3, 8, 2)]
        shares = [(low, high) for count, low, high in mix for _ in range(count)]
        rng.shuffle(shares)
        for (block, index), share in zip(members, shares):
            ranges[block][index] = share
    return ranges


def tune_residual(ranges, total, sse, rng):
    """Residuals inside their ranges with exactly the given sum and sum of squares."""
    low = [r[0] for r in ranges]
    high = [r[1] for r in ranges]
    values = [rng.randint(a, b) for a, b in ranges]
    count = len(values)

    # sum first, moving outwards or inwards as the squares need
    for _ in range(100000):
        difference = total - sum(values)
        if difference == 0:
            break
        step = 1 if difference > 0 else -1
        movable = [i for i in range(count) if low[i] <= values[i] + step <= high[i]]
        if not movable:
            raise ValueError("residual sum %d out of reach" % total)
        outwards = sum(v * v for v in values) < sse
        movable.sort(key=lambda i: values[i] * step, reverse=outwards)
        for i in movable[:abs(difference)]:
            values[i] += step

    # then the squares, one value up and one down so that the sum stays:
    # the pair (u + 1, d - 1) adds 2 * (u - d) + 2
    for _ in range(100000):
        gap = sse - sum(v * v for v in values)
        if gap == 0:
            return values
        if gap % 2:
            raise ValueError("sum %d and sum of squares %d differ in parity" % (total, sse))
        want = gap // 2 - 1
        allowed = (0, want) if gap > 0 else (want, -2)

        # far from the target, many pairs at once from the two ends
        order = sorted(range(count), key=lambda i: values[i])
        ups = [i for i in order if values[i] < high[i]]
        downs = [i for i in order if values[i] > low[i]]
        if gap > 0:
            ups.reverse()
        else:
            downs.reverse()
        moved = 0
        used = set()
        for up, down in zip(ups, downs):
            change = 2 * (values[up] - values[down]) + 2
            if up in used or down in used or up == down or not allowed[0] <= (change - 2) // 2 <= allowed[1] \
                    or abs(moved + change) > abs(gap):
                break
            moved += change
            used.update((up, down))
            values[up] += 1
            values[down] -= 1
        if moved:
            continue

        # near it, the one pair that closes the gap, or the nearest step
        up_values = {}
        down_values = {}
        for i in range(count):
            if values[i] < high[i]:
                up_values.setdefault(values[i], []).append(i)
            if values[i] > low[i]:
                down_values.setdefault(values[i], []).append(i)
        pairs = [(u, u - want) for u in up_values if u - want in down_values]
        if not pairs:
            deltas = sorted({u - d for u in up_values for d in down_values if allowed[0] <= u - d <= allowed[1]},
                            key=lambda delta: abs(delta - want))
            pairs = [(u, u - deltas[0]) for u in up_values if u - deltas[0] in down_values] if deltas else []
        moves = [(i, j) for u, d in pairs for i in up_values[u] for j in down_values[d] if i != j]
        if not moves:
            raise ValueError("residual squares stuck %d from the target" % gap)
        up, down = moves[rng.randrange(len(moves))]
        values[up] += 1
        values[down] -= 1
    raise ValueError("residual squares did not converge")


def fill_square(residuals, candidate, y8, x8, span, mix, total, sse, rng):
    """One candidate's residuals over a square, with the given sum and SSE shared by its 16x16s."""
    corners = [(y, x) for y in range(y8, y8 + span, 2) for x in range(x8, x8 + span, 2)]
    for (y, x), (part_total, part_sse) in zip(corners, split_targets(total, sse, len(corners))):
        ranges = lane_mix(mix, rng)
        blocks = [m.BLOCK_INDEX[(y + dy, x + dx)] for dy in (0, 1) for dx in (0, 1)]
        flat = [r for block_ranges in ranges for r in block_ranges]
        values = tune_residual(flat, part_total, part_sse, rng)
        for n, k in enumerate(blocks):
            residuals[candidate][k] = values[64 * n:64 * (n + 1)]


def predictions(residuals, current_range, bad_range, rng):
    """Current block and the twelve predictions, any residual left open drawn as a poor match."""
    current = [[rng.randint(*current_range) for _ in range(64)] for _ in range(64)]
    blocks = [current]
    for candidate in range(m.CANDIDATES):
        prediction = []
        for k in range(64):
            residual = residuals[candidate][k]
            if residual is None:
                residual = [rng.choice((-1, 1)) * rng.randint(*bad_range) for _ in range(64)]
            prediction.append([p - d for p, d in zip(current[k], residual)])
        blocks.append(prediction)
    return blocks


def low_variance_blocks(root_above, rng):
    """SB whose squares split by cost, each best nearly flat, tested against the low thresholds.

    The 32x32 sides run below, above, above, below in Z order, and the 16x16
    sides of the two 32x32s above alternate. Squares under a forbidden
    32x32 are not seen and sit well above their threshold.
    """
    low16, low32, low64 = VARIANCE_LOW
    residuals = [[None] * 64 for _ in range(m.CANDIDATES)]

    for k, (y8, x8) in enumerate(m.ZORDER):
        residuals[LOW_EIGHT[(y8 + x8) % 2]][k] = [rng.randint(-1, 1) for _ in range(64)]

    quadrant_sides = (False, True, True, False)
    sixteen_sides = {1: (True, False, False, True), 2: (False, True, True, False)}
    for q in range(4):
        qy, qx = 4 * (q >> 1), 4 * (q & 1)
        for j in range(4):
            y8, x8 = qy + 2 * (j >> 1), qx + 2 * (j & 1)
            side = sixteen_sides[q][j] if q in sixteen_sides else None
            if side is None:
                total, sse = 0, square_sse(256, 2 * low16, 0, True)
            else:
                total = 256 if side else -256
                sse = square_sse(256, low16, total, side)
            fill_square(residuals, LOW_SIXTEEN[j], y8, x8, 2, LOW_MIXES[2], total, sse, rng)
        total = 1024 if quadrant_sides[q] else -1024
        fill_square(residuals, LOW_THIRTY_TWO[q], qy, qx, 4, LOW_MIXES[4], total,
                    square_sse(1024, low32, total, quadrant_sides[q]), rng)

    total = 4096 if root_above else -4096
    fill_square(residuals, LOW_SIXTY_FOUR, 0, 0, 8, LOW_MIXES[8], total,
                square_sse(4096, low64, total, root_above), rng)
    return predictions(residuals, (64, 191), (10, 50), rng)


def exact_root(value):
    root = int(round(value ** 0.5))
    if root * root != value:
        raise ValueError("%d is not a square" % value)
    return root


def high_variance_blocks(candidate, root_above, rng):
    """SB whose one candidate wins every part, so that only force split can split it.

    With the root above, the 32x32 sides run above, below, above, below in Z
    order, and the 16x16 sides of each 32x32 above run above, below, below,
    above. With the root below, nothing under it is seen.
    """
    high16, high32, high64 = VARIANCE_HIGH
    quadrants = [[(4 * (q >> 1) + 2 * (j >> 1), 4 * (q & 1) + 2 * (j & 1)) for j in range(4)] for q in range(4)]
    targets = {}

    if root_above:
        spread64 = 2048 * exact_root(high64 - high32)
        spread32 = 512 * exact_root(high32 - high16)
        above_total = (1024 + spread64) // 2
        below_total = above_total - spread64
        child_high = (above_total // 2 + spread32) // 2
        child_low = above_total // 2 - child_high
        for q, corners in enumerate(quadrants):
            if q % 2 == 0:
                for j, corner in enumerate(corners):
                    side = j in (0, 3)
                    total = child_high if side else child_low
                    targets[corner] = [total, square_sse(256, high16, total, side), side]
            else:
                sse = square_sse(1024, high32, below_total, False)
                for corner, (total, part_sse) in zip(corners, split_targets(below_total, sse, 4)):
                    targets[corner] = [total, part_sse, None]

        # Raise the SSE of the above 16x16s of the 32x32s above in steps of 2
        # until those 32x32s and the 64x64 also lie above their thresholds.
        def measure(corners, pixels):
            total = sum(targets[c][0] for c in corners)
            return pixels * sum(targets[c][1] for c in corners) - total * total

        steps = 0
        while True:
            raise_at = [q for q in (0, 2) if measure(quadrants[q], 1024) <= 1024 * 1024 * high32]
            if not raise_at and measure(list(targets), 4096) <= 4096 * 4096 * high64:
                raise_at = [0]
            if not raise_at:
                break
            for q in raise_at:
                lifted = [c for c in quadrants[q] if targets[c][2]]
                targets[lifted[steps % 2]][1] += 2
            steps += 1
    else:
        sse = square_sse(4096, high64, -4096, False)
        corners = [c for q in quadrants for c in q]
        for corner, (total, part_sse) in zip(corners, split_targets(-4096, sse, 16)):
            targets[corner] = [total, part_sse, None]

    residuals = [[None] * 64 for _ in range(m.CANDIDATES)]
    for (y8, x8), (total, sse, _) in sorted(targets.items()):
        fill_square(residuals, candidate, y8, x8, 2, HIGH_MIX, total, sse, rng)
    return predictions(residuals, (112, 143), (70, 110), rng)


def case_variance():
    b = CaseBuilder("variance")
    rng = random.Random(8808)

    # Rates and partition costs are small and equal in every context, so the
    # costs split a square when its children favour other candidates and keep
    # it whole when one candidate wins everywhere; the variance flags then
    # decide every square near a threshold.
    var = [(low, high) for low, high in zip(VARIANCE_LOW, VARIANCE_HIGH)]
    regs = random_config(rng, 1920, 1080, 16, var)
    for size_index in range(3):
        for ctx in range(4):
            regs[m.part_cost_address(size_index, ctx)] = pack_bytes([8, 16, 16, 20])
    for ctx in range(7):
        regs[m.ADDR_MODE_COST + ctx] = pack_bytes([6, 14, 9, 11])
    for ctx in range(3):
        regs[m.ADDR_REF_COST + ctx] = pack_bytes([2, 5, 7])
    mv_costs = {(c, n): 4 + n + c for c in range(2) for n in range(USED_MV_BINS)}
    b.configure(0, regs, mv_costs)
    for address in m.ADDR_VAR:
        b.read(0, address, 0x70 + address)

    # low root above, high root above, low root below, high root below
    scenes = [
        (low_variance_blocks, (True,)),
        (high_variance_blocks, (3, True)),
        (low_variance_blocks, (False,)),
        (high_variance_blocks, (8, False)),
    ]
    for column, (make, arguments) in enumerate(scenes):
        newmv = [(8 + 4 * column, -16), (-24, 12 - 8 * column), (40, 4 * column)]
        blocks = make(*arguments, rng)
        b.superblock(0, 0, column, newmv, None, frame_start=int(column == 0), row_start=int(column == 0),
                     tile_start=int(column == 0), blocks=blocks)
    return b


CASES = {
    "workload": case_workload,
    "config": case_config,
    "edges": case_edges,
    "reset": case_reset,
    "stalls": case_stalls,
    "neighbours": case_neighbours,
    "capture": case_capture,
    "variance": case_variance,
}


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases from the reference model.")
    parser.add_argument("--output", default=DEFAULT_OUTPUT, help="folder of the case folders")
    parser.add_argument("cases", nargs="*", help="cases to write, from %s (all by default)" % ", ".join(CASES))
    parser.add_argument("--verbose", action="store_true", help="print every superblock's tree")
    arguments = parser.parse_args()
    unknown = [name for name in arguments.cases if name not in CASES]
    if unknown:
        parser.error("unknown case %s" % ", ".join(unknown))
    for name in arguments.cases or list(CASES):
        builder = CASES[name]()
        records, cand = builder.write_files(arguments.output)
        print(summary(builder, records, cand))
        if arguments.verbose:
            print(describe(builder))


if __name__ == "__main__":
    main()
