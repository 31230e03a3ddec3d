#!/usr/bin/env python3
# ============================================================================
# rename_label.py
# Copy of a GDS with one top-cell label renamed
# ============================================================================

import sys

import klayout.db as db

if len(sys.argv) != 5:
    print("usage: rename_label.py SOURCE TARGET OLD NEW", file=sys.stderr)
    sys.exit(2)
source, target, old, new = sys.argv[1:]

layout = db.Layout()
layout.read(source)
found = []
for top in layout.top_cells():
    for index in layout.layer_indexes():
        found.extend(shape for shape in top.shapes(index).each(db.Shapes.STexts) if shape.text.string == old)
if len(found) != 1:
    print(f"rename_label: {len(found)} labels {old}, expected one", file=sys.stderr)
    sys.exit(1)

text = found[0].text
text.string = new
found[0].text = text
layout.write(target)
print(f"rename_label: {old} is {new} in {target}")
