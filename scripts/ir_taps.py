#!/usr/bin/env python3
"""Whether each supply tap is a local low of its rail's static drop.

Reads one rail's per-pin voltages from the sign-off command's ir check
(NET.voltage.csv) and the tap points of that rail, and for each tap compares
the drop at the pins within the near radius of it with the drop at the pins
in the ring from the near radius to the far radius around it. A tap is a
local low when the mean drop near it is below the mean drop of the ring, and
when the least drop near it is below the least drop of the ring. Prints a
line for each tap and exits 1 when any tap is not a local low, or when a tap
has no pins near it or in its ring, so that it cannot be judged.

With --currents NET.current.csv (the same check's segment currents) it also
prints each tap's share of the current that leaves the taps: the current in
every segment, along the edge strap or down a via, from a node on
TopMetal2 within the tap's pin (a square of the pin's width round the tap
point) to one outside it. A tap that no segment leaves fails too.

With --limits LIMITS.toml --lef ABSTRACT.lef --net NAME it takes the taps
from the feed points that the limits give the net ([power] sources), fails
when a feed point lies on no TopMetal2 shape of the net's pin in the
abstract, and measures each tap's current at the edges of its pin's shape
instead of a square. With --floor PERCENT it fails when a tap carries less
than that share of the current that leaves the taps.

With --joins Y0,Y1 it counts the TopMetal1 straps whose nodes within the
edge strap's band (y0 to y1) join the rest of the strap through a segment
under 200 um long, and fails when some strap joins it only through a longer
one.

With --step Y it prints the mean drop in the 20 um bands just below and
above y = Y over the core's middle (x = 800 to 2,000 um), the measure of a
step in the map along that line.
"""
import argparse
import csv
import math
import os
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_views import read_lef  # noqa: E402


def read_pins(path):
    pins = []
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            pins.append((float(row["X location"]), float(row["Y location"]), float(row["Voltage"])))
    if not pins:
        sys.exit(f"{path}: no pin voltages")
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("voltages", help="NET.voltage.csv of the sign-off run's ir check")
    parser.add_argument("--supply", type=float, required=True, help="rail voltage at the taps")
    parser.add_argument("--ground", action="store_true", help="the rail is a ground: drop is V - 0")
    parser.add_argument("--tap", action="append", default=[], metavar="X,Y",
                        help="a tap point in um; give one for each tap")
    parser.add_argument("--limits", help="the limits file: take the taps from its feed points of --net")
    parser.add_argument("--lef", help="with --limits: the abstract whose pin shapes the feed points must lie on")
    parser.add_argument("--net", help="with --limits: the supply net")
    parser.add_argument("--floor", type=float, help="with --currents: least share of the taps' current, in percent")
    parser.add_argument("--near", type=float, default=200.0, help="near radius in um")
    parser.add_argument("--far", type=float, default=500.0, help="outer radius of the ring in um")
    parser.add_argument("--currents", help="NET.current.csv of the same run")
    parser.add_argument("--pin", type=float, default=20.0, help="tap pin width in um")
    parser.add_argument("--joins", metavar="Y0,Y1",
                        help="with --currents: count the TopMetal1 straps whose nodes in the edge strap's band "
                             "y0 to y1 join the rest of the strap within 200 um")
    parser.add_argument("--step", type=float, metavar="Y",
                        help="also print the mean drop in the 20 um bands just below and above this y, "
                             "over x = 800 to 2,000 um")
    args = parser.parse_args()

    failed = 0
    shapes = None
    if args.limits:
        if not args.lef or not args.net:
            sys.exit("--limits needs --lef and --net")
        args.tap, shapes, failed = feed_points(args.limits, args.lef, args.net)
    if not args.tap:
        sys.exit("no taps: give --tap or --limits")
    pins = read_pins(args.voltages)
    lows = 0
    for text in args.tap:
        try:
            x, y = (float(part) for part in text.split(","))
        except ValueError:
            sys.exit(f"tap {text!r}: expected X,Y in um")
        near, ring = [], []
        for px, py, volts in pins:
            drop = volts if args.ground else args.supply - volts
            distance = math.hypot(px - x, py - y)
            if distance <= args.near:
                near.append(drop)
            elif distance <= args.far:
                ring.append(drop)
        if not near or not ring:
            print(f"FAIL tap ({x:.2f}, {y:.2f}): {len(near)} pins near, {len(ring)} in the ring; cannot judge")
            failed += 1
            continue
        near_mean = sum(near) / len(near)
        ring_mean = sum(ring) / len(ring)
        low = near_mean < ring_mean and min(near) < min(ring)
        print(f"{'low ' if low else 'FAIL'} tap ({x:.2f}, {y:.2f}): near {len(near)} pins mean "
              f"{1000 * near_mean:.3f} least {1000 * min(near):.3f} mV; ring {len(ring)} pins mean "
              f"{1000 * ring_mean:.3f} least {1000 * min(ring):.3f} mV")
        failed += not low
        lows += low
    print(f"{lows} of {len(args.tap)} taps are local lows")
    if args.currents:
        failed += feeds(args.currents, args.tap, args.pin, shapes, args.floor)
    elif args.floor is not None:
        sys.exit("--floor needs --currents")
    if args.joins:
        if not args.currents:
            sys.exit("--joins needs --currents")
        failed += joins(args.currents, *(float(part) for part in args.joins.split(",")))
    if args.step is not None:
        below = [args.supply - v if not args.ground else v for x, y, v in pins
                 if 800 <= x <= 2000 and args.step - 20 <= y < args.step - 0.5]
        above = [args.supply - v if not args.ground else v for x, y, v in pins
                 if 800 <= x <= 2000 and args.step + 0.5 < y <= args.step + 20]
        if not below or not above:
            print(f"FAIL step at y {args.step}: no pins in a band")
            failed += 1
        else:
            low, high = sum(below) / len(below), sum(above) / len(above)
            print(f"step at y {args.step:.2f}: mean drop {1000 * low:.3f} mV below, {1000 * high:.3f} mV above, "
                  f"{1000 * (high - low):+.3f} mV")
    sys.exit(1 if failed else 0)


def joins(path, low, high):
    """Prints how many TopMetal1 straps join the band low..high locally;
    returns 1 when some strap reaches it only through a long segment."""
    short, long_only = set(), set()
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            if row["Node0 Layer"] != "TopMetal1" or row["Node1 Layer"] != "TopMetal1":
                continue
            y0, y1 = float(row["Node0 Y location"]), float(row["Node1 Y location"])
            if (low <= y0 <= high) == (low <= y1 <= high):
                continue
            strap = round((float(row["Node0 X location"]) + float(row["Node1 X location"])) / 20) * 10
            (short if abs(y1 - y0) < 200 else long_only).add(strap)
    long_only -= short
    print(f"joins y {low:g} to {high:g}: {len(short)} TopMetal1 straps within 200 um, "
          f"{len(long_only)} only through a longer segment"
          + (f" (x {', '.join(str(x) for x in sorted(long_only))})" if long_only else ""))
    return 1 if long_only or not short else 0


def feed_points(limits, lef, net):
    """The net's feed points from the limits as X,Y texts, the pin shape
    that each lies on, and the number of points on no shape."""
    with open(limits, "rb") as handle:
        sources = tomllib.load(handle).get("power", {}).get("sources", {}).get(net)
    if not sources:
        sys.exit(f"{limits}: no [power] sources for {net}")
    macros = read_lef(lef)
    if len(macros) != 1:
        sys.exit(f"{lef}: {len(macros)} macros, expected the block alone")
    pin = next(iter(macros.values()))["pins"].get(net)
    if pin is None:
        sys.exit(f"{lef}: no pin {net}")
    taps, shapes, missing = [], [], 0
    for layer, x, y in sources:
        on = [s[1:] for s in pin["shapes"] if s[0] == layer and s[1] <= x <= s[3] and s[2] <= y <= s[4]]
        if len(on) != 1:
            print(f"FAIL feed point {layer} ({x:.2f}, {y:.2f}) lies on {len(on)} shapes of the {net} pin, not one")
            missing += 1
            on = [None]
        else:
            box = on[0]
            print(f"feed point {layer} ({x:.2f}, {y:.2f}) on the {net} pin shape "
                  f"({box[0]:.2f} {box[1]:.2f} {box[2]:.2f} {box[3]:.2f})")
        taps.append(f"{x},{y}")
        shapes.append(on[0])
    return taps, shapes, missing


def feeds(path, taps, pin, shapes=None, floor=None):
    """Each tap's share of the current leaving all taps; the number of taps
    that could not be measured or carry less than the floor."""
    points = [tuple(float(part) for part in text.split(",")) for text in taps]
    amps = [0.0] * len(points)
    crossed = [0] * len(points)
    boxes = []
    for index, (x, y) in enumerate(points):
        box = shapes[index] if shapes else None
        boxes.append(box or (x - pin / 2, y - pin / 2, x + pin / 2, y + pin / 2))

    def inside(layer, x, y, index):
        box = boxes[index]
        return (layer == "TopMetal2" and box[0] - 1e-6 <= x <= box[2] + 1e-6
                and box[1] - 1e-6 <= y <= box[3] + 1e-6)

    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            ends = [(row[f"Node{i} Layer"], float(row[f"Node{i} X location"]),
                     float(row[f"Node{i} Y location"])) for i in (0, 1)]
            for index in range(len(points)):
                if inside(*ends[0], index) != inside(*ends[1], index):
                    amps[index] += abs(float(row["Current"]))
                    crossed[index] += 1
    total = sum(amps)
    missing = 0
    for (x, y), current, count in zip(points, amps, crossed):
        if count == 0 or total <= 0:
            print(f"FAIL tap ({x:.2f}, {y:.2f}): no segment leaves its pin")
            missing += 1
            continue
        share = 100 * current / total
        low = floor is not None and share < floor
        print(f"{'FAIL' if low else 'feed'} tap ({x:.2f}, {y:.2f}): {1000 * current:.2f} mA in {count} segments, "
              f"{share:.1f}% of the taps' current" + (f", under the floor of {floor:g}%" if low else ""))
        missing += low
    return missing


if __name__ == "__main__":
    main()
