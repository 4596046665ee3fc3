#!/usr/bin/env python3
"""Splice the scratch session's wiring of the changed nets into the edited DEF.

Usage: eco_splice.py EDITED.def ROUTED.def NETS BRANCHES OUT.def

A changed net takes its wiring from the scratch session whole. A net that
keeps its wiring gains the wiring of its branch, whose pin lay on that
net's own wire.
"""
import re
import sys


def net_entries(path):
    """Text of every entry of the NETS section, by net name, and the file's lines."""
    lines = open(path).read().split("\n")
    start = next(i for i, line in enumerate(lines) if line.startswith("NETS "))
    end = next(i for i, line in enumerate(lines) if line.startswith("END NETS"))
    entries = {}
    order = []
    name = None
    for index in range(start + 1, end):
        line = lines[index]
        match = re.match(r"\s*- (\S+)", line)
        if match:
            name = match.group(1)
            order.append(name)
            entries[name] = [index, index]
        elif name is not None:
            entries[name][1] = index
    return lines, start, end, entries


def connections(text):
    head = text.split(" + ")[0]
    return set(re.findall(r"\( (\S+ \S+) \)", head))


def routing(text):
    """The wiring of an entry, from its ROUTED keyword to the closing semicolon."""
    match = re.search(r"\+ ROUTED (.*?)\s*;\s*$", text, re.S)
    return match.group(1) if match else None


def main():
    if len(sys.argv) != 6:
        raise SystemExit(__doc__)
    edited, routed, nets_path, branches_path, out = sys.argv[1:]
    lines, start, end, entries = net_entries(edited)
    routed_lines, _, _, routed_entries = net_entries(routed)

    def text(source_lines, span):
        return "\n".join(source_lines[span[0]:span[1] + 1])

    changed = [n for n in open(nets_path).read().split() if n]
    branches = {}
    for line in open(branches_path):
        fields = line.split()
        if fields:
            branches[fields[0]] = fields[1:]

    replacement = {}
    for name in changed:
        if name not in entries or name not in routed_entries:
            raise SystemExit("eco splice: %s is missing from one of the layouts" % name)
        old = text(lines, entries[name])
        new = text(routed_lines, routed_entries[name])
        if routing(old) is not None:
            raise SystemExit("eco splice: %s still has wiring in the edited layout" % name)
        if connections(old) != connections(new):
            raise SystemExit("eco splice: %s connects other pins in the scratch session" % name)
        if routing(new) is None:
            raise SystemExit("eco splice: %s has no wiring from the scratch session" % name)
        replacement[name] = new

    for name, pins in branches.items():
        old = text(lines, entries[name])
        branch = text(routed_lines, routed_entries[name + "__branch"])
        expected = {"PIN %s__branch" % name} | {p.replace("/", " ") for p in pins}
        if connections(branch) != expected:
            raise SystemExit("eco splice: the branch of %s connects %s" % (name, sorted(connections(branch))))
        wiring = routing(branch)
        if routing(old) is None or wiring is None:
            raise SystemExit("eco splice: %s or its branch has no wiring" % name)
        body = old.rstrip()
        if not body.endswith(";"):
            raise SystemExit("eco splice: cannot read the entry of %s" % name)
        replacement[name] = body[:-1].rstrip() + "\n      NEW " + wiring + " ;"

    output = lines[:start + 1]
    index = start + 1
    spans = {entries[name][0]: name for name in replacement}
    while index < end:
        if index in spans:
            name = spans[index]
            output.append(replacement[name])
            index = entries[name][1] + 1
        else:
            output.append(lines[index])
            index += 1
    output.extend(lines[end:])
    with open(out, "w") as handle:
        handle.write("\n".join(output))
    print("eco splice: %d nets routed again, %d nets with a branch" % (len(changed), len(branches)))


if __name__ == "__main__":
    main()
