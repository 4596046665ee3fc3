#!/usr/bin/env python3
"""A copy of an ECO layout with one edit of its table undone: the spare report's bad input for used spares.

Usage: used_fault.py LAYOUT.def EDITS.csv OUT.def [INSTANCE PIN]

The pin goes back from the net that the table joins it to onto the net it
leaves (its tie), as if that edit had been missed. Without INSTANCE and PIN
the first input pin of a spare in the table is taken.
"""
import csv
import re
import sys


def main():
    if len(sys.argv) not in (4, 6):
        raise SystemExit(__doc__)
    layout, edits, out = sys.argv[1:4]

    # the edit to undo
    with open(edits, newline="") as lines:
        rows = [row for row in csv.DictReader(lines)
                if row["instance"].startswith("spare_") and row["leaves"] != "-"]
    if len(sys.argv) == 6:
        rows = [row for row in rows if (row["instance"], row["pin"]) == tuple(sys.argv[4:6])]
    if not rows:
        raise SystemExit("used_fault: %s has no such input pin of a spare" % edits)
    instance, pin, leaves, joins = (rows[0][key] for key in ("instance", "pin", "leaves", "joins"))
    connection = "( %s %s )" % (instance, pin)
    pattern = re.compile(r"\s*\(\s+%s\s+%s\s+\)" % (re.escape(instance), re.escape(pin)))

    # copy, statement by statement inside NETS
    section = False
    statement = []
    found = {joins: False, leaves: False}
    with open(layout) as lines, open(out, "w") as copy:
        for line in lines:
            words = line.split()
            if not section:
                section = words[:1] == ["NETS"] and len(words) == 3
                copy.write(line)
                continue
            if words[:2] == ["END", "NETS"]:
                section = False
                copy.write(line)
                continue
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = "".join(statement)
            statement = []
            name = text.split()[1]
            if name in found:
                parts = re.split(r"(\s\+ )", text, maxsplit=1)
                if name == joins:
                    parts[0], count = pattern.subn("", parts[0])
                    found[name] = count == 1
                else:
                    parts[0] = re.sub(r"^(\s*- \S+)", r"\1 " + connection.replace("\\", "\\\\"), parts[0], count=1)
                    found[name] = True
                text = "".join(parts)
            copy.write(text)
    if not all(found.values()):
        raise SystemExit("used_fault: %s %s is not on %s, or %s is not in %s" % (instance, pin, joins, leaves, layout))
    print("used_fault: %s %s moved from %s back to %s" % (instance, pin, joins, leaves))


if __name__ == "__main__":
    main()
