#!/usr/bin/env python3
"""Worst bump of every Metal1 rail segment between its grid vias, from a DEF and the cells' currents."""
import argparse
import csv
import os
import sys
import time
from collections import defaultdict

import numpy as np

NETS = ("VDD", "VSS")
STACK = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")
POSITION = 0.0015
# Sign-off's map puts a cell's supply pin about 0.4 um inside the cell's own
# row, so a rail on a bin edge feeds the bins on both sides of it.
PIN_INSET = 0.4


class Failure(Exception):
    pass


def statements(handle, section):
    """The statements of one DEF section, as token lists, up to its END."""
    tokens = []
    for number, line in enumerate(handle, 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "END" and not tokens:
            if words[1:2] != [section]:
                raise Failure(f"{section}: unexpected '{line.strip()}'")
            return
        if words[0] == "#":
            continue
        for word in words:
            if word == ";":
                if tokens:
                    yield tokens
                tokens = []
            elif word.endswith(";") and not word.startswith('"'):
                tokens.append(word[:-1])
                yield tokens
                tokens = []
            else:
                tokens.append(word)
    raise Failure(f"{section}: no END {section}")


def read_vias(handle, vias):
    for tokens in statements(handle, "VIAS"):
        if tokens[0] != "-":
            raise Failure(f"VIAS: cannot parse '{' '.join(tokens[:6])}'")
        name = tokens[1]
        layers = []
        if "LAYERS" in tokens:
            at = tokens.index("LAYERS")
            layers = metals([tokens[at + 1], tokens[at + 3]])
        else:
            layers = metals([tokens[at + 1] for at, word in enumerate(tokens) if word in ("RECT", "POLYGON")])
        if not layers:
            raise Failure(f"VIAS: via {name} names no layer")
        vias[name] = layers


def read_components(handle, components):
    for tokens in statements(handle, "COMPONENTS"):
        if tokens[0] != "-" or len(tokens) < 3:
            raise Failure(f"COMPONENTS: cannot parse '{' '.join(tokens[:6])}'")
        name, master = tokens[1], tokens[2]
        place = None
        for at, word in enumerate(tokens):
            if word in ("PLACED", "FIXED", "COVER"):
                if tokens[at + 1] != "(" or tokens[at + 4] != ")":
                    raise Failure(f"COMPONENTS: cannot parse the place of {name}")
                place = (int(tokens[at + 2]), int(tokens[at + 3]), tokens[at + 5])
        components[name] = (master, place)


def read_special_nets(handle, vias, wiring):
    """Metal1 rails and via points of VDD and VSS, in database units."""
    for tokens in statements(handle, "SPECIALNETS"):
        if tokens[0] != "-":
            raise Failure(f"SPECIALNETS: cannot parse '{' '.join(tokens[:6])}'")
        net = tokens[1]
        rails, points = wiring.setdefault(net, ([], defaultdict(set)))
        at = 2
        while at < len(tokens) and tokens[at] == "(":
            end = tokens.index(")", at)
            at = end + 1
        while at < len(tokens):
            if tokens[at] != "+":
                raise Failure(f"SPECIALNETS {net}: unexpected '{tokens[at]}'")
            keyword = tokens[at + 1]
            at += 2
            if keyword in ("USE", "SOURCE", "WEIGHT", "VOLTAGE", "ORIGINAL", "PATTERN"):
                at += 1
            elif keyword in ("ROUTED", "FIXED", "COVER"):
                at = read_wiring(tokens, at, net, vias, rails, points)
            elif keyword == "SHIELD":
                at = read_wiring(tokens, at + 1, net, vias, rails, points)
            else:
                raise Failure(f"SPECIALNETS {net}: unknown '+ {keyword}'")


def read_wiring(tokens, at, net, vias, rails, points):
    """One wiring statement and its NEW parts; returns the index after it."""
    while True:
        layer, width = tokens[at], tokens[at + 1]
        try:
            width = int(width)
        except ValueError:
            raise Failure(f"SPECIALNETS {net}: width '{width}' on {layer}")
        at += 2
        shape = ""
        while tokens[at] == "+" and tokens[at + 1] in ("SHAPE", "STYLE", "MASK"):
            if tokens[at + 1] == "SHAPE":
                shape = tokens[at + 2]
            at += 3
        path = []
        last = None
        while at < len(tokens) and tokens[at] not in ("+", "NEW"):
            if tokens[at] == "(":
                end = tokens.index(")", at)
                values = tokens[at + 1:end]
                if len(values) not in (2, 3):
                    raise Failure(f"SPECIALNETS {net}: point '{' '.join(values)}'")
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                last = (x, y)
                path.append(last)
                at = end + 1
            elif tokens[at] in vias:
                if last is None:
                    raise Failure(f"SPECIALNETS {net}: via {tokens[at]} without a point")
                points[vias[tokens[at]][0]].add(last)
                at += 1
            else:
                raise Failure(f"SPECIALNETS {net}: unknown via or token '{tokens[at]}'")
        if layer == "Metal1" and width > 0 and shape == "FOLLOWPIN":
            for (x0, y0), (x1, y1) in zip(path, path[1:]):
                if y0 != y1:
                    raise Failure(f"SPECIALNETS {net}: Metal1 rail not east-west at ({x0}, {y0})")
                rails.append((y0, min(x0, x1), max(x0, x1), width))
        if at < len(tokens) and tokens[at] == "NEW":
            at += 1
            continue
        return at


def read_def(path, vias):
    components = {}
    wiring = {}
    units = None
    seen = set()
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "VIAS":
                read_vias(handle, vias)
                seen.add("VIAS")
            elif words[0] == "COMPONENTS":
                read_components(handle, components)
                seen.add("COMPONENTS")
            elif words[0] == "SPECIALNETS":
                read_special_nets(handle, vias, wiring)
                seen.add("SPECIALNETS")
    if units is None:
        raise Failure(f"{path}: no UNITS")
    for section in ("COMPONENTS", "SPECIALNETS"):
        if section not in seen:
            raise Failure(f"{path}: no {section} section")
    return units, components, wiring


def read_tech_lef(path):
    """Metal1's sheet resistance, and the metal layers of the technology's vias."""
    sheet = None
    vias = {}
    layer = via = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2 and via is None:
                layer = words[1]
            elif words[0] == "VIA" and len(words) > 1:
                via = words[1]
                vias[via] = []
            elif words[0] == "LAYER" and via is not None:
                vias[via].append(words[1].rstrip(";"))
            elif words[0] == "END" and len(words) > 1:
                if words[1] == via:
                    via = None
                elif words[1] == layer:
                    layer = None
            elif words[:2] == ["RESISTANCE", "RPERSQ"] and layer == "Metal1":
                sheet = float(words[2].rstrip(";"))
    if sheet is None:
        raise Failure(f"{path}: no RESISTANCE RPERSQ for Metal1")
    return sheet, {name: metals(layers) for name, layers in vias.items() if metals(layers)}


def metals(layers):
    """The metal layers among a via's layers, lowest first."""
    order = STACK + ("TopMetal1", "TopMetal2")
    return sorted((layer for layer in layers if layer in order), key=order.index)


def read_cell_lef(path):
    """Each master's class, height, whether it has an output, and whether VDD is its top rail."""
    masters = {}
    master = pin = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
                masters[master] = {"class": None, "width": None, "height": None, "output": False, "vdd_top": None}
            elif master is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                masters[master]["class"] = words[1].rstrip(";")
            elif words[0] == "SIZE":
                masters[master]["width"] = float(words[1])
                masters[master]["height"] = float(words[3])
            elif words[0] == "PIN":
                pin = words[1]
                port = []
            elif words[0] == "DIRECTION" and pin is not None and words[1].startswith("OUTPUT"):
                masters[master]["output"] = True
            elif words[0] == "RECT" and pin == "VDD":
                port.append([float(value) for value in words[1:5]])
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                if pin == "VDD" and port:
                    # the rail is the widest rectangle of the pin
                    rail = max(port, key=lambda rect: rect[2] - rect[0])
                    masters[master]["vdd_top"] = (rail[1] + rail[3]) / 2 > masters[master]["height"] / 2
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == master:
                master = None
    return masters


def read_currents(path):
    cells = {}
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        needed = {"instance", "master", "x_um", "y_um", "width_um", "height_um", "orientation", "current_mA", "source"}
        if reader.fieldnames is None or not needed <= set(reader.fieldnames):
            raise Failure(f"{path}: header lacks {sorted(needed - set(reader.fieldnames or []))}")
        for row in reader:
            try:
                cells[row["instance"]] = {
                    "master": row["master"], "x": float(row["x_um"]), "y": float(row["y_um"]),
                    "width": float(row["width_um"]), "height": float(row["height_um"]),
                    "orientation": row["orientation"], "current": float(row["current_mA"]),
                    "source": row["source"]}
            except (TypeError, ValueError):
                raise Failure(f"{path}: line {reader.line_num} cannot be parsed")
    if not cells:
        raise Failure(f"{path}: no cell")
    return cells


class Rail:
    def __init__(self, net, y, x0, x1, width, vias):
        self.net, self.y, self.x0, self.x1, self.width = net, y, x0, x1, width
        self.vias = vias

    def segments(self):
        """(start, end, fed start, fed end) along the rail, cut at its vias."""
        ends = [self.x0] + [x for x in self.vias if self.x0 < x < self.x1] + [self.x1]
        fed = [self.x0 in self.vias] + [True] * (len(ends) - 2) + [self.x1 in self.vias]
        return [(ends[i], ends[i + 1], fed[i], fed[i + 1]) for i in range(len(ends) - 1) if ends[i + 1] > ends[i]]


def build_rails(wiring, units, points):
    rails = {}
    for net in NETS:
        if net not in wiring or not wiring[net][0]:
            raise Failure(f"no Metal1 rails of {net} in SPECIALNETS")
        pieces = sorted(wiring[net][0])
        if not points.get(net):
            raise Failure(f"no via from Metal1 to the grid on {net}")
        by_y = defaultdict(list)
        for x, y in points[net]:
            by_y[y].append(x)
        merged = []
        for y, x0, x1, width in pieces:
            if merged and merged[-1][0] == y and x0 <= merged[-1][2]:
                merged[-1][2] = max(merged[-1][2], x1)
                merged[-1][3] = min(merged[-1][3], width)
            else:
                merged.append([y, x0, x1, width])
        rails[net] = []
        for y, x0, x1, width in merged:
            on = sorted(x / units for x in by_y.get(y, []) if x0 <= x <= x1)
            rails[net].append(Rail(net, y / units, x0 / units, x1 / units, width / units, on))
    return rails


def grid_points(wiring):
    """Points where a Metal1 via stack reaches TopMetal1, by net."""
    points = {}
    partial = {}
    for net in NETS:
        if net not in wiring:
            raise Failure(f"no special net {net}")
        layers = wiring[net][1]
        bottom = layers.get("Metal1", set())
        full = set(bottom)
        for layer in STACK[1:]:
            full &= layers.get(layer, set())
        points[net] = full
        partial[net] = len(bottom) - len(full)
    return points, partial


def bumps(positions, currents, length, fed_start, fed_end, r):
    """Bump (mV) at every cell of a segment, and each cell's share at the worst of them."""
    if len(positions) == 0:
        return np.zeros(0), np.zeros(0)
    x = positions[:, None]
    d = positions[None, :]
    if fed_start and fed_end:
        shape = np.minimum(x, d) * (length - np.maximum(x, d)) / length
    elif fed_start:
        shape = np.minimum(x, d)
    elif fed_end:
        shape = np.minimum(length - x, length - d)
    else:
        raise Failure("a rail segment without a via at either end")
    shares = shape * currents[None, :] * r
    totals = shares.sum(axis=1)
    return totals, shares[int(np.argmax(totals))]


def clear_distance(current, r, length, both, margin):
    """Distance to a via within which a cell of this current alone stays under the margin."""
    if current <= 0.0:
        return length
    if not both:
        return min(margin / (current * r), length)
    product = margin * length / (current * r)
    if length * length <= 4.0 * product:
        return length / 2.0
    return (length - (length * length - 4.0 * product) ** 0.5) / 2.0


def evaluate(rails, placed, sheet, margin, bin_size, window):
    """Every segment with its worst bump, the median of the bump map around it and its excess."""
    segments = []
    points = {net: [] for net in NETS}
    for net in NETS:
        on_rail = defaultdict(list)
        for name, cell in placed.items():
            on_rail[cell["rails"][net]].append(name)
        for index, rail in enumerate(rails[net]):
            names = on_rail.get(index, [])
            centres = np.array([placed[name]["centre"] for name in names], dtype=float)
            currents = np.array([placed[name]["current"] for name in names], dtype=float)
            pins = np.array([placed[name]["pin_y"][net] for name in names], dtype=float)
            r = sheet / rail.width
            for start, end, fed_start, fed_end in rail.segments():
                if not (fed_start or fed_end):
                    raise Failure(f"{net} rail at y {rail.y:.3f} um has no via between {start:.2f} and {end:.2f} um")
                inside = (centres >= start) & (centres < end)
                if end == rail.x1:
                    inside |= centres == end
                members = [name for name, keep in zip(names, inside) if keep]
                profile, shares = bumps(centres[inside] - start, currents[inside], end - start, fed_start, fed_end, r)
                points[net].extend(zip(centres[inside], pins[inside], profile))
                segment = {"net": net, "y": rail.y, "start": start, "end": end, "fed_start": fed_start,
                           "fed_end": fed_end, "r": r, "cells": int(np.count_nonzero(currents[inside] > 0.0)),
                           "bump": 0.0, "worst_x": (start + end) / 2, "worst_y": rail.y, "top": None}
                if len(profile):
                    worst = int(np.argmax(profile))
                    segment["bump"] = float(profile[worst])
                    segment["worst_x"] = float(centres[inside][worst])
                    segment["worst_y"] = float(pins[inside][worst])
                if segment["cells"]:
                    top = int(np.argmax(shares))
                    name = members[top]
                    centre = placed[name]["centre"]
                    if fed_start and fed_end:
                        via_distance = min(centre - start, end - centre)
                    else:
                        via_distance = centre - start if fed_start else end - centre
                    segment["top"] = name
                    segment["top_current"] = placed[name]["current"]
                    segment["top_via_distance"] = via_distance
                    segment["top_clear"] = clear_distance(placed[name]["current"], r, end - start,
                                                          fed_start and fed_end, margin)
                segments.append(segment)

    # bump map, worst pin per bin, and its median around each segment's worst point
    reach = int(round(window / bin_size / 2))
    for net in NETS:
        values = np.array(points[net]).reshape(-1, 3)
        columns = (values[:, 0] // bin_size).astype(int)
        rows = (values[:, 1] // bin_size).astype(int)
        worst_bin = np.full((rows.max() + 1, columns.max() + 1), np.nan)
        order = np.argsort(values[:, 2])
        worst_bin[rows[order], columns[order]] = values[order, 2]
        medians = {}
        for segment in segments:
            if segment["net"] != net:
                continue
            here = (int(segment["worst_y"] // bin_size), int(segment["worst_x"] // bin_size))
            if here not in medians:
                row, column = here
                low_row, low_column = max(row - reach, 0), max(column - reach, 0)
                block = worst_bin[low_row:row + reach + 1, low_column:column + reach + 1].copy()
                inner_row, inner_column = row - low_row, column - low_column
                block[max(inner_row - 1, 0):inner_row + 2, max(inner_column - 1, 0):inner_column + 2] = np.nan
                count = int(np.count_nonzero(~np.isnan(block)))
                medians[here] = (float(np.nanmedian(block)) if count >= 8 else float("nan"), count)
            segment["median"], segment["neighbours"] = medians[here]
            segment["bin_bump"] = float(worst_bin[here]) if here[0] < worst_bin.shape[0] \
                and here[1] < worst_bin.shape[1] else float("nan")
            segment["excess"] = segment["bump"] - segment["median"]
            segment["flagged"] = bool(segment["excess"] > margin)
    return segments


def place_cells(cells, components, masters, rails, units):
    """Each cell's centre and rail index per net, checked against the DEF."""
    placed = {}
    left_out = defaultdict(int)
    index = {}
    for net in NETS:
        by_y = defaultdict(list)
        for number, rail in enumerate(rails[net]):
            by_y[round(rail.y * units)].append(number)
        index[net] = by_y
    for name, cell in cells.items():
        if name not in components:
            raise Failure(f"{name} of the currents is not in the DEF")
        master, place = components[name]
        if master != cell["master"]:
            raise Failure(f"{name} is a {master} in the DEF and a {cell['master']} in the currents")
        if place is None:
            raise Failure(f"{name} is not placed in the DEF")
        x, y, orientation = place[0] / units, place[1] / units, place[2]
        if abs(x - cell["x"]) > POSITION or abs(y - cell["y"]) > POSITION or orientation != cell["orientation"]:
            raise Failure(f"{name} stands at ({x:.3f}, {y:.3f}) {orientation} in the DEF and at "
                          f"({cell['x']:.3f}, {cell['y']:.3f}) {cell['orientation']} in the currents")
        if master not in masters:
            raise Failure(f"{name}: master {master} is in no LEF read")
        if masters[master]["class"] != "CORE":
            left_out["macros"] += 1
            continue
        if masters[master]["vdd_top"] is None:
            raise Failure(f"{master} has no VDD rail in its LEF")
        placed[name] = on_rails(name, x, y, orientation, cell["width"], masters[master], cell["current"],
                                cell["source"], rails, index, units)

    # Cells without an output draw nothing, but their pins are points of the bump map as they are of sign-off's.
    for name, (master, place) in components.items():
        if name in cells:
            continue
        if master in masters and masters[master]["class"] == "CORE" and not masters[master]["output"]:
            if place is None or masters[master]["vdd_top"] is None:
                left_out["cells without an output or a supply pin"] += 1
                continue
            left_out["cells without an output, at zero current"] += 1
            placed[name] = on_rails(name, place[0] / units, place[1] / units, place[2], masters[master]["width"],
                                    masters[master], 0.0, "none", rails, index, units)
            continue
        raise Failure(f"{name} ({master}) of the DEF has no current")
    return placed, left_out


def on_rails(name, x, y, orientation, width, master, current, source, rails, index, units):
    """A cell's record: its centre, current, and per net its rail and pin height."""
    if orientation in ("N", "FN"):
        vdd_top = master["vdd_top"]
    elif orientation in ("S", "FS"):
        vdd_top = not master["vdd_top"]
    else:
        raise Failure(f"{name} has orientation {orientation}, off the rows")
    top, bottom = y + master["height"], y
    at = {"VDD": top if vdd_top else bottom, "VSS": bottom if vdd_top else top}
    centre = x + width / 2
    record = {"centre": centre, "current": current, "rails": {}, "pin_y": {}, "x": x, "width": width,
              "height": master["height"], "source": source}
    for net in NETS:
        found = [number for number in index[net].get(round(at[net] * units), [])
                 if rails[net][number].x0 <= centre <= rails[net][number].x1]
        if len(found) != 1:
            raise Failure(f"{name} at ({x:.3f}, {y:.3f}) {orientation} lies on no {net} rail at "
                          f"y {at[net]:.3f} um")
        record["rails"][net] = found[0]
        record["pin_y"][net] = at[net] - PIN_INSET if at[net] == top else at[net] + PIN_INSET
    return record


def apply_moves(placed, moves, rails):
    names = [name for name, _ in moves]
    for name in set(names):
        if names.count(name) > 1:
            raise Failure(f"--move {name}: given {names.count(name)} times")
    for name, x in moves:
        if name not in placed:
            raise Failure(f"--move {name}: no such cell on the rails")
        cell = placed[name]
        centre = x + cell["width"] / 2
        for net in NETS:
            rail = rails[net][cell["rails"][net]]
            if not rail.x0 <= centre <= rail.x1:
                raise Failure(f"--move {name} {x:g}: off its {net} rail ({rail.x0:.2f} to {rail.x1:.2f} um)")
        cell["x"] = x
        cell["centre"] = centre


def read_hot_bins(path, release):
    bins = []
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        for row in reader:
            try:
                if row["release"] != release:
                    continue
                box = tuple(float(row[key]) for key in ("x_from_um", "y_from_um", "x_to_um", "y_to_um"))
                bins.append((row["net"], box, float(row["excess_mV"])))
            except (KeyError, TypeError, ValueError):
                raise Failure(f"{path}: line {reader.line_num} cannot be parsed")
    if not bins:
        raise Failure(f"{path}: no hot bin of release {release}")
    return bins


def touches(segment, net, box, row):
    """A segment touches a bin when a row that it feeds overlaps the bin."""
    x0, y0, x1, y1 = box
    return (segment["net"] == net and segment["start"] <= x1 and segment["end"] >= x0
            and segment["y"] - row < y1 and segment["y"] + row > y0)


def describe(segment):
    text = (f"{segment['net']} rail y {segment['y']:.2f} x {segment['start']:.2f}-{segment['end']:.2f}: "
            f"bump {segment['bump']:.3f} mV at x {segment['worst_x']:.1f}, bin median {segment['median']:.3f} mV, "
            f"excess {segment['excess']:.3f} mV")
    if segment["top"]:
        text += (f"; most from {segment['top']} {segment['top_current']:.4f} mA at {segment['top_via_distance']:.1f} um "
                 f"from a via, clear alone within {segment['top_clear']:.1f} um")
    if not (segment["fed_start"] and segment["fed_end"]):
        text += " (rail end, fed at one via)"
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("currents", metavar="CURRENTS.csv")
    platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "ihp-sg13g2", "lef")
    parser.add_argument("--tech-lef", default=os.path.join(platform, "sg13g2_tech.lef"))
    parser.add_argument("--cell-lef", default=os.path.join(platform, "sg13g2_stdcell.lef"))
    parser.add_argument("--macro-lef", action="append", default=[])
    parser.add_argument("--margin", type=float, default=0.1, help="mV over the surrounding median")
    parser.add_argument("--bin", type=float, default=20.0, help="um, side of a bin of the bump map")
    parser.add_argument("--window", type=float, default=400.0, help="um, side of the square of bins for the median")
    parser.add_argument("--csv", help="every segment, as CSV")
    parser.add_argument("--report", action="store_true", help="exit 0 with segments flagged")
    parser.add_argument("--fail-above", type=float,
                        help="mV over the median above which a segment fails the check (the margin unless given)")
    parser.add_argument("--hot-bins", help="CSV of a release's hot bins, each of which must touch a flagged segment")
    parser.add_argument("--release", help="the release of --hot-bins to check")
    parser.add_argument("--move", nargs=2, action="append", default=[], metavar=("INSTANCE", "X_UM"))
    args = parser.parse_args()
    started = time.time()

    try:
        moves = []
        for name, x in args.move:
            try:
                moves.append((name, float(x)))
            except ValueError:
                raise Failure(f"--move {name} {x}: X_UM is not a number")
        if bool(args.hot_bins) != bool(args.release):
            raise Failure("--hot-bins and --release go together")
        for path in [args.def_file, args.currents, args.tech_lef, args.cell_lef] + args.macro_lef \
                + ([args.hot_bins] if args.hot_bins else []):
            if not os.path.isfile(path) or not os.access(path, os.R_OK):
                raise Failure(f"{path} cannot be read")
        sheet, vias = read_tech_lef(args.tech_lef)
        masters = read_cell_lef(args.cell_lef)
        for path in args.macro_lef:
            masters.update(read_cell_lef(path))
        units, components, wiring = read_def(args.def_file, vias)
        points, partial = grid_points(wiring)
        rails = build_rails(wiring, units, points)
        cells = read_currents(args.currents)
        placed, left_out = place_cells(cells, components, masters, rails, units)
        hot_bins = read_hot_bins(args.hot_bins, args.release) if args.hot_bins else []
        row = max(cell["height"] for cell in placed.values())

        widths = sorted({rail.width for net in NETS for rail in rails[net]})
        for width in widths:
            print(f"rail segments: r = {sheet / width:.4f} Ohm/um, Metal1 RESISTANCE RPERSQ {sheet:g} Ohm/sq "
                  f"({args.tech_lef}) over the {width:g} um rail width in the DEF")
        for net in NETS:
            count = sum(len(rail.segments()) for rail in rails[net])
            joins = sum(len(rail.vias) for rail in rails[net])
            print(f"rail segments: {net} {len(rails[net])} rails, {joins} vias to the grid, {count} segments"
                  + (f", {partial[net]} Metal1 vias without a stack to TopMetal1 left out" if partial[net] else ""))
        sources = defaultdict(lambda: [0, 0.0])
        for cell in placed.values():
            if cell["source"] == "none":
                continue
            sources[cell["source"]][0] += 1
            sources[cell["source"]][1] += cell["current"]
        print("rail segments: cells on the rails " + ", ".join(
            f"{count} from {source} ({total:.2f} mA)" for source, (count, total) in sorted(sources.items()))
            + "; left out " + ", ".join(f"{count} {kind}" for kind, count in sorted(left_out.items())))

        before = evaluate(rails, placed, sheet, args.margin, args.bin, args.window) if moves else None
        apply_moves(placed, moves, rails)
        segments = evaluate(rails, placed, sheet, args.margin, args.bin, args.window)
    except (Failure, OSError) as error:
        print(f"FAIL rail segments: {error}")
        sys.exit(1)

    print(f"rail segments: margin {args.margin:g} mV over the median of the {args.bin:g} um bins of the bump map "
          f"in the {args.window:g} um square around a segment's worst point, its own bin and the eight next to it "
          f"left out")
    unreferenced = sum(1 for segment in segments if np.isnan(segment["median"]))
    if unreferenced:
        print(f"rail segments: {unreferenced} segments with fewer than 8 bins around them, not compared")
    if moves:
        moved = {name for name, _ in moves}
        for name, x in moves:
            print(f"move {name} to x {x:.3f} um")
        changed = 0
        for old, new in zip(before, segments):
            bump_changed = abs(old["bump"] - new["bump"]) > 1e-9 or old["top"] in moved or new["top"] in moved
            if not (bump_changed or old["flagged"] != new["flagged"]):
                continue
            changed += 1
            if old["flagged"] != new["flagged"]:
                state = "now flagged" if new["flagged"] else "now clear"
            else:
                state = "still flagged" if new["flagged"] else "still clear"
            print(f"moved: {state} {describe(new)}; before the move bump {old['bump']:.3f} mV, "
                  f"median {old['median']:.3f} mV, excess {old['excess']:.3f} mV")
        flips = [sum(1 for old, new in zip(before, segments) if old["flagged"] != new["flagged"]
                     and new["flagged"] == state and new["net"] == net) for net in NETS for state in (True, False)]
        print(f"moved: {changed} segments changed; VDD {flips[0]} newly flagged, {flips[1]} cleared; "
              f"VSS {flips[2]} newly flagged, {flips[3]} cleared")

    flagged = [segment for segment in segments if segment["flagged"]]
    for segment in sorted(flagged, key=lambda item: -item["excess"]):
        print("flagged " + describe(segment))
    for net in NETS:
        mine = [segment for segment in segments if segment["net"] == net]
        worst = max(mine, key=lambda item: item["excess"])
        print(f"largest excess {net}: {describe(worst)}")

    if args.csv:
        try:
            with open(args.csv, "w", newline="") as handle:
                writer = csv.writer(handle)
                writer.writerow(["net", "rail_y_um", "x_from_um", "x_to_um", "fed_ends", "r_ohm_per_um", "cells",
                                 "bump_mV", "worst_x_um", "median_mV", "neighbours", "excess_mV", "flagged",
                                 "top_instance", "top_current_mA", "top_via_distance_um", "top_clear_um"])
                for segment in segments:
                    writer.writerow([segment["net"], f"{segment['y']:.3f}", f"{segment['start']:.3f}",
                                     f"{segment['end']:.3f}", int(segment["fed_start"]) + int(segment["fed_end"]),
                                     f"{segment['r']:.4f}", segment["cells"], f"{segment['bump']:.4f}",
                                     f"{segment['worst_x']:.2f}", f"{segment['median']:.4f}", segment["neighbours"],
                                     f"{segment['excess']:.4f}", int(segment["flagged"]), segment["top"] or "",
                                     f"{segment.get('top_current', 0.0):.5f}",
                                     f"{segment.get('top_via_distance', 0.0):.2f}",
                                     f"{segment.get('top_clear', 0.0):.2f}"])
        except OSError as error:
            print(f"FAIL rail segments: {error}")
            sys.exit(1)

    print(f"rail segments: {len(segments)} segments in {time.time() - started:.0f} s")
    if hot_bins:
        missed = 0
        matched = set()
        for net, box, excess in hot_bins:
            near = [index for index, segment in enumerate(segments) if touches(segment, net, box, row)]
            hits = [index for index in near if segments[index]["flagged"]]
            matched.update(hits)
            where = f"hot bin {args.release} {net} ({box[0]:g}, {box[1]:g}) to ({box[2]:g}, {box[3]:g}) um, " \
                    f"sign-off excess {excess:.3f} mV"
            if hits:
                best = max(hits, key=lambda index: segments[index]["excess"])
                print(f"{where}: flagged, {len(hits)} segment(s), largest {describe(segments[best])}")
            else:
                missed += 1
                best = max(near, key=lambda index: segments[index]["excess"]) if near else None
                print(f"FAIL {where}: on no flagged segment"
                      + (f"; largest {describe(segments[best])}" if best is not None else "; no segment touches it"))
        others = [segment for index, segment in enumerate(segments) if segment["flagged"] and index not in matched]
        for net in NETS:
            print(f"other flagged segments {net}: {sum(1 for segment in others if segment['net'] == net)}")
        if missed:
            print(f"FAIL rail calibration: {missed} of {len(hot_bins)} hot bins of release {args.release} not flagged")
            sys.exit(1)
        print(f"PASS rail calibration: every hot bin of release {args.release} is on a flagged segment, "
              f"{len(others)} other segments flagged")
        return
    limit = args.margin if args.fail_above is None else args.fail_above
    failing = [segment for segment in segments if segment["excess"] > limit]
    if args.fail_above is not None:
        print(f"rail segments: {len(flagged)} over the {args.margin:g} mV margin, "
              f"{len(failing)} over the {limit:g} mV limit of the check")
        for segment in sorted(failing, key=lambda item: -item["excess"]):
            print("over the limit " + describe(segment))
    if failing and not args.report:
        print(f"FAIL rail segments: {len(failing)} over {limit:g} mV")
        sys.exit(1)
    if failing:
        print(f"rail segments: {len(failing)} over {limit:g} mV (report only)")
    else:
        print(f"PASS rail segments: none over {limit:g} mV")


if __name__ == "__main__":
    main()
