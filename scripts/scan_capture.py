#!/usr/bin/env python3
# ============================================================================
# scan_capture.py
# Scan capture through every macro collar
# ============================================================================

import argparse
import gzip
import re
import sys
import time
from pathlib import Path
from random import Random

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gate_sim  # noqa: E402
import scan_shift  # noqa: E402

TOP = "ardrossan"
BENCH_TOP = "scan_capture_tb"
BENCH = Path(__file__).resolve().parent.parent / "tests" / "scan" / "scan_capture_tb.sv"
MACRO_CELL = re.compile(r"^fakeram")
SKIPPED_CELL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
MACRO_INPUTS = ("wd_in", "ce_in", "we_in", "addr_in")
CONTROL = 10
CONTROL_ADDRESS = 8
CODE_BITS = 8

# Port values in the capture cycle. The BIST side of the collar mux is used
# only for macro inputs that the functional side ties to a constant.
MODES = {
    "functional": {"scan_en": 0, "test_mode": 1, "mbist_en": 0},
    "bist": {"scan_en": 0, "test_mode": 1, "mbist_en": 1},
}


# ---------------------------------------------------------------- cell library

class Function:
    """Boolean function of a Liberty output pin, evaluated on 0/1 inputs."""

    TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z_0-9]*|[01]|[!'*&|+^()])")

    def __init__(self, text):
        self.text = text
        self.tokens = []
        text = text.strip()
        position = 0
        while position < len(text):
            match = self.TOKEN.match(text, position)
            if not match:
                raise ValueError(f"cannot read function {text!r}")
            self.tokens.append(match.group(1))
            position = match.end()
        self.names = {token for token in self.tokens if token[0].isalpha() or token[0] == "_"}
        self.tree, rest = self._or(0)
        if rest != len(self.tokens):
            raise ValueError(f"cannot read function {text!r}")

    def _or(self, index):
        left, index = self._xor(index)
        while index < len(self.tokens) and self.tokens[index] in "|+":
            right, index = self._xor(index + 1)
            left = ("or", left, right)
        return left, index

    def _xor(self, index):
        left, index = self._and(index)
        while index < len(self.tokens) and self.tokens[index] == "^":
            right, index = self._and(index + 1)
            left = ("xor", left, right)
        return left, index

    def _and(self, index):
        left, index = self._not(index)
        while index < len(self.tokens):
            token = self.tokens[index]
            if token in "*&":
                index += 1
            elif not (token in "!(" or token[0].isalnum() or token[0] == "_"):
                break
            right, index = self._not(index)
            left = ("and", left, right)
        return left, index

    def _not(self, index):
        if self.tokens[index] == "!":
            operand, index = self._not(index + 1)
            return self._prime(("not", operand), index)
        token = self.tokens[index]
        if token == "(":
            operand, index = self._or(index + 1)
            if index >= len(self.tokens) or self.tokens[index] != ")":
                raise ValueError(f"unbalanced function {self.text!r}")
            return self._prime(operand, index + 1)
        if token in "01":
            return self._prime(("const", int(token)), index + 1)
        return self._prime(("pin", token), index + 1)

    def _prime(self, node, index):
        while index < len(self.tokens) and self.tokens[index] == "'":
            node = ("not", node)
            index += 1
        return node, index

    def __call__(self, values):
        return self._evaluate(self.tree, values)

    def _evaluate(self, node, values):
        kind = node[0]
        if kind == "pin":
            return values[node[1]]
        if kind == "const":
            return node[1]
        if kind == "not":
            return 1 - self._evaluate(node[1], values)
        left = self._evaluate(node[1], values)
        right = self._evaluate(node[2], values)
        if kind == "and":
            return left & right
        if kind == "or":
            return left | right
        return left ^ right


def read_liberty(paths):
    """Pin directions and output functions of every cell in the Liberty files."""
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        depth = 0
        cell = pin = None
        with opener(path, "rt", errors="replace") as library:
            for line in library:
                stripped = line.strip()
                if depth == 1 and stripped.startswith("cell"):
                    match = re.match(r"cell\s*\(\s*\"?([^\")\s]+)", stripped)
                    cell = {"inputs": set(), "outputs": {}, "sequential": False}
                    cells[match.group(1)] = cell
                elif cell is not None and depth == 2:
                    if re.match(r"(pin|bus)\s*\(", stripped):
                        pin = re.match(r"\w+\s*\(\s*\"?([^\")\s]+)", stripped).group(1)
                    elif re.match(r"(ff|latch|statetable|ff_bank|latch_bank)\s*\(", stripped):
                        cell["sequential"] = True
                elif cell is not None and pin is not None and depth == 3:
                    match = re.match(r"(direction|function)\s*:\s*\"?([^\";]*)\"?\s*;", stripped)
                    if match and match.group(1) == "direction":
                        if match.group(2) == "input":
                            cell["inputs"].add(pin)
                        elif match.group(2) == "output":
                            cell["outputs"].setdefault(pin, None)
                    elif match:
                        cell["outputs"][pin] = match.group(2)
                depth += line.count("{") - line.count("}")
                if depth < 2:
                    cell = None if depth < 1 else cell
                    pin = None
                elif depth < 3:
                    pin = None
    return cells


def library_cell(library, cell):
    """Liberty entry of a cell, or of its RVT twin, which has the same function."""
    return library.get(cell) or library.get(re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", cell))


def model_ports(paths):
    """Port directions of the project's own models (macros, clock gate)."""
    ports = {}
    for path in paths:
        text = Path(path).read_text(errors="replace")
        for body in re.findall(r"^\s*module\s+\w+.*?^\s*endmodule", text, flags=re.M | re.S):
            name = re.match(r"\s*module\s+(\w+)", body).group(1)
            directions = {}
            for direction, names in re.findall(r"^\s*(input|output)\b(?:\s+reg)?(?:\s*\[[^]]*\])?\s*([^;]+);",
                                               body, flags=re.M):
                for port in names.split(","):
                    directions[port.strip()] = direction
            ports[name] = directions
    return ports


# ---------------------------------------------------------------- netlist

class Netlist:
    """Flat gate-level netlist: instances, net drivers and net loads."""

    INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
    PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
    DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.+)$", re.S)

    def __init__(self, path):
        self.cells = {}
        self.pins = {}
        self.inputs = set()
        text = Path(path).read_text(errors="replace")
        body = text[text.index(");", text.index("module")) + 2:text.rindex("endmodule")]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            declaration = self.DECLARATION.match(statement)
            if declaration:
                kind, _, msb, lsb, names = declaration.groups()
                if kind != "input":
                    continue
                for name in names.split(","):
                    name = name.strip()
                    if msb is None:
                        bits = [name]
                    else:
                        step = -1 if int(msb) >= int(lsb) else 1
                        bits = [f"{name}[{i}]" for i in range(int(msb), int(lsb) + step, step)]
                    self.inputs.update(bits)
                continue
            if statement.startswith("assign"):
                raise ValueError(f"assign statements are not read: {statement[:80]}")
            match = self.INSTANCE.match(statement)
            if not match:
                raise ValueError(f"cannot read statement: {statement[:80]}")
            cell, name, connections = match.groups()
            if SKIPPED_CELL.match(cell):
                continue
            name = name.lstrip("\\")
            pins = {}
            for pin, nets in self.PIN.findall(connections):
                if nets.startswith("{"):
                    pins[pin] = [net.strip().lstrip("\\") for net in nets[1:-1].split(",")]
                else:
                    pins[pin] = [nets.strip().lstrip("\\")] if nets.strip() else []
            self.cells[name] = cell
            self.pins[name] = pins

    def connect(self, library, models):
        """Net drivers and loads, from the cell library and the project's models."""
        self.drivers = {}
        self.loads = {}
        unknown = set()
        for name, cell in self.cells.items():
            entry = library_cell(library, cell)
            if cell in models:
                directions = models[cell]
            elif entry:
                directions = {pin: "output" for pin in entry["outputs"]}
            else:
                unknown.add(cell)
                continue
            for pin, nets in self.pins[name].items():
                output = directions.get(pin) == "output"
                for bit, net in enumerate(reversed(nets)):
                    if output:
                        self.drivers[net] = (name, pin, bit)
                    else:
                        self.loads.setdefault(net, []).append((name, pin, bit))
        return sorted(unknown)


# ---------------------------------------------------------------- cones

class Cones:
    """Combinational cones back to register outputs, ports and macro outputs."""

    def __init__(self, netlist, library):
        self.netlist = netlist
        self.library = library
        self.functions = {}

    def cell_entry(self, name):
        return library_cell(self.library, self.netlist.cells[name])

    def function(self, name, pin):
        """Function of a combinational output pin, or None at a cone boundary."""
        entry = self.cell_entry(name)
        if entry is None or entry["sequential"]:
            return None
        text = entry["outputs"].get(pin)
        if not text:
            return None
        key = (self.netlist.cells[name], pin)
        if key not in self.functions:
            function = Function(text)
            self.functions[key] = function if function.names <= entry["inputs"] else None
        return self.functions[key]

    def leaf(self, net):
        """Describe a cone boundary net: ('const', v), ('port', name), ('flop', instance) or ('other', ...)."""
        if net in ("1'b0", "1'b1"):
            return ("const", int(net[-1]))
        if net in self.netlist.inputs:
            return ("port", net)
        driver = self.netlist.drivers.get(net)
        if driver is None:
            return ("undriven", net)
        name, pin, bit = driver
        function = self.function(name, pin)
        if function is not None and not function.names:
            return ("const", function({}))
        if function is None:
            cell = self.netlist.cells[name]
            if cell.startswith("SDF") and pin == "QN":
                return ("flop", name)
            return ("other", f"{cell} {name}.{pin}")
        return None

    def leaves(self, net, limit=4000):
        """Boundary nets of the cone of a net."""
        found = {}
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if len(seen) > limit:
                raise ValueError(f"cone of {net} exceeds {limit} nets")
            leaf = self.leaf(current)
            if leaf is not None:
                found[current] = leaf
                continue
            name, pin, _ = self.netlist.drivers[current]
            for input_pin in self.function(name, pin).names:
                stack.extend(self.netlist.pins[name][input_pin])
        return found

    def evaluate(self, net, values, memo):
        if net in values:
            return values[net]
        if net in memo:
            return memo[net]
        name, pin, _ = self.netlist.drivers[net]
        function = self.function(name, pin)
        inputs = {input_pin: self.evaluate(self.netlist.pins[name][input_pin][0], values, memo)
                  for input_pin in function.names}
        memo[net] = function(inputs)
        return memo[net]

    def reduce(self, net, fixed):
        """Support and truth table of a net over its flop leaves, with ports fixed.

        Returns (flops, table, problems): the flop instances that the net depends
        on, its value for every assignment of their QN outputs (index bit k is
        flop k), and the leaves that block the reduction."""
        leaves = self.leaves(net)
        values = {}
        free = []
        problems = []
        for leaf_net, leaf in leaves.items():
            if leaf[0] == "const":
                values[leaf_net] = leaf[1]
            elif leaf[0] == "port" and leaf[1] in fixed:
                values[leaf_net] = fixed[leaf[1]]
            elif leaf[0] == "flop":
                free.append((leaf[1], leaf_net))
            else:
                problems.append(leaf)
        if problems:
            return [], [], problems
        if len(free) > 16:
            return [], [], [("wide", f"{len(free)} flops")]
        table = []
        for assignment in range(1 << len(free)):
            for k, (_, leaf_net) in enumerate(free):
                values[leaf_net] = (assignment >> k) & 1
            table.append(self.evaluate(net, values, {}))
        # drop flops that the net does not depend on
        support = []
        for k in range(len(free)):
            if any(table[a] != table[a ^ (1 << k)] for a in range(len(table))):
                support.append(k)
        reduced = []
        for assignment in range(1 << len(support)):
            full = sum(((assignment >> j) & 1) << k for j, k in enumerate(support))
            reduced.append(table[full])
        return [free[k][0] for k in support], reduced, []

    def forward_registers(self, net, depth=4):
        """Flops whose D input the net reaches through at most `depth` gates."""
        found = set()
        frontier = [net]
        for _ in range(depth + 1):
            following = []
            for current in frontier:
                for name, pin, _ in self.netlist.loads.get(current, []):
                    cell = self.netlist.cells[name]
                    if cell.startswith("SDF"):
                        if pin == "D":
                            found.add(name)
                        continue
                    entry = self.cell_entry(name)
                    if entry is None or entry["sequential"]:
                        continue
                    for output in entry["outputs"]:
                        following.extend(self.netlist.pins[name].get(output, []))
            frontier = following
        return found

    def link(self, net):
        """The single register or port behind a net, and the inversion on the way."""
        leaves = self.leaves(net)
        if len(leaves) != 1:
            return None, None
        leaf_net, leaf = next(iter(leaves.items()))
        if leaf[0] not in ("flop", "port"):
            return None, None
        values = [self.evaluate(net, {leaf_net: bit}, {}) for bit in (0, 1)]
        if values[0] == values[1]:
            return None, None
        return leaf[1], values[0]


# ---------------------------------------------------------------- chains

def chain_links(cones, chains):
    """Position and inversions of every chained flop, checked against the netlist.

    into[name] is the parity from the chain's scan input to the bit that the
    flop captures in shift, and out[name] the parity from the flop's QN to the
    chain's scan output. Each flop inverts once, and an inverter on a link
    between flops inverts once more."""
    position = {}
    into = {}
    out = {}
    problems = []
    inverting = 0
    for index, chain in sorted(chains.items()):
        flops = chain["flops"]
        parities = []
        previous = chain["in"]
        for flop in flops:
            if flop not in cones.netlist.pins:
                problems.append(f"chain {index}: flop {flop} not in the netlist")
                break
            source, parity = cones.link(cones.netlist.pins[flop]["SI"][0])
            if source != previous:
                problems.append(f"chain {index}: scan input of {flop} comes from {source}, not {previous}")
                break
            parities.append(parity)
            previous = flop
        else:
            source, parity = cones.link(chain["out"])
            if source != previous:
                problems.append(f"chain {index}: {chain['out']} comes from {source}, not {previous}")
                continue
            inverting += sum(parities) + parity
            total = 0
            for k, flop in enumerate(flops):
                total ^= parities[k] ^ (1 if k else 0)
                into[flop] = total
                position[flop] = (index, k + 1)
            total = parity
            for k in range(len(flops) - 1, -1, -1):
                out[flops[k]] = total
                total ^= parities[k] ^ 1
    return position, into, out, inverting, problems


# ---------------------------------------------------------------- collars

def pin_list(netlist, macro):
    """Macro input bits in collar order: wdata, then control = {we, ce, addr}."""
    pins = []
    for port in MACRO_INPUTS:
        nets = list(reversed(netlist.pins[macro].get(port, [])))
        for bit, net in enumerate(nets):
            pins.append((f"{port}[{bit}]" if len(nets) > 1 else port, net))
    return pins


def control_pin(index):
    """Pin name of control[index], control = {we, ce, addr[7:0]}."""
    if index < CONTROL_ADDRESS:
        return f"addr_in[{index}]"
    return ("ce_in", "we_in")[index - CONTROL_ADDRESS]


def trace_collar(cones, macro, modes):
    """Registers behind the macro inputs in each mode, and the read and bypass registers."""
    netlist = cones.netlist
    collar = {"macro": macro, "cell": netlist.cells[macro], "problems": [], "sources": {},
              "read": [], "bypass": []}
    pins = pin_list(netlist, macro)
    collar["pins"] = [name for name, _ in pins]
    collar["width"] = sum(1 for name in collar["pins"] if name.startswith("wd_in"))
    controls = [control_pin(j) for j in range(CONTROL)]
    if collar["width"] == 0 or any(name not in collar["pins"] for name in controls):
        collar["problems"].append("macro inputs are not wdata, ce, we and an 8-bit addr")
        return collar

    # macro inputs back to registers, one trace per mode
    for mode, ports in modes.items():
        sources = {}
        for name, net in pins:
            flops, table, problems = cones.reduce(net, ports)
            if problems:
                kinds = ", ".join(sorted({f"{leaf[0]} {leaf[1]}" for leaf in problems})[:3])
                collar["problems"].append(f"{mode}: {name} is not driven by registers ({kinds})")
            elif not flops:
                sources[name] = ("const", table[0])
            elif len(flops) == 1:
                sources[name] = ("flop", flops[0], table)
            else:
                collar["problems"].append(f"{mode}: {name} depends on {len(flops)} registers")
        collar["sources"][mode] = sources

    # read register behind each data output, bypass register in its D cone
    outputs = list(reversed(netlist.pins[macro].get("rd_out", [])))
    if len(outputs) != collar["width"]:
        collar["problems"].append(f"{len(outputs)} data outputs for {collar['width']} data inputs")
        return collar
    for bit, net in enumerate(outputs):
        registers = cones.forward_registers(net)
        if len(registers) != 1:
            collar["problems"].append(f"rd_out[{bit}] reaches {len(registers)} registers, not one")
            continue
        read = registers.pop()
        bypass = [leaf[1] for leaf in cones.leaves(netlist.pins[read]["D"][0]).values()
                  if leaf[0] == "flop"]
        if len(bypass) != 1:
            collar["problems"].append(f"read register of rd_out[{bit}] takes {len(bypass)} registers, not one")
            continue
        collar["read"].append(read)
        collar["bypass"].append(bypass[0])
    return collar


def bypass_clock_gates(cones, collar):
    gates = set()
    for flop in collar["bypass"]:
        for leaf in cones.leaves(cones.netlist.pins[flop]["CLK"][0]).values():
            if leaf[0] == "other" and leaf[1].startswith("ICG"):
                gates.add(leaf[1].split()[1].rsplit(".", 1)[0])
    return sorted(gates)


def tie_pin(netlist_path, instances, pin, target):
    """Copy the netlist with one pin of each instance tied low."""
    text = Path(netlist_path).read_text()
    for name in instances:
        start = text.find(f"\\{name} ")
        if start < 0:
            start = text.find(f" {name} ")
        if start < 0:
            raise SystemExit(f"instance {name} not found in {netlist_path}")
        end = text.find(";", start)
        tied, count = re.subn(rf"\.{pin}\([^)]*\)", f".{pin}(1'b0)", text[start:end])
        if count != 1:
            raise SystemExit(f"instance {name} has no single {pin} pin")
        text = text[:start] + tied + text[end:]
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text(text)


def write_registers(collars, path):
    """Traced registers of every collar, one line a macro input or data bit."""
    lines = ["macro\tkind\tbit\tmode\tregister\tpin for QN 0/1"]
    for collar in collars:
        for mode, sources in collar["sources"].items():
            for pin, source in sources.items():
                register = source[1] if source[0] == "flop" else "constant"
                table = "/".join(map(str, source[2])) if source[0] == "flop" else str(source[1])
                lines.append(f"{collar['macro']}\tinput\t{pin}\t{mode}\t{register}\t{table}")
        for kind in ("bypass", "read"):
            for bit, flop in enumerate(collar[kind]):
                lines.append(f"{collar['macro']}\t{kind}\t{bit}\t\t{flop}\t")
    Path(path).write_text("\n".join(lines) + "\n")


# ---------------------------------------------------------------- patterns

def pin_code(name):
    """Distinct nonzero code of each macro input within its macro."""
    if name.startswith("wd_in"):
        return int(name[6:-1]) + 1
    control = [control_pin(j) for j in range(CONTROL)]
    return (1 << (CODE_BITS - 1)) + 1 + control.index(name)


def pattern_specs(modes):
    """All-zero and all-one, then each code bit and its complement; on the
    BIST side the four combinations of data and control."""
    specs = []
    if "functional" in modes:
        specs += [("functional", "all", 0), ("functional", "all", 1)]
        specs += [("functional", "code", bit, value) for bit in range(CODE_BITS) for value in (1, 0)]
    if "bist" in modes:
        specs += [("bist", "split", data, control) for data in (0, 1) for control in (0, 1)]
    return specs


def wanted(spec, pin):
    if spec[1] == "all":
        return spec[2]
    if spec[1] == "code":
        return ((pin_code(pin) >> spec[2]) & 1) ^ (1 - spec[3])
    return spec[2] if pin.startswith("wd_in") else spec[3]


def pin_values(collar, mode, state):
    values = {}
    for pin, source in collar["sources"][mode].items():
        values[pin] = source[1] if source[0] == "const" else source[2][1 - state[source[1]]]
    return values


def build_pattern(spec, collars):
    """Register values to load for one pattern, and the values expected after capture.

    A register stores the bit that it captures and drives its inverse on QN, so
    a macro input follows the table of its register's QN."""
    mode = spec[0]
    state = {}
    conflicts = 0
    for collar in collars:
        for pin, source in collar["sources"][mode].items():
            if source[0] != "flop":
                continue
            value = 1 - source[2].index(wanted(spec, pin))
            if state.setdefault(source[1], value) != value:
                conflicts += 1

    # bypass and read registers loaded inverted
    expected = {}
    pins = {}
    for collar in collars:
        values = pin_values(collar, mode, state)
        pins[collar["macro"]] = values
        for bit, (bypass, read) in enumerate(zip(collar["bypass"], collar["read"])):
            fold = values[f"wd_in[{bit}]"] ^ values[control_pin(bit % CONTROL)]
            for flop, value in ((bypass, 1 - fold), (read, fold)):
                if state.setdefault(flop, value) != value:
                    conflicts += 1
            expected[bypass] = fold
            expected[read] = state[bypass]
    return {"spec": spec, "mode": mode, "state": state, "expected": expected, "pins": pins,
            "conflicts": conflicts}


def spec_name(spec):
    if spec[1] == "all":
        return f"{spec[0]} all {spec[2]}"
    if spec[1] == "code":
        return f"{spec[0]} code bit {spec[2]}{'' if spec[3] else ' inverted'}"
    return f"{spec[0]} data {spec[2]} control {spec[3]}"


def write_vectors(patterns, chains, into, path):
    """Load, capture and overlapped unload of every pattern, then a last unload."""
    shift = max(len(chain["flops"]) for chain in chains.values())
    count = len(chains)
    rows = []
    captures = []
    for number, pattern in enumerate(patterns):
        background = Random(number)
        mbist = pattern["spec"][0] == "bist"
        columns = []
        for index in range(count):
            flops = chains[index]["flops"]
            bits = []
            for cycle in range(shift):
                position = shift - cycle
                if position > len(flops):
                    bits.append(0)
                    continue
                flop = flops[position - 1]
                value = pattern["state"].get(flop)
                if value is None:
                    value = background.getrandbits(1)
                bits.append(value ^ into[flop])
            columns.append(bits)
        for cycle in range(shift):
            word = "".join(str(columns[index][cycle]) for index in range(count - 1, -1, -1))
            rows.append(f"{int(mbist)}1{word}")
        captures.append(len(rows))
        rows.append(f"{int(mbist)}0{'0' * count}")
    rows += [f"01{'0' * count}"] * (shift + 1)
    Path(path).write_text("\n".join(rows) + "\n")
    return len(rows) - 1, captures


# ---------------------------------------------------------------- checking

def unloaded(samples, capture, position, length, out, count):
    """Bit that a flop captured, read from the unload after the capture edge."""
    chain, place = position
    seen = samples.get(capture + length - place, "")
    if len(seen) != count or seen[count - 1 - chain] not in "01":
        return None
    return 1 - (int(seen[count - 1 - chain]) ^ out)


def coverage(collar, results):
    """Macro inputs shown to toggle every observe flop with the other input held."""
    pairs = {mode: [set() for _ in range(collar["width"])] for mode in MODES}
    for pattern, observed in results:
        values = pattern["pins"][collar["macro"]]
        for bit, bypass in enumerate(collar["bypass"]):
            if observed.get(bypass) == pattern["expected"][bypass]:
                pairs[pattern["mode"]][bit].add(
                    (values[f"wd_in[{bit}]"], values[control_pin(bit % CONTROL)]))
    shown = {}
    for mode in MODES:
        for pin in collar["pins"]:
            if pin.startswith("wd_in"):
                bits = [int(pin[6:-1])]
                toggled = [any({(0, held), (1, held)} <= pairs[mode][bit] for held in (0, 1))
                           for bit in bits]
            else:
                index = [control_pin(j) for j in range(CONTROL)].index(pin)
                bits = range(index, collar["width"], CONTROL)
                toggled = [any({(held, 0), (held, 1)} <= pairs[mode][bit] for held in (0, 1))
                           for bit in bits]
            shown[(mode, pin)] = bool(toggled) and all(toggled)
    return shown


# ---------------------------------------------------------------- main

def main():
    parser = argparse.ArgumentParser(description="Scan capture through every macro collar")
    parser.add_argument("netlist", nargs="?", default="build/flow/final.v")
    parser.add_argument("--chains", help="chain list (default: scan_chains.txt beside the netlist)")
    parser.add_argument("--count", type=int, default=12, help="number of chains")
    parser.add_argument("--macros", type=int, default=17, help="number of macros")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of the cells")
    parser.add_argument("--sim", required=True, help="simulator command template")
    parser.add_argument("--cell-models", required=True, help="kit cell model folder")
    parser.add_argument("--models", default="tb/models", help="project macro and cell models")
    parser.add_argument("--work", default="build/checks/scan_capture")
    parser.add_argument("--tie-bypass-clock", metavar="MACRO",
                        help="tie low the bypass clock gate enable of one macro's collar in a copy")
    args = parser.parse_args()

    start = time.monotonic()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    netlist_path = Path(args.netlist)
    chain_file = Path(args.chains) if args.chains else netlist_path.parent / "scan_chains.txt"
    for path in [netlist_path, chain_file, BENCH, *map(Path, args.liberty)]:
        if not path.is_file():
            print(f"missing input {path}")
            print("SCAN CAPTURE FAILED: missing input")
            return 1

    # cells, models and netlist
    library = read_liberty(args.liberty)
    project_models = sorted(Path(args.models).glob("*.v"))
    models = model_ports(project_models)

    def load(path):
        netlist = Netlist(path)
        unknown = netlist.connect(library, models)
        if unknown:
            raise SystemExit(f"no Liberty cell or model for {', '.join(unknown)}")
        return netlist

    try:
        netlist = load(netlist_path)
    except (ValueError, SystemExit) as error:
        print(f"cannot read {netlist_path}: {error}")
        print("SCAN CAPTURE FAILED: netlist not read")
        return 1
    cones = Cones(netlist, library)

    # optional fault
    if args.tie_bypass_clock:
        macro = args.tie_bypass_clock
        if netlist.cells.get(macro, "") == "" or not MACRO_CELL.match(netlist.cells[macro]):
            print(f"{macro} is no macro of {netlist_path}")
            print("SCAN CAPTURE FAILED: no such macro")
            return 1
        gates = bypass_clock_gates(cones, trace_collar(cones, macro, MODES))
        if not gates:
            print(f"no clock gate found on the bypass registers of {macro}")
            print("SCAN CAPTURE FAILED: no clock gate")
            return 1
        netlist_path = work / f"{netlist_path.stem}_tied.v"
        tie_pin(args.netlist, gates, "ENA", netlist_path)
        print(f"Fault: enable of {', '.join(gates)} tied low in {netlist_path}")
        netlist = load(netlist_path)
        cones = Cones(netlist, library)
    print(f"Netlist {netlist_path}: {len(netlist.cells)} cells read, {len(library)} library cells")

    # chains
    chains = scan_shift.read_chains(chain_file)
    failures = []
    if sorted(chains) != list(range(args.count)):
        print(f"chain list holds chains {sorted(chains)}, not 0 to {args.count - 1}")
        print("SCAN CAPTURE FAILED: chain list")
        return 1
    try:
        position, into, out, inverting, problems = chain_links(cones, chains)
        macros = sorted(name for name, cell in netlist.cells.items() if MACRO_CELL.match(cell))
        collars = [trace_collar(cones, macro, MODES) for macro in macros]
    except (KeyError, ValueError) as error:
        print(f"cannot trace the netlist: {error}")
        print("SCAN CAPTURE FAILED: trace")
        return 1
    print(f"Chains {chain_file}: {len(position)} flops in {len(chains)} chains traced "
          f"from scan_in to scan_out, {inverting} links through an odd number of inverters")
    for problem in problems:
        print(f"  {problem}")
    if problems:
        print("SCAN CAPTURE FAILED: chain list and netlist differ")
        return 1

    # collars
    if len(macros) != args.macros:
        failures.append(f"{len(macros)} macros in the netlist, not {args.macros}")
    for collar in collars:
        for flop in collar["bypass"] + collar["read"]:
            if flop not in position:
                collar["problems"].append(f"register {flop} is in no chain")
        for mode, sources in collar["sources"].items():
            for pin, source in sources.items():
                if source[0] == "flop" and source[1] not in position:
                    collar["problems"].append(f"{mode}: register {source[1]} behind {pin} is in no chain")
    tied = {collar["macro"]: [pin for pin, source in collar["sources"].get("functional", {}).items()
                              if source[0] == "const"] for collar in collars}
    traced = [collar for collar in collars if not collar["problems"]]
    write_registers(collars, work / "registers.tsv")
    modes = ["functional"] + (["bist"] if any(tied.values()) else [])
    print(f"Macros: {len(macros)} found, {len(traced)} traced to their registers")
    for collar in collars:
        if tied[collar["macro"]]:
            print(f"  {collar['macro']}: {len(tied[collar['macro']])} inputs tied to a constant "
                  f"on the functional side, to be shown through the BIST register")

    # patterns and simulation
    patterns = [build_pattern(spec, traced) for spec in pattern_specs(modes)]
    conflicts = sum(pattern["conflicts"] for pattern in patterns)
    vector_file = work / "vectors.mem"
    cycles, captures = write_vectors(patterns, chains, into, vector_file)
    print(f"Patterns: {len(patterns)} ({', '.join(f'{sum(p[0] == m for p in pattern_specs(modes))} {m}' for m in modes)}), "
          f"{conflicts} register conflicts between macros, {cycles} cycles")

    models_files = gate_sim.cell_model_files(args.cell_models, project_models, work / "cells")
    missing = gate_sim.missing_models(netlist_path, models_files + project_models, TOP)
    if missing:
        print(f"no simulation model for {', '.join(missing)}")
        print("SCAN CAPTURE FAILED: models")
        return 1
    file_list = work / "files.f"
    file_list.write_text("\n".join(str(Path(path).resolve()) for path in
                                   [*models_files, *project_models, netlist_path, BENCH]) + "\n")
    status, output, seconds = gate_sim.run(
        args.sim, BENCH_TOP, file_list.resolve(),
        [f"+vectors={vector_file.resolve()}", f"+cycles={cycles}"], work / "sim.log")
    samples = {}
    for line in output.splitlines():
        fields = line.split()
        if len(fields) == 3 and fields[0] == "scan" and fields[1].isdigit():
            samples[int(fields[1])] = fields[2]
    print(f"Simulation of {cycles} cycles at 5 ns in {seconds:.1f} s (log {work / 'sim.log'})")
    if status != 0 or "scan end" not in output or len(samples) != cycles:
        print(f"  simulation failed: status {status}, {len(samples)} of {cycles} cycles")
        print("\n".join(output.splitlines()[-20:]))
        print("SCAN CAPTURE FAILED: simulation")
        return 1

    # captured bits
    results = []
    for pattern, capture in zip(patterns, captures):
        observed = {}
        for flop in pattern["expected"]:
            chain, _ = position[flop]
            observed[flop] = unloaded(samples, capture, position[flop], len(chains[chain]["flops"]),
                                      out[flop], args.count)
        results.append((pattern, observed))

    # per macro
    print()
    print(f"  {'macro':34}  {'cell':15}  {'inputs':>7}  {'by BIST':>7}  {'read bits':>9}  "
          f"{'checks':>6}  result")
    totals = {"shown": 0, "inputs": 0, "read": 0, "checks": 0, "failed": 0}
    for collar in collars:
        reasons = list(collar["problems"])
        shown = coverage(collar, results) if not reasons else {}
        inputs = len(collar.get("pins", []))
        shown_count = by_bist = 0
        missed = []
        for pin in collar.get("pins", []):
            source = collar["sources"].get("functional", {}).get(pin)
            if source and source[0] == "flop" and shown.get(("functional", pin)):
                shown_count += 1
            elif source and source[0] == "const" and shown.get(("bist", pin)):
                shown_count += 1
                by_bist += 1
            else:
                missed.append(pin)
        checks = 0
        wrong = {"bypass": [], "read": []}
        unknown = 0
        for pattern, observed in results if not collar["problems"] else []:
            for kind in ("bypass", "read"):
                for bit, flop in enumerate(collar[kind]):
                    checks += 1
                    if observed[flop] is None:
                        unknown += 1
                    if observed[flop] != pattern["expected"][flop]:
                        wrong[kind].append((bit, pattern, observed[flop]))
        for kind, label in (("bypass", "bypass register"), ("read", "read register")):
            if wrong[kind]:
                bit, pattern, seen = wrong[kind][0]
                flop = collar[kind][bit]
                reasons.append(f"{label}: {len(wrong[kind])} of {len(results) * collar['width']} "
                               f"captured bits wrong, first {kind}[{bit}] ({flop}) in pattern "
                               f"'{spec_name(pattern['spec'])}': seen {'X' if seen is None else seen}, "
                               f"expected {pattern['expected'][flop]}")
        if unknown:
            reasons.append(f"{unknown} checked bits unknown (X)")
        if missed and not collar["problems"]:
            reasons.append(f"{len(missed)} of {inputs} inputs not shown: {', '.join(missed[:6])}"
                           f"{' ...' if len(missed) > 6 else ''}")
        result = "pass" if not reasons else "FAIL"
        read_bits = len(collar["read"]) if not collar["problems"] else 0
        print(f"  {collar['macro']:34}  {collar['cell']:15}  {f'{shown_count}/{inputs}':>7}  "
              f"{by_bist:7}  {read_bits:9}  {checks:6}  {result}")
        for reason in reasons:
            print(f"      {reason}")
            failures.append(f"{collar['macro']}: {reason}")
        totals["shown"] += shown_count
        totals["inputs"] += inputs
        totals["read"] += read_bits
        totals["checks"] += checks
        totals["failed"] += bool(reasons)

    print()
    print(f"Run time {time.monotonic() - start:.1f} s")
    for failure in failures:
        print(f"  FAIL  {failure}")
    summary = (f"{len(collars) - totals['failed']} of {len(collars)} macros pass, "
               f"{totals['shown']} of {totals['inputs']} inputs shown, "
               f"{totals['read']} read-register bits, {totals['checks']} captured bits checked")
    print(f"SCAN CAPTURE {'PASS' if not failures else 'FAILED'}: {summary}")
    return 0 if not failures else 1


if __name__ == "__main__":
    sys.exit(main())
