#!/usr/bin/env python3
"""Hold the placed mdet layout and the flow's settings to the floorplan and scan plan.

Usage: check_floorplan.py PLACED.def flow/config.mk
"""
import fnmatch
import glob
import os
import re
import sys
from collections import defaultdict

# The plan's figures
ASPECT = 1.5
UTILIZATION_MAX = 52.0
UTILIZATION_MIN = 44.0
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SIDES = {
    "W": ["core_clk", "fft_clk", "fft_rst_n", "fft_*"],
    "E": ["llr_*"],
    "N": ["fabric_clk", "fabric_rst_n", "ahb_*"],
    "S": ["core_rst_n", "test_mode", "scan_en", "scan_in*", "scan_out*", "tap_*"],
}
MACROS = {
    "u_symbuf0": "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "u_symbuf1": "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "u_chraw0": "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "u_chraw1": "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "u_qmem0": "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "u_qmem1": "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "u_rmem": "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "u_sinrmem": "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "u_llrfifo0": "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "u_llrfifo1": "RM_IHPSG13_2P_256x32_c2_bm_bist",
}
TAPS = {"N": [1 / 6, 1 / 2, 5 / 6], "S": [1 / 3, 2 / 3]}
# each VSS pin 40 um east of its VDD pin, both centred 6.24 um from the die edge
TAP_EAST = {"VDD": 0.0, "VSS": 40.0}
TAP_EDGE = 6.24
SCAN_PLAN = ["core_clk"] * 6 + ["fft_clk", "fabric_clk"]
SITE = (0.48, 3.78)
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO"}
NOT_PLACEMENT = ("sg13g2_fill", "sg13g2_decap")

failures = []


def fail(text):
    failures.append(text)
    print("FAIL", text)


def read_settings(path):
    text = open(path).read().replace("\\\n", " ")
    settings = {}
    for line in text.splitlines():
        match = re.match(r"\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*)$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


def lef_sizes():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/ihp-sg13g2/lef")
    sram = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_sram/lef")
    files = [os.path.join(platform, "sg13g2_stdcell.lef")] + glob.glob(os.path.join(sram, "RM_IHPSG13_*.lef"))
    sizes = {}
    for path in files:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    if not sizes:
        raise SystemExit("check_floorplan: no cell sizes found in the kit's LEF files")
    return sizes


class Def:
    def __init__(self, path):
        self.components = {}
        self.pins = {}
        self.directions = {}
        self.nets = {}
        self.blockages = []
        self.special = defaultdict(list)
        text = open(path).read()
        self.dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
        self.die = [v / self.dbu for v in die]
        self.components_section(self.section(text, "COMPONENTS"))
        self.pins_section(self.section(text, "PINS"))
        self.nets_section(self.section(text, "NETS"))
        self.special_section(self.section(text, "SPECIALNETS"))
        self.blockages_section(self.section(text, "BLOCKAGES", required=False))

    @staticmethod
    def section(text, name, required=True):
        match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.M | re.S)
        if not match:
            if required:
                raise SystemExit("check_floorplan: the DEF has no %s section" % name)
            return ""
        return match.group(1)

    @staticmethod
    def statements(body):
        return [s.strip() for s in body.split(";") if s.strip().startswith("-")]

    def components_section(self, body):
        for statement in self.statements(body):
            match = re.match(r"- (\S+) (\S+)(.*)$", statement, re.S)
            if not match:
                raise SystemExit("check_floorplan: unparsed component: " + statement[:80])
            name, master, rest = match.groups()
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
            location = None
            if place:
                location = (int(place.group(2)) / self.dbu, int(place.group(3)) / self.dbu, place.group(4), place.group(1))
            self.components[name] = (master, location)

    def pins_section(self, body):
        for statement in self.statements(body):
            name = statement.split()[1]
            net = re.search(r"\+ NET (\S+)", statement).group(1)
            ports = []
            for port in re.split(r"\+ PORT", statement)[1:] or [statement]:
                layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
                place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", port)
                if not layer or not place:
                    raise SystemExit("check_floorplan: unplaced or unparsed pin " + name)
                x, y = int(place.group(1)) / self.dbu, int(place.group(2)) / self.dbu
                ports.append((layer.group(1), x, y))
            direction = re.search(r"\+ DIRECTION (\S+)", statement)
            self.pins[name] = (net, ports, "USE POWER" in statement or "USE GROUND" in statement)
            self.directions[name] = direction.group(1) if direction else ""


    def nets_section(self, body):
        for statement in self.statements(body):
            name = statement.split()[1]
            # connections only: a routed DEF follows them with its wires
            connections = re.split(r"\s\+ ", statement)[0]
            self.nets[name] = re.findall(r"\( (\S+) (\S+) \)", connections)

    def special_section(self, body):
        for statement in self.statements(body):
            name = statement.split()[1]
            for layer, width, x1, y1, x2, y2 in re.findall(
                    r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)", statement):
                x2 = x1 if x2 == "*" else x2
                y2 = y1 if y2 == "*" else y2
                self.special[name].append((layer, int(width) / self.dbu, int(x1) / self.dbu, int(y1) / self.dbu,
                                           int(x2) / self.dbu, int(y2) / self.dbu))

    def blockages_section(self, body):
        for statement in self.statements(body):
            if "PLACEMENT" not in statement:
                continue
            box = [int(v) / self.dbu for v in re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement).groups()]
            self.blockages.append(("+ SOFT" in statement, box))


def cell_box(design, sizes, name):
    master, (x, y, orient, _) = design.components[name]
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return [x, y, x + width, y + height]


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    design = Def(sys.argv[1])
    settings = read_settings(sys.argv[2])
    sizes = lef_sizes()
    for key in ("DIE_AREA", "CORE_AREA", "MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "MACRO_KEEPOUT", "MACRO_CHANNEL", "SCAN_CHAINS"):
        if key not in settings:
            raise SystemExit("check_floorplan: the flow settings have no " + key)

    # outline
    die = [float(v) for v in settings["DIE_AREA"].split()]
    core = [float(v) for v in settings["CORE_AREA"].split()]
    if [round(v, 3) for v in die] != [round(v, 3) for v in design.die]:
        fail("die %s in the DEF, %s in the settings" % (design.die, die))
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    if abs(die_width / die_height - ASPECT) > 0.002 * ASPECT:
        fail("die aspect %.4f, plan %.1f" % (die_width / die_height, ASPECT))
    for index, pitch in ((0, SITE[0]), (1, 0.42)):
        if abs(core[index] / pitch - round(core[index] / pitch)) > 1e-6:
            fail("core origin %.3f is off the %.2f um track grid" % (core[index], pitch))
    print("check outline: die %.2f x %.2f um, core %.2f x %.2f um" % (die_width, die_height, core[2] - core[0], core[3] - core[1]))

    # macros: names, masters, orientation and rows
    macros = {}
    for instance, master in MACROS.items():
        name = instance + ".u_macro"
        if name not in design.components:
            fail("macro %s is missing" % name)
            continue
        placed_master, location = design.components[name]
        if placed_master != master:
            fail("%s is a %s, plan %s" % (name, placed_master, master))
        if location is None or location[3] not in ("FIXED", "FIRM"):
            fail("%s is not fixed" % name)
            continue
        macros[name] = cell_box(design, sizes, name)
    for name, (master, location) in design.components.items():
        if master.startswith("RM_IHPSG13") and name not in macros and name.replace(".u_macro", "") not in MACROS:
            fail("macro %s is not in the plan" % name)
    middle = (core[1] + core[3]) / 2
    rows = defaultdict(list)
    for name, box in macros.items():
        orient = design.components[name][1][2]
        north = box[1] + box[3] > 2 * middle
        if orient != ("N" if north else "FS"):
            fail("%s is turned %s, so its pins do not face the core" % (name, orient))
        if box[0] < core[0] - 1e-6 or box[2] > core[2] + 1e-6 or box[1] < core[1] - 1e-6 or box[3] > core[3] + 1e-6:
            fail("%s lies outside the core" % name)
        if abs((box[0] - core[0]) / SITE[0] - round((box[0] - core[0]) / SITE[0])) > 1e-6:
            fail("%s is off the site grid" % name)
        if abs((box[1] - core[1]) / SITE[1] - round((box[1] - core[1]) / SITE[1])) > 1e-6:
            fail("%s is off the row grid" % name)
        pin_edge = box[1] if north else box[3]
        rows[("N" if north else "S", round(pin_edge, 3))].append(name)
    channel = float(settings["MACRO_CHANNEL"])
    names = list(macros)
    for first in names:
        for second in names:
            a, b = macros[first], macros[second]
            if first < second and overlap(a, b):
                fail("%s overlaps %s" % (first, second))
            if first != second and a[0] < b[2] and b[0] < a[2] and b[3] <= a[1] and a[1] - b[3] < channel - 1e-6:
                fail("channel between %s and %s is %.2f um, plan %.0f" % (first, second, a[1] - b[3], channel))
    print("check macros: %d in %d rows" % (len(macros), len(rows)))

    # keep-outs: no cell within the keep-out of a macro, and soft blockages at
    # the mouths of every channel between stacked macros
    keepout = float(settings["MACRO_KEEPOUT"])
    cell_area = 0.0
    intruders = 0
    for name, (master, location) in design.components.items():
        if name in macros or master.startswith(NOT_PLACEMENT):
            continue
        if location is None:
            fail("cell %s is not placed" % name)
            continue
        box = cell_box(design, sizes, name)
        cell_area += (box[2] - box[0]) * (box[3] - box[1])
        for macro_box in macros.values():
            grown = [macro_box[0] - keepout, macro_box[1] - keepout, macro_box[2] + keepout, macro_box[3] + keepout]
            if overlap(box, grown):
                intruders += 1
                if intruders <= 10:
                    fail("cell %s lies within the keep-out of a macro" % name)
    soft = [box for is_soft, box in design.blockages if is_soft]
    mouths = 0
    for first in names:
        for second in names:
            upper, lower = macros[first], macros[second]
            if first == second or not (lower[3] < upper[1] <= lower[3] + 2 * channel):
                continue
            left, right = max(upper[0], lower[0]), min(upper[2], lower[2])
            if right <= left:
                continue
            for end in (left, right):
                if not any(box[0] <= end <= box[2] and box[1] <= lower[3] + 1 and box[3] >= upper[1] - 1 for box in soft):
                    fail("no soft blockage at the mouth x=%.1f of the channel under %s" % (end, first))
                else:
                    mouths += 1
    print("check keep-outs: %d cells within %.0f um of a macro, %d channel mouths blocked" % (intruders, keepout, mouths))

    # utilization over the core
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macro_area = sum((b[2] - b[0]) * (b[3] - b[1]) for b in macros.values())
    utilization = 100.0 * (cell_area + macro_area) / core_area
    if not UTILIZATION_MIN <= utilization <= UTILIZATION_MAX:
        fail("utilization %.1f%% lies outside %.0f to %.0f%%" % (utilization, UTILIZATION_MIN, UTILIZATION_MAX))
    print("check utilization: %.1f%% (cells %.0f um2, macros %.0f um2)" % (utilization, cell_area, macro_area))

    # pin sides and gaps
    free = {}
    for side in ("N", "S"):
        covered = sorted((macros[n][0], macros[n][2]) for (s, _), row in rows.items() if s == side for n in row)
        gaps, start = [], core[0]
        for left, right in covered:
            if left > start:
                gaps.append((start, left))
            start = max(start, right)
        if core[2] > start:
            gaps.append((start, core[2]))
        free[side] = gaps
    north_low = min([b[1] for n, b in macros.items() if b[1] > middle] or [core[3]])
    south_high = max([b[3] for n, b in macros.items() if b[3] < middle] or [core[1]])
    placed = 0
    for name, (net, ports, supply) in design.pins.items():
        if supply:
            continue
        bare = re.sub(r"\[\d+\]$", "", name)
        sides = [side for side, patterns in SIDES.items() if any(fnmatch.fnmatchcase(bare, p) for p in patterns)]
        if len(sides) != 1:
            fail("port %s has %d planned sides" % (name, len(sides)))
            continue
        for layer, x, y in ports:
            edge = {"W": abs(x - die[0]), "E": abs(x - die[2]), "S": abs(y - die[1]), "N": abs(y - die[3])}
            side = min(edge, key=edge.get)
            if side != sides[0]:
                fail("port %s lies on the %s edge, plan %s" % (name, side, sides[0]))
            elif side in "NS" and not any(left + keepout <= x <= right - keepout for left, right in free[side]):
                fail("port %s at x=%.1f is not in a gap of the %s macro rows" % (name, x, side))
            elif side in "WE" and not south_high <= y <= north_low:
                fail("port %s at y=%.1f faces a macro row" % (name, y))
            if layer not in SIGNAL_LAYERS:
                fail("port %s is on %s" % (name, layer))
            placed += 1
    print("check pin sides: %d signal pins" % placed)

    # supply taps
    for net in ("VDD", "VSS"):
        if net not in design.pins:
            fail("%s has no pins" % net)
            continue
        ports = design.pins[net][1]
        expected = [(side, die[0] + share * die_width + TAP_EAST[net]) for side, shares in TAPS.items()
                    for share in shares]
        for side, x in expected:
            y = die[3] if side == "N" else die[1]
            if not any(layer == "TopMetal2" and abs(px - x) < 1.0 and abs(py - y) < 30.0 for layer, px, py in ports):
                fail("%s has no TopMetal2 tap at x=%.1f on the %s edge" % (net, x, side))
        if len(ports) != len(expected):
            fail("%s has %d pins, plan %d taps" % (net, len(ports), len(expected)))
    print("check supply taps: %d per rail" % sum(len(v) for v in TAPS.values()))

    # routing layers: signals on Metal1 to Metal5, and Metal5 supply straps only over the macros
    order = SIGNAL_LAYERS
    for key in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER"):
        if settings[key] not in order:
            fail("%s is %s, outside Metal1 to Metal5" % (key, settings[key]))
    metal5 = 0
    for net, shapes in design.special.items():
        for layer, width, x1, y1, x2, y2 in shapes:
            if layer != "Metal5" or width == 0:
                continue
            metal5 += 1
            box = [min(x1, x2), min(y1, y2) - width / 2, max(x1, x2), max(y1, y2) + width / 2]
            if not any(box[0] >= m[0] - keepout and box[2] <= m[2] + keepout and box[1] >= m[1] - keepout and box[3] <= m[3] + keepout
                       for m in macros.values()):
                fail("%s Metal5 strap at (%.1f %.1f) lies outside the macros" % (net, x1, y1))
    print("check routing layers: %s to %s, %d Metal5 supply straps over macros" % (settings["MIN_ROUTING_LAYER"], settings["MAX_ROUTING_LAYER"], metal5))

    check_scan(design, settings)

    if failures:
        print("FAIL %d findings" % len(failures))
        sys.exit(1)
    print("check passed")


def check_scan(design, settings):
    plan = settings["SCAN_CHAINS"].split()
    planned = []
    for clock, count in zip(plan[0::2], plan[1::2]):
        planned += [clock] * int(count)
    if planned != SCAN_PLAN:
        fail("SCAN_CHAINS gives %s, plan %s" % (planned, SCAN_PLAN))

    # pin connections of each net, its driver and its readers
    pins_of = defaultdict(dict)
    driver = {}
    readers = defaultdict(list)
    for net, connections in design.nets.items():
        for owner, pin in connections:
            pins_of[owner][pin] = net
            if owner == "PIN":
                if design.directions.get(pin) == "INPUT":
                    driver[net] = ("PIN", pin)
            elif pin in OUTPUT_PINS:
                driver[net] = (owner, pin)
            else:
                readers[net].append((owner, pin))

    def master(name):
        return design.components[name][0]

    def is_buffer(name):
        """Buffers, and the delay cells that hold repair puts into chains."""
        return re.match(r"sg13g2_(buf|dlygate)", master(name)) is not None

    def is_inverter(name):
        return re.match(r"sg13g2_inv_", master(name)) is not None

    def forward(net, wanted):
        """Cells that read net on pin wanted, also behind buffers and pairs
        of inverters, which timing repair puts in."""
        found, todo, visited = [], [(net, False)], set()
        while todo:
            net, inverted = todo.pop()
            if net is None or (net, inverted) in visited:
                continue
            visited.add((net, inverted))
            for owner, pin in readers[net]:
                if pin == wanted and not inverted:
                    found.append(owner)
                elif pin == "A" and is_buffer(owner):
                    todo.append((pins_of[owner].get("X"), inverted))
                elif pin == "A" and is_inverter(owner):
                    todo.append((pins_of[owner].get("Y"), not inverted))
        return found

    def backward(net):
        """The driver of net, behind buffers and pairs of inverters."""
        inverted = False
        for _ in range(64):
            if net not in driver:
                return None
            owner = driver[net][0]
            if owner == "PIN" or not (is_buffer(owner) or is_inverter(owner)):
                return None if inverted else owner
            inverted ^= is_inverter(owner)
            net = pins_of[owner].get("A")
        return None

    def clock_of(name):
        net = pins_of[name].get("CLK")
        for _ in range(64):
            if net is None or net not in driver:
                return None
            owner, pin = driver[net]
            if owner == "PIN":
                return pin
            cell = master(owner)
            if "gcp" in cell:
                net = pins_of[owner].get("CLK")
            elif re.search(r"_(buf|inv)_", cell):
                net = pins_of[owner].get("A")
            else:
                return None
        return None

    scan_flops = [n for n, (m, _) in design.components.items() if m.startswith("sg13g2_sdf")]
    plain_flops = [n for n, (m, _) in design.components.items() if re.match(r"sg13g2_df", m)]
    for name in plain_flops[:10]:
        fail("flop %s is not a scan flop" % name)
    if plain_flops:
        fail("%d flops are not scan flops" % len(plain_flops))
    domain = {name: clock_of(name) for name in scan_flops}

    def synchronizer_stage(name):
        """D comes from a flop of another clock, or is tied while the reset
        comes straight from a port, as in a reset synchronizer."""
        net = pins_of[name].get("D")
        for _ in range(16):
            if net is None or net not in driver or driver[net][0] == "PIN":
                return False
            owner = driver[net][0]
            if owner in domain:
                return domain[owner] != domain[name]
            if "tie" in master(owner):
                return backward(pins_of[name].get("RESET_B")) == "PIN"
            if not re.search(r"_(buf|inv|dlygate)", master(owner)):
                return False
            net = pins_of[owner].get("A")
        return False

    seen = set()
    for index, clock in enumerate(SCAN_PLAN):
        net = pins_of["PIN"].get("scan_in[%d]" % index)
        chain = []
        while True:
            nexts = forward(net, "SCD")
            if not nexts:
                break
            if len(nexts) > 1:
                fail("chain %d forks at net %s" % (index, net))
                break
            flop = nexts[0]
            if flop in seen:
                fail("chain %d loops at %s" % (index, flop))
                break
            seen.add(flop)
            chain.append(flop)
            net = pins_of[flop].get("Q")
        if not chain:
            fail("chain %d from scan_in[%d] reaches no flop" % (index, index))
            continue
        clocks = {domain[f] for f in chain}
        if clocks != {clock}:
            fail("chain %d holds flops of %s, plan %s" % (index, sorted(str(c) for c in clocks), clock))
        gate = backward(pins_of["PIN"].get("scan_out[%d]" % index))
        if gate in (None, "PIN") or not any(backward(pins_of[gate].get(pin)) == chain[-1] for pin in ("A", "B")):
            fail("scan_out[%d] is not driven from the last flop of chain %d" % (index, index))
        if synchronizer_stage(chain[-1]):
            fail("chain %d ends on %s, the first stage of a synchronizer" % (index, chain[-1]))
        for flop, after in zip(chain, chain[1:]):
            if synchronizer_stage(flop) and backward(pins_of[after].get("D")) != flop:
                fail("chain %d follows the synchronizer stage %s with %s, not with its second stage" % (index, flop, after))
        print("check scan chain %d: %s, %d flops" % (index, clock, len(chain)))
    missing = len(scan_flops) - len(seen)
    if missing:
        fail("%d scan flops are in no chain" % missing)


if __name__ == "__main__":
    main()
