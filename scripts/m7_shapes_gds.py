"""GDS part of scripts/m7_shapes: every shape on M7 (layer 70, any datatype) lies on a stack pad."""
import sys

import klayout.db as kdb

M7_LAYER = 70

gds, pads_file = sys.argv[1], sys.argv[2]
with open(pads_file) as file:
    dbu_per_um = int(file.readline())
    pads = kdb.Region([kdb.Box(*map(int, line.split())) for line in file if line.strip()])

layout = kdb.Layout()
layout.read(gds)
top = layout.top_cell()
scale = layout.dbu * dbu_per_um
shapes = kdb.Region()
for index in layout.layer_indexes():
    if layout.get_info(index).layer == M7_LAYER:
        shapes += kdb.Region(top.begin_shapes_rec(index))
if abs(scale - 1.0) > 1e-9:
    shapes = shapes.transformed(kdb.ICplxTrans(scale))
shapes.merge()

stray = shapes - pads
print(f"m7_shapes: GDS {gds} has {shapes.count()} M7 shapes, {pads.count()} pads in the database")
for count, polygon in enumerate(stray.each()):
    if count == 20:
        break
    box = polygon.bbox()
    print(f"FAIL GDS shape on M7 at {box.left / dbu_per_um:.3f}, {box.bottom / dbu_per_um:.3f} um "
          f"({box.width() / dbu_per_um:.3f} x {box.height() / dbu_per_um:.3f}) is no stack pad")
if not stray.is_empty():
    print(f"m7_shapes: {stray.count()} M7 shapes of the GDS lie off the pads")
    sys.exit(1)
print("m7_shapes: GDS pass")
