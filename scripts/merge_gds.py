#!/usr/bin/env python3
# ============================================================================
# merge_gds.py
# Stream the routed DEF with the cell layouts
# ============================================================================
"""Stream a routed DEF to GDS with the kit's cell layouts merged in.

The DEF is read with the platform's KLayout technology, whose LEF list is
relative to the DEF's folder: the LEF files are passed here with full paths
instead, so that signal vias are kept wherever the DEF lies. Each standard
cell takes its layout from the cell GDS files. A macro without a layout keeps
only its outline and pin labels, so that it stands as a black box with no
metal of its own.
"""

import argparse
import pathlib
import re
import sys

import klayout.db as db


def parse_arguments() -> argparse.Namespace:
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--technology", required=True, help="KLayout .lyt of the platform")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first")
    parser.add_argument("--gds", action="append", default=[])
    parser.add_argument("--black-box", default="", help="regular expression of macros without a layout")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def clear_pins(layout: db.Layout, cell: db.Cell, outline: str) -> None:
    """Drop the LEF pin shapes of a black box, keeping its outline and labels.

    In the fakeram abstracts, a signal pin that meets a supply rail on M4 ends
    24 nm short of it, which breaks the deck's 40 nm spacing once drawn as
    metal. Without metal
    the macro is a black box whose pins sign-off draws from the LEF, and the
    spacing of the top's wiring to them is still checked.
    """
    for index in layout.layer_indexes():
        if layout.get_info(index).name != outline:
            cell.shapes(index).clear(db.Shapes.SAll & ~db.Shapes.STexts)


def main() -> int:
    arguments = parse_arguments()
    technology = db.Technology()
    technology.load(arguments.technology)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = [str(pathlib.Path(name).resolve()) for name in arguments.lef]
    lefdef.read_lef_with_def = False
    # Macros take their LEF geometry, not empty ghost cells
    lefdef.macro_resolution_mode = 1

    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.cell(arguments.top)
    if top is None:
        print(f"merge_gds: no cell {arguments.top} in {arguments.def_file}", file=sys.stderr)
        return 1

    # LEF views give way to the cell layouts; vias and black boxes stay
    black_box = re.compile(arguments.black_box) if arguments.black_box else None
    kept = []
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA"):
            continue
        if black_box is not None and black_box.fullmatch(cell.name):
            kept.append(cell.name)
            clear_pins(layout, cell, lefdef.cell_outline_layer)
            continue
        cell.clear()
    for name in arguments.gds:
        layout.read(name)

    # Only the design's own tree is written
    output = db.Layout()
    output.dbu = layout.dbu
    output_top = output.create_cell(arguments.top)
    output_top.copy_tree(top)

    errors = 0
    for cell in output.each_cell():
        if cell.name == arguments.top:
            continue
        if cell.is_empty():
            print(f"merge_gds: cell {cell.name} has no layout", file=sys.stderr)
            errors += 1
        elif cell.parent_cells() == 0:
            print(f"merge_gds: cell {cell.name} is not placed", file=sys.stderr)
            errors += 1
    if errors:
        return 1

    output.write(arguments.out)
    print(f"merge_gds: wrote {arguments.out}, {output.cells()} cells, black boxes: {', '.join(sorted(set(kept))) or 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
