#!/usr/bin/env python3
# ============================================================================
# unit_areas.py
# Standard-cell area of a placed block by unit
# ============================================================================

"""Sum the standard-cell area of a placed DEF by unit of the hierarchy.

With --placement it also says where each unit's cells landed: the x span
that holds the middle 80% of the unit's area (area-weighted 10th and 90th
percentiles of the cell centres), the full x span, and the area in each part
of the floorplan, which the macros in the DEF define. Macros with their
halos (--halo) that overlap in x form a column. The band is the height below
the lowest macro halo; above it lie the west strip (west of the first
column), the channels between columns and the east strip (east of the last).

Synthesis flattens the block, and about two fifths of the area sits in cells
whose names carry no hierarchy. Each such cell is given the unit that most of
its neighbours (cells on the same signal nets) belong to, repeated until no
cell changes; nets of more than MAX_FANOUT pins (clock, scan enable, resets)
and the scan inputs are left out, since they join every unit. A cell that no
named cell reaches stays in "unattributed". Exits 2 when the DEF or a LEF
can't be read.
"""

import argparse
import re
import sys
from collections import Counter, defaultdict

MAX_FANOUT = 32
SCAN_PINS = {"SI", "SE"}

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
PLACED = re.compile(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
NET_PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def read_sizes(lefs, shapes=None):
    sizes = {}
    for path in lefs:
        macro = None
        with open(path) as lef:
            for line in lef:
                found = re.match(r"\s*MACRO\s+(\S+)", line)
                if found:
                    macro = found.group(1)
                found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
                if found and macro:
                    sizes[macro] = float(found.group(1)) * float(found.group(2))
                    if shapes is not None:
                        shapes[macro] = (float(found.group(1)), float(found.group(2)))
    return sizes


def read_def(path, sizes, places=None):
    cells = {}
    nets = []
    dbu = 1000.0
    section = None
    net = None
    with open(path) as stream:
        for line in stream:
            found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if found:
                dbu = float(found.group(1))
            if line.startswith("COMPONENTS"):
                section = "components"
                continue
            if line.startswith("NETS"):
                section = "nets"
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "components":
                found = COMPONENT.match(line)
                if found and found.group(2) in sizes:
                    cells[found.group(1).replace("\\", "")] = sizes[found.group(2)]
                place = PLACED.search(line)
                if found and place and places is not None:
                    places[found.group(1).replace("\\", "")] = (
                        found.group(2), int(place.group(1)) / dbu, int(place.group(2)) / dbu, place.group(3))
            elif section == "nets":
                if line.lstrip().startswith("- "):
                    net = []
                    nets.append(net)
                if net is not None:
                    for name, pin in NET_PIN.findall(line):
                        if name != "PIN" and pin not in SCAN_PINS:
                            net.append(name.replace("\\", ""))
                if line.rstrip().endswith(";"):
                    net = None
    return cells, nets


def unit_of(name, depth):
    parts = re.split(r"[./]", name)
    if not parts[0].startswith("u_"):
        return None
    units = []
    for part in parts[:depth]:
        if not (part.startswith("u_") or part.startswith("g_")):
            break
        units.append(part)
    return ".".join(units)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--depth", type=int, default=2)
    parser.add_argument("--placement", action="store_true",
                        help="also give each unit's x span and area by part of the floorplan")
    parser.add_argument("--halo", type=float, default=1.5, help="macro halo in um (default 1.5)")
    parser.add_argument("--macro-lef", action="append", default=[],
                        help="LEF of a macro, for --placement (its area is not counted)")
    args = parser.parse_args()

    shapes = {}
    places = {} if args.placement else None
    try:
        sizes = read_sizes(args.lef, shapes)
        macro_shapes = {}
        read_sizes(args.macro_lef, macro_shapes)
        cells, nets = read_def(args.def_file, sizes, places)
        rows = read_rows(args.def_file) if args.placement else None
    except OSError as error:
        print(f"ERROR: {error}")
        return 2
    if not cells or not nets:
        print("ERROR: no placed cells or nets in the DEF")
        return 2

    unit = {}
    physical = Counter()
    for name in cells:
        found = unit_of(name, args.depth)
        if found:
            unit[name] = found
        elif re.match(r"^(TAP_|spare|scan_buf|FILLER)", name):
            physical[re.match(r"^[A-Za-z]+", name).group(0)] += cells[name]

    neighbours = defaultdict(list)
    for net in nets:
        members = [name for name in net if name in cells]
        if 1 < len(members) <= MAX_FANOUT:
            for name in members:
                neighbours[name].extend(other for other in members if other != name)

    open_cells = [name for name in cells if name not in unit and not re.match(r"^(TAP_|spare|scan_buf|FILLER)", name)]
    rounds = 0
    while open_cells and rounds < 100:
        rounds += 1
        given = {}
        for name in open_cells:
            votes = Counter(unit[other] for other in neighbours[name] if other in unit)
            if votes:
                given[name] = sorted(votes.items(), key=lambda item: (-item[1], item[0]))[0][0]
        if not given:
            break
        unit.update(given)
        open_cells = [name for name in open_cells if name not in given]

    named = Counter()
    attributed = Counter()
    for name, area in cells.items():
        if name in unit:
            target = named if unit_of(name, args.depth) else attributed
            target[unit[name]] += area
    unattributed = sum(cells[name] for name in open_cells)

    total = sum(cells.values())
    print(f"{'unit':40s} {'named um2':>10s} {'attributed':>10s} {'total um2':>10s}")
    for name in sorted(set(named) | set(attributed), key=lambda item: -(named[item] + attributed[item])):
        print(f"{name:40s} {named[name]:10.1f} {attributed[name]:10.1f} {named[name] + attributed[name]:10.1f}")
    for name, area in sorted(physical.items()):
        print(f"{'(' + name + ')':40s} {area:10.1f} {0.0:10.1f} {area:10.1f}")
    print(f"{'unattributed':40s} {0.0:10.1f} {unattributed:10.1f} {unattributed:10.1f}")
    print(f"{'total':40s} {'':10s} {'':10s} {total:10.1f}")
    print(f"attribution rounds {rounds}")
    if args.placement:
        return placement_table(cells, unit, places, shapes, macro_shapes, rows, args.halo)
    return 0


def read_rows(path):
    """Core box from the DEF's rows, in um."""
    dbu = 1000.0
    box = None
    with open(path) as stream:
        for line in stream:
            found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if found:
                dbu = float(found.group(1))
            found = re.match(r"ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", line)
            if found:
                x, y, nx, ny, sx, sy = (int(item) for item in found.groups())
                right = x + max(nx - 1, 0) * sx
                row = (x / dbu, y / dbu, right / dbu, y / dbu)
                box = row if box is None else (min(box[0], row[0]), min(box[1], row[1]),
                                               max(box[2], row[2]), max(box[3], row[3]))
    return box


def placement_table(cells, unit, places, shapes, macro_shapes, rows, halo):
    """Where each unit's cells landed: x span and area by part of the floorplan."""
    if rows is None:
        print("ERROR: no ROW in the DEF")
        return 2
    # the last row's right edge counts its last site, and its top a row height
    site_w, row_h = 0.054, 0.27
    core = (rows[0], rows[1], rows[2] + site_w, rows[3] + row_h)
    macros = []
    for name, (master, x, y, orient) in places.items():
        if master in macro_shapes:
            width, height = macro_shapes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            macros.append((x - halo, y - halo, x + width + halo, y + height + halo))
    if not macros:
        print("ERROR: no macro in the DEF")
        return 2
    columns = []
    for x0, y0, x1, _ in sorted(macros):
        if columns and x0 <= columns[-1][1]:
            columns[-1][1] = max(columns[-1][1], x1)
            columns[-1][2] = min(columns[-1][2], y0)
        else:
            columns.append([x0, x1, y0])
    band_top = min(box[1] for box in macros)

    def part(x, y):
        # below a column, or below the lowest halo beside the columns
        if y < band_top or any(x0 <= x < x1 for x0, x1, _ in columns):
            return "band"
        if x < columns[0][0]:
            return "west strip"
        if x >= columns[-1][1]:
            return "east strip"
        return "channels"

    parts = ["west strip", "channels", "east strip", "band"]
    areas = defaultdict(Counter)
    centres = defaultdict(list)
    east = defaultdict(Counter)
    for name, area in cells.items():
        if name not in places:
            continue
        master, x, y, orient = places[name]
        width, height = shapes[master]
        cx, cy = x + width / 2, y + height / 2
        owner = unit.get(name)
        if owner is None:
            found = re.match(r"^(TAP_|spare|scan_buf|FILLER)", name)
            owner = "(" + re.match(r"^[A-Za-z]+", name).group(0) + ")" if found else "unattributed"
        if owner == "(FILLER)":
            continue
        areas[owner][part(cx, cy)] += area
        centres[owner].append((cx, area))
        if part(cx, cy) == "east strip":
            third = min(2, int(3 * (cy - band_top) / (core[3] - band_top)))
            east[owner][third] += area

    print()
    print(f"core x {core[0]:.2f} to {core[2]:.2f}, y {core[1]:.2f} to {core[3]:.2f} um; band below each column's"
          f" halo and below y {band_top:.2f} um beside them")
    print("columns (with halos) x: " + ", ".join(f"{x0:.2f}-{x1:.2f}" for x0, x1, _ in columns))
    print(f"west strip x < {columns[0][0]:.2f}, east strip x >= {columns[-1][1]:.2f}, both above the band")
    header = f"{'unit':32s} {'area um2':>9s} {'x 10-90% um':>15s} {'x span um':>15s}" + "".join(f" {name:>11s}" for name in parts)
    print(header)
    totals = Counter()
    for owner in sorted(areas, key=lambda item: -sum(areas[item].values())):
        points = sorted(centres[owner])
        total = sum(area for _, area in points)
        low = high = None
        running = 0.0
        for x, area in points:
            running += area
            if low is None and running >= 0.1 * total:
                low = x
            if high is None and running >= 0.9 * total:
                high = x
        for name in parts:
            totals[name] += areas[owner][name]
        print(f"{owner:32s} {total:9.1f} {low:7.1f}-{high:<7.1f} {points[0][0]:7.1f}-{points[-1][0]:<7.1f}"
              + "".join(f" {areas[owner][name]:11.1f}" for name in parts))
    print(f"{'total':32s} {sum(totals.values()):9.1f} {'':15s} {'':15s}" + "".join(f" {totals[name]:11.1f}" for name in parts))
    print()
    step = (core[3] - band_top) / 3
    edges = [band_top + step * index for index in range(4)]
    width = core[2] - columns[-1][1]
    print(f"east strip by height, area um2 (each third {width:.2f} x {step:.2f} um = {width * step:.1f} um2)")
    names = [f"y {edges[index]:.1f}-{edges[index + 1]:.1f}" for index in (2, 1, 0)]
    print(f"{'unit':32s}" + "".join(f" {name:>14s}" for name in names))
    sums = Counter()
    for owner in sorted(east, key=lambda item: -sum(east[item].values())):
        for index in range(3):
            sums[index] += east[owner][index]
        print(f"{owner:32s}" + "".join(f" {east[owner][index]:14.1f}" for index in (2, 1, 0)))
    print(f"{'total':32s}" + "".join(f" {sums[index]:14.1f}" for index in (2, 1, 0)))
    print(f"{'share of the third':32s}" + "".join(f" {100 * sums[index] / (width * step):13.1f}%" for index in (2, 1, 0)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
