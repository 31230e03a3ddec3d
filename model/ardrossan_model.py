# ============================================================================
# ardrossan_model.py
# Bit-exact reference model of the decision engine
# ============================================================================

# ---------------------------------------------------------------- constants

BEATS_PER_BLOCK = 256
BLOCKS = 13
PIXEL_BEATS = BLOCKS * BEATS_PER_BLOCK
CANDIDATES = 12

KIND_PIXELS, KIND_HEADER, KIND_WRITE, KIND_READ = range(4)
ZERO, NEW, NEAREST, NEAR = range(4)
LAST, GOLDEN, ALTREF = range(3)
NONE, HORZ, VERT, SPLIT = range(4)

CANDIDATE_MODE = (ZERO, NEW, ZERO, NEW, ZERO, NEW, NEAREST, NEAR, NEAREST, NEAR, NEAREST, NEAR)
CANDIDATE_REF = (LAST, LAST, GOLDEN, GOLDEN, ALTREF, ALTREF, LAST, LAST, GOLDEN, GOLDEN, ALTREF, ALTREF)

MV_LIMIT = 16383
# A superblock may lie beyond the right or bottom frame edge by less than this
# many pixels past width or height, so that its clamp limits stay in 15 bits.
OUTSIDE_REACH = 2064
COST_MAX = (1 << 26) - 1
RECORD_COST_MAX = (1 << 18) - 1
IDENT_VALUE = 0x41524431

# square span in 8x8 units -> record size code and register size index
SIZE_CODE = {8: 0, 4: 1, 2: 2, 1: 3}
SIZE_INDEX = {2: 0, 4: 1, 8: 2}

# ---------------------------------------------------------------- register map

ADDR_FRAME_SIZE = 0x000
ADDR_LAMBDA = 0x001
ADDR_VAR = (0x002, 0x003, 0x004)
ADDR_PART_COST = 0x010
ADDR_MODE_COST = 0x020
ADDR_REF_COST = 0x028
ADDR_MV_COST = 0x100
ADDR_IDENT = 0x3FF


def part_cost_address(size_index, ctx):
    return ADDR_PART_COST + 4 * size_index + ctx


def mv_cost_address(component, bin_index):
    return ADDR_MV_COST + 64 * component + bin_index


def _register_masks():
    masks = {ADDR_FRAME_SIZE: 0x1FFF1FFF, ADDR_LAMBDA: 0xFFF}
    for address in ADDR_VAR:
        masks[address] = 0xFFFFFFFF
    for size_index in range(3):
        for ctx in range(4):
            masks[part_cost_address(size_index, ctx)] = 0xFFFFFFFF
    for ctx in range(7):
        masks[ADDR_MODE_COST + ctx] = 0xFFFFFFFF
    for ctx in range(3):
        masks[ADDR_REF_COST + ctx] = 0x00FFFFFF
    return masks


REGISTER_MASKS = _register_masks()
RESET_VALUES = {address: 0 for address in REGISTER_MASKS}
RESET_VALUES[ADDR_FRAME_SIZE] = (2160 << 16) | 3840
# A high threshold of 0xFFFF never forces a split and a low one of 0 never
# forbids one, so the variance test is off after reset.
for address in ADDR_VAR:
    RESET_VALUES[address] = 0xFFFF << 16


class ModelError(Exception):
    """Input outside the specification, or a read of state that was never written."""


# ---------------------------------------------------------------- field helpers

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def unsigned(value, bits):
    return value & ((1 << bits) - 1)


def byte_field(word, index):
    return (word >> (8 * index)) & 0xFF


def clamp(value, low, high):
    return low if value < low else high if value > high else value


# ---------------------------------------------------------------- configuration

class FrameConfig:
    """Active set of one superblock, decoded from a copy of the shadow registers."""

    def __init__(self, registers):
        self.registers = dict(registers)
        frame_size = registers[ADDR_FRAME_SIZE]
        self.width = frame_size & 0x1FFF
        self.height = (frame_size >> 16) & 0x1FFF
        self.cols8 = self.width >> 3
        self.rows8 = self.height >> 3
        self.lambda_ = registers[ADDR_LAMBDA] & 0xFFF
        self.var_low = [registers[address] & 0xFFFF for address in ADDR_VAR]
        self.var_high = [(registers[address] >> 16) & 0xFFFF for address in ADDR_VAR]
        self.part_cost = [[[byte_field(registers[part_cost_address(s, ctx)], t) for t in range(4)]
                           for ctx in range(4)] for s in range(3)]
        self.mode_cost = [[byte_field(registers[ADDR_MODE_COST + ctx], m) for m in range(4)]
                          for ctx in range(7)]
        self.ref_cost = [[byte_field(registers[ADDR_REF_COST + ctx], r) for r in range(3)]
                         for ctx in range(3)]


# ---------------------------------------------------------------- beat decoding

class Header:
    def __init__(self, side, data):
        self.stream = (side >> 2) & 1
        self.newmv = []
        for ref in range(3):
            row = signed((data >> (32 * ref)) & 0x7FFF, 15)
            col = signed((data >> (32 * ref + 16)) & 0x7FFF, 15)
            self.newmv.append((row, col))
        self.sb_col = (data >> 96) & 0x7F
        self.sb_row = (data >> 104) & 0x7F
        self.frame_start = (data >> 112) & 1
        self.row_start = (data >> 113) & 1
        self.tile_start = (data >> 114) & 1


def zorder_position(k):
    """8x8 block index in Z order -> (y8, x8) inside the superblock."""
    x8 = ((k >> 4) & 1) << 2 | ((k >> 2) & 1) << 1 | (k & 1)
    y8 = ((k >> 5) & 1) << 2 | ((k >> 3) & 1) << 1 | ((k >> 1) & 1)
    return y8, x8


ZORDER = [zorder_position(k) for k in range(64)]
BLOCK_INDEX = {position: k for k, position in enumerate(ZORDER)}


# ---------------------------------------------------------------- block parts

def square_parts(y8, x8, span):
    half = span // 2
    return {
        "whole": (y8, x8, span, span),
        "top": (y8, x8, half, span),
        "bottom": (y8 + half, x8, half, span),
        "left": (y8, x8, span, half),
        "right": (y8, x8 + half, span, half),
    }


def _all_parts():
    parts = [(y8, x8, 1, 1) for (y8, x8) in ZORDER]
    for span in (2, 4, 8):
        for y8 in range(0, 8, span):
            for x8 in range(0, 8, span):
                parts.extend(square_parts(y8, x8, span).values())
    return parts


PARTS = _all_parts()
WHOLE_SQUARES = {(y8, x8, span, span) for (y8, x8, h8, w8) in PARTS
                 for span in (2, 4, 8) if h8 == w8 == span}


# ---------------------------------------------------------------- frame geometry

class Geometry:
    """Frame edge tests of one superblock in 8x8 units."""

    def __init__(self, header, cfg):
        self.gy0 = header.sb_row * 8
        self.gx0 = header.sb_col * 8
        self.rows8 = cfg.rows8
        self.cols8 = cfg.cols8

    def inside8(self, y8, x8):
        return self.gy0 + y8 < self.rows8 and self.gx0 + x8 < self.cols8

    def part_outside(self, part):
        y8, x8, _, _ = part
        return not self.inside8(y8, x8)

    def has_rows(self, y8, span):
        return self.gy0 + y8 + span // 2 < self.rows8

    def has_cols(self, x8, span):
        return self.gx0 + x8 + span // 2 < self.cols8


def edge_set(has_rows, has_cols):
    """Partitions that VP9 can code for a square that is not outside the frame."""
    if has_rows and has_cols:
        return [NONE, HORZ, VERT, SPLIT]
    if has_cols:
        return [HORZ, SPLIT]
    if has_rows:
        return [VERT, SPLIT]
    return [SPLIT]


def variance_restrict(allowed, force_split, forbid_split):
    if force_split:
        return [SPLIT]
    if forbid_split and allowed != [SPLIT]:
        return [t for t in allowed if t != SPLIT]
    return list(allowed)


def partition_context(above_size, left_size, y8, x8, span):
    """Context from the superblock's outer neighbours, for every square inside it."""
    code = SIZE_CODE[span]
    above = int(any(above_size[j] > code for j in range(x8, x8 + span)))
    left = int(any(left_size[i] > code for i in range(y8, y8 + span)))
    return above + 2 * left


# ---------------------------------------------------------------- statistics

def block_stats(current, prediction):
    """SAD, SUM and SSE of one 8x8 block (64 pixels each)."""
    sad = total = sse = 0
    for a, b in zip(current, prediction):
        d = a - b
        total += d
        sse += d * d
        sad += d if d >= 0 else -d
    return sad, total, sse


def part_stats(stats8, part):
    y8, x8, h8, w8 = part
    sad = total = sse = 0
    for y in range(y8, y8 + h8):
        for x in range(x8, x8 + w8):
            a, b, c = stats8[BLOCK_INDEX[(y, x)]]
            sad += a
            total += b
            sse += c
    return sad, total, sse


def variance_flags(stats, part, cfg):
    y8, x8, h8, w8 = part
    if h8 != w8 or h8 == 1:
        return 0, 0
    _, total, sse = stats
    pixels = 64 * h8 * w8
    variance = pixels * sse - total * total
    size_index = SIZE_INDEX[h8]
    scale = pixels * pixels
    force_split = int(variance > scale * cfg.var_high[size_index])
    forbid_split = int(variance < scale * cfg.var_low[size_index])
    return force_split, forbid_split


# ---------------------------------------------------------------- MV list

def mv_bin(value):
    if value < 32:
        return value
    return 32 + value.bit_length() - 1 - 5


def clamp_list_mv(mv, header, cfg):
    y0 = 64 * header.sb_row
    x0 = 64 * header.sb_col
    row = clamp(mv[0], -8 * (y0 + 80), 8 * (cfg.height - y0 + 16))
    col = clamp(mv[1], -8 * (x0 + 80), 8 * (cfg.width - x0 + 16))
    return clamp(row, -MV_LIMIT, MV_LIMIT), clamp(col, -MV_LIMIT, MV_LIMIT)


class NeighbourEntry:
    def __init__(self, mv, ref, mode, size):
        self.mv = mv
        self.ref = ref
        self.mode = mode
        self.size = size

    def __eq__(self, other):
        return isinstance(other, NeighbourEntry) and \
            (self.mv, self.ref, self.mode, self.size) == (other.mv, other.ref, other.mode, other.size)

    def __repr__(self):
        return "NeighbourEntry(mv=%r, ref=%d, mode=%d, size=%d)" % (self.mv, self.ref, self.mode, self.size)


# Written for an 8x8 outside the frame that no prediction block covers.
OUTSIDE_ENTRY = "outside"
# Written back by a superblock decided in capture mode, whose tree is not specified.
UNKNOWN_ENTRY = "unknown"

SCAN_ORDER = (("above", 3), ("left", 3), ("above", 4), ("left", 4),
              ("above_left", 0), ("above", 0), ("left", 0), ("above", 6))


class SbList:
    def __init__(self):
        self.nearest = [(0, 0)] * 3
        self.near = [(0, 0)] * 3
        self.above_size = [0] * 8
        self.left_size = [0] * 8
        self.mode_ctx = 0
        self.ref_ctx = 0


class Neighbours:
    """Available neighbour entries of one superblock (None where unavailable)."""

    def __init__(self, above, left, above_left):
        self.above = above
        self.left = left
        self.above_left = above_left

    def position(self, kind, index):
        if kind == "above":
            return self.above[index]
        if kind == "left":
            return self.left[index]
        return self.above_left


def build_list(header, cfg, neighbours):
    result = SbList()
    scanned = [neighbours.position(kind, index) for kind, index in SCAN_ORDER]

    for ref in range(3):
        nearest = near = None
        for entry in scanned:
            if entry is None or entry.ref != ref:
                continue
            if nearest is None:
                nearest = entry.mv
            elif entry.mv != nearest:
                near = entry.mv
                break
        result.nearest[ref] = clamp_list_mv(nearest or (0, 0), header, cfg)
        result.near[ref] = clamp_list_mv(near or (0, 0), header, cfg)

    context_entries = [e for e in scanned[:2] if e is not None]
    new_count = sum(1 for e in context_entries if e.mode == NEW)
    zero_count = sum(1 for e in context_entries if e.mode == ZERO)
    result.mode_ctx = 3 * new_count + zero_count
    result.ref_ctx = sum(1 for e in context_entries if e.ref == LAST)

    result.above_size = [e.size if e is not None else 0 for e in neighbours.above]
    result.left_size = [e.size if e is not None else 0 for e in neighbours.left]
    return result


def candidate_mv(candidate, header, sb_list):
    mode = CANDIDATE_MODE[candidate]
    ref = CANDIDATE_REF[candidate]
    if mode == ZERO:
        return (0, 0)
    if mode == NEW:
        return header.newmv[ref]
    if mode == NEAREST:
        return sb_list.nearest[ref]
    return sb_list.near[ref]


# ---------------------------------------------------------------- rates

def candidate_rates(header, cfg, sb_list, mv_cost):
    """LR(c) for the twelve candidates; mv_cost(component, bin) reads the table."""
    rates = []
    lambda_rates = []
    for candidate in range(CANDIDATES):
        mode = CANDIDATE_MODE[candidate]
        ref = CANDIDATE_REF[candidate]
        rate = cfg.mode_cost[sb_list.mode_ctx][mode] + cfg.ref_cost[sb_list.ref_ctx][ref]
        if mode == NEW:
            delta_row = header.newmv[ref][0] - sb_list.nearest[ref][0]
            delta_col = header.newmv[ref][1] - sb_list.nearest[ref][1]
            rate += mv_cost(0, mv_bin(abs(delta_row))) + mv_cost(1, mv_bin(abs(delta_col)))
        rates.append(rate)
        lambda_rates.append((cfg.lambda_ * rate) >> 4)
    return rates, lambda_rates


# ---------------------------------------------------------------- best per part

class Best:
    def __init__(self, candidate, cost, force_split, forbid_split):
        self.candidate = candidate
        self.cost = cost
        self.force_split = force_split
        self.forbid_split = forbid_split

    def word(self):
        return self.force_split << 31 | self.forbid_split << 30 | self.candidate << 26 | self.cost


def best_parts(stats8_by_candidate, lambda_rates, cfg, geometry):
    """Running best over the candidates for every part that is not outside."""
    best = {}
    part_table = {}
    for candidate in range(CANDIDATES):
        stats8 = stats8_by_candidate[candidate]
        for part in PARTS:
            if geometry.part_outside(part):
                continue
            stats = part_stats(stats8, part)
            part_table[(candidate, part)] = stats
            cost = min(stats[0] + lambda_rates[candidate], COST_MAX)
            if candidate == 0 or cost < best[part].cost:
                force_split, forbid_split = variance_flags(stats, part, cfg)
                best[part] = Best(candidate, cost, force_split, forbid_split)
    return best, part_table


# ---------------------------------------------------------------- bottom-up decision

class Node:
    def __init__(self, y8, x8, span):
        self.y8 = y8
        self.x8 = x8
        self.span = span
        self.partition = NONE
        self.cost = 0
        self.children = []
        self.trace = None


def decide_square(y8, x8, span, best, cfg, geometry, sb_list):
    """Decided cost and partition of a square that is not outside the frame."""
    node = Node(y8, x8, span)
    if span == 1:
        node.cost = best[(y8, x8, 1, 1)].cost
        return node

    parts = square_parts(y8, x8, span)
    whole = best[parts["whole"]]
    edges = edge_set(geometry.has_rows(y8, span), geometry.has_cols(x8, span))
    allowed = variance_restrict(edges, whole.force_split, whole.forbid_split)
    ctx = partition_context(sb_list.above_size, sb_list.left_size, y8, x8, span)
    part_rates = [(cfg.lambda_ * cfg.part_cost[SIZE_INDEX[span]][ctx][t]) >> 4 for t in range(4)]

    def part_cost(name):
        part = parts[name]
        return 0 if geometry.part_outside(part) else best[part].cost

    half = span // 2
    for cy, cx in ((y8, x8), (y8, x8 + half), (y8 + half, x8), (y8 + half, x8 + half)):
        if geometry.inside8(cy, cx):
            node.children.append(decide_square(cy, cx, half, best, cfg, geometry, sb_list))
        else:
            node.children.append(None)

    costs = [
        min(whole.cost + part_rates[NONE], COST_MAX),
        min(part_cost("top") + part_cost("bottom") + part_rates[HORZ], COST_MAX),
        min(part_cost("left") + part_cost("right") + part_rates[VERT], COST_MAX),
        min(sum(child.cost for child in node.children if child is not None) + part_rates[SPLIT],
            COST_MAX),
    ]
    chosen = allowed[0]
    for t in allowed[1:]:
        if costs[t] < costs[chosen]:
            chosen = t
    unrestricted = edges[0]
    for t in edges[1:]:
        if costs[t] < costs[unrestricted]:
            unrestricted = t

    node.partition = chosen
    node.cost = costs[chosen]
    node.trace = {"edges": edges, "allowed": allowed, "ctx": ctx, "costs": costs,
                  "force_split": whole.force_split, "forbid_split": whole.forbid_split,
                  "variance_changed": chosen != unrestricted}
    if chosen != SPLIT:
        node.children = []
    return node


def walk_squares(node):
    yield node
    for child in node.children:
        if child is not None:
            yield from walk_squares(child)


# ---------------------------------------------------------------- records

class Record:
    def __init__(self, stream, part, size_code, partition, candidate, mv, cost):
        self.stream = stream
        self.part = part
        self.size_code = size_code
        self.partition = partition
        self.candidate = candidate
        self.ref = CANDIDATE_REF[candidate]
        self.mode = CANDIDATE_MODE[candidate]
        self.mv = mv
        self.cost = min(cost, RECORD_COST_MAX)
        self.last = 0

    def word(self):
        y8, x8, _, _ = self.part
        return (self.last << 63 | self.stream << 62 | y8 << 59 | x8 << 56
                | self.size_code << 54 | self.partition << 52 | self.ref << 50 | self.mode << 48
                | unsigned(self.mv[0], 15) << 33 | unsigned(self.mv[1], 15) << 18 | self.cost)


def tree_records(node, header, best, geometry, sb_list):
    """Records of the chosen tree: depth first, squares in Z order, halves in order."""
    if node.span == 1:
        names = [None]
    elif node.partition == NONE:
        names = ["whole"]
    elif node.partition == HORZ:
        names = ["top", "bottom"]
    elif node.partition == VERT:
        names = ["left", "right"]
    else:
        records = []
        for child in node.children:
            if child is not None:
                records.extend(tree_records(child, header, best, geometry, sb_list))
        return records

    records = []
    for name in names:
        part = (node.y8, node.x8, 1, 1) if name is None else \
            square_parts(node.y8, node.x8, node.span)[name]
        if geometry.part_outside(part):
            continue
        chosen = best[part]
        mv = candidate_mv(chosen.candidate, header, sb_list)
        partition = NONE if node.span == 1 else node.partition
        records.append(Record(header.stream, part, SIZE_CODE[node.span], partition,
                              chosen.candidate, mv, chosen.cost))
    return records


def coverage_map(records):
    """Neighbour entry of every 8x8 of the superblock, from the record covering it."""
    grid = [[OUTSIDE_ENTRY] * 8 for _ in range(8)]
    for record in records:
        y8, x8, h8, w8 = record.part
        entry = NeighbourEntry(record.mv, record.ref, record.mode, record.size_code)
        for y in range(y8, y8 + h8):
            for x in range(x8, x8 + w8):
                grid[y][x] = entry
    return grid


# ---------------------------------------------------------------- egress words

def list_packet(header, sb_list):
    words = [1 << 60 | header.stream << 59 | header.sb_row << 52 | header.sb_col << 45
             | sb_list.mode_ctx << 42 | sb_list.ref_ctx << 40]
    for ref in range(3):
        nearest = sb_list.nearest[ref]
        near = sb_list.near[ref]
        words.append((4 + ref) << 60 | unsigned(nearest[0], 15) << 45 | unsigned(nearest[1], 15) << 30
                     | unsigned(near[0], 15) << 15 | unsigned(near[1], 15))
    return words


def reply_word(stream, tag, address, data):
    return 2 << 60 | stream << 59 | tag << 51 | address << 41 | data


# ---------------------------------------------------------------- capture mode

CONTROL_BITS = 10


def bypass_fold(data, width, address, write=0, enable=1):
    """Bypass register of a memory collar: data bit i XOR bit i mod 10 of {we, ce, address}."""
    control = write << 9 | enable << 8 | (address & 0xFF)
    mask = 0
    for i in range(width):
        mask |= ((control >> (i % CONTROL_BITS)) & 1) << i
    return data ^ mask


def capture_mv_cost_reply(stream, address, data):
    """MV_COST read in capture mode: the table's write data still holds the read beat's data field."""
    table_address = stream << 7 | (address & 0x7F)
    return bypass_fold((data >> 32) & 0xFFF, 12, table_address)


def record_area(word):
    """Area of a record's prediction block in 8x8 units."""
    span = 8 >> ((word >> 54) & 3)
    partition = (word >> 52) & 3
    return span * span if partition == NONE else span * span // 2


class CaptureGroup:
    """What capture mode specifies about one superblock's records."""

    NO_MATCH = 0xFFFF

    def __init__(self, stream, area, same_as=None):
        self.stream = stream
        self.area = area
        self.same_as = same_as

    def word(self):
        same_as = self.NO_MATCH if self.same_as is None else self.same_as
        return same_as << 16 | self.stream << 8 | self.area


# ---------------------------------------------------------------- engine

ABOVE_STREAM_STRIDE = 480
ABOVE_COLUMNS = 1024


class Superblock:
    def __init__(self, index, header, cfg, parity, sb_list, rates, lambda_rates):
        self.index = index
        self.header = header
        self.cfg = cfg
        self.parity = parity
        self.sb_list = sb_list
        self.rates = rates
        self.lambda_rates = lambda_rates
        self.pixels = [[[0] * 64 for _ in range(64)] for _ in range(BLOCKS)]
        self.beats = 0
        self.stats8 = None
        self.best = None
        self.part_table = None
        self.tree = None
        self.records = []
        self.group = None
        self.ingress = []


class Engine:
    """Processes ingress beats in order, as the block does with every egress ready.

    With capture set the engine follows capture mode, in which records are
    checked against groups (stream, covered area, equal to an earlier one)
    instead of exact words.
    """

    def __init__(self, capture=False):
        self.capture = capture
        self.groups = []
        self.since_header = []
        self.shadow = [dict(RESET_VALUES) for _ in range(2)]
        self.mv_cost = {}
        self.above = {}
        self.left = [[None] * 8 for _ in range(2)]
        self.above_left = [None, None]
        self.headers_accepted = 0
        self.current = None
        self.superblocks = []
        self.records = []
        self.cand = []
        self.dropped = 0

    # ------------------------------------------------------------ ingress

    def push(self, side, data):
        self.since_header.append((side, data))
        if self.current is not None:
            self._pixel_beat(data)
            return
        kind = side & 3
        stream = (side >> 2) & 1
        if kind == KIND_PIXELS:
            self.dropped += 1
        elif kind == KIND_HEADER:
            self._header(side, data)
        elif kind == KIND_WRITE:
            self._config_write(stream, data & 0x3FF, (data >> 32) & 0xFFFFFFFF)
        else:
            address = data & 0x3FF
            tag = (side >> 8) & 0xFF
            if self.capture and ADDR_MV_COST <= address < ADDR_MV_COST + 128:
                value = capture_mv_cost_reply(stream, address, data)
            else:
                value = self.config_read(stream, address)
            self.cand.append(reply_word(stream, tag, address, value))

    def run(self, beats):
        for side, data in beats:
            self.push(side, data)
        if self.current is not None:
            raise ModelError("input ends inside a superblock")
        if self.capture:
            return [g.word() for g in self.groups], list(self.cand)
        return [r.word() for r in self.records], list(self.cand)

    # ------------------------------------------------------------ configuration

    def _config_write(self, stream, address, data):
        if ADDR_MV_COST <= address < ADDR_MV_COST + 128:
            offset = address - ADDR_MV_COST
            self.mv_cost[(stream, offset >> 6, offset & 63)] = data & 0xFFF
        elif address in REGISTER_MASKS:
            self.shadow[stream][address] = data & REGISTER_MASKS[address]

    def config_read(self, stream, address):
        if address == ADDR_IDENT:
            return IDENT_VALUE
        if ADDR_MV_COST <= address < ADDR_MV_COST + 128:
            offset = address - ADDR_MV_COST
            key = (stream, offset >> 6, offset & 63)
            if key not in self.mv_cost:
                raise ModelError("read of MV_COST entry %r before any write" % (key,))
            return self.mv_cost[key]
        return self.shadow[stream].get(address, 0)

    def _mv_cost_reader(self, stream):
        def read(component, bin_index):
            key = (stream, component, bin_index)
            if key not in self.mv_cost:
                raise ModelError("rate uses MV_COST entry %r before any write" % (key,))
            return self.mv_cost[key]
        return read

    # ------------------------------------------------------------ neighbours

    def above_address(self, stream, gx):
        g = stream * ABOVE_STREAM_STRIDE + gx
        if g >= ABOVE_COLUMNS:
            raise ModelError("above-row column %d beyond the store" % g)
        return g

    def neighbours(self, header, cfg):
        stream = header.stream
        above_ok = header.sb_row != 0 and not header.frame_start
        left_ok = not (header.row_start or header.tile_start or header.frame_start)

        def checked(entry, what):
            if entry is None or entry is OUTSIDE_ENTRY or entry is UNKNOWN_ENTRY:
                held = {None: "nothing", OUTSIDE_ENTRY: "an outside entry",
                        UNKNOWN_ENTRY: "an entry written in capture mode"}
                raise ModelError("%s neighbour of SB (%d, %d) is available but holds %s"
                                 % (what, header.sb_row, header.sb_col, held[entry]))
            return entry

        above = [None] * 8
        left = [None] * 8
        for j in range(8):
            gx = header.sb_col * 8 + j
            if above_ok and gx < cfg.cols8:
                above[j] = checked(self.above.get(self.above_address(stream, gx)), "above")
        for i in range(8):
            gy = header.sb_row * 8 + i
            if left_ok and gy < cfg.rows8:
                left[i] = checked(self.left[stream][i], "left")
        above_left = None
        if above_ok and left_ok:
            above_left = checked(self.above_left[stream], "above-left")
        return Neighbours(above, left, above_left)

    # ------------------------------------------------------------ superblock

    def _header(self, side, data):
        header = Header(side, data)
        cfg = FrameConfig(self.shadow[header.stream])
        if 64 * header.sb_row >= cfg.height + OUTSIDE_REACH or 64 * header.sb_col >= cfg.width + OUTSIDE_REACH:
            raise ModelError("superblock (%d, %d) lies too far outside its frame" % (header.sb_row, header.sb_col))
        if self.capture and not header.frame_start:
            raise ModelError("the list of a header without frame start is not specified in capture mode")
        parity = self.headers_accepted & 1
        self.headers_accepted += 1

        sb_list = build_list(header, cfg, self.neighbours(header, cfg))
        if self.capture:
            rates = lambda_rates = None
        else:
            rates, lambda_rates = candidate_rates(header, cfg, sb_list, self._mv_cost_reader(header.stream))
        self.cand.extend(list_packet(header, sb_list))
        self.current = Superblock(len(self.superblocks), header, cfg, parity, sb_list, rates, lambda_rates)
        self.current.ingress = self.since_header[:-1]
        self.since_header = [(side, data)]

    def _pixel_beat(self, data):
        sb = self.current
        block = sb.beats >> 8
        beat = sb.beats & 255
        k = beat >> 2
        q = beat & 3
        pixels = sb.pixels[block][k]
        for r in range(2):
            for c in range(8):
                pixels[(2 * q + r) * 8 + c] = (data >> (64 * r + 8 * c)) & 0xFF
        sb.beats += 1
        if sb.beats == PIXEL_BEATS:
            self._finish(sb)
            self.current = None

    def _finish(self, sb):
        header = sb.header
        geometry = Geometry(header, sb.cfg)
        sb.ingress = sb.ingress + self.since_header
        self.since_header = []
        if self.capture:
            self._finish_capture(sb, geometry)
            return

        current = sb.pixels[0]
        sb.stats8 = []
        for candidate in range(CANDIDATES):
            prediction = sb.pixels[1 + candidate]
            stats = []
            for k in range(64):
                y8, x8 = ZORDER[k]
                if geometry.inside8(y8, x8):
                    stats.append(block_stats(current[k], prediction[k]))
                else:
                    stats.append((0, 0, 0))
            sb.stats8.append(stats)

        sb.best, sb.part_table = best_parts(sb.stats8, sb.lambda_rates, sb.cfg, geometry)
        # a superblock wholly outside its frame has no tree and no record
        if geometry.inside8(0, 0):
            sb.tree = decide_square(0, 0, 8, sb.best, sb.cfg, geometry, sb.sb_list)
            sb.records = tree_records(sb.tree, header, sb.best, geometry, sb.sb_list)
            sb.records[-1].last = 1
        self.records.extend(sb.records)
        self._write_back(sb)
        self.superblocks.append(sb)

    def _finish_capture(self, sb, geometry):
        """Records of capture mode: framing and area, and equality with a like superblock."""
        inside = all(geometry.inside8(y8, x8) for y8, x8 in ZORDER)
        any_inside = any(geometry.inside8(y8, x8) for y8, x8 in ZORDER)
        same_as = None
        for earlier in reversed(self.superblocks):
            if self._repeats(earlier, sb):
                same_as = earlier.index
                break
        if any_inside:
            sb.group = CaptureGroup(sb.header.stream, 64 if inside else 0, same_as)
            self.groups.append(sb.group)
        grid = [[UNKNOWN_ENTRY] * 8 for _ in range(8)]
        self._write_back(sb, grid)
        self.above_left[sb.header.stream] = UNKNOWN_ENTRY
        self.superblocks.append(sb)

    def _repeats(self, earlier, sb):
        """Whether sb repeats earlier, the superblock just before it.

        The superblock before earlier must itself follow one, and both pairs
        need equal ingress since the superblock before, beat for beat, and
        equal active configuration. Timing is left to the testbench, which
        offers every beat of both pairs back to back.
        """
        if earlier.index < 2 or sb.index - earlier.index != 1:
            return False
        before = self.superblocks[earlier.index - 1]
        return all(first.ingress == second.ingress and first.cfg.registers == second.cfg.registers
                   for first, second in ((before, earlier), (earlier, sb)))

    def _write_back(self, sb, grid=None):
        header = sb.header
        stream = header.stream
        if grid is None:
            grid = coverage_map(sb.records)
        corner = self.above_address(stream, header.sb_col * 8 + 7)
        self.above_left[stream] = self.above.get(corner)
        for x8 in range(8):
            self.above[self.above_address(stream, header.sb_col * 8 + x8)] = grid[7][x8]
        self.left[stream] = [grid[y8][7] for y8 in range(8)]


def run(beats, capture=False):
    """Expected decision records (capture groups in capture mode) and candidate-egress words."""
    return Engine(capture).run(beats)


# ---------------------------------------------------------------- beat encoding

def side_word(kind, stream=0, tag=0, reserved=0):
    return (tag & 0xFF) << 8 | (reserved & 0x1F) << 3 | (stream & 1) << 2 | kind


def header_beat(stream, sb_row, sb_col, newmv, frame_start=0, row_start=0, tile_start=0, reserved=0):
    data = 0
    for ref, (row, col) in enumerate(newmv):
        data |= unsigned(row, 16) << (32 * ref) | unsigned(col, 16) << (32 * ref + 16)
    data |= sb_col << 96 | sb_row << 104
    data |= frame_start << 112 | row_start << 113 | tile_start << 114
    return side_word(KIND_HEADER, stream, reserved=reserved), data


def write_beat(stream, address, value):
    return side_word(KIND_WRITE, stream), (value & 0xFFFFFFFF) << 32 | address


def read_beat(stream, address, tag):
    return side_word(KIND_READ, stream, tag), address


def pixel_beats(blocks):
    """Beats of 13 blocks, each 64 lists of 64 pixels in Z order."""
    words = []
    for block in blocks:
        for k in range(64):
            pixels = block[k]
            for q in range(4):
                data = 0
                for r in range(2):
                    for c in range(8):
                        data |= pixels[(2 * q + r) * 8 + c] << (64 * r + 8 * c)
                words.append(data)
    return words
