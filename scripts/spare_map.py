#!/usr/bin/env python3
# ============================================================================
# spare_map.py
# Spare cell map, its check and reach
# ============================================================================
"""Write the spare cell map of a DEF and check a DEF against it.

Spare instances are named spare_NN_KIND, NN being the cluster. The check
compares every cluster of the map with the DEF and measures the farthest
standard-cell row point from the nearest cluster center.
"""

import argparse
import csv
import pathlib
import re
import sys
from collections import defaultdict

SPARE_NAME = re.compile(r"^spare_(\d+)_(\w+)$")
COLUMNS = ("cluster", "instance", "master", "x_um", "y_um", "used", "center_x_um", "center_y_um")
PHYSICAL_CLASSES = ("SPACER", "WELLTAP")
ROTATED = ("E", "W", "FE", "FW")


class ReadError(Exception):
    pass


# ---------------------------------------------------------------- LEF

def read_lefs(paths):
    """Masters {name: (width, height, class)} and sites {name: (width, height)}, in um."""
    masters = {}
    sites = {}
    block = re.compile(r"^\s*(MACRO|SITE)\s+(\S+)\s*$(.*?)^\s*END\s+\2\s*$", re.M | re.S)
    size = re.compile(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", re.M)
    kind = re.compile(r"^\s*CLASS\s+([^;]+);", re.M)
    for path in paths:
        try:
            text = pathlib.Path(path).read_text()
        except OSError as error:
            raise ReadError(f"{path}: {error.strerror}")
        for match in block.finditer(text):
            found = size.search(match.group(3))
            if not found:
                raise ReadError(f"{path}: {match.group(1)} {match.group(2)} has no SIZE")
            width, height = float(found.group(1)), float(found.group(2))
            if match.group(1) == "SITE":
                sites[match.group(2)] = (width, height)
            else:
                category = kind.search(match.group(3))
                masters[match.group(2)] = (width, height, category.group(1).split() if category else [])
    if not masters:
        raise ReadError("no MACRO in the LEF files")
    return masters, sites


# ---------------------------------------------------------------- DEF

def section(text, name, path):
    match = re.search(rf"^\s*{name}\s+(\d+)\s*;(.*?)^\s*END\s+{name}\b", text, re.M | re.S)
    if not match:
        raise ReadError(f"{path}: no {name} section")
    return int(match.group(1)), match.group(2)


def read_def(path):
    try:
        text = pathlib.Path(path).read_text()
    except OSError as error:
        raise ReadError(f"{path}: {error.strerror}")

    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise ReadError(f"{path}: no UNITS DISTANCE MICRONS")
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)

    rows = []
    row = re.compile(r"^\s*ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\w+)"
                     r"(?:\s+DO\s+(\d+)\s+BY\s+(\d+)(?:\s+STEP\s+(\d+)\s+(\d+))?)?\s*;", re.M)
    for match in row.finditer(text):
        name, site, x, y, orient, count_x, count_y, step_x, step_y = match.groups()
        rows.append({"name": name, "site": site, "x": int(x), "y": int(y), "orient": orient,
                     "count_x": int(count_x or 1), "count_y": int(count_y or 1),
                     "step_x": int(step_x or 0), "step_y": int(step_y or 0)})
    if not rows:
        raise ReadError(f"{path}: no ROW statements")

    # components
    declared, body = section(text, "COMPONENTS", path)
    components = {}
    placement = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
    for statement in body.split(";"):
        if not statement.strip():
            continue
        fields = statement.split()
        if len(fields) < 3 or fields[0] != "-":
            raise ReadError(f"{path}: component not understood: {statement.strip()[:80]}")
        found = placement.search(statement)
        location = (int(found.group(2)), int(found.group(3)), found.group(4)) if found else None
        components[fields[1]] = {"master": fields[2], "location": location}
    if len(components) != declared:
        raise ReadError(f"{path}: COMPONENTS says {declared}, {len(components)} listed")

    # pins of the spare cells and the nets on them
    _, body = section(text, "NETS", path)
    pin_nets = defaultdict(dict)
    net_pins = {}
    connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    for statement in body.split(";"):
        if "spare_" not in statement:
            continue
        head = re.split(r"\s\+\s", statement, maxsplit=1)[0].split(None, 2)
        if len(head) < 2 or head[0] != "-":
            if statement.strip():
                raise ReadError(f"{path}: net not understood: {statement.strip()[:80]}")
            continue
        net = head[1]
        pins = connection.findall(head[2]) if len(head) > 2 else []
        net_pins[net] = pins
        for instance, pin in pins:
            if SPARE_NAME.match(instance):
                pin_nets[instance][pin] = net

    return {"design": design.group(1) if design else "?", "dbu": int(units.group(1)), "rows": rows,
            "components": components, "pin_nets": pin_nets, "net_pins": net_pins}


# ---------------------------------------------------------------- spares

def cell_box(component, masters, dbu):
    """Placed box in um; the DEF location is the lower left corner."""
    width, height, _ = masters[component["master"]]
    x, y, orient = component["location"]
    if orient in ROTATED:
        width, height = height, width
    return x / dbu, y / dbu, x / dbu + width, y / dbu + height


def cluster_center(instances, masters, dbu):
    boxes = [cell_box(component, masters, dbu) for component in instances.values() if component["location"]]
    if not boxes:
        return None
    return (sum((box[0] + box[2]) / 2 for box in boxes) / len(boxes),
            sum((box[1] + box[3]) / 2 for box in boxes) / len(boxes))


def spare_clusters(layout):
    clusters = defaultdict(dict)
    for name, component in layout["components"].items():
        match = SPARE_NAME.match(name)
        if match:
            clusters[match.group(1)][name] = component
    return clusters


def spare_used(instance, cluster, layout):
    """A spare is used once an ECO takes it off its cluster's tie net."""
    prefix = f"spare_{cluster}_"
    pin_nets = layout["pin_nets"]
    tie_net = pin_nets[prefix + "tie"].get("L", prefix + "tie_low")
    pins = pin_nets[instance]
    kind = instance[len(prefix):]
    if kind == "tie":
        if pins.get("L", tie_net) != tie_net:
            return True
        return any(not other.startswith(prefix) for other, _ in layout["net_pins"].get(tie_net, []))
    if kind == "flop":
        return pins.get("D") != tie_net
    return any(net != tie_net for net in pins.values())


def spare_map(layout, masters):
    lines = []
    dbu = layout["dbu"]
    for cluster, instances in sorted(spare_clusters(layout).items()):
        for name, component in instances.items():
            if component["location"] is None:
                raise ReadError(f"{name} is not placed")
            if component["master"] not in masters:
                raise ReadError(f"no LEF for {component['master']} of {name}")
        center_x, center_y = cluster_center(instances, masters, dbu)
        for name in sorted(instances):
            x, y, _ = instances[name]["location"]
            lines.append({"cluster": cluster, "instance": name, "master": instances[name]["master"],
                          "x_um": f"{x / dbu:.3f}", "y_um": f"{y / dbu:.3f}",
                          "used": "yes" if spare_used(name, cluster, layout) else "no",
                          "center_x_um": f"{center_x:.3f}", "center_y_um": f"{center_y:.3f}"})
    return lines


def read_map(path):
    try:
        with open(path, newline="") as handle:
            text = [line for line in handle if not line.startswith("#")]
    except OSError as error:
        raise ReadError(f"{path}: {error.strerror}")
    reader = csv.DictReader(text)
    if reader.fieldnames is None or any(column not in reader.fieldnames for column in COLUMNS):
        raise ReadError(f"{path}: header is not {','.join(COLUMNS)}")
    lines = []
    for number, line in enumerate(reader, 1):
        try:
            line["x_um"], line["y_um"] = float(line["x_um"]), float(line["y_um"])
            line["center_x_um"], line["center_y_um"] = float(line["center_x_um"]), float(line["center_y_um"])
        except (TypeError, ValueError):
            raise ReadError(f"{path}: map line {number} not understood")
        if line["used"] not in ("yes", "no") or not SPARE_NAME.match(line["instance"] or ""):
            raise ReadError(f"{path}: map line {number} not understood")
        lines.append(line)
    if not lines:
        raise ReadError(f"{path}: no spare in the map")
    return lines


# ---------------------------------------------------------------- reach

def row_segments(layout, masters, sites, halo):
    """Standard-cell row boxes in um, without the parts under a macro or its halo."""
    dbu = layout["dbu"]
    keepouts = []
    for name, component in layout["components"].items():
        if component["master"] not in masters:
            raise ReadError(f"no LEF for {component['master']} of {name}")
        if "BLOCK" in masters[component["master"]][2] and component["location"]:
            x0, y0, x1, y1 = cell_box(component, masters, dbu)
            keepouts.append((x0 - halo, y0 - halo, x1 + halo, y1 + halo))

    segments = []
    for row in layout["rows"]:
        if row["site"] not in sites:
            raise ReadError(f"no LEF for site {row['site']} of row {row['name']}")
        site_width, site_height = sites[row["site"]]
        x0, y0 = row["x"] / dbu, row["y"] / dbu
        x1 = x0 + (row["count_x"] - 1) * row["step_x"] / dbu + site_width
        y1 = y0 + (row["count_y"] - 1) * row["step_y"] / dbu + site_height
        parts = [(x0, x1)]
        for kx0, ky0, kx1, ky1 in keepouts:
            if ky0 >= y1 or ky1 <= y0:
                continue
            parts = [piece for low, high in parts
                     for piece in ((low, min(high, kx0)), (max(low, kx1), high)) if piece[1] > piece[0]]
        segments.extend((row["name"], low, y0, high, y1) for low, high in parts)
    return segments


def farthest_on_line(centers, y, low, high):
    """Farthest point of [low, high] at y from its nearest center, Manhattan.

    Between two neighbouring center abscissae the distance is the lower of a
    rising and a falling line, so its largest value is where they cross,
    clipped to the interval.
    """
    xs = [x for x, _ in centers]
    offsets = [abs(y - center_y) for _, center_y in centers]
    count = len(centers)
    rising = [0.0] * count
    falling = [0.0] * count
    best = float("inf")
    for index in range(count):
        best = min(best, offsets[index] - xs[index])
        rising[index] = best
    best = float("inf")
    for index in reversed(range(count)):
        best = min(best, offsets[index] + xs[index])
        falling[index] = best

    result = (-1.0, low)
    for region in range(count + 1):
        start = xs[region - 1] if region > 0 else float("-inf")
        end = xs[region] if region < count else float("inf")
        lo, hi = max(start, low), min(end, high)
        if lo > hi:
            continue
        if region == 0:
            x = lo
        elif region == count:
            x = hi
        else:
            x = min(max((falling[region] - rising[region - 1]) / 2, lo), hi)
        left = x + rising[region - 1] if region > 0 else float("inf")
        right = falling[region] - x if region < count else float("inf")
        distance = min(left, right)
        if distance > result[0]:
            result = (distance, x)
    return result


def farthest_row_point(segments, centers):
    ordered = sorted(centers.values())
    worst = None
    for name, x0, y0, x1, y1 in segments:
        for y in (y0, y1):
            distance, x = farthest_on_line(ordered, y, x0, x1)
            if worst is None or distance > worst[0]:
                worst = (distance, x, y, name)
    nearest = min(centers, key=lambda cluster: abs(centers[cluster][0] - worst[1])
                  + abs(centers[cluster][1] - worst[2]))
    return worst + (nearest,)


# ---------------------------------------------------------------- commands

def write(arguments):
    masters, _ = read_lefs(arguments.lef)
    layout = read_def(arguments.def_file)
    lines = spare_map(layout, masters)
    if not lines:
        raise ReadError(f"{arguments.def_file}: no spare_* instance")
    source = f"# from {arguments.def_file}"
    if arguments.commit:
        source += f" at commit {arguments.commit}"
    with open(arguments.out, "w", newline="") as handle:
        handle.write(f"# Spare cell map of {layout['design']}, generated by scripts/spare_map.py\n")
        handle.write(source + "\n")
        handle.write("# positions are lower-left corners, centers the mean of the cluster's cell centers\n")
        writer = csv.DictWriter(handle, fieldnames=COLUMNS, lineterminator="\n")
        writer.writeheader()
        writer.writerows(lines)
    clusters = {line["cluster"] for line in lines}
    used = sum(line["used"] == "yes" for line in lines)
    print(f"spare map: {len(clusters)} clusters, {len(lines)} cells, {used} used, written to {arguments.out}")
    return 0


def check(arguments):
    failures = []
    halo = read_halo(arguments)
    masters, sites = read_lefs(arguments.lef)
    layout = read_def(arguments.def_file)
    mapped = read_map(arguments.map)
    dbu = layout["dbu"]
    print(f"spare check: {arguments.def_file} against {arguments.map}")

    unknown = sorted({component["master"] for component in layout["components"].values()} - set(masters))
    if unknown:
        raise ReadError(f"no LEF for {len(unknown)} masters of the DEF, first {unknown[0]}")

    # map against the DEF
    in_map = {line["instance"]: line for line in mapped}
    clusters = spare_clusters(layout)
    present = {name: component for instances in clusters.values() for name, component in instances.items()}
    largest_move = (0.0, None)
    compared = 0
    for cluster in sorted({line["cluster"] for line in mapped}):
        names = sorted(line["instance"] for line in mapped if line["cluster"] == cluster)
        if cluster not in clusters:
            failures.append(f"map: cluster {cluster} ({len(names)} cells) is not in the DEF")
            continue
        for name in names:
            line = in_map[name]
            if not name.startswith(f"spare_{cluster}_"):
                failures.append(f"map: {name} listed in cluster {cluster}")
            if name not in present:
                failures.append(f"map: {name} of cluster {cluster} is not in the DEF")
                continue
            component = present[name]
            if component["master"] != line["master"]:
                failures.append(f"map: {name} is {component['master']} in the DEF, {line['master']} in the map")
            if component["location"] is None:
                failures.append(f"map: {name} is not placed in the DEF")
                continue
            compared += 1
            x, y = component["location"][0] / dbu, component["location"][1] / dbu
            move = abs(x - line["x_um"]) + abs(y - line["y_um"])
            if move > largest_move[0]:
                largest_move = (move, name)
            if move > arguments.position_tolerance + 0.5 / dbu:
                failures.append(f"map: {name} at ({x:.3f}, {y:.3f}) in the DEF, ({line['x_um']:.3f}, "
                                f"{line['y_um']:.3f}) in the map, {move:.3f} um apart")
            used = "yes" if spare_used(name, cluster, layout) else "no"
            if used != line["used"]:
                failures.append(f"map: {name} used {used} in the DEF, {line['used']} in the map")
    for name in sorted(set(present) - set(in_map)):
        failures.append(f"map: {name} is in the DEF, not in the map")
    if not compared:
        print("spare check: no spare of the map is placed in the DEF")
    elif largest_move[1]:
        print(f"spare check: largest displacement from the map {largest_move[0]:.3f} um ({largest_move[1]}), "
              f"tolerance {arguments.position_tolerance:g} um")
    else:
        print(f"spare check: {compared} spares of the map at their map positions, "
              f"tolerance {arguments.position_tolerance:g} um")

    # reach
    centers = {cluster: cluster_center(instances, masters, dbu) for cluster, instances in clusters.items()}
    centers = {cluster: center for cluster, center in centers.items() if center}
    if not centers:
        failures.append("reach: no spare cluster in the DEF")
    else:
        segments = row_segments(layout, masters, sites, halo)
        distance, x, y, row, nearest = farthest_row_point(segments, centers)
        print(f"spare check: farthest row point ({x:.3f}, {y:.3f}) on {row}, {distance:.3f} um from cluster "
              f"{nearest} at ({centers[nearest][0]:.3f}, {centers[nearest][1]:.3f}), reach {arguments.reach:g} um")
        if distance > arguments.reach:
            failures.append(f"reach: row point ({x:.3f}, {y:.3f}) on {row} is {distance:.3f} um from the nearest "
                            f"cluster, more than {arguments.reach:g} um")

    # share
    spare_count = len(present)
    cells = [component for component in layout["components"].values()
             if "CORE" in masters[component["master"]][2]
             and not set(PHYSICAL_CLASSES) & set(masters[component["master"]][2])]
    total = len(layout["components"])
    print(f"spare check: {len(clusters)} clusters, {spare_count} spare cells, "
          f"{100.0 * spare_count / max(len(cells), 1):.2f} % of {len(cells)} standard cells "
          f"without filler, decap and tap cells, {100.0 * spare_count / max(total, 1):.2f} % "
          f"of all {total} components")

    for failure in failures:
        print(f"FAIL {failure}")
    print("SPARE CHECK FAILED" if failures else "SPARE CHECK PASSED")
    return 1 if failures else 0


def read_halo(arguments):
    if arguments.halo is not None:
        return arguments.halo
    halo = None
    for path in arguments.settings:
        try:
            text = pathlib.Path(path).read_text()
        except OSError as error:
            raise ReadError(f"{path}: {error.strerror}")
        found = re.findall(r"^\s*set\s+macro_halo\s+([\d.]+)\s*$", text, re.M)
        if found:
            halo = float(found[-1])
    if halo is None:
        raise ReadError("no macro halo: give --halo or a settings file that sets macro_halo")
    return halo


def drop(arguments):
    """Copy of the DEF without one cluster, by default the one nearest a core corner."""
    masters, sites = read_lefs(arguments.lef)
    layout = read_def(arguments.def_file)
    dbu = layout["dbu"]
    clusters = spare_clusters(layout)
    if not clusters:
        raise ReadError(f"{arguments.def_file}: no spare_* instance")
    cluster = arguments.cluster
    if cluster is None:
        segments = row_segments(layout, masters, sites, 0.0)
        left, bottom = min(segment[1] for segment in segments), min(segment[2] for segment in segments)
        right, top = max(segment[3] for segment in segments), max(segment[4] for segment in segments)
        corners = [(left, bottom), (right, bottom), (left, top), (right, top)]

        def corner_distance(name):
            x, y = cluster_center(clusters[name], masters, dbu)
            return min(abs(x - corner_x) + abs(y - corner_y) for corner_x, corner_y in corners)
        cluster = min(clusters, key=corner_distance)
    elif cluster not in clusters:
        raise ReadError(f"{arguments.def_file}: no cluster {cluster}")

    removed = set(clusters[cluster])
    output = []
    inside = False
    statement = []
    with open(arguments.def_file) as handle:
        for line in handle:
            stripped = line.strip()
            if re.match(r"COMPONENTS\s+\d+\s*;", stripped):
                inside = True
                output.append(f"COMPONENTS {len(layout['components']) - len(removed)} ;\n")
                continue
            if inside and stripped.startswith("END COMPONENTS"):
                inside = False
            if inside:
                statement.append(line)
                if stripped.endswith(";"):
                    fields = "".join(statement).split()
                    if not (len(fields) > 1 and fields[1] in removed):
                        output.extend(statement)
                    statement = []
                continue
            output.append(line)
    with open(arguments.out, "w") as handle:
        handle.writelines(output)
    print(f"spare drop: cluster {cluster} ({len(removed)} cells) removed, nets left as they were, "
          f"written to {arguments.out}")
    return 0


def table(arguments):
    lines = read_map(arguments.map)
    rows = []
    for cluster in sorted({line["cluster"] for line in lines}):
        members = [line for line in lines if line["cluster"] == cluster]
        used = [line["instance"][len(f"spare_{cluster}_"):] for line in members if line["used"] == "yes"]
        rows.append((cluster, f"{members[0]['center_x_um']:.3f}", f"{members[0]['center_y_um']:.3f}",
                     str(len(members)), ", ".join(used) if used else "none"))
    header = ("Cluster", "Center x (um)", "Center y (um)", "Cells", "Used")
    widths = [max(len(row[index]) for row in rows + [header]) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(name.ljust(width) for name, width in zip(header, widths)).rstrip(), rule]
    text += ["  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip() for row in rows]
    text.append(rule)
    pathlib.Path(arguments.out).write_text("\n".join(text) + "\n")
    print(f"spare table: {len(rows)} clusters written to {arguments.out}")
    return 0


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("write", help="map of the spare cells of a DEF")
    command.add_argument("--def", dest="def_file", required=True)
    command.add_argument("--out", required=True, help="map, CSV")
    command.add_argument("--commit", help="commit the DEF was built from")
    command.add_argument("--lef", nargs="+", required=True, help="cell LEF files, for the cell centers")
    command.set_defaults(run=write)

    command = commands.add_parser("check", help="DEF against the map, and the reach of the clusters")
    command.add_argument("--def", dest="def_file", required=True)
    command.add_argument("--map", required=True)
    command.add_argument("--reach", type=float, default=20.0, help="farthest row point from a cluster, um (20)")
    command.add_argument("--position-tolerance", type=float, default=0.0, help="um, Manhattan (0)")
    command.add_argument("--lef", nargs="+", required=True, help="LEF files with the site, every cell and macro")
    command.add_argument("--halo", type=float, help="macro halo, um")
    command.add_argument("--settings", nargs="*", default=[], help="layout settings that set macro_halo")
    command.set_defaults(run=check)

    command = commands.add_parser("drop", help="copy of a DEF without one spare cluster")
    command.add_argument("--def", dest="def_file", required=True)
    command.add_argument("--out", required=True)
    command.add_argument("--cluster", help="two-digit cluster, else the one nearest a core corner")
    command.add_argument("--lef", nargs="+", required=True, help="cell LEF files, for the cell centers")
    command.set_defaults(run=drop)

    command = commands.add_parser("table", help="reStructuredText table of the map")
    command.add_argument("--map", required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(run=table)
    return parser.parse_args()


def main():
    arguments = parse_arguments()
    try:
        return arguments.run(arguments)
    except ReadError as error:
        print(f"FAIL cannot read: {error}")
        if arguments.command == "check":
            print("SPARE CHECK FAILED")
        return 1


if __name__ == "__main__":
    sys.exit(main())
