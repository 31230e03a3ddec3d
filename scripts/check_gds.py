#!/usr/bin/env python3
# ============================================================================
# check_gds.py
# Hand-off GDS against the abstract, DEF and group map
# ============================================================================
"""Check the hand-off GDS and print what the integrator merges.

The GDS must read, hold exactly one top cell of the block's name, carry one
label for every pin of the LEF abstract and no other, and keep the SRAM
macros as cell references placed where the DEF and the MBIST group map of the
integration notes put them.
"""

import argparse
import pathlib
import re
import sys
import textwrap
import xml.etree.ElementTree as ElementTree
from collections import Counter

import klayout.db as db

from layout_views import ViewError, read_def, read_lef

# DEF orientation to the KLayout transformation of the placed cell
ORIENTATION_TRANS = {"N": "r0", "W": "r90", "S": "r180", "E": "r270",
                     "FN": "m90", "FS": "m0", "FW": "m45", "FE": "m135"}
STANDARD_CELL = re.compile(r"_ASAP7_75t_\w+$")


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", required=True, help="LEF abstract of the block")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--technology", required=True, help="KLayout .lyt of the platform, for the layer map")
    parser.add_argument("--layer-names", help="KLayout .lyp of the platform, for the layer names")
    parser.add_argument("--macro-lef", action="append", default=[], help="LEF of each SRAM macro")
    parser.add_argument("--group-map", required=True, help="integration notes with the MBIST group map")
    parser.add_argument("--table-out", help="write the merge table here as reStructuredText")
    return parser.parse_args()


class Report:
    def __init__(self):
        self.failures = 0

    def fail(self, message):
        self.failures += 1
        print(f"  FAIL  {message}")


def layer_map(technology):
    """LEF layer purposes of the DEF reader, {'M4.LABEL': (40, 2), ...}."""
    root = ElementTree.parse(technology).getroot()
    text = root.findtext("./reader-options/lefdef/layer-map")
    if not text:
        raise ViewError(f"{technology}: no LEF/DEF layer map")
    mapping = {}
    for name, layer, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", text):
        mapping[name] = (int(layer), int(datatype))
    if not mapping:
        raise ViewError(f"{technology}: LEF/DEF layer map not understood")
    outline = root.findtext("./reader-options/lefdef/cell-outline-layer") or "DIEAREA"
    return mapping, mapping.get(outline)


def layer_names(path):
    names = {}
    if not path:
        return names
    for name in ElementTree.parse(path).getroot().iter("name"):
        match = re.match(r"^\s*(\d+)\s*/\s*(\d+)\s+(.*)$", name.text or "")
        if match:
            names[(int(match.group(1)), int(match.group(2)))] = match.group(3).strip()
    return names


def group_map(path):
    """Rows of the MBIST group map: the one table of the integration notes
    whose columns are Bit, Wrapper instance, Macro and Group."""
    lines = pathlib.Path(path).read_text().splitlines()
    rule = re.compile(r"^=+( +=+)+ *$")

    def cells(line, spans):
        values = []
        for number, (begin, end) in enumerate(spans):
            stop = spans[number + 1][0] if number + 1 < len(spans) else len(line)
            values.append(line[begin:stop].strip().strip("`"))
        return values

    found = []
    for index in range(len(lines) - 2):
        if rule.match(lines[index]) and rule.match(lines[index + 2]) and lines[index] == lines[index + 2]:
            spans = [(match.start(), match.end()) for match in re.finditer(r"=+", lines[index])]
            if cells(lines[index + 1], spans) == ["Bit", "Wrapper instance", "Macro", "Group"]:
                found.append((index, spans))
    if len(found) != 1:
        raise ViewError(f"{path}: {len(found)} tables with the columns of the group map, 1 expected")
    index, spans = found[0]
    closing = next((number for number in range(index + 3, len(lines)) if lines[number] == lines[index]), None)
    if closing is None:
        raise ViewError(f"{path}: the group map table does not end")
    rules = [index, index + 2, closing]
    rows = []
    for line in lines[rules[1] + 1:rules[2]]:
        if not line.strip():
            continue
        bit, wrapper, macro, group = cells(line, spans)
        if not bit.isdigit():
            raise ViewError(f"{path}: group map row not understood: {line.strip()}")
        rows.append({"bit": int(bit), "wrapper": wrapper, "macro": macro, "group": group})
    return rows


def to_nm(value, dbu):
    return value * dbu * 1000.0


def rst_table(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()

    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def main():
    arguments = parse_arguments()
    report = Report()

    try:
        mapping, outline_layer = layer_map(arguments.technology)
        names = layer_names(arguments.layer_names)
        abstract = read_lef(arguments.lef).get(arguments.top)
        if abstract is None:
            raise ViewError(f"no MACRO {arguments.top} in {arguments.lef}")
        macro_views = {}
        for path in arguments.macro_lef:
            macro_views.update(read_lef(path))
        design = read_def(arguments.def_file, nets=False)
        groups = group_map(arguments.group_map)
    except (OSError, ViewError, ElementTree.ParseError) as error:
        print(f"FAIL  {error}")
        print("GDS CHECK FAILED")
        return 1

    # ---------------------------------------------------------------- read

    layout = db.Layout()
    try:
        layout.read(arguments.gds)
    except RuntimeError as error:
        print(f"FAIL  {arguments.gds} does not read: {error}")
        print("GDS CHECK FAILED")
        return 1
    dbu = layout.dbu
    print(f"gds check: {arguments.gds}, {layout.cells()} cells, database unit {dbu:g} um")

    tops = [cell.name for cell in layout.top_cells()]
    if tops != [arguments.top]:
        report.fail(f"top cells {', '.join(tops) or 'none'}, expected {arguments.top} alone")
    top = layout.cell(arguments.top)
    if top is None:
        print("GDS CHECK FAILED")
        return 1

    # ---------------------------------------------------------------- labels

    labels = []
    pin_shapes = Counter()
    pin_purposes = {value for key, value in mapping.items() if key.endswith(".PIN")}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        key = (info.layer, info.datatype)
        for shape in top.shapes(index).each(db.Shapes.STexts):
            text = shape.text
            labels.append((text.string, key, to_nm(text.x, dbu), to_nm(text.y, dbu)))
        if key in pin_purposes:
            for shape in top.shapes(index).each(db.Shapes.SBoxes | db.Shapes.SPolygons | db.Shapes.SPaths):
                box = shape.bbox()
                pin_shapes[(key, tuple(round(to_nm(value, dbu)) for value in
                                       (box.left, box.bottom, box.right, box.top)))] += 1

    lef_shapes = Counter()
    by_name = {}
    for string, key, x, y in labels:
        by_name.setdefault(string, []).append((key, x, y))
    for name, pin in sorted(abstract["pins"].items()):
        for layer, box in pin.shapes:
            if f"{layer}.PIN" in mapping:
                lef_shapes[(mapping[f"{layer}.PIN"], box)] += 1
        for key, x, y in by_name.get(name, []):
            inside = [layer for layer, box in pin.shapes
                      if mapping.get(f"{layer}.LABEL") == key and box[0] <= x <= box[2] and box[1] <= y <= box[3]]
            if not inside:
                layers = "/".join(sorted({layer for layer, _ in pin.shapes}))
                report.fail(f"label {name} on {key[0]}/{key[1]} at ({x / 1000:.3f}, {y / 1000:.3f}) "
                            f"is not inside its {layers} pin shape")
        if not by_name.get(name):
            report.fail(f"pin {name} of the LEF abstract has no label")
    extra = sorted(set(by_name) - set(abstract["pins"]))
    for name in extra:
        key, x, y = by_name[name][0]
        report.fail(f"label {name} on {key[0]}/{key[1]} at ({x / 1000:.3f}, {y / 1000:.3f}) "
                    "names no pin of the LEF abstract")
    print(f"gds check: {len(labels)} labels in {arguments.top} for {len(abstract['pins'])} LEF pins, "
          f"{len(extra)} extra")
    if pin_shapes != lef_shapes:
        missing = lef_shapes - pin_shapes
        surplus = pin_shapes - lef_shapes
        for (key, box), _ in list(missing.items())[:5]:
            report.fail(f"LEF pin shape on {key[0]}/{key[1]} at {tuple(value / 1000 for value in box)} missing in the GDS")
        for (key, box), _ in list(surplus.items())[:5]:
            report.fail(f"GDS pin shape on {key[0]}/{key[1]} at {tuple(value / 1000 for value in box)} not in the LEF")
    print(f"gds check: {sum(pin_shapes.values())} pin shapes in {arguments.top}, "
          f"{sum(lef_shapes.values())} in the LEF abstract")

    # ---------------------------------------------------------------- macro cells

    macro_types = sorted({row["macro"] for row in groups})
    label_purposes = {value for key, value in mapping.items() if key.endswith(".LABEL")}
    black_boxes = []
    for name in macro_types:
        cell = layout.cell(name)
        if cell is None:
            report.fail(f"macro {name} of the group map is not a cell of the GDS")
            continue
        used = sorted({(layout.get_info(index).layer, layout.get_info(index).datatype)
                       for index in layout.layer_indexes() if not cell.shapes(index).is_empty()})
        content = "outline and labels" if set(used) <= label_purposes | {outline_layer} else "drawn layers"
        if cell.child_cells():
            content += f", {cell.child_cells()} child cells"
        texts = set()
        for index in layout.layer_indexes():
            for shape in cell.shapes(index).each(db.Shapes.STexts):
                texts.add(shape.text.string)
        view = macro_views.get(name)
        size = (round(to_nm(cell.bbox().width(), dbu)), round(to_nm(cell.bbox().height(), dbu)))
        if view is None:
            report.fail(f"macro {name}: no LEF given")
        else:
            if view["size"] != size:
                report.fail(f"macro {name}: {size[0] / 1000:.3f} x {size[1] / 1000:.3f} um in the GDS, "
                            f"{view['size'][0] / 1000:.3f} x {view['size'][1] / 1000:.3f} um in its LEF")
            if texts != set(view["pins"]):
                report.fail(f"macro {name}: labels differ from its LEF pins "
                            f"({len(texts - set(view['pins']))} extra, {len(set(view['pins']) - texts)} missing)")
        count = sum(1 for instance in top.each_inst() if instance.cell.name == name)
        black_boxes.append((name, count, f"{size[0] / 1000:.2f} x {size[1] / 1000:.2f}",
                            ", ".join(f"{layer}/{datatype}" for layer, datatype in used), len(texts), content))

    # ---------------------------------------------------------------- placements

    expected = {f"{row['wrapper']}.u_ram": row for row in groups}
    bits = [row["bit"] for row in groups]
    if bits != list(range(len(groups))) or len(groups) != 17:
        report.fail(f"group map has bits {bits}, expected 0 to 16")
    placed = {name: component for name, component in design.components.items()
              if not STANDARD_CELL.search(component.cell)}
    for name in sorted(set(placed) - set(expected)):
        report.fail(f"DEF macro {name} ({placed[name].cell}) is not in the group map")
    gds_instances = {}
    for instance in top.each_inst():
        if instance.cell.name in macro_types or instance.cell.name in macro_views:
            name = instance.property(1)
            if name is None:
                report.fail(f"GDS reference of {instance.cell.name} at {instance.dcplx_trans} has no instance name")
                continue
            gds_instances[str(name).replace("\\", "")] = instance
    for name in sorted(set(gds_instances) - set(expected)):
        report.fail(f"GDS reference {name} is not in the group map")

    placements = []
    for name, row in sorted(expected.items(), key=lambda item: item[1]["bit"]):
        component = placed.get(name)
        if component is None:
            report.fail(f"bit {row['bit']}: {name} is not a macro of the DEF")
            continue
        if component.cell != row["macro"]:
            report.fail(f"bit {row['bit']}: {name} is {component.cell} in the DEF, {row['macro']} in the group map")
        instance = gds_instances.get(name)
        if instance is None:
            report.fail(f"bit {row['bit']}: {name} has no reference in the GDS")
            continue
        if instance.cell.name != component.cell:
            report.fail(f"bit {row['bit']}: {name} references {instance.cell.name} in the GDS, "
                        f"{component.cell} in the DEF")
        box = instance.bbox()
        corner = (to_nm(box.left, dbu), to_nm(box.bottom, dbu))
        trans = str(instance.trans).split()[0]
        if abs(corner[0] - component.x) > 0.5 or abs(corner[1] - component.y) > 0.5:
            report.fail(f"bit {row['bit']}: {name} at ({corner[0] / 1000:.3f}, {corner[1] / 1000:.3f}) in the GDS, "
                        f"({component.x / 1000:.3f}, {component.y / 1000:.3f}) in the DEF")
        if ORIENTATION_TRANS.get(component.orient) != trans:
            report.fail(f"bit {row['bit']}: {name} is {trans} in the GDS, {component.orient} in the DEF")
        placements.append((row["bit"], name, row["macro"], row["group"],
                           f"{component.x / 1000:.3f}", f"{component.y / 1000:.3f}", component.orient, trans))

    # ---------------------------------------------------------------- layers

    usage = Counter()
    cells_using = Counter()
    for cell in layout.each_cell():
        for index in layout.layer_indexes():
            count = cell.shapes(index).size()
            if count:
                info = layout.get_info(index)
                usage[(info.layer, info.datatype)] += count
                cells_using[(info.layer, info.datatype)] += 1
    for name, key in mapping.items():
        if key == outline_layer:
            names.setdefault(key, f"{name} cell outline")
    layers = [(f"{layer}/{datatype}", names.get((layer, datatype), ""), str(usage[(layer, datatype)]),
               str(cells_using[(layer, datatype)])) for layer, datatype in sorted(usage)]

    # ---------------------------------------------------------------- report

    print()
    print(f"Macro placements ({len(placements)} of {len(groups)} in the group map)")
    print(rst_table(("Bit", "Instance", "Macro", "Group", "x (um)", "y (um)", "DEF", "GDS"), placements))
    merge = []
    merge.append(textwrap.fill(
        f"The GDS has one top cell, ``{arguments.top}``. The SRAM macros are referenced as black "
        "boxes, which hold only the outline and pin labels of the macro's LEF view and are "
        "replaced with the layouts of the same cell names at the merge. They are listed below.",
        width=79))
    merge.append(rst_table(("Cell", "Instances", "Size (um)", "Layers", "Labels", "Content"), black_boxes))
    merge.append(textwrap.fill(
        "The GDS uses the layers in the next table. Shapes are counted in each cell once, "
        "before the hierarchy is flattened.", width=79))
    merge.append(rst_table(("Layer", "Name", "Shapes", "Cells"), layers))
    print()
    print("Merge table")
    print("\n\n".join(merge))
    if arguments.table_out:
        pathlib.Path(arguments.table_out).write_text("\n\n".join(merge) + "\n")

    print()
    if report.failures:
        print(f"GDS CHECK FAILED: {report.failures} problems")
        return 1
    print(f"GDS CHECK PASSED: top {arguments.top}, {len(abstract['pins'])} pin labels, "
          f"{len(placements)} macros as references of {len(black_boxes)} cells, {len(layers)} layers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
