#!/usr/bin/env python3
"""A copy of a layout with a spare flop on a leaf of its own next to a
register leaf that has room: the bad input of the spare report's leaf rule.

Usage: own_leaf.py LAYOUT.def REPORT.log OUT.def

REPORT.log is the spare report on LAYOUT.def. The first spare flop that it
lists on a leaf of its own is placed where a register of its nearest
register leaf stands, and that leaf loses one register pin if it is full.
"""
import re
import sys

OWN = re.compile(r"^spare own leaf: (\S+) on (\S+), nearest register leaf (\S+) with (\d+) loads at (\S+) um$")
FANOUT = 8


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    layout, report, out = sys.argv[1:]
    found = None
    with open(report) as lines:
        for line in lines:
            match = OWN.match(line.strip())
            if match:
                found = match.groups()
                break
    if found is None:
        raise SystemExit("own_leaf: %s lists no spare flop on a leaf of its own" % report)
    spare, own_net, leaf, loads, _ = found
    loads = int(loads)

    with open(layout) as handle:
        text = handle.read()

    # the leaf's registers, and one to drop when it is full
    match = re.search(r"^\s*- %s\b(.*?);" % re.escape(leaf), text.split("\nNETS ", 1)[1], re.S | re.M)
    if match is None:
        raise SystemExit("own_leaf: no net %s in %s" % (leaf, layout))
    pins = re.findall(r"\( (\S+) CLK \)", match.group(1))
    registers = [name for name in pins if not name.startswith("spare_")]
    if not registers:
        raise SystemExit("own_leaf: net %s has no register clock pin" % leaf)
    target = registers[0]
    dropped = registers[-1] if loads >= FANOUT and len(registers) > 1 else None

    # the spare flop at the register's place
    place = re.search(r"^\s*- %s \S+.*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)" % re.escape(target), text, re.M | re.S)
    if place is None:
        raise SystemExit("own_leaf: register %s is not placed" % target)
    x, y = place.groups()
    spare_line = re.compile(r"^(\s*- %s \S+.*?\+ (?:PLACED|FIXED|FIRM) \( )(-?\d+) (-?\d+)( \))" % re.escape(spare), re.M | re.S)
    text, count = spare_line.subn(lambda m: m.group(1) + x + " " + y + m.group(4), text, count=1)
    if count != 1:
        raise SystemExit("own_leaf: spare flop %s is not placed" % spare)

    if dropped is not None:
        head, nets = text.split("\nNETS ", 1)
        start = re.search(r"^\s*- %s\b" % re.escape(leaf), nets, re.M).start()
        end = nets.index(";", start)
        body = nets[start:end].replace("( %s CLK )" % dropped, "", 1)
        text = head + "\nNETS " + nets[:start] + body + nets[end:]

    with open(out, "w") as handle:
        handle.write(text)
    print("own_leaf: %s (on %s) placed at %s on register leaf %s (%d loads)%s"
          % (spare, own_net, target, leaf, loads, ", %s taken off it" % dropped if dropped else ""))


if __name__ == "__main__":
    main()
