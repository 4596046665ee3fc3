#!/usr/bin/env python3
"""Spare cells of the mdet layout against the spare plan and their insertion record.

Usage: spare_report.py LAYOUT.def spare_cells.csv flow/config.mk [EDITS.csv]

EDITS.csv is a metal-only ECO's edit table (instance,pin,leaves,joins). The
spares that it names are used: they are checked against the table, and only
the spares left count for the reach of clock nets, clusters and channels.

A spare flop on a clock net of spare flops only fails when a leaf of its
net's registers with room under the fanout limit lies within LEAF_REACH.

The registers behind the BIST's root clock gate (u_bist.u_cg_bist.u_cell)
count as ungated core_clk registers. A fix there takes an ungated spare flop
and uses the cluster's multiplexer as its hold path.
"""
import csv
import glob
import os
import re
import sys
from collections import Counter, defaultdict

import numpy as np

from check_floorplan import Def, cell_box, lef_sizes, read_settings

# the plan's figures
REACH = 150.0
LEAF_REACH = 110.0
LEAF_FANOUT = 8
# spare flops in reach of each register, by clock net (1 elsewhere)
DEPTH = {"fft_clk": 2, "fabric_clk": 2}
ORDINAL = {1: "nearest", 2: "second-nearest"}
TIE_FANOUT = 8
CLOCKS = ["core_clk", "front_clk", "back_clk", "fft_clk", "fabric_clk"]
DOMAIN = {"core_clk": "core", "front_clk": "core", "back_clk": "core", "fft_clk": "fft", "fabric_clk": "fabric"}
ROOT_GATES = {
    "u_cg_front.u_cell": "front_clk",
    "u_cg_back.u_cell": "back_clk",
    "u_bist.u_cg_bist.u_cell": "core_clk",
}
BIST_GATE = "u_bist.u_cg_bist.u_cell"
FLOP = "sg13g2_sdfrbpq_1"
CLOCK_GATE = r"sg13g2_s?lgcp_"
GATES = {"sg13g2_inv_2": 2, "sg13g2_nand2_1": 2, "sg13g2_nor2_1": 2, "sg13g2_nand3_1": 1, "sg13g2_a21oi_1": 1,
         "sg13g2_o21ai_1": 1, "sg13g2_xor2_1": 1, "sg13g2_mux2_1": 1, "sg13g2_buf_2": 2}
FULL_CLUSTER = dict(GATES, sg13g2_antennanp=2, sg13g2_tielo=4, sg13g2_tiehi=1)
CHANNEL_CLUSTER = {"sg13g2_mux2_1": 1, "sg13g2_nand2_1": 1, "sg13g2_nor2_1": 1, "sg13g2_inv_2": 1, "sg13g2_buf_2": 1,
                   "sg13g2_antennanp": 1, "sg13g2_tielo": 2, "sg13g2_tiehi": 1}
FLOPS_PER_CLUSTER = {"grid": (2, 6), "channel": (2, 6)}
NOT_PLACEMENT = ("sg13g2_fill", "sg13g2_decap")
RECORD_HEADER = ["cluster", "kind", "channel", "instance", "master", "x", "y", "orient", "clock"]
EDITS_HEADER = ["instance", "pin", "leaves", "joins"]
SCAN_PINS = ("SCD", "SCE", "Q")
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
SHOWN = 5

failures = []


def fail(text):
    failures.append(text)
    print("FAIL", text)


def fail_some(kind, items):
    """Name the first few of a long list, then count them."""
    for text in items[:SHOWN]:
        fail(text)
    if len(items) > SHOWN:
        fail("%d more %s" % (len(items) - SHOWN, kind))


def lef_directions():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/ihp-sg13g2/lef")
    sram = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_sram/lef")
    files = [os.path.join(platform, "sg13g2_stdcell.lef")] + glob.glob(os.path.join(sram, "RM_IHPSG13_*.lef"))
    directions = defaultdict(dict)
    for path in files:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if len(words) < 2:
                continue
            if words[0] == "MACRO":
                macro, pin = words[1], None
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and pin:
                directions[macro][pin] = words[1]
    return directions


def read_record(path):
    rows = []
    with open(path, newline="") as lines:
        reader = csv.reader(lines)
        header = next(reader, None)
        if header != RECORD_HEADER:
            fail("record %s: header %s, expected %s" % (path, header, ",".join(RECORD_HEADER)))
            return rows
        for row in reader:
            line = reader.line_num
            if len(row) != len(RECORD_HEADER):
                fail("record line %d unparsed: %s" % (line, ",".join(row)))
                continue
            entry = dict(zip(RECORD_HEADER, row))
            try:
                entry["x"], entry["y"] = float(entry["x"]), float(entry["y"])
            except ValueError:
                fail("record line %d unparsed: %s" % (line, ",".join(row)))
                continue
            if entry["kind"] not in FLOPS_PER_CLUSTER or entry["orient"] not in ORIENTS \
                    or entry["clock"] not in CLOCKS + ["-"]:
                fail("record line %d unparsed: %s" % (line, ",".join(row)))
                continue
            rows.append(entry)
    return rows


def read_edits(path):
    rows = []
    with open(path, newline="") as lines:
        reader = csv.reader(lines)
        header = next(reader, None)
        if header != EDITS_HEADER:
            fail("edit table %s: header %s, expected %s" % (path, header, ",".join(EDITS_HEADER)))
            return rows
        for row in reader:
            if len(row) != len(EDITS_HEADER) or not all(row):
                fail("edit table line %d unparsed: %s" % (reader.line_num, ",".join(row)))
                continue
            rows.append(dict(zip(EDITS_HEADER, row)))
    if not rows:
        fail("edit table %s lists no edits" % path)
    return rows


def is_flop(cell):
    return re.match(r"sg13g2_s?df", cell) is not None


def cluster_of(name):
    match = re.match(r"(spare_(?:g\d+_\d+|c\d+_\d+|a\d+))_\w+$", name)
    if not match:
        return None
    return match.group(1)


def nearest(points, targets):
    """Distance from each point to the nearest target and that target's index."""
    if not len(targets):
        return np.full(len(points), np.inf), np.zeros(len(points), dtype=int)
    points, targets = np.asarray(points), np.asarray(targets)
    distances, indices = [], []
    for start in range(0, len(points), 2048):
        block = points[start:start + 2048]
        squares = ((block[:, None, :] - targets[None, :, :]) ** 2).sum(axis=2)
        index = squares.argmin(axis=1)
        indices.append(index)
        distances.append(np.sqrt(squares[np.arange(len(block)), index]))
    return np.concatenate(distances), np.concatenate(indices)


def ranked(points, targets, count, reach):
    """Distances from each point to its count nearest targets, nearest
    first (inf where there are fewer targets), their indices, and how many
    targets lie within reach."""
    points, targets = np.asarray(points, dtype=float), np.asarray(targets, dtype=float)
    distances = np.full((len(points), count), np.inf)
    indices = np.zeros((len(points), count), dtype=int)
    within = np.zeros(len(points), dtype=int)
    if not len(targets) or not len(points):
        return distances, indices, within
    taken = min(count, len(targets))
    for start in range(0, len(points), 2048):
        block = points[start:start + 2048]
        squares = ((block[:, None, :] - targets[None, :, :]) ** 2).sum(axis=2)
        order = np.argsort(squares, axis=1, kind="stable")[:, :taken]
        rows = np.arange(len(block))[:, None]
        distances[start:start + len(block), :taken] = np.sqrt(squares[rows, order])
        indices[start:start + len(block), :taken] = order
        within[start:start + len(block)] = (squares <= reach * reach).sum(axis=1)
    return distances, indices, within


def main():
    if len(sys.argv) not in (4, 5):
        raise SystemExit(__doc__)
    layout, record_path, settings_path = sys.argv[1:4]
    edits_path = sys.argv[4] if len(sys.argv) == 5 else None
    try:
        design = Def(layout)
        settings = read_settings(settings_path)
        sizes = lef_sizes()
        directions = lef_directions()
        record = read_record(record_path)
        edits = read_edits(edits_path) if edits_path else None
    except (OSError, SystemExit, StopIteration, AttributeError) as error:
        print("FAIL spare report: cannot read its inputs: %s" % error)
        sys.exit(1)
    for key in ("CORE_AREA", "MACRO_CHANNEL"):
        if key not in settings:
            print("FAIL spare report: the flow settings have no " + key)
            sys.exit(1)

    # connections
    pins_of = defaultdict(dict)
    driver = {}
    loads = defaultdict(list)
    for net, connections in design.nets.items():
        for owner, pin in connections:
            if pin in pins_of[owner]:
                fail("pin %s %s is on the nets %s and %s" % (owner, pin, pins_of[owner][pin], net))
            pins_of[owner][pin] = net
            if owner == "PIN":
                output = design.directions.get(pin) == "INPUT"
            elif owner in design.components:
                output = directions[design.components[owner][0]].get(pin) == "OUTPUT"
            else:
                fail("net %s names an instance %s that is not in the layout" % (net, owner))
                continue
            if output:
                driver[net] = (owner, pin)
            else:
                loads[net].append((owner, pin))

    def master(name):
        return design.components[name][0]

    def clock_of(name):
        """The clock net behind a CLK pin, through the tree and the
        register-level gates."""
        net = pins_of[name].get("CLK")
        for _ in range(100):
            if net is None or net not in driver:
                return None
            owner, pin = driver[net]
            if owner == "PIN":
                return pin if pin in CLOCKS else None
            if owner in ROOT_GATES:
                return ROOT_GATES[owner]
            if master(owner).startswith("sg13g2_slgcp"):
                net = pins_of[owner].get("CLK")
            elif re.match(r"sg13g2_(buf|inv)_", master(owner)):
                net = pins_of[owner].get("A")
            else:
                return None
        return None

    def behind_bist_gate(name):
        net = pins_of[name].get("CLK")
        for _ in range(100):
            if net is None or net not in driver or driver[net][0] == "PIN":
                return False
            owner = driver[net][0]
            if owner == BIST_GATE:
                return True
            net = pins_of[owner].get("CLK", pins_of[owner].get("A"))
        return False

    def from_port(net, port):
        """net comes from port through buffers and pairs of inverters."""
        inverted = False
        for _ in range(64):
            if net is None or net not in driver:
                return False
            owner, pin = driver[net]
            if owner == "PIN":
                return pin == port and not inverted
            if not re.match(r"sg13g2_(buf|inv|dlygate)", master(owner)):
                return False
            inverted ^= master(owner).startswith("sg13g2_inv")
            net = pins_of[owner].get("A")
        return False

    def net_of(name, pin):
        return pins_of[name].get(pin, "no net")

    def tie_of(name, pin):
        net = pins_of[name].get(pin)
        if net is None or net not in driver or driver[net][0] == "PIN":
            return None
        return master(driver[net][0])

    def tie_fanout(name):
        return len(loads.get(pins_of[name].get("L_LO", pins_of[name].get("L_HI")), []))

    def scan_source(net):
        """The flop or port that drives a scan input, through buffers,
        inverters and delay cells."""
        for _ in range(64):
            if net is None or net not in driver:
                return None
            owner, pin = driver[net]
            if owner == "PIN":
                return "port " + pin
            if is_flop(master(owner)) and pin == "Q":
                return owner
            if not re.match(r"sg13g2_(buf|inv|dlygate)", master(owner)):
                return None
            net = pins_of[owner].get("A")
        return None

    def scan_load(net, skipped):
        """The next scan input that net leads to, where its one load besides
        the skipped pins runs on through buffers, inverters, delay cells and
        the scan-out gate to an SCD pin or a port."""
        for _ in range(64):
            rest = [load for load in loads.get(net, []) if load not in skipped]
            if len(rest) != 1:
                return None
            owner, pin = rest[0]
            if owner == "PIN":
                return "port " + pin
            if is_flop(master(owner)) and pin == "SCD":
                return owner
            if not re.match(r"sg13g2_(buf|inv|dlygate\w*|and2)_", master(owner)):
                return None
            net = pins_of[owner].get("X", pins_of[owner].get("Y"))
            skipped = ()
        return None

    # placement
    box = {name: cell_box(design, sizes, name) for name, (_, location) in design.components.items() if location}
    unplaced = [name for name, (cell, _) in design.components.items()
                if name not in box and (name.startswith("spare_") or is_flop(cell))]
    fail_some("unplaced cells", ["%s is not placed" % name for name in unplaced])

    def centre(name):
        b = box[name]
        return ((b[0] + b[2]) / 2, (b[1] + b[3]) / 2)

    # channels between stacked macros
    macros = {name.split(".")[0]: box[name] for name, (cell, _) in design.components.items()
              if cell.startswith("RM_IHPSG13") and name in box}
    gap = 2 * float(settings["MACRO_CHANNEL"])
    channels = {}
    for upper, a in macros.items():
        for lower, b in macros.items():
            left, right = max(a[0], b[0]), min(a[2], b[2])
            if upper != lower and left < right and b[3] <= a[1] <= b[3] + gap:
                channels[upper + "/" + lower] = (left, b[3], right, a[1])

    def channel_of(point):
        for name, (x1, y1, x2, y2) in channels.items():
            if x1 <= point[0] <= x2 and y1 <= point[1] <= y2:
                return name
        return None

    # spare cells and clusters
    spares = sorted(name for name in design.components if name.startswith("spare_"))
    if not spares:
        fail("no spare cells in %s" % layout)
    cluster = {name: cluster_of(name) for name in spares}
    fail_some("spare cells without a cluster", ["spare cell %s has no cluster in its name" % name
                                                for name in spares if cluster[name] is None])
    members = defaultdict(list)
    for name in spares:
        if cluster[name]:
            members[cluster[name]].append(name)
    kind = {c: "channel" if c.startswith("spare_c") else "grid" for c in members}
    flops = [name for name in spares if is_flop(master(name))]
    spare_clock = {name: clock_of(name) for name in flops}

    added = sum(c.startswith("spare_a") for c in members)
    print("spare cells: %d in %d clusters (%d full on the grid, %d full added, %d channel)"
          % (len(spares), len(members), sum(k == "grid" for k in kind.values()) - added, added,
             sum(k == "channel" for k in kind.values())))
    print("spare cells by type: " + ", ".join("%s %d" % item for item in sorted(Counter(map(master, spares)).items())))
    by_clock = Counter(spare_clock.values())
    print("spare flops by clock: " + ", ".join("%s %d" % (c, by_clock[c]) for c in CLOCKS))

    clocks_of_cluster = {c: "+".join(sorted({str(spare_clock[n]) for n in names if n in spare_clock},
                                            key=lambda c: CLOCKS.index(c) if c in CLOCKS else 9))
                         for c, names in members.items()}
    for group in ("grid", "channel"):
        counts = Counter(clocks_of_cluster[c] for c in members if kind[c] == group)
        print("spare clusters %s by clock: %s" % (group, ", ".join("%s %d" % item for item in sorted(counts.items()))
                                                  or "none"))

    # make-up of each cluster
    findings = []
    for c, names in sorted(members.items()):
        plan = FULL_CLUSTER if kind[c] == "grid" else CHANNEL_CLUSTER
        held = Counter(map(master, names))
        low, high = FLOPS_PER_CLUSTER[kind[c]]
        extra = sorted(set(held) - set(plan) - {FLOP})
        held[FLOP] = sum(count for cell, count in held.items() if is_flop(cell))
        wrong = ["%s %d of %d" % (cell, held[cell], count) for cell, count in sorted(plan.items()) if held[cell] != count]
        if not low <= held[FLOP] <= high:
            wrong.append("%s %d of %d to %d" % (FLOP, held[FLOP], low, high))
        if wrong or extra:
            findings.append("cluster %s holds %s" % (c, ", ".join(wrong + ["unplanned " + cell for cell in extra])))
        where = {channel_of(centre(n)) for n in names if n in box}
        if kind[c] == "grid" and where != {None}:
            findings.append("grid cluster %s lies in the channel %s" % (c, ", ".join(sorted(filter(None, where)))))
        if kind[c] == "channel" and (len(where) != 1 or None in where):
            findings.append("channel cluster %s lies outside a channel or across two" % c)
    fail_some("cluster findings", findings)

    # area and utilization, cells without fill and decap, as in the floorplan check
    core = [float(v) for v in settings["CORE_AREA"].split()]
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    def area(name):
        b = box[name]
        return (b[2] - b[0]) * (b[3] - b[1])

    cell_area = sum(area(n) for n, (cell, _) in design.components.items()
                    if n in box and not cell.startswith(NOT_PLACEMENT))
    spare_area = sum(area(n) for n in spares if n in box)
    print("spare area: %.0f um2; utilization %.2f%% with spares, %.2f%% without"
          % (spare_area, 100 * cell_area / core_area, 100 * (cell_area - spare_area) / core_area))

    # spares used by the edit table
    edited = defaultdict(dict)
    findings = []
    for row in edits or []:
        name, pin = row["instance"], row["pin"]
        if pin in edited[name]:
            findings.append("edit table moves %s %s twice" % (name, pin))
        edited[name][pin] = row["joins"]
    used = {name for name in edited if name.startswith("spare_")}
    findings += ["edit table uses %s, which is not a spare cell of the layout" % name
                 for name in sorted(used - set(spares))]
    fail_some("edit table findings", findings)
    used &= set(spares)
    left = [n for n in spares if n not in used]
    serving = {cluster[n] for n in left if master(n) in GATES or is_flop(master(n))}

    def serves(name):
        """A used spare serves no other fix, nor does a cluster with no gate
        or flop left."""
        return name not in used and (cluster[name] is None or cluster[name] in serving)

    def group_of(name):
        cell = master(name)
        if is_flop(cell):
            return "flops"
        if cell in GATES:
            return "gates"
        if cell == "sg13g2_antennanp":
            return "diodes"
        return "ties" if cell in ("sg13g2_tielo", "sg13g2_tiehi") else "others"

    chain = {}
    if edits is not None:
        for name in used & set(flops):
            joined = {(owner, pin) for owner, pins in edited.items() for pin, net in pins.items()
                      if net == pins_of[name].get("Q")}
            chain[name] = (scan_source(pins_of[name].get("SCD")), scan_load(pins_of[name].get("Q"), joined))
        by_group = Counter(map(group_of, used))
        print("spares used: %d of %d (%d flops, %d gates, %d diodes)"
              % (len(used), len(spares), by_group["flops"], by_group["gates"], by_group["diodes"]))
        for name in sorted(used):
            clock = " on %s" % spare_clock[name] if name in spare_clock else ""
            pins = " ".join("%s=%s" % (pin, net_of(name, pin)) for pin in sorted(edited[name]))
            scan = " (scan from %s to %s)" % tuple(end or "nothing" for end in chain[name]) if name in chain else ""
            print("spare used: %s %s%s: %s%s" % (name, master(name), clock, pins, scan))

        # used and left by cluster
        print("spares by cluster, used/left:")
        print("  %-14s %7s %7s %7s %5s %9s" % ("cluster", "flops", "gates", "diodes", "ties", "tied pins"))
        total = Counter()
        for c, names in sorted(members.items()):
            count = Counter()
            for name in names:
                count[group_of(name), name in used] += 1
                if group_of(name) == "ties":
                    count["tied pins"] += tie_fanout(name)
            total.update(count)
            print("  %-14s %7s %7s %7s %5d %9d"
                  % ((c,) + tuple("%d/%d" % (count[g, True], count[g, False]) for g in ("flops", "gates", "diodes"))
                     + (count["ties", False], count["tied pins"])))
        print("  %-14s %7s %7s %7s %5d %9d"
              % (("total",) + tuple("%d/%d" % (total[g, True], total[g, False]) for g in ("flops", "gates", "diodes"))
                 + (total["ties", False], total["tied pins"])))

        # used and left by clock net
        print("spare flops by clock, used/left:")
        print("  %-14s %5s %5s" % ("clock", "used", "left"))
        count = Counter((spare_clock[n], n in used) for n in flops)
        for clock in CLOCKS + sorted({c for c in spare_clock.values() if c not in CLOCKS}, key=str):
            print("  %-14s %5d %5d" % (clock or "no clock", count[clock, True], count[clock, False]))
        print("  %-14s %5d %5d" % ("total", len(used & set(flops)), len(flops) - len(used & set(flops))))

    # registers by clock, not counting the used spares' own
    registers = [n for n, (cell, _) in design.components.items()
                 if is_flop(cell) and not n.startswith("spare_") and n in box]
    register_clock = {n: clock_of(n) for n in registers}
    fail_some("registers on no clock", ["register %s: clock not traced to %s" % (n, ", ".join(CLOCKS))
                                        for n in registers if register_clock[n] is None])
    bist = sum(behind_bist_gate(n) for n in registers)
    register_channel = {n: channel_of(centre(n)) for n in registers}
    flop_channel = {n: channel_of(centre(n)) for n in flops if n in box}

    # nearest spare flops left of the same clock, in the register's own
    # channel or outside every channel
    left_word = " left" if edits is not None else ""
    for clock in CLOCKS:
        depth = DEPTH.get(clock, 1)
        ordinal = ORDINAL[depth]
        mine = [n for n in registers if register_clock[n] == clock]
        spare = [n for n in flops if spare_clock[n] == clock and n in box and n not in used]
        if not mine:
            fail("spare coverage %s: no registers on this clock" % clock)
            continue
        if not spare:
            fail("spare coverage %s: %d registers and no spare flop%s on this clock" % (clock, len(mine), left_word))
            continue
        worst = [(-1.0, None, None)] * depth
        beyond = []
        tightest = None
        # in a fixed order, so that a tie for the largest distance always
        # names the same register
        for where in sorted(set(register_channel[n] for n in mine), key=lambda w: w or ""):
            group = [n for n in mine if register_channel[n] == where]
            targets = [n for n in spare if flop_channel[n] == where]
            if not targets:
                fail("spare coverage %s: %d registers in %s and no spare flop of the clock%s there"
                     % (clock, len(group), where or "the core band", left_word))
                continue
            distances, indices, within = ranked([centre(n) for n in group], [centre(n) for n in targets], depth, REACH)
            for n, row, index, count in zip(group, distances, indices, within):
                for rank in range(depth):
                    if np.isfinite(row[rank]) and row[rank] > worst[rank][0]:
                        worst[rank] = (row[rank], n, targets[index[rank]])
                distance = row[depth - 1]
                if distance > REACH:
                    target = targets[index[depth - 1]] if np.isfinite(distance) else None
                    beyond.append((distance, n, target, where, row[0]))
                elif depth > 1 and (tightest is None or (count, -distance) < tightest[:2]):
                    tightest = (count, -distance, n, targets)
        note = " (%d behind the BIST gate)" % bist if clock == "core_clk" else ""
        if worst[0][1] is None:
            continue
        if depth == 1:
            print("spare coverage %s: %d registers%s, %d spare flops%s, largest distance %.1f um (%s to %s)"
                  % ((clock, len(mine), note, len(spare), left_word) + worst[0]))
        else:
            largest = ["largest %sdistance %.1f um, %s to %s" % ((ORDINAL[rank + 1] + " " if rank else "",) + worst[rank])
                       for rank in range(depth) if worst[rank][1] is not None]
            print("spare coverage %s: %d registers, %d spare flops%s, %s with %d within %.0f um (%s)"
                  % (clock, len(mine), len(spare), left_word, "not every register" if beyond else "every register",
                     depth, REACH, "; ".join(largest)))

        # The fewest flops that a register with enough in reach has, and
        # which: the flops whose loss first breaks the rule.
        if tightest is not None:
            count, _, n, targets = tightest
            distances = [(float(np.hypot(*np.subtract(centre(t), centre(n)))), t) for t in targets]
            near = [t for d, t in sorted(distances) if d <= REACH]
            print("spare coverage %s: tightest register %s with %d spare flops%s within %.0f um: %s"
                  % (clock, n, count, left_word, REACH, " ".join(near)))
        if beyond:
            beyond.sort(key=lambda item: (-item[0], item[1]))
            if depth == 1:
                fail("spare coverage %s: %d registers beyond %.0f um of a spare flop of their clock%s"
                     % (clock, len(beyond), REACH, left_word))
            else:
                fail("spare coverage %s: %d registers with fewer than %d spare flops of their clock%s within %.0f um "
                     "(%d with none)" % (clock, len(beyond), depth, left_word, REACH,
                                         sum(first > REACH for *_, first in beyond)))
            lines = []
            for distance, n, target, where, _ in beyond:
                place = " in %s" % where if where else ""
                if target is None:
                    lines.append("spare coverage %s: %s%s has fewer than %d spare flops of its clock%s there"
                                 % (clock, n, place, depth, left_word))
                else:
                    lines.append("spare coverage %s: %s%s lies %.1f um from the %s spare flop%s %s"
                                 % (clock, n, place, distance, ordinal, left_word, target))
            fail_some("%s registers beyond reach" % clock, lines)

    # clock leaves of the spare flops
    # A spare flop hangs on a leaf of the registers of its net around it,
    # where that leaf's load allows: one that sits on a net of spare flops
    # only fails when a leaf of its net's registers, reached from the same
    # root through buffers and inverters alone, has room under the fanout
    # limit within LEAF_REACH of it. The flow moves flops to such leaves
    # within 120 um before legalization, so the check keeps 10 um in hand.
    def ungated_root(net):
        for _ in range(100):
            if net is None or net not in driver:
                return None
            owner, pin = driver[net]
            if owner == "PIN":
                return pin if pin in CLOCKS else None
            if owner in ROOT_GATES:
                return owner
            if not re.match(r"sg13g2_(buf|inv)_", master(owner)):
                return None
            net = pins_of[owner].get("A")
        return None

    register_leaves = defaultdict(list)
    for net, net_loads in loads.items():
        registers_here = [owner for owner, pin in net_loads
                          if owner != "PIN" and pin == "CLK" and is_flop(master(owner)) and not owner.startswith("spare_")]
        if registers_here:
            root = ungated_root(net)
            if root is not None:
                register_leaves[root].append((net, [centre(n) for n in registers_here], len(net_loads)))

    sharing, elsewhere, crowded = [], [], []
    own_leaves = defaultdict(list)
    for name in flops:
        net = pins_of[name].get("CLK")
        others = [owner for owner, pin in loads.get(net, []) if owner != name]
        if net is None:
            elsewhere.append(name)
        elif any(owner != "PIN" and is_flop(master(owner)) and not owner.startswith("spare_") for owner in others):
            sharing.append(name)
        elif all(owner != "PIN" and is_flop(master(owner)) and owner.startswith("spare_") for owner in others):
            own_leaves[net].append(name)
            x, y = centre(name)
            near = sorted((min(abs(rx - x) + abs(ry - y) for rx, ry in points), leaf, count)
                          for leaf, points, count in register_leaves.get(ungated_root(net), []))
            if near:
                print("spare own leaf: %s on %s, nearest register leaf %s with %d loads at %.1f um"
                      % (name, net, near[0][1], near[0][2], near[0][0]))
            room = [item for item in near if item[0] <= LEAF_REACH and item[2] < LEAF_FANOUT]
            if room:
                crowded.append((name, net) + room[0][:2])
        else:
            elsewhere.append(name)
    on_own = sum(len(names) for names in own_leaves.values())
    by_clock = Counter(spare_clock[name] for names in own_leaves.values() for name in names)
    print("spare clock leaves: %d spare flops share a clock net with registers, %d sit on %d nets of spare flops only%s, "
          "%d on other clock nets"
          % (len(sharing), on_own, len(own_leaves),
             " (" + ", ".join("%s %d" % (c, by_clock[c]) for c in CLOCKS if by_clock[c]) + ")" if on_own else "",
             len(elsewhere)))
    fail_some("spare flops on their own leaves with room on a register leaf",
              ["spare clock leaf %s of %s: register leaf %s with room lies %.1f um away"
               % (net, name, leaf, distance) for name, net, distance, leaf in crowded])
    if own_leaves and not crowded:
        print("spare clock leaves: no register leaf of their net with room within %.0f um of a flop on a net of spare "
              "flops only" % LEAF_REACH)

    def gated(gate):
        """The flops and other sinks behind a clock gate, through buffers,
        inverters and further gates."""
        found = []
        nets = [net for pin, net in pins_of[gate].items() if directions[master(gate)].get(pin) == "OUTPUT"]
        seen = set(nets)
        while nets:
            for owner, pin in loads.get(nets.pop(), []):
                cell = "PIN" if owner == "PIN" else master(owner)
                if re.match(r"sg13g2_(buf|inv)_", cell) or re.match(CLOCK_GATE, cell):
                    for out_pin, out_net in pins_of[owner].items():
                        if directions[cell].get(out_pin) == "OUTPUT" and out_net not in seen:
                            seen.add(out_net)
                            nets.append(out_net)
                else:
                    found.append(owner)
        return found

    # No clock gate serves spare flops alone, and none is a spare cell.
    spare_gates = []
    for name, (cell, _) in sorted(design.components.items()):
        if not re.match(CLOCK_GATE, cell):
            continue
        behind = gated(name)
        if name.startswith("spare_"):
            spare_gates.append("spare clock gate %s (%s)" % (name, cell))
        elif behind and all(owner.startswith("spare_") and is_flop(master(owner)) for owner in behind):
            spare_gates.append("clock gate %s drives spare flops only: %s" % (name, " ".join(sorted(behind))))
    print("spare clock gates: %d" % len(spare_gates))
    fail_some("spare clock gates", spare_gates)

    # nearest full cluster from registers outside channels (a figure only)
    grid_cells = [n for n in spares if n in box and cluster[n] and kind[cluster[n]] == "grid" and serves(n)]
    outside = [n for n in registers if register_channel[n] is None]
    distances, indices = nearest([centre(n) for n in outside], [centre(n) for n in grid_cells])
    if len(outside) and grid_cells:
        index = int(distances.argmax())
        print("spare cluster reach outside channels: %d registers, largest distance to a full cluster%s %.1f um (%s to %s)"
              % (len(outside), " with spares left" if edits is not None else "", distances[index], outside[index],
                 cluster[grid_cells[indices[index]]]))
    else:
        fail("spare cluster reach outside channels: %d registers, %d full cluster cells" % (len(outside), len(grid_cells)))

    # nearest cluster of its own channel from each channel register
    for name in sorted(channels):
        group = [n for n in registers if register_channel[n] == name]
        cells = [n for n in spares if n in box and channel_of(centre(n)) == name and serves(n)]
        owners = sorted({cluster[n] for n in cells if cluster[n]})
        if not group:
            print("spare channel %s: no registers, %d clusters" % (name, len(owners)))
            continue
        if not cells:
            fail("spare channel %s: %d registers and no cluster%s" % (name, len(group), left_word))
            continue
        distances, indices = nearest([centre(n) for n in group], [centre(n) for n in cells])
        index = int(distances.argmax())
        target = cluster[cells[indices[index]]]
        print("spare channel %s: %d registers, %d clusters%s, largest distance to a cluster %.1f um (%s to %s)"
              % (name, len(group), len(owners), left_word, distances[index], group[index], target))
        beyond = sorted(((d, n) for n, d in zip(group, distances) if d > REACH), reverse=True)
        if beyond:
            fail("spare channel %s: %d registers beyond %.0f um of a cluster of the channel%s"
                 % (name, len(beyond), REACH, left_word))
            fail_some("registers of %s beyond reach" % name, ["spare channel %s: %s lies %.1f um from the nearest cluster"
                                                         % (name, n, d) for d, n in beyond])

    # tie fanout
    ties = [n for n in spares if master(n) in ("sg13g2_tielo", "sg13g2_tiehi")]
    fanout = {n: tie_fanout(n) for n in ties}
    if ties:
        top = max(ties, key=fanout.get)
        print("spare ties: %d cells, largest fanout %d (%s)" % (len(ties), fanout[top], top))
    fail_some("tie cells over their fanout", ["tie %s drives %d pins" % (n, fanout[n])
                                              for n in ties if fanout[n] > TIE_FANOUT])

    # connections of the spares left, and the pins that the edit table
    # leaves alone on the spares used
    findings, used_findings = [], []
    gates = [n for n in spares if master(n) in GATES]
    for name in gates:
        found = used_findings if name in used else findings
        for pin, direction in sorted(directions[master(name)].items()):
            if pin in edited.get(name, {}):
                continue
            net = pins_of[name].get(pin)
            if direction == "INPUT" and tie_of(name, pin) != "sg13g2_tielo":
                found.append("spare gate %s: %s is on %s, not a tielo output" % (name, pin, net or "no net"))
            if direction == "OUTPUT" and net and loads.get(net):
                found.append("spare gate %s: %s drives %d pins" % (name, pin, len(loads[net])))
    for name in flops:
        found = used_findings if name in used else findings
        if "D" not in edited.get(name, {}) and tie_of(name, "D") != "sg13g2_tielo":
            found.append("spare flop %s: D is on %s, not a tielo output" % (name, net_of(name, "D")))
        if "RESET_B" not in edited.get(name, {}) and tie_of(name, "RESET_B") != "sg13g2_tiehi":
            found.append("spare flop %s: RESET_B is on %s, not a tiehi output" % (name, net_of(name, "RESET_B")))
        if not from_port(pins_of[name].get("SCE"), "scan_en"):
            found.append("spare flop %s: SCE is on %s, not scan_en" % (name, net_of(name, "SCE")))
        if name not in used and pins_of[name].get("SCD") not in driver:
            found.append("spare flop %s: SCD is not on a scan chain" % name)
        if spare_clock[name] is None:
            found.append("spare flop %s: CLK is on %s, not a clock net" % (name, net_of(name, "CLK")))

        # The insertion names each spare flop's output net after the flop,
        # and the net keeps its one chain load beside the new logic.
        if name in used:
            if chain[name][0] is None:
                found.append("spare flop %s: SCD is on %s, not driven by a scan chain" % (name, net_of(name, "SCD")))
            if pins_of[name].get("Q") != name + "_scan_q":
                found.append("spare flop %s: Q is on %s, not its chain net %s_scan_q" % (name, net_of(name, "Q"), name))
            elif chain[name][1] is None:
                found.append("spare flop %s: Q net %s has no single chain load besides the edit table's pins"
                             % (name, net_of(name, "Q")))
    diodes = [n for n in spares if master(n) == "sg13g2_antennanp"]
    for name in diodes:
        found = used_findings if name in used else findings
        connected = sorted(set(pins_of[name]) - set(edited.get(name, {})))
        if connected:
            found.append("spare diode %s: %s connected" % (name, ", ".join(connected)))
    print("spare connections%s: %d gates, %d flops, %d diodes checked, %d findings"
          % (" of the spares left" if edits is not None else "", sum(n not in used for n in gates),
             sum(n not in used for n in flops), sum(n not in used for n in diodes), len(findings)))
    fail_some("connection findings", findings)

    # the edit table against the layout
    if edits is not None:
        for row in edits:
            name, pin = row["instance"], row["pin"]
            if name not in design.components:
                if not name.startswith("spare_"):
                    used_findings.append("edit table moves %s %s, which is not in the layout" % (name, pin))
                continue
            if pin not in directions[master(name)]:
                used_findings.append("edit table moves %s %s, a pin that %s does not have" % (name, pin, master(name)))
                continue
            if pins_of[name].get(pin) != row["joins"]:
                used_findings.append("edited pin %s %s is on %s, the edit table joins it to %s"
                                     % (name, pin, net_of(name, pin), row["joins"]))
            if name in chain and pin in SCAN_PINS:
                used_findings.append("edit table moves %s of spare flop %s, which must stay in its scan chain" % (pin, name))
        print("spare connections of the spares used: %d cells, %d edited pins (%d on other cells), %d findings"
              % (len(used), len(edits), sum(not row["instance"].startswith("spare_") for row in edits),
                 len(used_findings)))
        fail_some("findings on the spares used", used_findings)

    # the record against the layout
    recorded = {}
    removed, resized, moved, reclocked, findings = [], [], [], [], []
    for entry in record:
        name = entry["instance"]
        if name in recorded:
            findings.append("record lists %s twice" % name)
        recorded[name] = entry
        if entry["cluster"] != cluster_of(name):
            findings.append("record puts %s in cluster %s" % (name, entry["cluster"]))
        if name not in design.components:
            removed.append(entry)
            continue
        cell, location = design.components[name]
        if cell != entry["master"]:
            resized.append("spare %s is a %s, record %s" % (name, cell, entry["master"]))
        if location is None or abs(location[0] - entry["x"]) > 5e-4 or abs(location[1] - entry["y"]) > 5e-4 \
                or location[2] != entry["orient"]:
            where = "unplaced" if location is None else "at %.3f %.3f %s" % location[:3]
            moved.append("spare %s is %s, record %.3f %.3f %s" % (name, where, entry["x"], entry["y"], entry["orient"]))
        if name in spare_clock and entry["clock"] != spare_clock[name]:
            if DOMAIN.get(spare_clock[name]) == DOMAIN.get(entry["clock"]):
                reclocked.append(name)
            else:
                findings.append("spare flop %s is on %s, record %s" % (name, spare_clock[name] or "no clock", entry["clock"]))
        if cluster[name] and entry["kind"] != kind[cluster[name]]:
            findings.append("record gives %s the kind %s" % (name, entry["kind"]))
        where = channel_of(centre(name)) if name in box else None
        if entry["kind"] == "channel" and entry["channel"] != where:
            findings.append("record puts %s in the channel %s, layout %s" % (name, entry["channel"], where))
    unrecorded = [n for n in spares if n not in recorded]

    # A flow step before the tree may hang a core spare flop on another core
    # clock net to keep the placed registers covered, so only a change of
    # domain fails.
    print("spare flops on another core clock net than at insertion: %d%s"
          % (len(reclocked), " (%s)" % " ".join(reclocked) if reclocked else ""))
    print("spare record: %d lines, %d removed, %d resized, %d moved, %d spare cells not recorded"
          % (len(record), len(removed), len(resized), len(moved), len(unrecorded)))
    if not record:
        fail("record %s lists no spare cells" % record_path)

    # a cluster that is gone is named once, other removed cells one by one
    lost = defaultdict(list)
    for entry in removed:
        lost[entry["cluster"]].append(entry["instance"])
    recorded_size = Counter(entry["cluster"] for entry in record)
    gone = []
    for c, names in sorted(lost.items()):
        if len(names) == recorded_size[c]:
            gone.append("spare cluster %s removed (all %d recorded cells missing)" % (c, len(names)))
        else:
            gone += ["spare %s removed" % name for name in names]
    fail_some("removed spares", gone)
    fail_some("resized spares", resized)
    fail_some("moved spares", moved)
    fail_some("unrecorded spares", ["spare %s is not in the record" % n for n in unrecorded])
    fail_some("record findings", findings)

    if failures:
        print("FAIL %d findings" % len(failures))
        sys.exit(1)
    print("spare report passed")


if __name__ == "__main__":
    main()
