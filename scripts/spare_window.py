#!/usr/bin/env python3
"""fabric_clk spare flops that can become AHB port registers.

Usage: spare_window.py SLOW.log FAST.log [--used EDITS.csv] [--taken NAME ...]

SLOW.log and FAST.log are the outputs of scripts/spare_window.tcl at the
two corners. The spares that the edit table names are used, and those
given with --taken are counted as used too.
"""
import argparse
import csv
import math
import sys

# the plan's figures
REACH = 150.0
NEEDED = 2
CLOCK = "fabric_clk"
CORNERS = ("slow", "fast")

# Sign-off holds registers on port paths to the mean clock arrival of their
# clock: within 2% of the period or 300 ps, whichever is wider, and 3% or
# 500 ps in a design with macros (sign-off help, timing, clocks).
WINDOW_SHARE = {False: 0.02, True: 0.03}
WINDOW_LEAST = {False: 0.3, True: 0.5}

failures = []


def fail(text):
    failures.append(text)
    print("FAIL", text)


def read_session(path, corner):
    """Period, macro count, registers (arrival and centre), AHB port
    registers and hold figures of one session."""
    session = {"registers": {}, "ports": set(), "hold": {}, "clock": None, "done": False}
    with open(path) as lines:
        for line in lines:
            fields = line.split()
            if not fields or fields[0] != "window":
                continue
            if len(fields) < 3 or fields[2] != corner:
                raise ValueError("%s: line for another corner: %s" % (path, line.strip()))
            kind = fields[1]
            if kind == "clock" and len(fields) == 8 and fields[3] == CLOCK:
                session["clock"] = (float(fields[5]), int(fields[7]))
            elif kind == "register" and len(fields) == 7:
                session["registers"][fields[3]] = (float(fields[4]), float(fields[5]), float(fields[6]))
            elif kind == "port" and len(fields) == 4:
                session["ports"].add(fields[3])
            elif kind == "hold" and len(fields) == 7:
                slack = None if fields[5] == "none" else float(fields[5])
                session["hold"][fields[3]] = (slack, fields[4], float(fields[6]))
            elif kind == "done" and len(fields) == 3:
                session["done"] = True
            else:
                raise ValueError("%s: unparsed line: %s" % (path, line.strip()))
    if not session["done"] or session["clock"] is None or not session["registers"]:
        raise ValueError("%s: the %s session did not finish" % (path, corner))
    return session


def used_spares(path):
    with open(path, newline="") as lines:
        rows = list(csv.DictReader(lines))
    if not rows or "instance" not in rows[0]:
        raise ValueError("edit table %s has no rows or no instance column" % path)
    return {row["instance"] for row in rows if row["instance"].startswith("spare_")}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("slow")
    parser.add_argument("fast")
    parser.add_argument("--used")
    parser.add_argument("--taken", nargs="+", default=[])
    args = parser.parse_args()
    try:
        sessions = {"slow": read_session(args.slow, "slow"), "fast": read_session(args.fast, "fast")}
        used = used_spares(args.used) if args.used else set()
    except (OSError, ValueError) as error:
        print("FAIL spare window: cannot read its inputs: %s" % error)
        sys.exit(1)
    if not sessions["fast"]["hold"]:
        fail("spare window: the fast session gives no hold figure")

    # the window at each corner
    period, macros = sessions["slow"]["clock"]
    half = max(WINDOW_SHARE[macros > 0] * period, WINDOW_LEAST[macros > 0])
    means = {}
    for corner in CORNERS:
        arrivals = [a for a, _, _ in sessions[corner]["registers"].values()]
        means[corner] = sum(arrivals) / len(arrivals)
        print("spare window %s: %s period %.3f ns, mean arrival of %d registers %.4f ns, window %.4f to %.4f ns"
              % (corner, CLOCK, period, len(arrivals), means[corner], means[corner] - half, means[corner] + half))

    # spare flops near the AHB port registers
    registers = sessions["fast"]["registers"]
    ports = sorted(sessions["fast"]["ports"] | sessions["slow"]["ports"])
    if not ports:
        fail("spare window: no AHB port registers on %s" % CLOCK)
    spares = sorted(n for n in registers if n.startswith("spare_"))
    taken = set(args.taken)
    unknown = sorted(taken - set(spares))
    if unknown:
        fail("spare window: taken flops that are not %s spare flops: %s" % (CLOCK, " ".join(unknown)))
    near = {}
    for name in spares:
        x, y = registers[name][1:]
        distance, register = min(((math.hypot(x - registers[p][1], y - registers[p][2]), p) for p in ports
                                  if p in registers and p != name), default=(math.inf, None))
        if distance <= REACH:
            near[name] = (distance, register)
    print("spare window: %d AHB port registers, %d %s spare flops, %d within %.0f um of one"
          % (len(ports), len(spares), CLOCK, len(near), REACH))

    # each candidate at both corners
    print("  %-22s %-6s %8s %8s %9s %8s  %s" % ("spare flop", "fits", "slow ns", "fast ns", "hold ns", "um", "nearest AHB register"))
    qualifying = []
    for name in sorted(near):
        offsets = {}
        missing = [corner for corner in CORNERS if name not in sessions[corner]["registers"]]
        for corner in CORNERS:
            if name in sessions[corner]["registers"]:
                offsets[corner] = sessions[corner]["registers"][name][0] - means[corner]
        slack, port, _ = sessions["fast"]["hold"].get(name, (None, None, None))
        inside = not missing and all(abs(offset) <= half for offset in offsets.values())
        state = "used" if name in used else "taken" if name in taken else "yes" if inside and slack is not None \
            and slack >= 0 else "no"
        if state == "yes":
            qualifying.append(name)
        if missing:
            fail("spare window: %s has no clock arrival at the %s corner" % (name, " and ".join(missing)))
        if name not in sessions["fast"]["hold"]:
            fail("spare window: %s has no hold figure" % name)
        elif slack is None:
            fail("spare window: the hold path from %s to %s was not timed" % (port, name))
        print("  %-22s %-6s %+8.4f %+8.4f %9s %8.1f  %s"
              % (name, state, offsets.get("slow", math.nan), offsets.get("fast", math.nan),
                 "-" if slack is None else "%+.4f" % slack, near[name][0], near[name][1]))
    print("  (offsets from the mean arrival; window +-%.3f ns; hold from %s at 0 ns input delay)"
          % (half, "ahb_hwdata"))

    print("spare window qualifying: %s" % (" ".join(qualifying) or "none"))
    if len(qualifying) < NEEDED:
        lost = sorted((used | taken) & set(near))
        fail("spare window %s: %d spare flops near the AHB registers clock inside the window with hold met, %d needed%s"
             % (CLOCK, len(qualifying), NEEDED, " (taken or used: %s)" % " ".join(lost) if lost else ""))
    if failures:
        print("FAIL %d findings" % len(failures))
        sys.exit(1)
    print("spare window passed")


if __name__ == "__main__":
    main()
