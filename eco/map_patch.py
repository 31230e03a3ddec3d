#!/usr/bin/env python3
# ============================================================================
# map_patch.py
# Patch netlist onto the base's spare cells
# ============================================================================
"""Assign each cell of the synthesized patch to a free spare cell of the
same function near its loads, and write the edits for the ECO stage.

Usage: map_patch.py --patch PATCH.v --def BASE.def --bindings BINDINGS
                    --edits EDITS.tcl --table TABLE.csv
"""

import argparse
import csv
import re
import sys

# patch master -> spare master, and the pins that the patch drives
SPARE_MASTER = {
    "NAND2x1_ASAP7_75t_R": "NAND2x1_ASAP7_75t_R",
    "NOR2x1_ASAP7_75t_R": "NOR2x1_ASAP7_75t_R",
    "INVx1_ASAP7_75t_R": "INVx1_ASAP7_75t_R",
    "AOI22x1_ASAP7_75t_R": "AOI22x1_ASAP7_75t_R",
    "OAI22x1_ASAP7_75t_R": "OAI22x1_ASAP7_75t_R",
    "AO22x1_ASAP7_75t_R": "AO22x1_ASAP7_75t_R",
    "BUFx2_ASAP7_75t_R": "BUFx2_ASAP7_75t_R",
    "DFFHQNx1_ASAP7_75t_R": "SDFHx1_ASAP7_75t_R",
}
OUTPUT_PINS = {"Y", "QN"}
NEW_NET_PREFIX = "eco1_"


class MapError(Exception):
    pass


# ---------------------------------------------------------------- patch netlist

def read_patch(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(low, high + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    cells = []
    for master, name, body in re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.S | re.M):
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        if master not in SPARE_MASTER:
            raise MapError(f"patch cell {name} is a {master}, which no spare provides")
        cells.append({"name": name.lstrip("\\"), "master": master, "pins": pins})
    if re.search(r"^\s*assign\b", text, re.M):
        raise MapError("the patch netlist holds assign statements, which the mapping does not take")
    return ports, cells


# ---------------------------------------------------------------- base DEF

def read_def(path):
    components = {}
    pin_net = {}
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("COMPONENTS "):
                section = "components"
                continue
            if stripped.startswith("NETS "):
                section = "nets"
                continue
            if stripped.startswith("END COMPONENTS") or stripped.startswith("END NETS"):
                section = None
                continue
            if section is None:
                continue
            statement += " " + stripped
            if not stripped.endswith(";"):
                continue
            words = statement.split()
            statement = ""
            if section == "components":
                match = re.match(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", " ".join(words))
                if match:
                    components[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)))
            else:
                if len(words) < 2 or words[0] != "-":
                    continue
                net = words[1]
                for inst, pin in re.findall(r"\( (\S+) (\S+) \)", " ".join(words).split(" + ")[0]):
                    if inst != "PIN":
                        pin_net[(inst, pin)] = net
    return components, pin_net


def read_bindings(path):
    bindings = {}
    for line in open(path):
        words = line.split("#")[0].split()
        if not words:
            continue
        if len(words) != 3:
            raise MapError(f"bindings: cannot read '{line.strip()}'")
        bindings[words[0]] = (words[1], words[2])
    return bindings


def def_name(name):
    """A patch or base name as the DEF writes it: brackets escaped."""
    return re.sub(r"(?<!\\)([\[\]])", r"\\\1", name)


# ---------------------------------------------------------------- mapping

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--patch", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--bindings", required=True)
    parser.add_argument("--edits", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--units", type=int, default=1000, help="DEF units per um")
    args = parser.parse_args()

    ports, cells = read_patch(args.patch)
    components, pin_net = read_def(args.def_path)
    bindings = read_bindings(args.bindings)
    units = args.units

    # every patch port is bound, clk aside
    for port in ports:
        if port == "clk":
            continue
        if port not in bindings:
            raise MapError(f"patch port {port} has no binding")
        inst, pin = bindings[port]
        if inst not in components:
            raise MapError(f"binding of {port}: no instance {inst} in the DEF")
        if (inst, pin) not in pin_net:
            raise MapError(f"binding of {port}: {inst}/{pin} is on no net")
    for port in bindings:
        if port not in ports:
            raise MapError(f"binding {port} is no port of the patch")

    # spares, free ones only: every input on the cluster's tie net
    inst_pins = {}
    for (inst, pin), net in pin_net.items():
        if inst.startswith("spare_"):
            inst_pins.setdefault(inst, {})[pin] = net
    spares = {}
    for name, (master, x, y) in components.items():
        match = re.match(r"spare_(\d+)_(\w+)$", name)
        if not match or match.group(2) == "tie":
            continue
        tie = f"spare_{match.group(1)}_tie_low"
        input_pins = ["D"] if master.startswith("SDFH") else \
            [pin for pin in inst_pins.get(name, {}) if pin not in OUTPUT_PINS]
        free = all(pin_net.get((name, pin)) == tie for pin in input_pins) and pin_net.get((name, "Y")) is None
        if free:
            spares.setdefault(master, []).append((name, x, y))
    if not spares:
        raise MapError("no free spare cell in the DEF")

    # anchors: the base pins that each patch net reaches
    net_anchor = {}
    for port, direction in ports.items():
        if port == "clk":
            continue
        inst, pin = bindings[port]
        _, x, y = components[inst]
        net_anchor.setdefault(port, []).append((x, y))

    # quadratic placement of the patch cells among their anchors
    position = {}
    for cell in cells:
        anchored = [xy for pin, net in cell["pins"].items() if pin != "CLK" for xy in net_anchor.get(net, [])]
        position[cell["name"]] = anchored[0] if anchored else None
    all_anchors = [xy for points in net_anchor.values() for xy in points]
    centre = (sum(x for x, _ in all_anchors) / len(all_anchors), sum(y for _, y in all_anchors) / len(all_anchors))
    for name in position:
        if position[name] is None:
            position[name] = centre
    net_cells = {}
    for cell in cells:
        for pin, net in cell["pins"].items():
            if pin != "CLK":
                net_cells.setdefault(net, []).append(cell["name"])

    def relax(fixed):
        for _ in range(50):
            for cell in cells:
                if cell["name"] in fixed:
                    continue
                points = []
                for pin, net in cell["pins"].items():
                    if pin == "CLK":
                        continue
                    points += net_anchor.get(net, [])
                    points += [position[other] for other in net_cells.get(net, []) if other != cell["name"]]
                if points:
                    position[cell["name"]] = (sum(x for x, _ in points) / len(points),
                                              sum(y for _, y in points) / len(points))

    relax(set())

    # greedy: the cell nearest its best free spare goes first, then the rest relax
    assigned = {}
    free = {master: list(items) for master, items in spares.items()}
    while len(assigned) < len(cells):
        best = None
        for cell in cells:
            if cell["name"] in assigned:
                continue
            master = SPARE_MASTER[cell["master"]]
            tx, ty = position[cell["name"]]
            for spare in free.get(master, []):
                distance = abs(spare[1] - tx) + abs(spare[2] - ty)
                if best is None or distance < best[0]:
                    best = (distance, cell, spare)
        if best is None:
            raise MapError("spares run out for " + ", ".join(c["name"] for c in cells if c["name"] not in assigned))
        distance, cell, spare = best
        master = SPARE_MASTER[cell["master"]]
        free[master].remove(spare)
        assigned[cell["name"]] = (spare, distance)
        position[cell["name"]] = (spare[1], spare[2])
        relax(set(assigned))

    # ---------------------------------------------------------------- nets

    flop_output = {}
    for cell in cells:
        spare, _ = assigned[cell["name"]]
        if cell["master"].startswith("DFF"):
            existing = pin_net.get((spare[0], "QN"))
            if existing is None:
                raise MapError(f"spare flop {spare[0]} drives no scan link")
            flop_output[cell["pins"]["QN"]] = existing

    def base_net(net):
        if net in flop_output:
            return flop_output[net], "spare flop output"
        if net in ports and ports[net] == "input":
            inst, pin = bindings[net]
            return pin_net[(inst, pin)], f"{inst}/{pin}"
        return NEW_NET_PREFIX + re.sub(r"[^A-Za-z0-9_]", "_", net).strip("_"), "new"

    edits = []
    rows = []
    new_nets = set()
    for cell in cells:
        spare, distance = assigned[cell["name"]]
        for pin, net in sorted(cell["pins"].items()):
            if pin == "CLK":
                continue
            name, origin = base_net(net)
            if origin == "new":
                new_nets.add(name)
            if cell["master"].startswith("DFF") and pin == "QN":
                continue
            edits.append(f"eco_connect {{{spare[0]}}} {pin} {{{name}}}")
        rows.append(["spare", cell["name"], spare[0], SPARE_MASTER[cell["master"]],
                     f"{spare[1] / units:.2f}", f"{spare[2] / units:.2f}", f"{distance / units:.1f}"])

    for port, direction in sorted(ports.items()):
        if direction != "output":
            continue
        inst, pin = bindings[port]
        drivers = [cell for cell in cells if any(p in OUTPUT_PINS and n == port for p, n in cell["pins"].items())]
        if len(drivers) != 1:
            raise MapError(f"output {port} has {len(drivers)} drivers in the patch")
        name, _ = base_net(port)
        new_nets.add(name)
        edits.append(f"eco_move {{{inst}}} {pin} {{{name}}}")
        rows.append(["move", port, inst, pin, pin_net[(inst, pin)], name, ""])

    for port, direction in sorted(ports.items()):
        if direction == "input" and port != "clk":
            inst, pin = bindings[port]
            rows.append(["tap", port, inst, pin, pin_net[(inst, pin)], "", ""])

    with open(args.edits, "w") as handle:
        handle.write("# Edits of ECO 1, written by eco/map_patch.py from the patch netlist and the base DEF\n")
        for net in sorted(new_nets):
            handle.write(f"eco_net {{{net}}}\n")
        for edit in edits:
            handle.write(edit + "\n")

    with open(args.table, "w", newline="") as handle:
        handle.write("# Patch of ECO 1, written by eco/map_patch.py; spare rows give the patch cell, the spare,\n")
        handle.write("# its master, position (um) and distance from the cell's target (um); move rows the pin\n")
        handle.write("# taken over with its old and new net; tap rows an existing net that gains loads\n")
        csv.writer(handle).writerows(rows)

    used = len(cells)
    far = max(distance for _, distance in assigned.values()) / units
    print(f"map_patch: {used} patch cells on spares, {len([r for r in rows if r[0] == 'move'])} pins moved, "
          f"{len(new_nets)} new nets, farthest spare {far:.1f} um from its target")


if __name__ == "__main__":
    try:
        main()
    except MapError as error:
        print(f"map_patch: ERROR: {error}")
        sys.exit(1)
