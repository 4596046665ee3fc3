#!/usr/bin/env python3
"""Write the integration notes' pin tables from the hand-off LEF.

Usage: pin_table.py mdet.lef > doc/integration_pins.rst
"""
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_views import EDGE_NAMES, SUPPLIES, TOP, read_lef  # noqa: E402

EDGE_ORDER = "WNES"


def edge_of(shape, size):
    layer, x1, y1, x2, y2 = shape
    distances = {"W": x1, "E": size[0] - x2, "S": y1, "N": size[1] - y2}
    return min(distances, key=distances.get)


def number(value):
    return "{:,.2f}".format(value)


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: pin_table.py mdet.lef")
    macro = read_lef(sys.argv[1])[TOP]
    size = macro["size"]

    groups = defaultdict(list)
    for name, pin in macro["pins"].items():
        if name in SUPPLIES:
            continue
        if len(pin["shapes"]) != 1:
            sys.exit("pin_table: pin %s has %d shapes" % (name, len(pin["shapes"])))
        shape = pin["shapes"][0]
        edge = edge_of(shape, size)
        along = (shape[1] + shape[3]) / 2 if edge in "NS" else (shape[2] + shape[4]) / 2
        match = re.match(r"(.*)\[(\d+)\]$", name)
        base = match.group(1) if match else name
        groups[(edge, base)].append((along, name, pin["direction"], shape))

    lines = [
        "The two tables below are generated from the hand-off LEF by ``scripts/pin_table.py``",
        "(``make pin-table``), so they change with the layout and are not edited by hand.",
        "",
        ".. list-table:: Signal pins by edge",
        "   :header-rows: 1",
        "",
        "   * - edge",
        "     - pins",
        "     - layer",
        "     - pin shape (um)",
        "     - centres from (um)",
        "     - to (um)",
    ]
    for edge in EDGE_ORDER:
        entries = [entry for (side, _), members in groups.items() if side == edge for entry in members]
        layers = sorted({entry[3][0] for entry in entries})
        shapes = sorted({"%.2f x %.2f" % (entry[3][3] - entry[3][1], entry[3][4] - entry[3][2]) for entry in entries})
        axis = "x" if edge in "NS" else "y"
        lines += [
            "   * - %s" % EDGE_NAMES[edge],
            "     - %d" % len(entries),
            "     - %s" % ", ".join(layers),
            "     - %s" % ", ".join(shapes),
            "     - %s %s" % (axis, number(min(e[0] for e in entries))),
            "     - %s %s" % (axis, number(max(e[0] for e in entries))),
        ]

    lines += [
        "",
        "Ports are listed in the order of their first pin along the edge, from south to north on the west and",
        "east edges and from west to east on the north and south edges. The placer orders the bits of a bus",
        "inside its range, so the ranges of two buses can overlap.",
        "",
        ".. list-table:: Ports by edge",
        "   :header-rows: 1",
        "",
        "   * - edge",
        "     - port",
        "     - dir",
        "     - bits",
        "     - centres (um)",
    ]
    for edge in EDGE_ORDER:
        rows = sorted(groups.items(), key=lambda item: min(e[0] for e in item[1]))
        for (side, base), members in rows:
            if side != edge:
                continue
            low, high = min(e[0] for e in members), max(e[0] for e in members)
            axis = "x" if edge in "NS" else "y"
            span = "%s %s" % (axis, number(low)) if len(members) == 1 else "%s %s to %s" % (axis, number(low),
                                                                                              number(high))
            directions = sorted({e[2].lower() for e in members})
            lines += [
                "   * - %s" % EDGE_NAMES[edge],
                "     - ``%s``" % base,
                "     - %s" % "/".join("in" if d == "input" else "out" if d == "output" else d for d in directions),
                "     - %d" % len(members),
                "     - %s" % span,
            ]
    print("\n".join(lines))


if __name__ == "__main__":
    main()
