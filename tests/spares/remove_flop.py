#!/usr/bin/env python3
"""A copy of a layout without the spare flops that one register needs for
its two in reach: the bad input of the spare report's two-flop rule.

Usage: remove_flop.py LAYOUT.def REPORT.log OUT.def [CLOCK]

REPORT.log is the spare report on LAYOUT.def. Its tightest register of
CLOCK (fabric_clk, else fft_clk) keeps only its nearest spare flop in reach,
which is one flop taken when the register has exactly two.
"""
import re
import sys

CLOCKS = ("fabric_clk", "fft_clk")
TIGHTEST = re.compile(r"^spare coverage (\S+): tightest register (\S+) with (\d+) spare flops(?: left)? "
                      r"within (\S+) um: (.+)$")


def main():
    if len(sys.argv) not in (4, 5):
        raise SystemExit(__doc__)
    layout, report, out = sys.argv[1:4]
    wanted = sys.argv[4:] or CLOCKS

    # the register and its flops from the report
    found = {}
    with open(report) as lines:
        for line in lines:
            match = TIGHTEST.match(line.strip())
            if match:
                found[match.group(1)] = (match.group(2), int(match.group(3)), match.group(4), match.group(5).split())
    clock = next((c for c in wanted if c in found), None)
    if clock is None:
        raise SystemExit("remove_flop: %s names no register of %s with two spare flops in reach"
                         % (report, " or ".join(wanted)))
    register, count, reach, flops = found[clock]
    if count != len(flops) or count < 2:
        raise SystemExit("remove_flop: %s gives %d flops for %s but lists %s" % (report, count, register, " ".join(flops)))
    removed = set(flops[1:])

    # copy, statement by statement inside COMPONENTS and NETS
    section = None
    statement = []
    body = []
    gone = pins = nets = 0
    with open(layout) as lines:
        for line in lines:
            words = line.split()
            if section is None:
                if words and words[0] in ("COMPONENTS", "NETS") and len(words) == 3:
                    section = words[0]
                    header = line
                    kept = []
                else:
                    body.append(line)
                continue
            if words[:2] == ["END", section]:
                count_now = int(header.split()[1]) - (gone if section == "COMPONENTS" else nets)
                body.append(header.replace(header.split()[1], str(count_now), 1))
                body += kept
                body.append(line)
                section = None
                continue
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = "".join(statement)
            statement = []
            if section == "COMPONENTS":
                if text.split()[1] in removed:
                    gone += 1
                    continue
            else:
                connections = re.findall(r"\( (\S+) (\S+) \)", text.split(" + ", 1)[0])
                left = [c for c in connections if c[0] not in removed]
                if len(left) < len(connections):
                    pins += len(connections) - len(left)
                    if not left:
                        nets += 1
                        continue
                    for name in removed:
                        text = re.sub(r"\( %s \S+ \)\s*" % re.escape(name), "", text)
            kept.append(text)
    if gone != len(removed):
        raise SystemExit("remove_flop: %d of the flops %s found in %s" % (gone, " ".join(sorted(removed)), layout))
    with open(out, "w") as copy:
        copy.writelines(body)
    print("remove_flop: %s: %s removed, %s keeps %s alone within %s um (%d pins off their nets, %d nets gone)"
          % (clock, " ".join(sorted(removed)), register, flops[0], reach, pins, nets))


if __name__ == "__main__":
    main()
