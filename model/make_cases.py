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


CASES = {
    "workload": case_workload,
    "config": case_config,
    "edges": case_edges,
    "reset": case_reset,
    "stalls": case_stalls,
    "neighbours": case_neighbours,
    "capture": case_capture,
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
