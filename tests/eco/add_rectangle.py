#!/usr/bin/env python3
"""A copy of a GDS stream with one rectangle added: the mask list's bad input.

Usage: add_rectangle.py IN.gds TOP LAYER OUT.gds

LAYER is a layer.purpose name of the kit (Metal5.drawing). The rectangle,
10 um by 2 um, goes into the top cell at the middle of its outline.
"""
import os
import sys

import klayout.db as db

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "eco"))
from mask_list import kit_layers  # noqa: E402


def main():
    if len(sys.argv) != 5:
        raise SystemExit(__doc__)
    source, top_name, layer_name, out = sys.argv[1:]
    numbers = {name: number for number, name in kit_layers(os.path.join(
        os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")).items()}
    if layer_name not in numbers:
        raise SystemExit(f"add_rectangle: {layer_name} is not in the kit's layer table")

    layout = db.Layout()
    layout.read(source)
    top = layout.cell(top_name)
    if top is None:
        raise SystemExit(f"add_rectangle: {source} has no cell {top_name}")
    middle = top.dbbox().center()
    box = db.DBox(middle.x - 5.0, middle.y - 1.0, middle.x + 5.0, middle.y + 1.0)
    top.shapes(layout.layer(*numbers[layer_name])).insert(box)
    layout.write(out)
    print(f"add_rectangle: {layer_name} {numbers[layer_name][0]}/{numbers[layer_name][1]} "
          f"({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f}) um in {top_name}")


if __name__ == "__main__":
    main()
