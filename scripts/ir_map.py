#!/usr/bin/env python3
"""Static IR-drop map of one rail from the sign-off command's per-pin voltages."""
import argparse
import csv
import struct
import sys
import zlib


def read_pins(path):
    pins = []
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            pins.append((row["Instance"], float(row["X location"]), float(row["Y location"]),
                         float(row["Voltage"])))
    if not pins:
        sys.exit(f"{path}: no pin voltages")
    return pins


def colour(fraction):
    # blue for no drop, through green and yellow, to red at the scale's top
    stops = [(0.0, (20, 40, 160)), (0.35, (30, 170, 90)), (0.7, (240, 220, 40)), (1.0, (220, 30, 30))]
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            mix = (fraction - low) / (high - low)
            return tuple(int(a + (b - a) * mix) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                     + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("voltages", help="NET.voltage.csv of the sign-off run's ir check")
    parser.add_argument("--supply", type=float, required=True, help="rail voltage at the sources")
    parser.add_argument("--ground", action="store_true", help="the rail is a ground: drop is V - 0")
    parser.add_argument("--die", type=float, nargs=2, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--bin", type=float, default=20.0, help="bin size in um")
    parser.add_argument("--png", required=True)
    parser.add_argument("--worst", type=int, default=5)
    parser.add_argument("--zoom", type=int, default=4, help="pixels per bin")
    args = parser.parse_args()

    pins = read_pins(args.voltages)
    columns = int(args.die[0] // args.bin) + 1
    lines = int(args.die[1] // args.bin) + 1
    grid = [[None] * columns for _ in range(lines)]
    drops = []
    for name, x, y, volts in pins:
        drop = volts if args.ground else args.supply - volts
        drops.append((drop, name, x, y))
        column = min(int(x // args.bin), columns - 1)
        line = min(int(y // args.bin), lines - 1)
        if grid[line][column] is None or drop > grid[line][column]:
            grid[line][column] = drop

    # map
    top = max(drop for drop, *_ in drops)
    scale = top if top > 0 else 1.0
    rows = []
    for line in reversed(range(lines)):
        row = []
        for column in range(columns):
            value = grid[line][column]
            pixel = (0, 0, 0) if value is None else colour(value / scale)
            row.extend(pixel * args.zoom)
        rows.extend([row] * args.zoom)
    write_png(args.png, columns * args.zoom, lines * args.zoom, rows)

    # worst points
    drops.sort(reverse=True)
    print(f"pins {len(drops)}, worst drop {1000 * top:.2f} mV ({100 * top / args.supply:.3f}% of "
          f"{args.supply} V), map scale 0 to {1000 * scale:.2f} mV, bins of {args.bin:g} um")
    for drop, name, x, y in drops[:args.worst]:
        print(f"  {1000 * drop:7.2f} mV  {name}  at ({x:.1f}, {y:.1f}) um")


if __name__ == "__main__":
    main()
