#!/usr/bin/env python3
"""Write the integration notes' clock figures from one layout's hand-off views,
its sign-off report and its clock report."""

import argparse
import json
import re
import sys
import textwrap

CLOCKS = ["core_clk", "fft_clk", "fabric_clk"]
CORNERS = [("slow", "slow_1p08V_125C"), ("typical", "typ_1p20V_25C"), ("fast", "fast_1p32V_m40C")]
VIEW_CORNERS = {"slow": "slow", "typical": "typ", "fast": "fast"}
ROOT_GATES = ["u_bist.u_cg_bist.u_cell", "u_cg_back.u_cell", "u_cg_front.u_cell"]


def fail(message):
    print("FAIL clock table: " + message, file=sys.stderr)
    sys.exit(1)


def numbers(text):
    return [float(value) for value in re.findall(r"-?[0-9.]+(?:e-?[0-9]+)?", text)]


def tree_arcs(liberty, clock, transition):
    """Earliest and latest arrival at the sinks for a rising edge at the pin."""
    text = open(liberty).read()
    start = re.search(r"\bpin\s*\(\s*\"?%s\"?\s*\)" % clock, text)
    if not start:
        fail("%s has no pin %s" % (liberty, clock))
    depth = 0
    end = start.end()
    for index in range(text.index("{", start.end()), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                end = index
                break
    body = text[start.end():end]
    found = {}
    for kind in ("min", "max"):
        match = re.search(r"timing_type\s*:\s*\"?%s_clock_tree_path\"?\s*;" % kind, body)
        if not match:
            fail("%s: no %s_clock_tree_path arc on %s" % (liberty, kind, clock))
        tail = body[match.end():]
        rise = re.search(r"cell_rise\s*\(\s*(\w*)\s*\)\s*\{(.*?)\}", tail, re.S)
        if not rise:
            fail("%s: no cell_rise table in the %s arc of %s" % (liberty, kind, clock))
        table = rise.group(2)
        index_match = re.search(r"index_1\s*\(\s*\"([^\"]*)\"", table)
        if not index_match and rise.group(1):
            template = re.search(r"lu_table_template\s*\(\s*%s\s*\)\s*\{(.*?)\}" % rise.group(1), text, re.S)
            if template:
                index_match = re.search(r"index_1\s*\(\s*\"([^\"]*)\"", template.group(1))
        values_match = re.search(r"values\s*\((.*?)\)\s*;", table, re.S)
        if not index_match or not values_match:
            fail("%s: unreadable table in the %s arc of %s" % (liberty, kind, clock))
        index = numbers(index_match.group(1))
        values = numbers(values_match.group(1))
        points = [number for number, point in enumerate(index) if abs(point - transition) < 0.001]
        if len(points) != 1 or len(values) != len(index):
            fail("%s: %.3f ns is not a table point of %s (%s)" % (liberty, transition, clock, index))
        found[kind] = values[points[0]]
    return found["min"], found["max"]


def root_gates(def_file, dbu):
    places = {}
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(def_file) as stream:
        for line in stream:
            match = pattern.match(line)
            if match and match.group(1).replace("\\", "") in ROOT_GATES:
                places[match.group(1).replace("\\", "")] = (int(match.group(3)) / dbu, int(match.group(4)) / dbu)
    if len(places) != len(ROOT_GATES):
        fail("%s: found %d of the %d root clock gates" % (def_file, len(places), len(ROOT_GATES)))
    return places


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="folder of mdet_{slow,typ,fast}.lib")
    parser.add_argument("--report", required=True, help="sign-off report.json")
    parser.add_argument("--clock-log", required=True, help="log of make clock-report on the final layout")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--transition", type=float, default=0.097)
    parser.add_argument("--run", required=True, help="the run that made the layout, for the note")
    parser.add_argument("--floorplan-log", required=True, help="output of check_floorplan.py on the final DEF")
    parser.add_argument("--spares", required=True, help="the flow's spare-cell record")
    parser.add_argument("--clocks-out", required=True, help="rst file of the Clocks section")
    parser.add_argument("--budget-out", required=True, help="rst file of the port budgets' example")
    args = parser.parse_args()

    figures = json.load(open(args.report)).get("figures", {})
    rows = []
    for clock in CLOCKS:
        for corner, name in CORNERS:
            key = "clock_arrival_%s_func_%s_ns" % (clock, name)
            if key not in figures:
                fail("%s has no figure %s" % (args.report, key))
            early, late = tree_arcs("%s/mdet_%s.lib" % (args.views, VIEW_CORNERS[corner]), clock, args.transition)
            rows.append((clock, corner, early, late, figures[key]))

    log = open(args.clock_log).read()
    sinks = re.search(r"^clock core_clk at the slow corner, .*?: (\d+) sinks", log, re.M)
    latest = re.search(r"^clock insertion ([0-9.]+) ns", log, re.M)
    earliest = re.search(r"^clock earliest ([0-9.]+) ns", log, re.M)
    skew = re.search(r"^clock skew ([0-9.]+) ns", log, re.M)
    if not (sinks and latest and earliest and skew):
        fail("%s lacks the sinks, insertion, earliest or skew line" % args.clock_log)

    dbu_match = re.search(r"^UNITS DISTANCE MICRONS (\d+)", open(args.def_file).read(4096), re.M)
    if not dbu_match:
        fail("%s: no UNITS line" % args.def_file)
    gates = root_gates(args.def_file, int(dbu_match.group(1)))

    chains = {clock: 0 for clock in CLOCKS}
    for match in re.finditer(r"^check scan chain \d+: (\w+), (\d+) flops", open(args.floorplan_log).read(), re.M):
        if match.group(1) not in chains:
            fail("%s: chain of unknown clock %s" % (args.floorplan_log, match.group(1)))
        chains[match.group(1)] += int(match.group(2))
    if not all(chains.values()):
        fail("%s: no scan chain lines for every clock" % args.floorplan_log)
    spares = {clock: 0 for clock in CLOCKS}
    with open(args.spares) as stream:
        header = stream.readline().strip().split(",")
        for line in stream:
            record = dict(zip(header, line.strip().split(",")))
            if record.get("master", "").startswith("sg13g2_sdf"):
                net = record["clock"]
                spares[net if net in ("fft_clk", "fabric_clk") else "core_clk"] += 1
    port_skew = figures.get("port_skew_ns")
    if port_skew is None:
        fail("%s has no figure port_skew_ns" % args.report)

    out = []
    out.append("The tables and figures below are generated by ``scripts/clock_table.py``")
    out.append("(``make clock-table``) from the hand-off timing views, the sign-off report")
    out.append("and the clock report of %s, so they change with the" % args.run)
    out.append("layout and are not edited by hand.")
    out.append("")
    out.append(".. list-table:: Flops on each clock (scan chains of the final layout)")
    out.append("   :header-rows: 1")
    out.append("")
    out.append("   * - clock")
    out.append("     - flops")
    out.append("     - of them spare")
    for clock in CLOCKS:
        out.append("   * - ``%s``" % clock)
        out.append("     - %s" % format(chains[clock], ","))
        out.append("     - %d" % spares[clock])
    out.append("")
    out.append(".. list-table:: Insertion delay (ns)")
    out.append("   :header-rows: 1")
    out.append("")
    out.append("   * - clock")
    out.append("     - corner")
    out.append("     - model, earliest to latest")
    out.append("     - sign-off mean arrival")
    for clock, corner, early, late, mean in rows:
        out.append("   * - ``%s``" % clock)
        out.append("     - %s" % corner)
        out.append("     - %.3f to %.3f" % (early, late))
        out.append("     - %.3f" % mean)
    out.append("")
    gate_text = ", ".join("``%s`` at (%.2f, %.2f)" % (name, x, y)
                          for name, (x, y) in sorted(gates.items(), key=lambda item: item[1]))
    out.extend(textwrap.wrap("Root clock gates (um): %s." % gate_text, 78))
    out.append("")
    out.append("``make clock-report`` measured ``core_clk`` at the slow corner on the")
    out.append("extracted layout, driven as in the sign-off: %s sinks (SRAM clock pins" % format(int(sinks.group(1)), ","))
    out.append("included) from %.3f to %.3f ns, a skew of %.3f ns against the" % (
        float(earliest.group(1)), float(latest.group(1)), float(skew.group(1))))
    out.append("specification's 3.0 ns and 0.6 ns. The registers behind the ports stay")
    out.append("within %.3f ns of their clock's mean arrival at every corner (sign-off's" % port_skew)
    out.append("port skew).")
    with open(args.clocks_out, "w") as stream:
        stream.write("\n".join(out) + "\n")

    fft_slow = [mean for clock, corner, early, late, mean in rows if clock == "fft_clk" and corner == "slow"][0]
    budget = [
        "For example, an FFT sample launched by a chip flop on ``fft_clk`` must reach",
        "its pin within 5.0 ns of the ``fft_clk`` edge as the block's registers see",
        "it, %.3f ns after the edge at the pin at the slow corner (generated by" % fft_slow,
        "``make clock-table`` from %s)." % args.run,
    ]
    with open(args.budget_out, "w") as stream:
        stream.write("\n".join(budget) + "\n")


if __name__ == "__main__":
    main()
