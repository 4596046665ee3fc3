#!/usr/bin/env python3
"""Mask list: every layer of two GDS streams of one top cell, compared flat.

Usage: mask_list.py BASE.gds ECO.gds TOP OUT.rst|OUT.csv [--held LAYERS]

Each layer/datatype found in either stream is named from the kit's layer
properties file and compared by a tiled XOR of its merged shapes, and by its
flat labels. --held takes layer names (Metal5, all of its datatypes),
layer.purpose names (Metal5.drawing) or GDS numbers (67/0). The script exits 1
and prints FAIL when a held layer changed, a held name is not the kit's, or an
input cannot be read.
"""
import argparse
import collections
import csv
import os
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db


def fail(message):
    print(f"FAIL mask list: {message}")
    sys.exit(1)


def kit_layers(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"layer properties {path}: {error}")
    names = {}
    for entry in root.iter("properties"):
        name = entry.findtext("name")
        source = entry.findtext("source") or ""
        try:
            layer, datatype = (int(value) for value in source.split("/"))
        except ValueError:
            continue
        if name:
            names.setdefault((layer, datatype), name.strip())
    if not names:
        fail(f"layer properties {path}: no layer names")
    return names


def read_stream(path, top_name):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"{path}: {str(error).splitlines()[0]}")
    top = layout.cell(top_name)
    if top is None:
        fail(f"{path}: no cell {top_name}")
    return layout, top


def placements(layout, top):
    """How often each cell is placed in the flattened top cell."""
    counts = collections.Counter({top.cell_index(): 1})
    for parent in layout.each_cell_top_down():
        times = counts.get(parent, 0)
        if not times:
            continue
        for instance in layout.cell(parent).each_inst():
            counts[instance.cell_index] += times * instance.cell_inst.size()
    return counts


def flat_counts(layout, counts, index):
    shapes = 0
    texts = 0
    for cell_index, times in counts.items():
        cell_shapes = layout.cell(cell_index).shapes(index)
        if cell_shapes.is_empty():
            continue
        labels = sum(1 for _ in cell_shapes.each(db.Shapes.STexts))
        shapes += times * (cell_shapes.size() - labels)
        texts += times * labels
    return shapes, texts


def flat_texts(layout, top, index):
    texts = db.Texts(layout.begin_shapes(top, index))
    return collections.Counter((text.string, text.x, text.y) for text in texts.each())


class Total(db.TileOutputReceiver):
    def __init__(self):
        self.value = 0.0

    def put(self, ix, iy, tile, value, dbu, clip):
        self.value += value


def compare_layer(base, eco, base_index, eco_index, frame, dbu, tile_um, threads):
    processor = db.TilingProcessor()
    processor.dbu = dbu
    processor.frame = frame
    processor.tile_size(tile_um, tile_um)
    processor.threads = threads
    processor.input("base", base[0], base[1].cell_index(), base_index)
    processor.input("eco", eco[0], eco[1].cell_index(), eco_index)
    base_area = Total()
    eco_area = Total()
    difference = db.Region()
    processor.output("base_area", base_area)
    processor.output("eco_area", eco_area)
    processor.output("difference", difference)
    processor.queue("var merged_base = base.merged; var merged_eco = eco.merged; "
                    "_output(base_area, merged_base.area(_tile.bbox)); _output(eco_area, merged_eco.area(_tile.bbox)); "
                    "_output(difference, merged_base ^ merged_eco)")
    try:
        processor.execute("mask list")
    except RuntimeError as error:
        fail(f"XOR of layer {base[0].get_info(base_index)}: {str(error).splitlines()[0]}")
    difference.merge()
    scale = dbu * dbu
    return base_area.value * scale, eco_area.value * scale, difference.area() * scale, difference.count()


def held_layers(spec, names):
    by_base = collections.defaultdict(set)
    by_name = {}
    for number, name in names.items():
        by_base[name.split(".")[0]].add(number)
        by_name[name] = number
    held = set()
    for entry in (item.strip() for item in spec.split(",") if item.strip()):
        if entry in by_base:
            held |= by_base[entry]
        elif entry in by_name:
            held.add(by_name[entry])
        elif "/" in entry:
            try:
                held.add(tuple(int(value) for value in entry.split("/")))
            except ValueError:
                fail(f"held layer {entry} is not LAYER/DATATYPE")
        else:
            fail(f"held layer {entry} is not in the kit's layer table")
    return held


def write_table(path, rows, header, base_path, eco_path, top_name):
    if path.endswith(".csv"):
        with open(path, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(header)
            writer.writerows(rows)
        return
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    with open(path, "w") as handle:
        handle.write(f"Layers of cell ``{top_name}`` in ``{base_path}`` (base) and ``{eco_path}`` (ECO).\n\n")
        handle.write(rule + "\n")
        handle.write("  ".join(str(value).ljust(width) for value, width in zip(header, widths)).rstrip() + "\n")
        handle.write(rule + "\n")
        for row in rows:
            handle.write("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip() + "\n")
        handle.write(rule + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("eco")
    parser.add_argument("top")
    parser.add_argument("out", help="table for the record, .rst or .csv")
    parser.add_argument("--held", default="", help="comma list of layers that must not change")
    parser.add_argument("--layer-properties", default=os.path.join(
        os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"))
    parser.add_argument("--tile", type=float, default=100.0, help="tile edge in um")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    if not args.out.endswith((".rst", ".csv")):
        fail(f"{args.out}: the table is written as .rst or .csv")

    start = time.time()
    names = kit_layers(args.layer_properties)
    held = held_layers(args.held, names)
    base = read_stream(args.base, args.top)
    eco = read_stream(args.eco, args.top)
    if abs(base[0].dbu - eco[0].dbu) > 1e-12:
        fail(f"database units differ: {base[0].dbu} and {eco[0].dbu} um")
    dbu = base[0].dbu
    frame = base[1].dbbox() + eco[1].dbbox()
    print(f"read in {time.time() - start:.1f} s")

    # every layer of either stream
    numbers = set()
    for layout, _ in (base, eco):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            numbers.add((info.layer, info.datatype))
    base_counts = placements(*base)
    eco_counts = placements(*eco)

    header = ["layer", "GDS", "base shapes", "base area (um2)", "ECO shapes", "ECO area (um2)",
              "XOR area (um2)", "XOR polygons", "labels moved", "changed", "held"]
    rows = []
    changed_held = []
    changed = []
    for number in sorted(numbers):
        name = names.get(number, "")
        indexes = []
        for layout, _ in (base, eco):
            index = layout.find_layer(*number)
            indexes.append(layout.layer(*number) if index is None else index)
        base_shapes, base_labels = flat_counts(base[0], base_counts, indexes[0])
        eco_shapes, eco_labels = flat_counts(eco[0], eco_counts, indexes[1])
        base_area, eco_area, xor_area, xor_count = compare_layer(base, eco, indexes[0], indexes[1], frame,
                                                                 dbu, args.tile, args.threads)
        labels_moved = 0
        if base_labels or eco_labels:
            base_texts = flat_texts(*base, indexes[0])
            eco_texts = flat_texts(*eco, indexes[1])
            labels_moved = sum(((base_texts - eco_texts) + (eco_texts - base_texts)).values())
        is_changed = xor_count > 0 or labels_moved > 0
        is_held = number in held
        label = name or f"{number[0]}/{number[1]}"
        if is_changed:
            changed.append(label)
            if is_held:
                changed_held.append(f"{label} ({number[0]}/{number[1]}): XOR {xor_area:.3f} um2 in "
                                    f"{xor_count} polygons, {labels_moved} labels")
        rows.append([name or "-", f"{number[0]}/{number[1]}",
                     base_shapes + base_labels, f"{base_area:.3f}", eco_shapes + eco_labels, f"{eco_area:.3f}",
                     f"{xor_area:.3f}", xor_count, labels_moved, "yes" if is_changed else "no",
                     "yes" if is_held else ""])

    write_table(args.out, rows, header, args.base, args.eco, args.top)
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    for row in [header] + rows:
        print("  ".join(str(value).rjust(width) if column > 1 else str(value).ljust(width)
                        for column, (value, width) in enumerate(zip(row, widths))).rstrip())
    print(f"{len(rows)} layers, {len(changed)} changed, {len([row for row in rows if row[-1]])} held, "
          f"{time.time() - start:.1f} s")
    for line in changed_held:
        print(f"FAIL mask list: held layer {line}")
    if changed_held:
        sys.exit(1)
    print(f"PASS mask list: no held layer changed; changed: {', '.join(changed) or 'none'}")


if __name__ == "__main__":
    main()
