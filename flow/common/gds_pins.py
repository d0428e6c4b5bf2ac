# Block pins on the drawing layers
# The streamed GDS draws each block pin on its layer's pin purpose (datatype
# 251) alone, and the wires on both sides stop inside it: at each partition
# pin on the top's M3 the partition's wire and the top's wire end 2 nm apart
# on the drawing layer. Each pin rectangle of the top cell and of every
# partition instance is drawn again on its drawing layer (datatype 0), in the
# top cell, where sign-off allows shapes beyond the database.
import os
import sys

import klayout.db as db

METALS = [19, 20, 30, 40, 50, 60, 70, 80, 90]
PIN_PURPOSE = 251

path = os.environ.get("GDS_PINS_FILE", "")
top_name = os.environ.get("GDS_PINS_TOP", "")
blocks = os.environ.get("GDS_PINS_BLOCKS", "").split()
if not path or not top_name or not os.path.isfile(path):
    print(f"gds pins: ERROR no GDS '{path}' or top cell '{top_name}'")
    sys.exit(2)

# Read the layout
layout = db.Layout()
layout.read(path)
if not layout.has_cell(top_name):
    print(f"gds pins: ERROR no cell {top_name} in {path}")
    sys.exit(2)
top = layout.cell(top_name)
missing = [name for name in blocks if not layout.has_cell(name)]
if missing:
    print(f"gds pins: ERROR no cell {' '.join(missing)} in {path}")
    sys.exit(2)

# Draw the pins of the top cell and of each block instance
counts = {}
for number in METALS:
    pin_layer = layout.find_layer(number, PIN_PURPOSE)
    if pin_layer is None:
        continue
    drawing = top.shapes(layout.layer(number, 0))
    added = 0
    for shape in top.shapes(pin_layer).each():
        if shape.is_box() or shape.is_polygon() or shape.is_path():
            drawing.insert(shape.polygon)
            added += 1
    for instance in top.each_inst():
        block = instance.cell
        if block.name not in blocks:
            continue
        for shape in block.shapes(pin_layer).each():
            if shape.is_box() or shape.is_polygon() or shape.is_path():
                drawing.insert(shape.polygon.transformed(instance.cplx_trans))
                added += 1
    counts[number] = added

layout.write(path)
print("gds pins: " + ", ".join(f"{count} on {number}/0" for number, count in counts.items()) + f" in {top_name}")
