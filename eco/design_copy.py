#!/usr/bin/env python3
"""Point a copied design.json at the copy's own files.

Sign-off runs from the repository's root, so every source, bench file and
data folder of the patched copy is named by its path from there.
"""
import json
import sys


def main():
    path, prefix = sys.argv[1], sys.argv[2].rstrip("/") + "/"
    with open(path) as handle:
        design = json.load(handle)

    design["files"] = [prefix + name for name in design["files"]]
    design["inc"] = [prefix + name for name in design["inc"]]
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [prefix + name for name in bench[key]]

    with open(path, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
