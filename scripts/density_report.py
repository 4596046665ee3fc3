#!/usr/bin/env python3
"""Density of each layer that the kit's density rules judge, over the whole die
and over every 800 um window stepped by 400 um, in a merged GDS."""

import argparse
import sys
import time

import klayout.db as db

# drawing and fill datatypes of each judged layer
LAYERS = {
    "Activ": [(1, 0), (1, 22), (1, 20)],
    "GatPoly": [(5, 0), (5, 22)],
    "Metal1": [(8, 0), (8, 22)],
    "Metal2": [(10, 0), (10, 22)],
    "Metal3": [(30, 0), (30, 22)],
    "Metal4": [(50, 0), (50, 22)],
    "Metal5": [(67, 0), (67, 22)],
    "TopMetal1": [(126, 0), (126, 22)],
    "TopMetal2": [(134, 0), (134, 22)],
}
WINDOW = 800.0
STEP = 400.0


class Tiles(db.TileOutputReceiver):
    def __init__(self):
        self.areas = {}

    def put(self, ix, iy, tile, obj, dbu, clip):
        self.areas[(ix, iy)] = obj


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    die = top.bbox()
    dbu = layout.dbu
    width, height = die.width(), die.height()
    window = int(WINDOW / dbu)
    step = int(STEP / dbu)
    xs = list(range(0, width - window + 1, step))
    ys = list(range(0, height - window + 1, step))
    if xs[-1] + window < width:
        xs.append(width - window)
    if ys[-1] + window < height:
        ys.append(height - window)

    for name, pairs in LAYERS.items():
        start = time.time()
        region = db.Region()
        found = 0
        for layer, datatype in pairs:
            index = layout.find_layer(layer, datatype)
            if index is not None:
                region.insert(db.Region(top.begin_shapes_rec(index)))
                found += 1
        if not found:
            print("FAIL density: %s has no shapes in %s" % (name, args.gds))
            sys.exit(1)

        # tile areas of STEP x STEP, windows as sums of 2 x 2 tiles where they line up
        tiles = Tiles()
        processor = db.TilingProcessor()
        processor.input("r", region)
        processor.threads = args.threads
        processor.tile_size(STEP, STEP)
        processor.tile_origin(0, 0)
        processor.dbu = dbu
        processor.output("o", tiles)
        processor.queue("_output(o, (r & _tile).merged.area)")
        processor.execute("density")
        total = sum(tiles.areas.values()) * dbu * dbu

        windows = []
        for x in xs:
            for y in ys:
                if x % step == 0 and y % step == 0:
                    i, j = x // step, y // step
                    area = sum(tiles.areas.get((i + a, j + b), 0) for a in (0, 1) for b in (0, 1))
                else:
                    area = (region & db.Region(db.Box(x, y, x + window, y + window))).merged().area()
                windows.append((area * dbu * dbu / (WINDOW * WINDOW), x * dbu, y * dbu))
        windows.sort()
        print("density %-9s die %5.1f%%, windows %5.1f%% at (%.0f, %.0f) to %5.1f%% [%.0f s]" % (
            name, 100 * total / (width * height * dbu * dbu), 100 * windows[0][0], windows[0][1],
            windows[0][2], 100 * windows[-1][0], time.time() - start), flush=True)


if __name__ == "__main__":
    main()
