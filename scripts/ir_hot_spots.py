#!/usr/bin/env python3
"""Hot spots of one rail's static drop, from the sign-off command's per-pin voltages.

A hot spot is a square region of BIN um whose worst pin drop stands above the
grid around it: above the median of the bins' worst drops in the square of
WINDOW um centred on it (its own bin and the eight next to it left out) by at
least --excess-mv and by at least --excess-pct of that median. Touching hot
bins form one hot spot. For each, the script prints its box, worst drop,
the surrounding median, the excess, the instance at the worst pin and the
clock buffers among the instances of the region. It exits 1 when a hot spot
is found, or when the file cannot be read or holds no pin.

--far prints the mean drop of the bins within RADIUS um of each point given
(x,y), against the die's mean bin drop, to follow the drop of the core's
middle, far from the taps, which is not a hot spot in this sense.
"""
import argparse
import csv
import sys

import numpy as np


def read_pins(path):
    names, xs, ys, volts = [], [], [], []
    try:
        with open(path, newline="") as handle:
            for row in csv.DictReader(handle):
                names.append(row["Instance"])
                xs.append(float(row["X location"]))
                ys.append(float(row["Y location"]))
                volts.append(float(row["Voltage"]))
    except (OSError, KeyError, ValueError) as error:
        sys.exit(f"FAIL hot spots: {path}: {error}")
    if not names:
        sys.exit(f"FAIL hot spots: {path}: no pin voltages")
    return names, np.array(xs), np.array(ys), np.array(volts)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("voltages", help="NET.voltage.csv of the sign-off run's ir check")
    parser.add_argument("--supply", type=float, required=True, help="rail voltage at the sources")
    parser.add_argument("--ground", action="store_true", help="the rail is a ground: drop is V - 0")
    parser.add_argument("--bin", type=float, default=20.0)
    parser.add_argument("--window", type=float, default=400.0)
    parser.add_argument("--excess-mv", type=float, default=0.2)
    parser.add_argument("--excess-pct", type=float, default=10.0)
    parser.add_argument("--far", nargs="*", default=[], metavar="X,Y")
    parser.add_argument("--radius", type=float, default=150.0)
    parser.add_argument("--at", nargs="*", default=[], metavar="X,Y",
                        help="print the bin at each point with its surrounding median")
    args = parser.parse_args()

    names, xs, ys, volts = read_pins(args.voltages)
    drops = 1000.0 * (volts if args.ground else args.supply - volts)

    # worst drop per bin
    columns = xs // args.bin
    rows = ys // args.bin
    width = int(columns.max()) + 1
    height = int(rows.max()) + 1
    worst = np.full((height, width), np.nan)
    worst_pin = np.full((height, width), -1, dtype=int)
    order = np.argsort(drops)
    for index in order:
        worst[int(rows[index]), int(columns[index])] = drops[index]
        worst_pin[int(rows[index]), int(columns[index])] = index

    # median of the surrounding bins
    reach = int(round(args.window / args.bin / 2))
    surround = np.full((height, width), np.nan)
    for row in range(height):
        for column in range(width):
            if np.isnan(worst[row, column]):
                continue
            block = worst[max(row - reach, 0):row + reach + 1, max(column - reach, 0):column + reach + 1].copy()
            inner_row = row - max(row - reach, 0)
            inner_column = column - max(column - reach, 0)
            block[max(inner_row - 1, 0):inner_row + 2, max(inner_column - 1, 0):inner_column + 2] = np.nan
            if np.count_nonzero(~np.isnan(block)) >= 8:
                surround[row, column] = np.nanmedian(block)

    excess = worst - surround
    hot = (excess >= args.excess_mv) & (excess >= surround * args.excess_pct / 100.0)
    hot &= ~np.isnan(excess)

    # touching hot bins form one region
    label = np.zeros((height, width), dtype=int)
    regions = []
    for row, column in zip(*np.nonzero(hot)):
        if label[row, column]:
            continue
        regions.append([])
        stack = [(row, column)]
        label[row, column] = len(regions)
        while stack:
            here = stack.pop()
            regions[-1].append(here)
            for step_row in (-1, 0, 1):
                for step_column in (-1, 0, 1):
                    near = (here[0] + step_row, here[1] + step_column)
                    if 0 <= near[0] < height and 0 <= near[1] < width and hot[near] and not label[near]:
                        label[near] = len(regions)
                        stack.append(near)

    print(f"bins {args.bin:g} um, window {args.window:g} um, hot at {args.excess_mv:g} mV and "
          f"{args.excess_pct:g}% over the surrounding median; worst pin drop {drops.max():.3f} mV, "
          f"mean bin {np.nanmean(worst):.3f} mV")
    in_region = {}
    for number, bins in enumerate(regions, 1):
        for row, column in bins:
            in_region[(row, column)] = number
    clock_buffers = {number: set() for number in range(1, len(regions) + 1)}
    for index, name in enumerate(names):
        number = in_region.get((int(rows[index]), int(columns[index])))
        if number and name.startswith("clkbuf"):
            clock_buffers[number].add(name)

    for number, bins in enumerate(regions, 1):
        top = max(bins, key=lambda here: excess[here])
        pin = worst_pin[top]
        row_span = [row for row, _ in bins]
        column_span = [column for _, column in bins]
        box = (min(column_span) * args.bin, min(row_span) * args.bin,
               (max(column_span) + 1) * args.bin, (max(row_span) + 1) * args.bin)
        print(f"hot spot {number}: ({box[0]:.0f}, {box[1]:.0f}) to ({box[2]:.0f}, {box[3]:.0f}) um, "
              f"worst {worst[top]:.3f} mV at {names[pin]} ({xs[pin]:.1f}, {ys[pin]:.1f}), "
              f"surrounding {surround[top]:.3f} mV, excess {excess[top]:.3f} mV, "
              f"{len(clock_buffers[number])} clock buffers")

    for point in args.far:
        try:
            x, y = (float(value) for value in point.split(","))
        except ValueError:
            sys.exit(f"FAIL hot spots: --far point {point} is not X,Y")
        centres_x = (np.arange(width) + 0.5) * args.bin
        centres_y = (np.arange(height) + 0.5) * args.bin
        near = ((centres_x[None, :] - x) ** 2 + (centres_y[:, None] - y) ** 2) <= args.radius ** 2
        values = worst[near & ~np.isnan(worst)]
        if values.size == 0:
            sys.exit(f"FAIL hot spots: no pin within {args.radius:g} um of ({x:g}, {y:g})")
        print(f"far point ({x:g}, {y:g}): mean bin drop {values.mean():.3f} mV within {args.radius:g} um, "
              f"die mean {np.nanmean(worst):.3f} mV")

    for point in args.at:
        try:
            x, y = (float(value) for value in point.split(","))
        except ValueError:
            sys.exit(f"FAIL hot spots: --at point {point} is not X,Y")
        here = (int(y // args.bin), int(x // args.bin))
        if not (0 <= here[0] < height and 0 <= here[1] < width) or np.isnan(excess[here]):
            sys.exit(f"FAIL hot spots: no pin in the bin at ({x:g}, {y:g})")
        print(f"bin at ({x:g}, {y:g}): worst {worst[here]:.3f} mV at {names[worst_pin[here]]}, "
              f"surrounding {surround[here]:.3f} mV, excess {excess[here]:.3f} mV "
              f"({100 * excess[here] / surround[here]:.1f}%)")

    if regions:
        print(f"FAIL hot spots: {len(regions)}")
        sys.exit(1)
    print("PASS hot spots: none")


if __name__ == "__main__":
    main()
