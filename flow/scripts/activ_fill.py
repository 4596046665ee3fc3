"""Activ fill of the merged GDS, drawn in the top cell outside every cell."""
import argparse

import klayout.db as db

ACTIV_FILL = (1, 22)
# Activ, GatPoly, NWell, Cont
DEVICE_LAYERS = ((1, 0), (5, 0), (31, 0), (6, 0))

# The kit's Activ fill rules: width 1 to 5 um, 0.42 um apart (AFil.a, a1, b),
# 1.1 um from GatPoly and Cont, 1.0 um from NWell and TRANS (AFil.c to e).
SIZES = (5.0, 2.0, 1.0)
GAP = 0.6
# Every cell's outline, and the die edge where the chip's own cells can stand,
# is kept 1.2 um away, which covers all of those spaces.
MARGIN = 1.2

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("output")
args = parser.parse_args()

layout = db.Layout()
layout.read(args.gds)
top = layout.top_cell()
dbu = layout.dbu
margin = round(MARGIN / dbu)
gap = round(GAP / dbu)

die = top.bbox()
# cells with devices, so not the routing's via cells
device_layers = [layout.find_layer(*pair) for pair in DEVICE_LAYERS]
device_layers = [index for index in device_layers if index is not None]
cells = db.Region()
for instance in top.each_inst():
    if any(not instance.cell.bbox(index).empty() for index in device_layers):
        cells.insert(instance.bbox())
free = db.Region(die.enlarged(-margin, -margin)) - cells.sized(margin)

# Largest squares first, each size on a grid from the die's lower left corner
fill = db.Region()
for size in SIZES:
    side = round(size / dbu)
    pitch = side + gap
    origin_x = die.left + margin
    origin_y = die.bottom + margin
    places = set()
    for piece in free.decompose_trapezoids_to_region().each():
        box = piece.bbox()
        for column in range((box.left - origin_x - side) // pitch, (box.right - origin_x) // pitch + 1):
            for row in range((box.bottom - origin_y - side) // pitch, (box.top - origin_y) // pitch + 1):
                places.add((origin_x + column * pitch, origin_y + row * pitch))
    squares = db.Region()
    for x, y in places:
        squares.insert(db.Box(x, y, x + side, y + side))
    squares = squares.inside(free)
    fill += squares
    free -= squares.sized(gap)

top.shapes(layout.layer(*ACTIV_FILL)).insert(fill)
layout.write(args.output)

area = fill.area() * dbu * dbu
share = 100 * area / (die.area() * dbu * dbu)
print(f"activ fill: {fill.count()} squares, {area:.0f} um2, {share:.2f}% of the die")
