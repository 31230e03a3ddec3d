#!/usr/bin/env python3
# ============================================================================
# feed_points.py
# Supply feed points of the block: where the pipe's M8 rows land on its M7
# ============================================================================

"""Write the block's supply feed points from its final DEF, and compare them
with the sources that the sign-off configuration feeds.

The pipe's M8 supply rows run east-west over the block and land on every M7
strap of their net that they cross. For each feed row (y in um) and each M7
stripe of VDD or VSS in the DEF's SPECIALNETS that spans it, the script gives
one feed point at the stripe's centre line. With --out it writes them as a
CSV file (rail, layer, x_um, y_um, strap_width_um) headed by comment lines
that name this script, the DEF and the commit.

With --sources it reads [power] sources.VDD and sources.VSS of a sign-off
configuration (TOML) and fails unless both lists hold exactly the points
found, layer and rail included (x within 0.0005 um, y within 0.05 um).

With --config-out (and --config) it writes a copy of a sign-off
configuration whose two source lists are the points found at --rows, for a
study of the drop with the pipe's rows elsewhere; nothing is compared then.

Exits 0 with FEED POINTS PASS, 1 with FEED POINTS FAILED and a FAIL line for
each difference, and 2 when a file can't be read or holds no M7 stripe.
"""

import argparse
import re
import sys
import tomllib

RAILS = ("VDD", "VSS")
STRIPE = re.compile(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+"
                    r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\*|-?\d+)\s+(\*|-?\d+)\s*\)")


class Unreadable(Exception):
    pass


def read_stripes(path, layer):
    """Vertical stripes of each rail on the layer: (x, y0, y1, width) in um."""
    stripes = {rail: [] for rail in RAILS}
    dbu = None
    net = None
    inside = False
    try:
        stream = open(path)
    except OSError as error:
        raise Unreadable(str(error))
    with stream:
        for line in stream:
            found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if found:
                dbu = float(found.group(1))
            if line.startswith("SPECIALNETS"):
                inside = True
                continue
            if line.startswith("END SPECIALNETS"):
                inside = False
                continue
            if not inside:
                continue
            found = re.match(r"\s*-\s+(\S+)", line)
            if found:
                net = found.group(1)
            found = STRIPE.search(line)
            if not found or net not in stripes or found.group(1) != layer:
                continue
            width, x0, y0 = (int(found.group(index)) for index in (2, 3, 4))
            x1 = x0 if found.group(5) == "*" else int(found.group(5))
            y1 = y0 if found.group(6) == "*" else int(found.group(6))
            if x0 != x1:
                continue
            stripes[net].append((x0, min(y0, y1), max(y0, y1), width))
    if dbu is None:
        raise Unreadable(f"{path}: no UNITS DISTANCE MICRONS line")
    for rail in RAILS:
        if not stripes[rail]:
            raise Unreadable(f"{path}: no {layer} stripe of {rail} in SPECIALNETS")
    return {rail: [(x / dbu, y0 / dbu, y1 / dbu, w / dbu) for x, y0, y1, w in stripes[rail]]
            for rail in RAILS}


def feed_points(stripes, rows):
    points = {rail: [] for rail in RAILS}
    for rail in RAILS:
        for x, y0, y1, width in sorted(set(stripes[rail])):
            for row in rows:
                if y0 <= row <= y1:
                    points[rail].append((x, row, width))
    return points


def read_sources(path):
    try:
        with open(path, "rb") as stream:
            config = tomllib.load(stream)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise Unreadable(str(error))
    sources = config.get("power", {}).get("sources", {})
    found = {}
    for rail in RAILS:
        if rail not in sources:
            raise Unreadable(f"{path}: no [power] sources.{rail}")
        found[rail] = []
        for entry in sources[rail]:
            if len(entry) != 3 or not isinstance(entry[0], str):
                raise Unreadable(f"{path}: sources.{rail} entry {entry} is not [layer, x, y]")
            found[rail].append((entry[0], float(entry[1]), float(entry[2])))
    return found


def compare(points, layer, sources):
    failures = []
    for rail in RAILS:
        want = sorted((layer, round(x, 3), round(y, 1)) for x, y, _ in points[rail])
        have = sorted((name, round(x, 3), round(y, 1)) for name, x, y in sources[rail])
        for item in sorted(set(want) - set(have)):
            failures.append(f"{rail}: feed point {item[0]} ({item[1]:.3f}, {item[2]:.1f}) of the layout "
                            f"is not among the sign-off sources")
        for item in sorted(set(have) - set(want)):
            failures.append(f"{rail}: sign-off source {item[0]} ({item[1]:.3f}, {item[2]:.1f}) "
                            f"is no feed point of the layout")
        if len(have) != len(set(have)):
            failures.append(f"{rail}: the sign-off sources repeat a point")
    return failures


def write_csv(path, points, layer, rows, def_path, commit):
    with open(path, "w") as out:
        out.write("# Supply feed points of ardrossan, generated by scripts/feed_points.py\n")
        out.write(f"# from {def_path} at commit {commit}\n")
        out.write(f"# the pipe's M8 rows at y = {', '.join(f'{row:g}' for row in rows)} um land on every "
                  f"{layer} strap of their rail; x is the strap's centre line, in um from the die's origin\n")
        out.write("rail,layer,x_um,y_um,strap_width_um\n")
        for rail in RAILS:
            for x, y, width in sorted(points[rail], key=lambda item: (item[1], item[0])):
                out.write(f"{rail},{layer},{x:.3f},{y:.1f},{width:.3f}\n")


def write_config(path, out_path, points, layer):
    """Copy a configuration, its sources lists replaced by the points."""
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        raise Unreadable(str(error))
    out = []
    skipping = False
    replaced = set()
    for line in lines:
        found = re.match(r"sources\.(VDD|VSS)\s*=\s*\[", line)
        if found:
            rail = found.group(1)
            replaced.add(rail)
            out.append(f"sources.{rail} = [")
            for x, y, _ in sorted(points[rail], key=lambda item: (item[0], item[1])):
                out.append(f'    ["{layer}", {x:8.3f}, {y:6.1f}],')
            out.append("]")
            skipping = not line.rstrip().endswith("]")
            continue
        if skipping:
            skipping = line.strip() != "]"
            continue
        out.append(line)
    if replaced != set(RAILS):
        raise Unreadable(f"{path}: sources.VDD and sources.VSS not both found")
    with open(out_path, "w") as stream:
        stream.write("\n".join(out))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--rows", type=float, nargs="+", required=True, help="feed rows, y in um")
    parser.add_argument("--layer", default="M7")
    parser.add_argument("--sources", help="sign-off configuration whose [power] sources must equal the points")
    parser.add_argument("--out", help="CSV file to write")
    parser.add_argument("--commit", default="unknown")
    parser.add_argument("--config", help="sign-off configuration to copy with --config-out")
    parser.add_argument("--config-out", help="copy of --config with the sources at --rows")
    args = parser.parse_args()
    if bool(args.config) != bool(args.config_out):
        parser.error("--config and --config-out go together")

    try:
        stripes = read_stripes(args.def_file, args.layer)
        points = feed_points(stripes, args.rows)
        sources = read_sources(args.sources) if args.sources else None
    except Unreadable as error:
        print(f"ERROR: {error}")
        return 2
    for rail in RAILS:
        if not points[rail]:
            print(f"ERROR: no {args.layer} stripe of {rail} crosses the rows {args.rows}")
            return 2
        print(f"{rail}: {len(points[rail])} feed points on {len(set(x for x, _, _ in points[rail]))} "
              f"{args.layer} straps at y = {', '.join(f'{row:g}' for row in args.rows)} um")
    if args.out:
        write_csv(args.out, points, args.layer, args.rows, args.def_file, args.commit)
        print(f"written {args.out}")
    if args.config_out:
        try:
            write_config(args.config, args.config_out, points, args.layer)
        except Unreadable as error:
            print(f"ERROR: {error}")
            return 2
        print(f"written {args.config_out} with the sources at y = {', '.join(f'{row:g}' for row in args.rows)} um")
    if sources is None:
        print("FEED POINTS PASS")
        return 0
    failures = compare(points, args.layer, sources)
    for line in failures:
        print(f"  FAIL {line}")
    if failures:
        print(f"FEED POINTS FAILED: {len(failures)} differences from {args.sources}")
        return 1
    print(f"the sources of {args.sources} equal the layout's feed points")
    print("FEED POINTS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
