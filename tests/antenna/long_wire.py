"""One NMOS gate driven by a long Metal2 wire with no diode: the antenna check's bad input."""

import argparse

import klayout.db as db

ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
METAL1 = (8, 0)
METAL2 = (10, 0)
VIA1 = (19, 0)

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--top", default="mdet")
parser.add_argument("--wire-um", type=float, default=1000.0)
args = parser.parse_args()

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell(args.top)


def box(layer, left, bottom, right, top_edge):
    index = layout.layer(*layer)
    top.shapes(index).insert(db.DBox(left, bottom, right, top_edge))


# transistor: 1 um wide, 0.13 um long, so the gate is 0.13 um2
box(ACTIV, 0.0, 0.0, 1.0, 1.0)
box(GATPOLY, 0.435, -0.3, 0.565, 1.6)

# poly pad above the active area, contact and Metal1 landing
box(GATPOLY, 0.3, 1.6, 0.7, 2.0)
box(CONT, 0.41, 1.71, 0.59, 1.89)
box(METAL1, 0.3, 1.6, 0.7, 2.0)

# Via1 and the long Metal2 wire, with nothing else on the net
box(VIA1, 0.405, 1.705, 0.595, 1.895)
box(METAL2, 0.3, 1.6, 0.3 + args.wire_um, 1.8)

layout.write(args.gds)
wire_area = args.wire_um * 0.2
print(f"long_wire: gate 0.13 um2, Metal2 {wire_area:.1f} um2 (ratio about {wire_area / 0.13:.0f}), top cell {args.top}")
