#!/usr/bin/env python3
"""A copy of a layout with one full spare cluster taken out: the spare report's bad input.

Usage: remove_cluster.py LAYOUT.def spare_cells.csv OUT.def [CLUSTER]

Without CLUSTER the grid cluster nearest the middle of the die goes, where
the registers of several clocks meet.
"""
import csv
import math
import re
import sys


def main():
    if len(sys.argv) not in (4, 5):
        raise SystemExit(__doc__)
    layout, record, out = sys.argv[1:4]

    # the cluster
    cells = {}
    with open(record, newline="") as lines:
        for row in csv.DictReader(lines):
            if row["kind"] == "grid":
                cells.setdefault(row["cluster"], []).append((float(row["x"]), float(row["y"])))
    if not cells:
        raise SystemExit("remove_cluster: %s lists no grid cluster" % record)
    with open(layout) as lines:
        for line in lines:
            if line.startswith("DIEAREA"):
                die = [int(v) for v in re.findall(r"-?\d+", line)]
                break
        else:
            raise SystemExit("remove_cluster: %s has no DIEAREA" % layout)
    middle = ((die[0] + die[2]) / 2000, (die[1] + die[3]) / 2000)

    def distance(name):
        x = sum(p[0] for p in cells[name]) / len(cells[name])
        y = sum(p[1] for p in cells[name]) / len(cells[name])
        return math.hypot(x - middle[0], y - middle[1])

    cluster = sys.argv[4] if len(sys.argv) == 5 else min(cells, key=distance)
    if cluster not in cells:
        raise SystemExit("remove_cluster: %s is not a grid cluster of the record" % cluster)
    prefix = cluster + "_"

    # copy, statement by statement inside COMPONENTS and NETS
    section = None
    statement = []
    removed = pins = nets = 0
    body = []
    with open(layout) as lines:
        for line in lines:
            words = line.split()
            if section is None:
                if words and words[0] in ("COMPONENTS", "NETS") and len(words) == 3:
                    section = words[0]
                    header = line
                    kept_statements = []
                else:
                    body.append(line)
                continue
            if words[:2] == ["END", section]:
                count = int(header.split()[1]) - (removed if section == "COMPONENTS" else nets)
                body.append(header.replace(header.split()[1], str(count), 1))
                body += kept_statements
                body.append(line)
                section = None
                continue
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = "".join(statement)
            statement = []
            if section == "COMPONENTS":
                if text.split()[1].startswith(prefix):
                    removed += 1
                    continue
            else:
                connections = re.findall(r"\( (\S+) (\S+) \)", text.split(" + ", 1)[0])
                kept = [c for c in connections if not c[0].startswith(prefix)]
                if len(kept) < len(connections):
                    pins += len(connections) - len(kept)
                    if not kept:
                        nets += 1
                        continue
                    text = re.sub(r"\( %s\S* \S+ \)\s*" % re.escape(prefix), "", text)
            kept_statements.append(text)
    with open(out, "w") as copy:
        copy.writelines(body)
    if not removed:
        raise SystemExit("remove_cluster: no cell of %s in %s" % (cluster, layout))
    print("remove_cluster: %s, %d cells, %d pins off their nets, %d nets gone" % (cluster, removed, pins, nets))


if __name__ == "__main__":
    main()
