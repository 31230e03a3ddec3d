#!/usr/bin/env python3
# ============================================================================
# count_cells.py
# Cells by threshold voltage and SLVT share
# ============================================================================

"""Count the cells of a flat ASAP7 netlist by threshold voltage and kind.

Exits 1 when the SLVT share of the standard cells is above the limit, and 2
when the netlist can't be read as a flat netlist of ASAP7 cells and macros.
"""

import argparse
import re
import sys
from collections import Counter

# ASAP7 names end in the threshold: NAND2x1_ASAP7_75t_R, _L, _SL
CELL_NAME = re.compile(r"^([A-Za-z0-9]+?)(x\w+)?_ASAP7_75t_(R|L|SL)$")
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
PHYSICAL = ("TAPCELL", "FILLER", "DECAP", "FILLERxp5")
BUFFERS = ("BUF", "HB")
INVERTERS = ("INV",)
TIES = ("TIEHI", "TIELO")
REGISTERS = ("DFF", "SDF", "DHL", "DLL", "ASYNC")
CLOCK_GATES = ("ICG",)

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign",
            "supply0", "supply1", "tri", "parameter", "localparam", "defparam"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
MODULE = re.compile(r"^\s*module\s+(\\\S+|[A-Za-z_][\w$]*)", re.M)


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def read_areas(paths):
    areas = {}
    cell = re.compile(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{")
    area = re.compile(r"\barea\s*:\s*([0-9.eE+-]+)")
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        starts = [(match.start(), match.group(1)) for match in cell.finditer(text)]
        for index, (start, name) in enumerate(starts):
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            found = area.search(text, start, end)
            if found and name not in areas:
                areas[name] = float(found.group(1))
    return areas


def kind_of(base):
    if base.startswith(PHYSICAL):
        return "physical"
    if base.startswith(TIES):
        return "tie"
    if base.startswith(CLOCK_GATES):
        return "clock gate"
    if base.startswith(REGISTERS):
        return "register"
    if base.startswith(BUFFERS):
        return "buffer"
    if base.startswith(INVERTERS):
        return "inverter"
    return "logic"


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("netlist")
    parser.add_argument("--max-slvt", type=float, default=28.0, help="largest SLVT share in percent (28)")
    parser.add_argument("--liberty", nargs="*", default=[], help="Liberty files that give cell areas")
    args = parser.parse_args()

    try:
        with open(args.netlist) as handle:
            text = strip_comments(handle.read())
    except OSError as error:
        print(f"count_cells.py: {error}", file=sys.stderr)
        return 2

    modules = MODULE.findall(text)
    if len(modules) != 1:
        print(f"count_cells.py: {len(modules)} modules in {args.netlist}; a flat netlist has exactly one",
              file=sys.stderr)
        return 2

    by_vt = Counter()
    by_kind = Counter()
    by_kind_vt = Counter()
    macros = Counter()
    unknown = Counter()
    used = Counter()
    for cell, _instance in INSTANCE.findall(text):
        if cell in KEYWORDS:
            continue
        match = CELL_NAME.match(cell)
        if match:
            vt = VT_NAMES[match.group(3)]
            kind = kind_of(match.group(1))
            if kind == "physical":
                by_kind[kind] += 1
                continue
            by_vt[vt] += 1
            by_kind[kind] += 1
            by_kind_vt[kind, vt] += 1
            used[cell] += 1
        elif cell.startswith("fakeram"):
            macros[cell] += 1
        else:
            unknown[cell] += 1

    if unknown:
        names = ", ".join(f"{name} ({count})" for name, count in unknown.most_common(5))
        print(f"count_cells.py: cells that are neither ASAP7 cells nor macros: {names}", file=sys.stderr)
        return 2
    standard = sum(by_vt.values())
    if standard == 0:
        print(f"count_cells.py: no standard cells in {args.netlist}", file=sys.stderr)
        return 2

    # counts
    vts = ["RVT", "LVT", "SLVT"]
    kinds = ["register", "clock gate", "logic", "inverter", "buffer", "tie"]
    print(f"{'kind':<12}" + "".join(f"{vt:>9}" for vt in vts) + f"{'total':>9}")
    for kind in kinds:
        row = [by_kind_vt[kind, vt] for vt in vts]
        print(f"{kind:<12}" + "".join(f"{count:>9}" for count in row) + f"{sum(row):>9}")
    print(f"{'all':<12}" + "".join(f"{by_vt[vt]:>9}" for vt in vts) + f"{standard:>9}")
    print()
    logic_cells = standard - by_kind["buffer"] - by_kind["tie"]
    print(f"standard cells       {standard}")
    print(f"logic cells          {logic_cells}   (buffers and ties aside)")
    print(f"macros               {sum(macros.values())}   " + " ".join(f"{n} x{c}" for n, c in sorted(macros.items())))
    if by_kind["physical"]:
        print(f"physical cells       {by_kind['physical']}   (taps and fill, not counted)")

    if args.liberty:
        areas = read_areas(args.liberty)
        missing = sorted(cell for cell in used if cell not in areas)
        if missing:
            print(f"count_cells.py: no area for {', '.join(missing[:5])}", file=sys.stderr)
            return 2
        cell_area = sum(areas[cell] * count for cell, count in used.items())
        macro_area = sum(areas.get(cell, 0.0) * count for cell, count in macros.items())
        print(f"standard cell area   {cell_area:.1f} um2")
        if macro_area:
            print(f"macro area           {macro_area:.1f} um2")

    share = 100.0 * by_vt["SLVT"] / standard
    verdict = "PASS" if share <= args.max_slvt else "FAIL"
    print(f"SLVT share           {share:.2f}% of {standard} (limit {args.max_slvt:g}%): {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
