#!/usr/bin/env python3
"""The release 1.5 change (STATUS[4], SLOPE) walked through the spare cells of the release 1.4 layout.

Usage: spare_walk.py LAYOUT.def spare_cells.csv [SPARE=OTHER ...]

Each SPARE=OTHER argument puts the spare cell OTHER in the place of SPARE,
to try another cluster.
"""
import csv
import re
import sys

from check_floorplan import Def, cell_box, lef_sizes
from spare_report import lef_directions

# The kit's fanout limit, and the minimum-width wire that one 0.24 um2 input
# takes under the cumulative antenna ratio of 200. Wire lengths here are
# Manhattan distances between cell centres, and a routed net runs about 20%
# longer, so a net takes a diode from 200 um of estimated wire.
FANOUT = 8
ANTENNA_WIRE = 240.0
DETOUR = 1.2

# new flops: spare, clock net, function, a register of that logic
FLOPS = [
    ("spare_g07_05_flop3", "back_clk", "slope flag", "u_trk.slope\\[30\\]$_DFFE_PP0P_"),
    ("spare_g08_05_flop0", "core_clk", "snapshot hold bit", "u_count_xfer.request$_DFFE_PP0P_"),
    ("spare_g08_05_flop2", "fabric_clk", "received bit", "u_count_xfer.dst_valid$_DFF_PP0_"),
    ("spare_a03_flop1", "fabric_clk", "STATUS[4]", "u_ahb.status\\[0\\]$_DFF_PP0_"),
]

# Every net of the change and the pins it gains. New nets are named slope_*
# and exactly one of their pins drives them; any other name is a net of the
# layout that the change taps.
NETS = [
    # tracker: slope update (active low), saturation (active low), first data symbol (active low)
    ("_031546_", ["spare_g07_05_nor2_0/A"]),
    ("_064007_", ["spare_g07_05_nor2_0/B"]),
    ("net22663", ["spare_g07_05_o21ai/B1"]),
    ("net20265", ["spare_g07_05_flop3/RESET_B"]),
    ("slope_saturated", ["spare_g07_05_nor2_0/Y", "spare_g07_05_o21ai/A2"]),
    ("slope_flag_next_n", ["spare_g07_05_o21ai/Y", "spare_g07_05_inv0/A"]),
    ("slope_flag_next", ["spare_g07_05_inv0/Y", "spare_g07_05_flop3/D"]),
    ("spare_g07_05_flop3_scan_q", ["spare_g07_05_o21ai/A1", "spare_g08_05_mux2/A1", "spare_g08_05_diode0/A"]),

    # count transfer source: src_idle
    ("_002211_", ["spare_g08_05_mux2/S"]),
    ("slope_hold_next", ["spare_g08_05_mux2/X", "spare_g08_05_flop0/D"]),
    ("spare_g08_05_flop0_scan_q", ["spare_g08_05_mux2/A0", "spare_g08_05_nand2_0/B", "spare_a03_nand3/C",
                                   "spare_a03_diode0/A"]),

    # count transfer destination: load strobe and its inverse
    ("_001946_", ["spare_g08_05_nand2_0/A"]),
    ("net21155", ["spare_g08_05_nand2_1/A"]),
    ("slope_take_n", ["spare_g08_05_nand2_0/Y", "spare_g08_05_a21oi/A1"]),
    ("slope_keep_n", ["spare_g08_05_nand2_1/Y", "spare_g08_05_a21oi/A2"]),
    ("slope_received_next", ["spare_g08_05_a21oi/Y", "spare_g08_05_flop2/D"]),
    ("spare_g08_05_flop2_scan_q", ["spare_g08_05_nand2_1/B", "spare_a03_o21ai/A2", "spare_a03_diode1/A"]),

    # STATUS write strobe, hwdata[4], load strobe, primed, fabric reset
    ("_002482_", ["spare_a03_nand2_0/A"]),
    ("net13868", ["spare_a03_nand2_0/B"]),
    ("slope_clear_n", ["spare_a03_nand2_0/Y", "spare_a03_nand2_1/B"]),
    ("spare_a03_flop1_scan_q", ["spare_a03_nand2_1/A"]),
    ("slope_status_keep_n", ["spare_a03_nand2_1/Y", "spare_a03_o21ai/B1"]),
    ("net15245", ["spare_a03_nand3/A"]),
    ("u_ahb.primed", ["spare_a03_nand3/B"]),
    ("slope_set_n", ["spare_a03_nand3/Y", "spare_a03_o21ai/A1"]),
    ("slope_status_next", ["spare_a03_o21ai/Y", "spare_a03_flop1/D", "spare_a03_a21oi/A2"]),
    ("net20235", ["spare_a03_flop1/RESET_B"]),

    # read data bit 4: STATUS selected, the other registers' bit 4 (active low)
    ("_015423_", ["spare_a03_a21oi/A1"]),
    ("_027047_", ["spare_a03_inv0/A"]),
    ("slope_read_other", ["spare_a03_inv0/Y", "spare_a03_a21oi/B1"]),
    ("slope_read_n", ["spare_a03_a21oi/Y", "_091733_/A"]),
]

# existing pins that leave their net for a new one
MOVED = {"_091733_/A": "_027047_"}

ROOT_GATES = {"u_cg_front.u_cell": "front_clk", "u_cg_back.u_cell": "back_clk"}
CLOCK_PORTS = ("core_clk", "fft_clk", "fabric_clk")

failures = []


def fail(text):
    failures.append(text)
    print("FAIL", text)


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def main():
    if len(sys.argv) < 3:
        raise SystemExit(__doc__)
    layout, record_path = sys.argv[1:3]
    swaps = dict(arg.split("=", 1) for arg in sys.argv[3:])
    try:
        design = Def(layout)
        sizes = lef_sizes()
        directions = lef_directions()
        record = {row["instance"]: row for row in csv.DictReader(open(record_path))}
    except (OSError, SystemExit, KeyError, AttributeError, ValueError) as error:
        print("FAIL spare walk: cannot read its inputs: %s" % error)
        sys.exit(1)

    def swap(pin):
        owner, name = pin.split("/")
        return swaps.get(owner, owner) + "/" + name

    flops = [(swaps.get(s, s), clock, function, reference) for s, clock, function, reference in FLOPS]
    nets = [(net, [swap(p) for p in pins]) for net, pins in NETS]

    # connections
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

    def root_clock(name, through_gates):
        """Clock port or root gate behind a CLK pin; a register-level gate
        is passed only when through_gates is set."""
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
                if not through_gates:
                    return "gated by " + owner
                net = pins_of[owner].get("CLK")
            elif re.match(r"sg13g2_(buf|inv)_", master(owner)):
                net = pins_of[owner].get("A")
            else:
                return None
        return None

    def tied(name, pin):
        net = pins_of.get(name, {}).get(pin)
        return net in driver and driver[net][0] != "PIN" and master(driver[net][0]).startswith("sg13g2_tie")

    # spares used, and each still free
    used = {}
    missing = set()
    for net, pins in nets:
        for pin in pins:
            owner, name = pin.split("/")
            if pin in used:
                fail("%s is given twice (%s, %s)" % (pin, used[pin], net))
            used[pin] = net
            if owner not in design.components:
                if owner not in missing:
                    fail("%s is not in the layout" % owner)
                missing.add(owner)
            elif name not in directions[master(owner)]:
                fail("%s is not a pin of %s" % (pin, master(owner)))
    spares = sorted({p.split("/")[0] for p in used if p.startswith("spare_")})
    for name in spares:
        if name not in record:
            fail("%s is not in the spare record" % name)
        if name not in design.components:
            continue
        for pin, direction in directions[master(name)].items():
            net = pins_of.get(name, {}).get(pin)
            if direction == "INPUT" and pin not in ("CLK", "SCD", "SCE") and net and not tied(name, pin):
                fail("spare %s is taken: %s is on %s" % (name, pin, net))
            if direction == "OUTPUT" and net and pin != "Q":
                fail("spare %s is taken: %s drives %s" % (name, pin, net))
    if failures:
        print("FAIL %d findings" % len(failures))
        sys.exit(1)

    # flops and their clocks
    print("%-20s %-18s %-10s %-10s %-12s %s" % ("flop", "function", "clock", "record", "logic clock", "from logic um"))
    for name, clock, function, reference in flops:
        actual = root_clock(name, False)
        logic = root_clock(reference, True) if reference in design.components else None
        print("%-20s %-18s %-10s %-10s %-12s %.0f" % (name, function, actual, record[name]["clock"], logic,
                                                       manhattan(centre(name), centre(reference))
                                                       if reference in design.components else -1))
        if actual != clock:
            fail("%s is on %s, the %s needs %s" % (name, actual, function, clock))
        if logic != clock:
            fail("%s, the register beside the %s, is on %s, not %s" % (reference, function, logic, clock))

    # nets
    print()
    print("%-26s %-28s %-9s %-24s %7s %7s %7s  %s" % ("net", "driver", "loads", "new pin", "driver", "nearest",
                                                      "wire", "diode"))
    total = 0.0
    for net, pins in nets:
        existing = net in design.nets
        new_pins = [p for p in pins if p not in MOVED]
        if existing:
            if net in driver and driver[net][0] != "PIN":
                source = "%s %s" % (driver[net][0], master(driver[net][0])[7:])
                start = centre(driver[net][0])
            else:
                source = "port %s" % driver[net][1] if net in driver else "no driver"
                start = None
            staying = [o for o, pin in loads[net] if o != "PIN" and MOVED.get(o + "/" + pin) != net]
            placed = [centre(o) for o in staying] + ([start] if start else [])
            before = len(loads[net])
            outputs = [p for p in new_pins if directions[master(p.split("/")[0])][p.split("/")[1]] == "OUTPUT"]
            if outputs:
                fail("%s already has a driver, %s would add one" % (net, ", ".join(outputs)))
        else:
            if not net.startswith("slope_"):
                fail("tapped net %s is not in the layout" % net)
                continue
            outputs = [p for p in new_pins if directions[master(p.split("/")[0])][p.split("/")[1]] == "OUTPUT"]
            if len(outputs) != 1:
                fail("new net %s has %d drivers" % (net, len(outputs)))
                continue
            source = "new, " + outputs[0]
            start = centre(outputs[0].split("/")[0])
            placed = [start]
            before = 0
        for pin, old in MOVED.items():
            if pin in pins and pins_of.get(pin.split("/")[0], {}).get(pin.split("/")[1]) != old:
                fail("%s is not on %s" % (pin, old))
        moved_away = sum(1 for pin, old in MOVED.items() if old == net)
        inputs = [p for p in pins if directions[master(p.split("/")[0])][p.split("/")[1]] != "OUTPUT"]
        after = before + len(inputs) - moved_away
        diode = [p for p in pins if master(p.split("/")[0]) == "sg13g2_antennanp"]

        # branches to the new pins, nearest first
        wire = 0.0
        rows = []
        todo = [p for p in pins if p not in outputs]
        while todo:
            choice = min(todo, key=lambda p: min(manhattan(centre(p.split("/")[0]), q) for q in placed))
            where = centre(choice.split("/")[0])
            branch = min(manhattan(where, q) for q in placed)
            from_driver = manhattan(where, start) if start else float("nan")
            nearest = min([manhattan(where, centre(o)) for o in staying] or [branch]) if existing else branch
            rows.append((choice, from_driver, nearest, branch))
            wire += branch
            placed.append(where)
            todo.remove(choice)
        total += wire
        for index, (pin, from_driver, nearest, branch) in enumerate(rows):
            first = index == 0
            print("%-26s %-28s %-9s %-24s %7.0f %7.0f %7.0f  %s" % (
                net if first else "", source[:28] if first else "", "%d -> %d" % (before, after) if first else "",
                pin, from_driver, nearest, branch, diode[0].split("/")[0] if first and diode else ""))
        if after > FANOUT:
            fail("%s would have %d loads, over the fanout limit of %d; it needs a spare buf_2" % (net, after, FANOUT))
        if wire * DETOUR > ANTENNA_WIRE and not diode:
            fail("%s takes %.0f um of new wire and names no diode" % (net, wire))
        print("%-26s %-28s %-9s %-24s %7s %7s %7.1f" % ("", "", "", "net total", "", "", wire))

    # clusters
    print()
    clusters = {}
    for name in spares:
        clusters.setdefault(record[name]["cluster"], []).append(name[len(record[name]["cluster"]) + 1:])
    for cluster, members in sorted(clusters.items()):
        print("cluster %s: %s" % (cluster, " ".join(members)))
    gates = [n for n in spares if not re.match(r"sg13g2_(sdf|antenna)", master(n))]
    print("%d flops, %d gates, %d diodes, %.0f um of new wire" % (len(flops), len(gates),
                                                                 sum(master(n) == "sg13g2_antennanp" for n in spares), total))

    if failures:
        print("FAIL %d findings" % len(failures))
        sys.exit(1)
    print("spare walk passed")


if __name__ == "__main__":
    main()
