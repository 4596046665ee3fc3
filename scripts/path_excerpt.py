#!/usr/bin/env python3
"""Excerpt of the worst paths in a timing report of the sign-off run.

Reads a setup.rpt or hold.rpt that the sign-off command's timing check
writes (build/signoff/NAME/timing/MODE/CORNER/) and prints the COUNT paths
(default 1) with the least slack outside the asynchronous (recovery and
removal) group. Each excerpt keeps the start and end points, the launch
point (the startpoint's clock pin, or the input delay and the pin of a
port), every stage of the data path with its fanout, capacitance, slew and
delay, the capture clock pin, the margins, the required time and the
slack. Only the clock tree stages are left out.

An input delay counted from a register's clock pin (-reference_pin) brings
that register's clock path into a port's launch section, so the launch point
is found by the startpoint's own name, never by the first clock pin. Exits 1
when the report holds no such path, or when a part of a chosen path is
missing or a line in its data path can't be read.
"""
import re
import sys

STAGE = re.compile(r"^\s*(?:\d+\s+[\d.]+\s+)?[\d.]+\s+-?[\d.]+\s+-?[\d.]+ [v^] (\S+) \((\S+)\)$")
MARGINS = re.compile(r"clock uncertainty|clock reconvergence pessimism|library (setup|hold) time"
                     r"|output external delay")


class ReportError(Exception):
    pass


def paths(text):
    for block in re.split(r"\n(?=Startpoint: )", text):
        if block.startswith("Startpoint: "):
            yield block


def slack_of(block):
    slack = re.search(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
    if not slack:
        raise ReportError("a path without a slack line")
    return float(slack.group(1))


def stage_pin(line):
    match = STAGE.match(line)
    return match.group(1) if match else None


def belongs(pin, name):
    return pin == name or pin.startswith(name + "/")


def excerpt(block):
    lines = block.splitlines()
    start = re.match(r"Startpoint: (\S+)", lines[0]).group(1)
    end_line = next((line for line in lines if line.startswith("Endpoint: ")), None)
    if end_line is None:
        raise ReportError(f"path from {start} without an endpoint")
    end = re.match(r"Endpoint: (\S+)", end_line).group(1)

    out = []
    for index, line in enumerate(lines):
        if line.startswith(("Startpoint:", "Endpoint:", "Path Group:", "Path Type:", "Corner:")):
            out.append(line)
            if line.startswith(("Startpoint:", "Endpoint:")) and index + 1 < len(lines) and lines[index + 1].startswith(" "):
                out.append(lines[index + 1])
    header = next((index for index, line in enumerate(lines) if line.lstrip().startswith("Fanout")), None)
    if header is None:
        raise ReportError(f"path {start} -> {end} without a column header")
    out.append(lines[header])
    arrival = next((index for index, line in enumerate(lines) if line.endswith("data arrival time")), None)
    if arrival is None:
        raise ReportError(f"path {start} -> {end} without a data arrival time")

    # launch point: the startpoint's clock pin, or a port's input delay and pin
    launch = None
    for index in range(header, arrival):
        pin = stage_pin(lines[index])
        if pin is not None and belongs(pin, start):
            launch = index
            break
    if launch is None:
        raise ReportError(f"path {start} -> {end}: no line of the startpoint {start}")
    if "input external delay" in lines[launch - 1]:
        out.append(lines[launch - 1])

    # every stage from the launch point to the endpoint
    last = None
    for line in lines[launch:arrival]:
        if not line.strip():
            continue
        pin = stage_pin(line)
        if pin is None:
            raise ReportError(f"path {start} -> {end}: unread line in the data path: {line.strip()}")
        out.append(line)
        last = pin
    if last is None or not belongs(last, end):
        raise ReportError(f"path {start} -> {end}: the data path ends at {last}, not at the endpoint")
    out.append(lines[arrival])

    # capture clock pin, margins, required time and slack
    capture = lines[arrival + 1:]
    clock_pin = next((line for line in capture if (stage_pin(line) or "").startswith(end + "/")), None)
    if clock_pin is not None:
        out.append(clock_pin)
    elif not any("output external delay" in line for line in capture):
        raise ReportError(f"path {start} -> {end}: no capture clock pin of {end}")
    out.extend(line for line in capture if MARGINS.search(line))
    required = next((line for line in capture if line.endswith("data required time")), None)
    slack = next((line for line in capture if re.search(r"slack \((MET|VIOLATED)\)", line)), None)
    if required is None or slack is None:
        raise ReportError(f"path {start} -> {end} without a required time or slack")
    out.extend([required, slack])
    return "\n".join(out)


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit("usage: path_excerpt.py REPORT [COUNT]")
    count = int(sys.argv[2]) if len(sys.argv) == 3 else 1
    try:
        text = open(sys.argv[1]).read()
        found = []
        for block in paths(text):
            group = re.search(r"Path Group: (\S+)", block)
            if group and group.group(1) == "asynchronous":
                slack_of(block)
                continue
            found.append((slack_of(block), block))
        if not found:
            raise ReportError("no path outside the asynchronous group")
        found.sort(key=lambda item: item[0])
        print("\n\n".join(excerpt(block) for _, block in found[:count]))
    except (OSError, ReportError) as error:
        sys.exit(f"{sys.argv[1]}: {error}")


if __name__ == "__main__":
    main()
