#!/usr/bin/env python3
"""Short excerpt of the worst path in a timing report of the sign-off run.

Reads a setup.rpt or hold.rpt that the sign-off command's timing check
writes (build/signoff/NAME/timing/MODE/CORNER/), takes the path with the
least slack outside the asynchronous (recovery and removal) group, and
prints its start and end points, the launch and capture clock arrivals, the
endpoint pin with the data arrival, the required time and the slack. Exits 1 when the report holds
no such path or a path's slack line is missing.
"""
import re
import sys


def paths(text):
    for block in re.split(r"\n(?=Startpoint: )", text):
        if block.startswith("Startpoint: "):
            yield block


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: path_excerpt.py REPORT")
    text = open(sys.argv[1]).read()
    best = None
    for block in paths(text):
        group = re.search(r"Path Group: (\S+)", block)
        slack = re.search(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not slack:
            sys.exit(f"{sys.argv[1]}: a path without a slack line")
        if group and group.group(1) == "asynchronous":
            continue
        value = float(slack.group(1))
        if best is None or value < best[0]:
            best = (value, block)
    if best is None:
        sys.exit(f"{sys.argv[1]}: no path outside the asynchronous group")
    lines = best[1].splitlines()
    keep = []
    for index, line in enumerate(lines):
        if line.startswith(("Startpoint:", "Endpoint:", "Path Group:", "Path Type:")):
            keep.append(line)
            if (line.startswith(("Startpoint:", "Endpoint:")) and index + 1 < len(lines)
                    and lines[index + 1].startswith(" ")):
                keep.append(lines[index + 1])
        elif re.search(r"data arrival time", line) and index and not keep[-1:] == [lines[index - 1]]:
            keep.append(lines[index - 1])
            keep.append(line)
        elif re.search(r"data (arrival|required) time|slack \(|clock network delay|library (setup|hold) time"
                       r"|clock uncertainty|clock reconvergence", line):
            keep.append(line)
        elif re.search(r"/(CLK|A_CLK|B_CLK|A_BIST_CLK|B_BIST_CLK) \(", line):
            keep.append(line)
    # the first data arrival and required lines only, then the summary
    seen = set()
    out = []
    for line in keep:
        key = line.strip()
        if key in seen and "time" in key:
            continue
        seen.add(key)
        out.append(line)
    print("\n".join(out))


if __name__ == "__main__":
    main()
