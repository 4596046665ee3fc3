#!/usr/bin/env python3
"""The release 1.5 change (STATUS[4], SLOPE) walked through the spare cells of the release 1.4 layout.

Usage: spare_walk.py LAYOUT.def spare_cells.csv EDITS.csv ARRIVALS_SLOW ARRIVALS_FAST [PATHS_FAST]

EDITS.csv is the edit table (instance,pin,leaves,joins). The arrival files
hold the clock arrival of every register at one corner, and PATHS_FAST the
new paths' slack at the fast corner with the edits applied before routing,
as scripts/spare_walk_clocks.tcl writes them.
"""
import csv
import re
import sys
from collections import defaultdict

from check_floorplan import Def, cell_box, lef_sizes
from spare_report import lef_directions

# The kit's fanout limit. Wire lengths are Manhattan distances between cell
# centres; a routed net runs about 20% longer. A net over ANTENNA_WIRE of
# estimated wire on one gate is flagged for the antenna check of the routed
# layout, which judges it.
FANOUT = 8
ANTENNA_WIRE = 240.0
DETOUR = 1.2

# Layers that the ECO holds (Specification, Metal-only ECO of the slope limit flag)
HELD = ("Metal5", "TopMetal1", "TopMetal2", "Via4", "TopVia1", "TopVia2")

# Port registers clock within 2% of the period or 300 ps of their mean;
# the walk takes the narrower.
FABRIC_PERIOD = 20.0
PORT_WINDOW = min(0.02 * FABRIC_PERIOD, 0.3)

# new flops: spare, clock net, function, the register beside it, and the
# register whose reset it takes (None: no reset)
FLOPS = [
    ("spare_g08_07_flop0", "back_clk", "slope flag", "u_trk.slope\\[30\\]$_DFFE_PP0P_", "u_trk.slope\\[30\\]$_DFFE_PP0P_"),
    ("spare_g06_05_flop0", "core_clk", "flag sent", "u_count_xfer.request$_DFFE_PP0P_", None),
    ("spare_a03_flop0", "core_clk", "hold bit", "u_count_xfer.request$_DFFE_PP0P_", None),
    ("spare_g08_04_flop2", "fabric_clk", "received bit", "u_count_xfer.dst_valid$_DFF_PP0_", None),
    ("spare_g08_05_flop2", "fabric_clk", "STATUS[4]", "u_ahb.status\\[0\\]$_DFF_PP0_", "u_ahb.status\\[0\\]$_DFF_PP0_"),
]
STATUS_FLOP = "spare_g08_05_flop2"
STATUS_NEIGHBOUR = "u_ahb.status\\[0\\]$_DFF_PP0_"
AHB_PREFIX = "ahb_"

ROOT_GATES = {"u_cg_front.u_cell": "front_clk", "u_cg_back.u_cell": "back_clk"}
CLOCK_PORTS = ("core_clk", "fft_clk", "fabric_clk")

failures = []


def fail(text):
    failures.append(text)
    print("FAIL", text)


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def net_layers(path):
    """Routing and via layers of every net's wiring in the NETS section."""
    layers = defaultdict(set)
    inside = False
    name = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            match = re.match(r"\s*- (\S+)", line)
            if match:
                name = match.group(1)
            if name is None:
                continue
            for layer in re.findall(r"(?:ROUTED|NEW) (\S+)", line):
                layers[name].add(layer)
            for via in re.findall(r"\) (\S*Via\S*)", line):
                layers[name].add(re.sub(r"_.*", "", via))
    return layers


def read_arrivals(path, corner):
    arrivals = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 5 and fields[:2] == ["walk", "arrival"] and fields[2] == corner:
                arrivals[fields[3]] = float(fields[4])
    if not arrivals:
        raise ValueError("no %s arrivals in %s" % (corner, path))
    return arrivals


def main():
    if len(sys.argv) not in (6, 7):
        raise SystemExit(__doc__)
    layout, record_path, edits_path, slow_path, fast_path = sys.argv[1:6]
    paths_path = sys.argv[6] if len(sys.argv) == 7 else None
    try:
        design = Def(layout)
        sizes = lef_sizes()
        directions = lef_directions()
        record = {row["instance"]: row for row in csv.DictReader(open(record_path))}
        edits = list(csv.DictReader(open(edits_path)))
        arrivals = {"slow": read_arrivals(slow_path, "slow"), "fast": read_arrivals(fast_path, "fast")}
        layers = net_layers(layout)
        new_paths = []
        if paths_path:
            for line in open(paths_path):
                fields = line.split()
                if fields[:2] == ["walk", "path"]:
                    new_paths.append(fields[2:])
    except (OSError, SystemExit, KeyError, AttributeError, ValueError) as error:
        print("FAIL spare walk: cannot read its inputs: %s" % error)
        sys.exit(1)
    if not edits or set(edits[0]) != {"instance", "pin", "leaves", "joins"}:
        print("FAIL spare walk: the edit table has no rows or other columns")
        sys.exit(1)

    # connections before the edit
    pins_of = {}
    driver = {}
    loads = {}
    for net, connections in design.nets.items():
        loads[net] = []
        for owner, pin in connections:
            pins_of.setdefault(owner, {})[pin] = net
            if owner == "PIN":
                output = design.directions.get(pin) == "INPUT"
            else:
                output = directions[design.components[owner][0]].get(pin) == "OUTPUT"
            if output:
                driver[net] = (owner, pin)
            else:
                loads[net].append((owner, pin))

    def master(name):
        return design.components[name][0]

    def centre(name):
        box = cell_box(design, sizes, name)
        return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)

    def is_output(owner, pin):
        return directions[master(owner)].get(pin) == "OUTPUT"

    def root_clock(name):
        net = pins_of.get(name, {}).get("CLK")
        for _ in range(100):
            if net not in driver:
                return None
            owner, pin = driver[net]
            if owner == "PIN":
                return pin if pin in CLOCK_PORTS else None
            if owner in ROOT_GATES:
                return ROOT_GATES[owner]
            if master(owner).startswith("sg13g2_slgcp"):
                net = pins_of[owner].get("CLK")
            elif re.match(r"sg13g2_(buf|inv)_", master(owner)):
                net = pins_of[owner].get("A")
            else:
                return None
        return None

    def source_of(net):
        """The cell behind buffers and inverters, and the parity of the inversions."""
        inversions = 0
        for _ in range(60):
            if net not in driver:
                return (None, inversions % 2)
            owner, pin = driver[net]
            if owner == "PIN":
                return ("port " + pin, inversions % 2)
            if re.match(r"sg13g2_inv_", master(owner)):
                inversions += 1
            elif not re.match(r"sg13g2_buf_", master(owner)):
                return (owner, inversions % 2)
            net = pins_of[owner].get("A")
        return (None, inversions % 2)

    def tied(net):
        return net in driver and driver[net][0] != "PIN" and master(driver[net][0]).startswith("sg13g2_tie")

    # the table against the layout
    gained = defaultdict(list)
    lost = defaultdict(list)
    seen = set()
    for row in edits:
        owner, pin, leaves, joins = row["instance"], row["pin"], row["leaves"], row["joins"]
        key = owner + "/" + pin
        if key in seen:
            fail("%s is given twice" % key)
        seen.add(key)
        if owner not in design.components:
            fail("%s is not in the layout" % owner)
            continue
        if pin not in directions[master(owner)]:
            fail("%s is not a pin of %s" % (pin, master(owner)))
            continue
        actual = pins_of.get(owner, {}).get(pin, "-")
        if actual != leaves:
            fail("%s is on %s, the table says %s" % (key, actual, leaves))
        if owner.startswith("spare_") and leaves != "-" and not tied(leaves) and not is_output(owner, pin):
            fail("spare %s is taken: it is on %s" % (key, leaves))
        if leaves != "-":
            lost[leaves].append(key)
        gained[joins].append(key)
    spares = sorted({r["instance"] for r in edits if r["instance"].startswith("spare_")})
    for name in spares:
        if name not in record:
            fail("%s is not in the spare record" % name)
    if failures:
        print("FAIL %d findings" % len(failures))
        sys.exit(1)

    # flops: clock traced through the tree, reset, scan enable, arrivals
    print("%-20s %-22s %-10s %-10s %-9s %8s %8s %6s  %s" % (
        "flop", "function", "clock", "beside", "reset", "slow ns", "fast ns", "um", "register beside it"))
    scan_enable = source_of(pins_of[FLOPS[0][0]].get("SCE"))
    for name, clock, function, reference, reset_reference in FLOPS:
        actual = root_clock(name)
        beside = root_clock(reference)
        if actual != clock:
            fail("%s is on %s, the %s needs %s" % (name, actual, function, clock))
        if beside != clock:
            fail("%s, the register beside the %s, is on %s, not %s" % (reference, function, beside, clock))
        if source_of(pins_of[name].get("SCE"))[0] != "port scan_en":
            fail("%s has its scan enable on %s, not scan_en" % (name, pins_of[name].get("SCE")))
        reset_net = next((r["joins"] for r in edits if r["instance"] == name and r["pin"] == "RESET_B"), None)
        if reset_reference:
            wanted = source_of(pins_of[reset_reference]["RESET_B"])
            if reset_net is None or source_of(reset_net) != wanted:
                fail("%s takes reset %s, not the reset of %s" % (name, reset_net, reset_reference))
            reset = reset_net
        else:
            if reset_net is not None:
                fail("%s, the %s, must have no reset" % (name, function))
            reset = "none"
        print("%-20s %-22s %-10s %-10s %-9s %8.4f %8.4f %6.0f  %s" % (
            name, function, actual, beside, reset, arrivals["slow"].get(name, float("nan")),
            arrivals["fast"].get(name, float("nan")), manhattan(centre(name), centre(reference)), reference))
    print("scan enable of the spare flops: %s" % (scan_enable[0],))

    # STATUS[4] is a port register: inside the port window, and no later than STATUS[0]
    ahb_registers = set()
    cell_loads = defaultdict(list)
    for net, net_loads in loads.items():
        for owner, pin in net_loads:
            cell_loads[net].append((owner, pin))
    frontier = [net for net, (owner, pin) in driver.items() if owner == "PIN" and pin.startswith(AHB_PREFIX)]
    visited = set(frontier)
    while frontier:
        net = frontier.pop()
        for owner, pin in cell_loads[net]:
            if owner == "PIN":
                continue
            if "CLK" in directions[master(owner)]:
                if pin == "D":
                    ahb_registers.add(owner)
                continue
            for out_pin, out_net in pins_of[owner].items():
                if is_output(owner, out_pin) and out_net not in visited:
                    visited.add(out_net)
                    frontier.append(out_net)
    frontier = [net for net, net_loads in loads.items() if any(o == "PIN" and p.startswith(AHB_PREFIX) for o, p in net_loads)]
    visited = set(frontier)
    while frontier:
        net = frontier.pop()
        if net not in driver or driver[net][0] == "PIN":
            continue
        owner, pin = driver[net]
        if "CLK" in directions[master(owner)]:
            ahb_registers.add(owner)
            continue
        for in_pin, in_net in pins_of[owner].items():
            if not is_output(owner, in_pin) and in_net not in visited:
                visited.add(in_net)
                frontier.append(in_net)
    print()
    for corner in ("slow", "fast"):
        port_registers = [n for n in ahb_registers if n in arrivals[corner]]
        own = arrivals[corner].get(STATUS_FLOP)
        neighbour = arrivals[corner].get(STATUS_NEIGHBOUR)
        fabric_ports = [arrivals[corner][n] for n in port_registers if root_clock(n) == "fabric_clk"]
        mean = sum(fabric_ports) / len(fabric_ports)
        print("%s corner: STATUS[4] spare %.4f ns, u_ahb.status[0] %.4f ns, mean of %d fabric port registers %.4f ns, "
              "window +-%.3f ns" % (corner, own, neighbour, len(fabric_ports), mean, PORT_WINDOW))
        if abs(own - mean) > PORT_WINDOW:
            fail("%s clocks %.4f ns from the port registers' mean at the %s corner" % (STATUS_FLOP, own - mean, corner))
        if own > neighbour:
            fail("%s clocks %.4f ns after u_ahb.status[0] at the %s corner" % (STATUS_FLOP, own - neighbour, corner))
    for corner, check, endpoint, slack, start in new_paths:
        print("new path, %s corner, %s: %s from %s, slack %s ns (edits applied, placement estimate on the new nets)" % (
            corner, "hold" if check == "min" else "setup", endpoint, start, slack))
    port_hold = [float(p[3]) for p in new_paths if p[0] == "fast" and p[1] == "min" and p[4].startswith("ahb_hwdata")]
    if paths_path and not port_hold:
        fail("no fast-corner hold path from ahb_hwdata to the STATUS[4] spare")
    if any(s < 0 for s in port_hold):
        fail("the new port path misses hold at the fast corner before the edit")

    # nets
    print()
    print("%-28s %-30s %-8s %-24s %7s %7s %6s  %-8s %s" % (
        "net", "driver", "loads", "new pin", "driver", "nearest", "wire", "routing", "base layers"))
    total = 0.0
    rerouted = 0
    for net in sorted(set(gained) | set(lost), key=lambda n: (not n.startswith("slope_"), n)):
        existing = net in design.nets
        new_pins = gained.get(net, [])
        outputs = [p for p in new_pins if is_output(*p.split("/"))]
        base = sorted(layers.get(net, ()))
        held = [layer for layer in base if layer.startswith(HELD)]
        if existing:
            if net in driver and driver[net][0] != "PIN":
                source = "%s %s" % (driver[net][0], master(driver[net][0])[7:])
                start = centre(driver[net][0])
            else:
                source = "port %s" % driver[net][1] if net in driver else "no driver"
                start = None
            if outputs:
                fail("%s already has a driver, %s would add one" % (net, ", ".join(outputs)))
            staying = [o for o, pin in loads[net] if o != "PIN" and o + "/" + pin not in lost[net]]
            before = len(loads[net])
        else:
            if not net.startswith("slope_"):
                fail("net %s is not in the layout and not a new slope_ net" % net)
                continue
            if len(outputs) != 1:
                fail("new net %s has %d drivers" % (net, len(outputs)))
                continue
            source = "new, " + outputs[0]
            start = centre(outputs[0].split("/")[0])
            staying = []
            before = 0
        inputs = [p for p in new_pins if p not in outputs]
        after = before + len(inputs) - len(lost[net])
        branch = existing and held and not lost[net] and not outputs
        routing = "branch" if branch else "whole"
        rerouted += 1
        if held and not branch:
            fail("%s has base wiring on %s and would be routed whole" % (net, ", ".join(held)))

        placed = [centre(o) for o in staying] + ([start] if start else [])
        wire = 0.0
        rows = []
        todo = list(inputs)
        while todo and placed:
            choice = min(todo, key=lambda p: min(manhattan(centre(p.split("/")[0]), q) for q in placed))
            where = centre(choice.split("/")[0])
            step = min(manhattan(where, q) for q in placed)
            from_driver = manhattan(where, start) if start else float("nan")
            nearest = min([manhattan(where, centre(o)) for o in staying] or [step])
            rows.append((choice, from_driver, nearest, step))
            wire += step
            placed.append(where)
            todo.remove(choice)
        total += wire
        if not rows:
            rows.append(("(pins leave)", float("nan"), float("nan"), 0.0))
        for index, (pin, from_driver, nearest, step) in enumerate(rows):
            first = index == 0
            print("%-28s %-30s %-8s %-24s %7.0f %7.0f %6.0f  %-8s %s" % (
                net if first else "", source[:30] if first else "", "%d -> %d" % (before, after) if first else "",
                pin, from_driver, nearest, step, routing if first else "", " ".join(base) if first else ""))
        if after > FANOUT:
            fail("%s would have %d loads, over the fanout limit of %d" % (net, after, FANOUT))
        if wire * DETOUR > ANTENNA_WIRE and not any(master(p.split("/")[0]) == "sg13g2_antennanp" for p in new_pins):
            print("%-28s note: %.0f um of new wire and no diode; the routed layout's antenna check decides" % ("", wire))

    # clusters, spares used and left
    print()
    clusters = defaultdict(list)
    for name in spares:
        clusters[record[name]["cluster"]].append(name[len(record[name]["cluster"]) + 1:])
    for cluster, members in sorted(clusters.items()):
        print("cluster %s: %s" % (cluster, " ".join(members)))
    gates = [n for n in spares if not re.match(r"sg13g2_(sdf|antenna)", master(n))]
    diodes = [n for n in spares if master(n) == "sg13g2_antennanp"]
    print("%d flops, %d gates, %d diodes; %d nets changed; %.0f um of new wire (estimate)" % (
        len(FLOPS), len(gates), len(diodes), rerouted, total))

    if failures:
        print("FAIL %d findings" % len(failures))
        sys.exit(1)
    print("spare walk passed")


if __name__ == "__main__":
    main()
