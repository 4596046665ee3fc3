#!/usr/bin/env python3
"""Hold the hand-off views of mdet to its netlist, pin plan, die and constraints.

Usage: check_views.py VIEWS_DIR FINAL.def flow/config.mk
"""
import fnmatch
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import SIDES, TAP_EAST, TAP_EDGE, TAPS, read_settings  # noqa: E402

TOP = "mdet"
CORNERS = ("slow", "typ", "fast")
VIEW_FILES = ["mdet.gds", "mdet.lef", "mdet.v", "mdet.spef", "mdet.sdc"] + ["mdet_%s.lib" % c for c in CORNERS]
EDGE_LAYER_SETTING = {"W": "IO_PLACER_H", "E": "IO_PLACER_H", "N": "IO_PLACER_V", "S": "IO_PLACER_V"}
EDGE_NAMES = {"W": "west", "E": "east", "N": "north", "S": "south"}
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
TOLERANCE = 0.005

# Ports that need no clock arc in the timing models, and why. The first two
# groups are read from the hand-off constraints, the others from the netlist
# and the models themselves.
EXEMPT_REASONS = {
    "static": "held by set_case_analysis in the constraints: static in every mode, so the model carries no arc",
    "reset": "bounded by set_max_delay from the port, without an input delay: asserted asynchronously and released "
             "through the block's own reset synchronizer",
    "constant": "the model marks the output constant (same_signal), as the functional mode holds it",
    "unread": "no cell pin of the netlist reads the input, so there is no path to time",
}

SDC_COMMANDS = {
    "current_design", "create_clock", "create_generated_clock", "set_clock_uncertainty", "set_propagated_clock",
    "set_clock_latency", "set_clock_transition", "set_clock_groups", "set_input_delay", "set_output_delay",
    "set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path", "set_case_analysis", "set_load",
    "set_driving_cell", "set_input_transition", "set_timing_derate", "set_max_transition", "set_max_capacitance",
    "set_max_fanout", "set_disable_timing", "set_units", "set_operating_conditions", "set_wire_load_model",
}

failures = []


def fail(text):
    failures.append(text)
    print("FAIL", text)


def stop(text):
    print("FAIL", text)
    print("FAIL check could not run")
    sys.exit(1)


def bare(name):
    return re.sub(r"\[\d+\]$", "", name)


def compact(names):
    """ahb_hwdata[16] .. ahb_hwdata[31] as ahb_hwdata[16:31]."""
    groups = defaultdict(list)
    for name in names:
        match = re.match(r"(.*)\[(\d+)\]$", name)
        if match:
            groups[match.group(1)].append(int(match.group(2)))
        else:
            groups[name] = []
    parts = []
    for base in sorted(groups):
        indices = sorted(groups[base])
        if not indices:
            parts.append(base)
            continue
        runs, start = [], indices[0]
        for previous, index in zip(indices, indices[1:] + [None]):
            if index != previous + 1:
                runs.append(str(start) if start == previous else "%d:%d" % (start, previous))
                start = index
        parts.append("%s[%s]" % (base, ",".join(runs)))
    return " ".join(parts)


# netlist

def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    header = re.search(r"\bmodule\s+%s\s*\((.*?)\)\s*;" % TOP, text, re.S)
    if not header:
        stop("%s: no module %s" % (path, TOP))
    end = text.find("endmodule", header.end())
    if end < 0:
        stop("%s: module %s has no endmodule" % (path, TOP))
    body = text[header.end():end]

    declared = {}
    for match in re.finditer(r"^\s*(input|output|inout)\b([^;]*);", body, re.M):
        direction, rest = match.groups()
        declaration = re.match(r"\s*(?:wire\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(.*)$", rest, re.S)
        msb, lsb, names = declaration.groups()
        for name in names.split(","):
            name = name.strip()
            if not re.match(r"^[A-Za-z_][A-Za-z_0-9$]*$", name):
                stop("%s: unparsed port declaration: %s" % (path, match.group(0).strip()))
            declared[name] = (direction, msb, lsb)

    ports = {}
    for name in (n.strip() for n in header.group(1).split(",")):
        if name not in declared:
            stop("%s: port %s of module %s has no declaration" % (path, name, TOP))
        direction, msb, lsb = declared[name]
        if msb is None:
            ports[name] = direction
        else:
            for index in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                ports["%s[%d]" % (name, index)] = direction

    # every net that a cell pin or an assignment reads
    read = set()
    for expression in re.findall(r"\.[A-Za-z_\\][^\s(]*\s*\(([^()]*)\)", body):
        read.update(re.sub(r"\s+", "", part) for part in expression.strip("{} \n").split(","))
    for expression in re.findall(r"^\s*assign\s+[^=]+=([^;]*);", body, re.M):
        read.update(re.findall(r"[A-Za-z_][A-Za-z_0-9$]*(?:\s*\[\d+\])?", expression))
    unread = set()
    for name, direction in ports.items():
        if direction == "input" and name not in read and bare(name) not in read:
            unread.add(name)
    return ports, unread


# LEF

def read_lef(path):
    macros = {}
    macro = pin = None
    state = "top"
    for number, raw in enumerate(open(path), 1):
        line = raw.split("#")[0].strip()
        if not line:
            continue
        words = line.rstrip(";").split()
        key = words[0] if words else ""
        unparsed = "%s line %d: unparsed in %s: %s" % (path, number, state, line)

        if state == "top":
            if key in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
                continue
            if key == "UNITS":
                state = "units"
            elif key == "MACRO" and len(words) == 2:
                macro = {"size": None, "origin": (0.0, 0.0), "pins": {}, "class": None, "obs": []}
                macros[words[1]] = macro
                state = "macro"
            elif words == ["END", "LIBRARY"]:
                state = "end"
            else:
                stop(unparsed)
        elif state == "units":
            if words == ["END", "UNITS"]:
                state = "top"
            elif key not in ("DATABASE", "TIME", "CAPACITANCE", "RESISTANCE", "POWER", "CURRENT", "VOLTAGE",
                             "FREQUENCY"):
                stop(unparsed)
        elif state == "macro":
            if key == "SIZE" and len(words) == 4 and words[2] == "BY":
                macro["size"] = (float(words[1]), float(words[3]))
            elif key == "ORIGIN" and len(words) == 3:
                macro["origin"] = (float(words[1]), float(words[2]))
            elif key == "CLASS":
                macro["class"] = " ".join(words[1:])
            elif key in ("FOREIGN", "SYMMETRY", "SITE"):
                continue
            elif key == "PIN" and len(words) == 2:
                pin = {"direction": None, "use": "SIGNAL", "shapes": []}
                if words[1] in macro["pins"]:
                    stop("%s line %d: pin %s twice" % (path, number, words[1]))
                macro["pins"][words[1]] = pin
                pin_name = words[1]
                state = "pin"
            elif key == "OBS":
                layer = None
                state = "obs"
            elif key == "END":
                state = "top"
            else:
                stop(unparsed)
        elif state == "pin":
            if key == "DIRECTION":
                pin["direction"] = words[1]
            elif key == "USE":
                pin["use"] = words[1]
            elif key == "SHAPE" or key.startswith("ANTENNA"):
                continue
            elif key == "PORT":
                layer = None
                state = "port"
            elif key == "END" and words[1:] == [pin_name]:
                state = "macro"
            else:
                stop(unparsed)
        elif state == "port":
            if key == "LAYER":
                layer = words[1]
            elif key == "RECT" and len(words) == 5 and layer:
                x1, y1, x2, y2 = (float(v) for v in words[1:])
                pin["shapes"].append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            elif key == "POLYGON" and layer:
                values = [float(v) for v in words[1:]]
                xs, ys = values[0::2], values[1::2]
                pin["shapes"].append((layer, min(xs), min(ys), max(xs), max(ys)))
            elif key == "CLASS":
                continue
            elif words == ["END"]:
                state = "pin"
            else:
                stop(unparsed)
        elif state == "obs":
            if key == "LAYER":
                layer = words[1]
            elif key == "RECT" and len(words) == 5 and layer:
                x1, y1, x2, y2 = (float(v) for v in words[1:])
                macro["obs"].append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            elif key == "POLYGON" and layer:
                values = [float(v) for v in words[1:]]
                xs, ys = values[0::2], values[1::2]
                macro["obs"].append((layer, min(xs), min(ys), max(xs), max(ys)))
            elif key == "VIA":
                stop("%s line %d: a via in the obstructions, which this check does not read" % (path, number))
            elif words == ["END"]:
                state = "macro"
            else:
                stop(unparsed)
        else:
            stop("%s line %d: text after END LIBRARY: %s" % (path, number, line))
    if state not in ("top", "end"):
        stop("%s: ends inside %s" % (path, state))
    return macros


def overlap(a, b):
    """Whether two rectangles share an area, not only an edge."""
    return a[0] < b[2] - TOLERANCE and b[0] < a[2] - TOLERANCE and a[1] < b[3] - TOLERANCE and b[1] < a[3] - TOLERANCE


def def_die(path):
    with open(path) as handle:
        head = handle.read(1 << 16)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", head, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", head, re.M)
    if not units or not die:
        stop("%s: no UNITS or DIEAREA in its head" % path)
    return [int(v) / int(units.group(1)) for v in die.groups()]


def planned_side(name):
    sides = [side for side, patterns in SIDES.items() if any(fnmatch.fnmatchcase(bare(name), p) for p in patterns)]
    return sides[0] if len(sides) == 1 else None


def check_lef(lef, ports, die, settings):
    if list(lef) != [TOP]:
        fail("the LEF holds the macros %s, not %s alone" % (sorted(lef), TOP))
        if TOP not in lef:
            return
    macro = lef[TOP]

    # size
    width, height = die[2] - die[0], die[3] - die[1]
    planned = [float(v) for v in settings["DIE_AREA"].split()]
    if macro["size"] is None:
        fail("the LEF gives no SIZE")
    else:
        size = macro["size"]
        for name, box in (("DEF DIEAREA", die), ("DIE_AREA", planned)):
            if abs(size[0] - (box[2] - box[0])) > TOLERANCE or abs(size[1] - (box[3] - box[1])) > TOLERANCE:
                fail("LEF SIZE %.2f x %.2f um differs from the %s %.2f x %.2f um"
                     % (size[0], size[1], name, box[2] - box[0], box[3] - box[1]))
    if macro["origin"] != (0.0, 0.0) or die[0] != 0 or die[1] != 0:
        fail("LEF ORIGIN %s or DIEAREA corner %s is not at 0 0" % (macro["origin"], die[:2]))
    if macro["class"] != "BLOCK":
        fail("LEF CLASS is %s, not BLOCK" % macro["class"])
    size = macro["size"] or (0.0, 0.0)
    print("check lef size: %.2f x %.2f um against the die %.2f x %.2f um" % (size[0], size[1], width, height))

    # signal pins against the netlist's ports
    pins = macro["pins"]
    signal = {n: p for n, p in pins.items() if n not in SUPPLIES}
    missing = sorted(set(ports) - set(signal))
    extra = sorted(set(signal) - set(ports))
    if missing:
        fail("ports without a LEF pin: %s" % compact(missing))
    if extra:
        fail("LEF pins that are no port of the netlist: %s" % compact(extra))

    # edge, layer and window of each pin
    spans = defaultdict(list)
    for name in sorted(set(signal) & set(ports)):
        pin = signal[name]
        if (pin["direction"] or "").lower() != ports[name]:
            fail("pin %s is %s in the LEF and %s in the netlist" % (name, pin["direction"], ports[name]))
        if pin["use"] != "SIGNAL":
            fail("pin %s has USE %s" % (name, pin["use"]))
        side = planned_side(name)
        if side is None:
            fail("port %s has no single planned side" % name)
            continue
        layer = settings[EDGE_LAYER_SETTING[side]]
        if not pin["shapes"]:
            fail("pin %s has no shape" % name)
        for shape_layer, x1, y1, x2, y2 in pin["shapes"]:
            touches = {"W": abs(x1 - die[0]) <= TOLERANCE, "E": abs(x2 - die[2]) <= TOLERANCE,
                       "S": abs(y1 - die[1]) <= TOLERANCE, "N": abs(y2 - die[3]) <= TOLERANCE}
            edges = [e for e, on in touches.items() if on]
            if edges != [side]:
                fail("pin %s lies on the %s edge, plan %s" % (name, " and ".join(EDGE_NAMES[e] for e in edges) or "no",
                                                             EDGE_NAMES[side]))
            if shape_layer != layer:
                fail("pin %s is on %s, plan %s for the %s edge" % (name, shape_layer, layer, EDGE_NAMES[side]))
            spans[side].append((x1 + x2) / 2 if side in "NS" else (y1 + y2) / 2)
    window = float(settings["PIN_SPAN"])
    for side in "WENS":
        if not spans[side]:
            fail("no pins on the %s edge" % EDGE_NAMES[side])
            continue
        low, high = min(spans[side]), max(spans[side])
        if high - low > window + TOLERANCE:
            fail("the %s pins spread over %.1f um (%.1f to %.1f), more than PIN_SPAN %.0f um"
                 % (EDGE_NAMES[side], high - low, low, high, window))
        print("check lef pins %s: %d on %s, %.1f to %.1f um" % (EDGE_NAMES[side], len(spans[side]),
                                                               settings[EDGE_LAYER_SETTING[side]], low, high))

    # supply taps
    for net, use in SUPPLIES.items():
        if net not in pins:
            fail("the LEF has no supply pin %s" % net)
            continue
        pin = pins[net]
        if pin["use"] != use:
            fail("%s has USE %s, not %s" % (net, pin["use"], use))
        shapes = pin["shapes"]
        for side, shares in TAPS.items():
            for share in shares:
                x = die[0] + share * width + TAP_EAST[net]
                y = die[3] - TAP_EDGE if side == "N" else die[1] + TAP_EDGE
                found = [s for s in shapes if s[0] == "TopMetal2" and abs((s[1] + s[3]) / 2 - x) < 1.0
                         and s[1] <= x <= s[3] and s[2] <= y <= s[4]]
                if len(found) != 1:
                    fail("%s has %d TopMetal2 pins on the tap point (%.2f, %.2f) on the %s edge, plan 1"
                         % (net, len(found), x, y, EDGE_NAMES[side]))
        planned_taps = sum(len(shares) for shares in TAPS.values())
        if len(shapes) != planned_taps:
            fail("%s has %d shapes, plan %d taps" % (net, len(shapes), planned_taps))
        print("check lef supply %s: %d TopMetal2 taps" % (net, len(shapes)))

    # Each supply pin must be reachable on TopMetal2 from the die edge that
    # it faces: over the pin's width, between the pin and that edge, no
    # obstruction and no pin of the other rail.
    reachable = 0
    for net in SUPPLIES:
        other = [s for n in SUPPLIES if n != net and n in pins for s in pins[n]["shapes"] if s[0] == "TopMetal2"]
        for layer, x1, y1, x2, y2 in pins.get(net, {"shapes": []})["shapes"]:
            if layer != "TopMetal2":
                continue
            if (y1 + y2) / 2 < (die[1] + die[3]) / 2:
                way, edge = (x1, die[1], x2, y1), "south"
            else:
                way, edge = (x1, y2, x2, die[3]), "north"
            blocked = [s for s in macro["obs"] + other if s[0] == "TopMetal2" and overlap(s[1:], way)]
            if blocked:
                fail("%s pin (%.2f %.2f %.2f %.2f) has no way out to the %s edge on TopMetal2: %s"
                     % (net, x1, y1, x2, y2, edge,
                        "; ".join("%s %.2f %.2f %.2f %.2f" % (("obstruction" if s in macro["obs"] else "other rail",)
                                                              + s[1:]) for s in blocked[:3])))
            else:
                reachable += 1
    print("check lef supply ways out: %d TopMetal2 pins open to their die edge" % reachable)
    for name, pin in pins.items():
        if name not in SUPPLIES and pin["use"] in ("POWER", "GROUND"):
            fail("supply pin %s is not in the plan" % name)


# constraints

def read_sdc(path, ports):
    text = open(path).read().replace("\\\n", " ")
    clocks = {}
    delays = defaultdict(set)
    bounded = set()
    static = set()

    def port_names(fragment):
        names = set()
        for braced, plain in re.findall(r"\[get_ports (?:\{([^}]*)\}|([^\s\]]+))\]", fragment):
            for pattern in (braced or plain).split():
                matched = [p for p in ports if fnmatch.fnmatchcase(p, pattern)] or ([pattern] if pattern in ports else [])
                if not matched:
                    fail("%s: get_ports %s matches no port" % (path, pattern))
                names.update(matched)
        return names

    for number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        command = line.split()[0]
        if command not in SDC_COMMANDS:
            stop("%s line %d: unparsed: %s" % (path, number, line[:100]))
        if command == "create_clock":
            name = re.search(r"-name (\S+)", line)
            for port in port_names(line):
                clocks[port] = name.group(1) if name else port
        elif command in ("set_input_delay", "set_output_delay"):
            clock = re.search(r"-clock \[get_clocks \{?([^\]}]+)\}?\]", line) or re.search(r"-clock (\S+)", line)
            if not clock:
                fail("%s line %d: delay without a clock" % (path, number))
                continue
            for port in port_names(line):
                delays[port].add(clock.group(1).strip())
        elif command == "set_max_delay":
            source = re.search(r"-from (.*?)(?: -to |$)", line)
            if source:
                bounded.update(port_names(source.group(1)))
        elif command == "set_case_analysis":
            static.update(port_names(line))
    return clocks, delays, bounded, static


# Liberty

LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"\\]+|\\', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.children = []

    def name(self):
        return self.args[0] if self.args else ""

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]


def read_liberty(path):
    text = open(path).read()
    tokens = []
    position = 0
    for match in LIBERTY_TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        value = match.group(0)
        if value.isspace() or value.startswith("/*") or value == "\\\n":
            continue
        tokens.append((value, match.start()))
    if position != len(text):
        stop("%s line %d: unparsed text" % (path, text.count("\n", 0, position) + 1))

    def error(index, what):
        at = tokens[min(index, len(tokens) - 1)][1] if tokens else 0
        stop("%s line %d: unparsed, %s" % (path, text.count("\n", 0, at) + 1, what))

    def value_of(token):
        return token[1:-1] if token.startswith('"') else token

    def body(index, group):
        while index < len(tokens) and tokens[index][0] != "}":
            name = tokens[index][0]
            if not re.match(r"^[A-Za-z_][\w.]*$", name):
                error(index, "expected a name, found %s" % name)
            index += 1
            if index >= len(tokens):
                error(index, "the file ends in %s" % name)
            token = tokens[index][0]
            if token == ":":
                index += 1
                words = []
                while index < len(tokens) and tokens[index][0] not in (";", "}"):
                    words.append(value_of(tokens[index][0]))
                    index += 1
                if not words or index >= len(tokens) or tokens[index][0] != ";":
                    error(index, "attribute %s without a value and a semicolon" % name)
                group.attributes[name] = " ".join(words)
                index += 1
            elif token == "(":
                index += 1
                args = []
                while index < len(tokens) and tokens[index][0] != ")":
                    if tokens[index][0] != ",":
                        args.append(value_of(tokens[index][0]))
                    index += 1
                index += 1
                if index < len(tokens) and tokens[index][0] == "{":
                    child = Group(name, args)
                    index = body(index + 1, child)
                    if index >= len(tokens) or tokens[index][0] != "}":
                        error(index, "group %s(%s) is not closed" % (name, ",".join(args)))
                    group.children.append(child)
                    index += 1
                elif index < len(tokens) and tokens[index][0] == ";":
                    group.attributes.setdefault(name, args)
                    index += 1
                else:
                    error(index, "%s(...) is neither a group nor a complex attribute" % name)
            else:
                error(index, "%s is followed by %s" % (name, token))
        return index

    top = Group("file", [])
    index = body(0, top)
    if index != len(tokens):
        error(index, "a closing brace too many")
    libraries = top.find("library")
    if len(libraries) != 1 or len(top.children) != 1:
        stop("%s: holds %d groups, not one library" % (path, len(top.children)))
    return libraries[0]


def liberty_ports(path, library):
    cells = [c for c in library.find("cell") if c.name() == TOP]
    if len(cells) != 1:
        fail("%s: %d cells named %s" % (path, len(cells), TOP))
        return None, None
    cell = cells[0]
    types = {t.name(): t for t in library.find("type")}

    def arcs(group):
        return [(t.attributes.get("related_pin", ""), t.attributes.get("timing_type", "combinational"))
                for t in group.find("timing")]

    ports = {}
    for pin in cell.find("pin"):
        ports[pin.name()] = (pin.attributes.get("direction"), arcs(pin), pin.attributes)
    for bus in cell.find("bus"):
        direction = bus.attributes.get("direction")
        bus_arcs = arcs(bus)
        members = bus.find("pin")
        for pin in members:
            ports[pin.name()] = (pin.attributes.get("direction", direction), bus_arcs + arcs(pin), pin.attributes)
        bus_type = types.get(bus.attributes.get("bus_type"))
        if bus_type is None:
            fail("%s: bus %s has no type" % (path, bus.name()))
            continue
        low, high = sorted((int(bus_type.attributes["bit_from"]), int(bus_type.attributes["bit_to"])))
        for index in range(low, high + 1):
            ports.setdefault("%s[%d]" % (bus.name(), index), (direction, bus_arcs, bus.attributes))
        if members and len(members) != high - low + 1:
            fail("%s: bus %s has %d pins for %d bits" % (path, bus.name(), len(members), high - low + 1))
    supplies = {p.name() for p in cell.find("pg_pin")}
    return ports, supplies


def check_liberty(path, library, ports, unread, sdc):
    clocks, delays, bounded, static = sdc
    model, supplies = liberty_ports(path, library)
    if model is None:
        return
    corner = os.path.basename(path)
    for net in SUPPLIES:
        if net not in supplies:
            fail("%s: no pg_pin %s" % (corner, net))

    missing = sorted(set(ports) - set(model))
    extra = sorted(set(model) - set(ports))
    if missing:
        fail("%s: ports missing: %s" % (corner, compact(missing)))
    if extra:
        fail("%s: pins that are no port of the netlist: %s" % (corner, compact(extra)))

    exempt = defaultdict(list)
    timed = 0
    for name in sorted(set(ports) & set(model)):
        direction, arcs, attributes = model[name]
        if direction != ports[name]:
            fail("%s: %s is %s in the model and %s in the netlist" % (corner, name, direction, ports[name]))
            continue
        if name in clocks:
            types = {kind for _, kind in arcs}
            if attributes.get("clock") != "true":
                fail("%s: clock port %s is not marked as a clock" % (corner, name))
            if not {"min_clock_tree_path", "max_clock_tree_path"} <= types:
                fail("%s: clock port %s has no clock tree path arcs" % (corner, name))
            continue
        if name in static:
            exempt["static"].append(name)
            continue
        if name in bounded and not delays.get(name):
            exempt["reset"].append(name)
            continue
        if not arcs and direction == "output" and "same_signal" in attributes:
            exempt["constant"].append(name)
            continue
        if not arcs and name in unread:
            exempt["unread"].append(name)
            continue
        expected = delays.get(name, set())
        if len(expected) != 1:
            fail("%s: %s has %s in the constraints, not one clock" % (corner, name, sorted(expected) or "no clock"))
            continue
        clock_name = next(iter(expected))
        clock_port = [p for p, c in clocks.items() if c == clock_name]
        count = len(failures)
        related = {pin for pin, _ in arcs}
        kinds = {kind for pin, kind in arcs if pin in clock_port}
        if not arcs:
            fail("%s: %s (%s) has no timing arc" % (corner, name, clock_name))
            continue
        if "" in related:
            fail("%s: %s has a timing arc without a related pin" % (corner, name))
        others = related - set(clock_port) - {""}
        if others:
            fail("%s: %s has arcs related to %s, its clock is %s" % (corner, name, ", ".join(sorted(others)), clock_name))
        if direction == "input" and not (any(k.startswith("setup") for k in kinds)
                                         and any(k.startswith("hold") for k in kinds)):
            fail("%s: input %s has no setup and hold arcs to %s" % (corner, name, clock_name))
        if direction == "output" and not any(k in ("rising_edge", "falling_edge") for k in kinds):
            fail("%s: output %s has no clock-to-output arc from %s" % (corner, name, clock_name))
        if len(failures) == count:
            timed += 1
    print("check liberty %s: %d ports, %d clocks, %d with arcs to their clock" % (corner, len(model), len(clocks), timed))
    for kind in EXEMPT_REASONS:
        if exempt[kind]:
            print("check liberty %s: %s exempt, %s" % (corner, compact(exempt[kind]), kind))


def main():
    if len(sys.argv) != 4:
        stop("usage: check_views.py VIEWS_DIR FINAL.def flow/config.mk")
    views, def_path, config = sys.argv[1:]
    for path in [os.path.join(views, name) for name in VIEW_FILES] + [def_path, config]:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            stop("%s is missing or empty" % path)
    settings = read_settings(config)
    for key in ("DIE_AREA", "PIN_SPAN", "IO_PLACER_H", "IO_PLACER_V"):
        if key not in settings:
            stop("%s gives no %s" % (config, key))

    ports, unread = read_netlist(os.path.join(views, "mdet.v"))
    print("check netlist: %d port bits, %d inputs read by no cell" % (len(ports), len(unread)))
    die = def_die(def_path)
    check_lef(read_lef(os.path.join(views, "mdet.lef")), ports, die, settings)
    sdc = read_sdc(os.path.join(views, "mdet.sdc"), ports)
    print("check sdc: %d clocks, %d ports with a delay, %d bounded resets, %d held ports"
          % (len(sdc[0]), len(sdc[1]), len(sdc[2] - set(sdc[1])), len(sdc[3])))
    for corner in CORNERS:
        path = os.path.join(views, "mdet_%s.lib" % corner)
        check_liberty(path, read_liberty(path), ports, unread, sdc)

    for kind, reason in EXEMPT_REASONS.items():
        print("exempt %s: %s" % (kind, reason))
    if failures:
        print("FAIL %d findings" % len(failures))
        sys.exit(1)
    print("check passed")


if __name__ == "__main__":
    main()
