#!/usr/bin/env python3
"""Copy a DEF with its first placed cell moved one site to the right.

Usage: move_cell.py IN.def OUT.def
"""
import re
import sys

SITE = 480

text = open(sys.argv[1]).read()
match = re.search(r"\+ PLACED \( (\d+) (\d+) \)", text)
if not match:
    raise SystemExit("move_cell: no placed cell in %s" % sys.argv[1])
moved = "+ PLACED ( %d %s )" % (int(match.group(1)) + SITE, match.group(2))
open(sys.argv[2], "w").write(text[:match.start()] + moved + text[match.end():])
print("move_cell: %s moved to %s" % (match.group(0), moved))
