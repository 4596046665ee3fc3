#!/usr/bin/env python3
"""Pictures of the routed layout: cells by unit, and the supply grid."""

import argparse
import collections
import csv
import glob
import os
import re

import klayout.db as db
import klayout.lay as lay

# units of the specification, with the instance prefixes that name their cells
UNITS = [
    ("chan", "channel estimation (u_chan)", 0xB07AA1, r"u_chan$"),
    ("qr", "QR factorization (u_qr)", 0x4E79A7, r"u_qr$"),
    ("trk", "pilot tracker (u_trk)", 0x59A14F, r"u_trk$"),
    ("rot", "rotator (u_rot)", 0x8CD17D, r"u_rot$"),
    ("issue", "tone issue (u_issue)", 0xFF9DA7, r"u_issue$"),
    ("eq", "equalizer (u_eq)", 0xF28E2B, r"u_eq$"),
    ("dmap", "demapper (u_dmap)", 0xEDC948, r"u_dmap$"),
    ("llr", "LLR FIFO control (u_llr)", 0x9C755F, r"u_llr$"),
    ("control", "ingress, sequencer (u_ingress, u_seq)", 0x76B7B2, r"u_(ingress|seq)$"),
    ("test", "registers, BIST, TAP (u_ahb, u_bist, u_tap)", 0xB6992D, r"u_(ahb|bist|tap)$"),
    ("wrapper", "SRAM wrappers and their input logic", 0xA0CBE8, r"u_(symbuf[01]|chraw[01]|qmem[01]|rmem|sinrmem|llrfifo[01])$"),
    ("clock", "clock tree buffers", 0x303030, r"clkbuf_"),
    ("gate", "register-level clock gates (drawn 8 um wider)", 0xD4145A, r"(?!)"),
    ("top", "crossings, resets, root clock gates", 0x79706E, r"u_\w+$|scan_out_gate_\d+$"),
    ("spare", "spare cells (drawn 4 um wider)", 0x6A0DAD, r"(?!)"),
]

# scan and reset pins of the flops
CONTROL_PINS = {"SCD", "SCE", "RESET_B", "SET_B"}

PIN_GROUPS = {"west": "FFT", "east": "LLR", "north": "AHB", "south": "test"}

# drawing sizes (nm)
TEXT_SIZE = 30000
MARGIN = 160000
PIN_LENGTH = 30000
TAP_GROWTH = 5000
GATE_GROWTH = 4000
SPARE_GROWTH = 2000
USED_GROWTH = 9000
USED_COLOR = 0xFF8C00
LEGEND_GAP = 110000
LEGEND_ROW = 56000
LEGEND_SPACE = 60000
OVERSAMPLING = 2

MACRO_FILL = 0xE4E4E4
TEXT = 0x202020
VDD_COLOR = 0xD62728
VSS_COLOR = 0x1F5FBF


def read_lef(paths):
    sizes = {}
    outputs = collections.defaultdict(set)
    inputs = collections.defaultdict(set)
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin:
                    if words[1] == "OUTPUT":
                        outputs[macro].add(pin)
                    elif words[1] == "INPUT":
                        inputs[macro].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, outputs, inputs


def read_def(path, with_nets):
    design = {"components": [], "pins": [], "nets": [], "grid": []}
    section = None
    with open(path) as lines:
        for line in lines:
            text = line.strip()
            if not text:
                continue
            if text.startswith("END "):
                section = None
                continue
            word = text.split(None, 1)[0]
            if section is None:
                if word == "DIEAREA":
                    numbers = [int(value) for value in re.findall(r"-?\d+", text)]
                    design["die"] = tuple(numbers)
                elif word in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
                    section = word
                continue

            if section == "COMPONENTS" and word == "-":
                match = re.match(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", text)
                if match:
                    name, macro, x, y, orient = match.groups()
                    design["components"].append((name, macro, int(x), int(y), orient))

            elif section == "PINS":
                if word == "-":
                    pin = {"name": text.split()[1], "use": "SIGNAL", "ports": []}
                    design["pins"].append(pin)
                match = re.search(r"\+ USE (\w+)", text)
                if match:
                    pin["use"] = match.group(1)
                match = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
                if match:
                    pin["ports"].append([match.group(1)] + [int(value) for value in match.groups()[1:]])
                match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
                if match:
                    pin["ports"][-1] += [int(match.group(1)), int(match.group(2))]

            elif section == "SPECIALNETS":
                if word == "-":
                    net = text.split()[1]
                    continue
                match = re.search(r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE (\w+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text)
                if match:
                    layer, width, shape, x1, y1, x2, y2 = match.groups()
                    x2 = x1 if x2 == "*" else x2
                    y2 = y1 if y2 == "*" else y2
                    design["grid"].append((net, layer, int(width), shape, int(x1), int(y1), int(x2), int(y2)))

            elif section == "NETS" and with_nets:
                if word == "-":
                    name = text.split()[1]
                    head = text.split(" + ", 1)
                    net = {"name": name, "use": "SIGNAL", "pins": re.findall(r"\( (\S+) (\S+) \)", head[0])}
                    design["nets"].append(net)
                elif word.startswith("("):
                    net["pins"] += re.findall(r"\( (\S+) (\S+) \)", text.split(" + ", 1)[0])
                if "+ USE " in text:
                    net["use"] = re.search(r"\+ USE (\w+)", text).group(1)
    return design


def unit_of_name(name):
    prefix = name.split(".", 1)[0]
    for key, _, _, pattern in UNITS:
        if re.match(pattern, prefix):
            return key
    return None


def assign_units(design, outputs, inputs):
    # Synthesis flattens the design, so only registers and a few kept cells
    # carry their unit in their name. Every other cell takes the unit of the
    # nearest named cell or SRAM that its output reaches, found by a search
    # back from those, and the few left take the unit of a neighbour on a net.
    macros = {}
    unit = {}
    for name, macro, *_ in design["components"]:
        macros[name] = macro
        if macro.startswith("RM_"):
            unit[name] = "wrapper"
        elif not is_filler(macro) and unit_of_name(name):
            unit[name] = unit_of_name(name)

    # drivers, data inputs and neighbours
    driver = {}
    input_nets = collections.defaultdict(list)
    neighbours = collections.defaultdict(set)
    for net in design["nets"]:
        if net["use"] in ("CLOCK", "POWER", "GROUND"):
            continue
        cells = [(inst, pin) for inst, pin in net["pins"] if inst in macros]
        for inst, pin in cells:
            if pin in outputs[macros[inst]]:
                driver[net["name"]] = inst
            elif pin in inputs[macros[inst]] and pin not in CONTROL_PINS and "CLK" not in pin:
                input_nets[inst].append(net["name"])
        if len(cells) <= 64:
            members = {inst for inst, _ in cells}
            for inst in members:
                neighbours[inst] |= members - {inst}

    # back through the fan-in
    named = len(unit)
    frontier = collections.deque(unit)
    while frontier:
        inst = frontier.popleft()
        for net in input_nets[inst]:
            source = driver.get(net)
            if source and source not in unit:
                unit[source] = unit[inst]
                frontier.append(source)
    traced = len(unit) - named

    # the rest by neighbour
    frontier = collections.deque(unit)
    while frontier:
        inst = frontier.popleft()
        for other in neighbours[inst]:
            if other not in unit and not is_filler(macros[other]):
                unit[other] = unit[inst]
                frontier.append(other)
    print("units: %d cells by name, %d traced back from them, %d by neighbour"
          % (named, traced, len(unit) - named - traced))
    return unit


def is_filler(macro):
    return re.match(r"sg13g2_(fill|decap|antenna)", macro) is not None


def box_of(component, sizes):
    _, macro, x, y, orient = component
    width, height = (round(value * 1000) for value in sizes[macro])
    if orient in ("E", "W", "FE", "FW", "R90", "R270", "MXR90", "MYR90"):
        width, height = height, width
    return db.Box(x, y, x + width, y + height)


class Picture:
    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("picture")
        self.styles = []
        self.texts = []

    def layer(self, fill, frame=None, width=1, hollow=False):
        index = len(self.styles) + 1
        self.styles.append((index, fill, fill if frame is None else frame, width, hollow))
        return self.layout.layer(index, 0)

    def add(self, layer, shape):
        self.top.shapes(layer).insert(shape)

    def text(self, words, x, y, halign=0):
        label = db.Text(words, db.Trans(x, y))
        label.size = TEXT_SIZE
        label.halign = halign
        label.valign = 1
        self.texts.append(label)

    def save(self, path, box, width):
        labels = self.layer(TEXT)
        for label in self.texts:
            self.add(labels, label)

        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-font", "2")
        view.set_config("apply-text-trans", "true")
        view.show_layout(self.layout, False)
        view.max_hier()
        view.clear_layers()

        # later layers are painted over earlier ones
        for index, fill, frame, line, hollow in self.styles:
            node = lay.LayerPropertiesNode()
            node.source = "%d/0" % index
            node.fill_color = fill
            node.frame_color = frame
            node.text_color = frame
            node.dither_pattern = 1 if hollow else 0
            node.width = line
            view.insert_layer(view.end_layers(), node)

        height = round(width * box.height() / box.width())
        view.save_image_with_options(path, width, height, 0, OVERSAMPLING, 0, box.to_dtype(0.001), False)
        print("picture: %s, %d x %d px, %d bytes" % (path, width, height, os.path.getsize(path)))


def draw_frame(picture, design, sizes):
    die = db.Box(*design["die"])
    picture.add(picture.layer(0xFFFFFF, 0x404040, width=2, hollow=True), die)

    macro_layer = picture.layer(MACRO_FILL, 0x404040, width=2)
    for component in design["components"]:
        if component[1].startswith("RM_"):
            box = box_of(component, sizes)
            picture.add(macro_layer, box)
            picture.text(component[0].split(".")[0], box.center().x, box.center().y, 1)
    return macro_layer


def draw_taps(picture, design):
    layers = {}
    for use, color in (("POWER", VDD_COLOR), ("GROUND", VSS_COLOR)):
        layers[use] = picture.layer(color, 0x000000, width=2)
    for pin in design["pins"]:
        if pin["use"] in layers:
            for _, x1, y1, x2, y2, x, y in pin["ports"]:
                box = db.Box(x + x1, y + y1, x + x2, y + y2).enlarged(TAP_GROWTH, TAP_GROWTH)
                picture.add(layers[pin["use"]], box)
    return [(layers["POWER"], "VDD tap"), (layers["GROUND"], "VSS tap")]


def draw_legend(picture, die, columns):
    swatch = LEGEND_ROW * 6 // 10
    x = die.left
    for column in columns:
        for row, (layer, words) in enumerate(column):
            y = die.bottom - LEGEND_GAP - row * LEGEND_ROW
            picture.add(layer, db.Box(x, y - swatch, x + 2 * swatch, y))
            picture.text(words, x + 2 * swatch + swatch // 2, y - swatch // 2)
        longest = max(len(words) for _, words in column)
        x += 3 * swatch + round(longest * TEXT_SIZE * 0.82) + LEGEND_SPACE
    rows = max(len(column) for column in columns)
    return die.bottom - LEGEND_GAP - rows * LEGEND_ROW, x


def draw_pins(picture, design):
    die = db.Box(*design["die"])
    layer = picture.layer(0x000000)
    extents = collections.defaultdict(db.Box)
    for pin in design["pins"]:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for _, x1, y1, x2, y2, x, y in pin["ports"]:
            box = db.Box(x + x1, y + y1, x + x2, y + y2)
            if box.left <= die.left:
                edge, box = "west", db.Box(die.left - PIN_LENGTH, box.bottom, die.left, box.top)
            elif box.right >= die.right:
                edge, box = "east", db.Box(die.right, box.bottom, die.right + PIN_LENGTH, box.top)
            elif box.bottom <= die.bottom:
                edge, box = "south", db.Box(box.left, die.bottom - PIN_LENGTH, box.right, die.bottom)
            else:
                edge, box = "north", db.Box(box.left, die.top, box.right, die.top + PIN_LENGTH)
            picture.add(layer, box)
            extents[edge] += box

    # pin groups
    for edge, words in PIN_GROUPS.items():
        box = extents[edge]
        if edge == "west":
            picture.text(words, box.left - TEXT_SIZE // 2, box.center().y, 2)
        elif edge == "east":
            picture.text(words, box.right + TEXT_SIZE // 2, box.center().y, 0)
        elif edge == "north":
            picture.text(words, box.center().x, box.top + TEXT_SIZE, 1)
        else:
            picture.text(words, box.center().x, box.bottom - TEXT_SIZE, 1)
    return layer


def units_picture(design, sizes, outputs, inputs, path, width, used=()):
    unit = assign_units(design, outputs, inputs)
    picture = Picture()
    die = db.Box(*design["die"])
    macro_layer = draw_frame(picture, design, sizes)
    taps = draw_taps(picture, design)
    pin_layer = draw_pins(picture, design)

    # cells by unit
    layers = {key: picture.layer(color) for key, _, color, _ in UNITS}
    counts = collections.Counter()
    grown = []
    for component in design["components"]:
        key = unit.get(component[0])
        if component[0].startswith("spare_"):
            grown.append(("spare", component, SPARE_GROWTH))
        elif component[1] == "sg13g2_slgcp_1" and not component[0].endswith(".u_cell"):
            grown.append(("gate", component, GATE_GROWTH))
        elif key and not component[1].startswith("RM_"):
            picture.add(layers[key], box_of(component, sizes))
            counts[key] += 1

    # The register-level gates and the spare cells are a few microns wide, so
    # they are drawn grown, on top of the units. Spares that an ECO uses are
    # drawn larger still, in a colour of their own.
    used_layer = picture.layer(USED_COLOR, 0x000000)
    for key, component, growth in grown:
        picture.add(layers[key], box_of(component, sizes).enlarged(growth, growth))
        counts[key] += 1
    marked = 0
    for component in design["components"]:
        if component[0] in used:
            picture.add(used_layer, box_of(component, sizes).enlarged(USED_GROWTH, USED_GROWTH))
            marked += 1
    if marked != len(used):
        raise SystemExit("layout_pictures: %d of the %d used spares are not in the layout" % (len(used) - marked, len(used)))
    print("cells by unit: " + ", ".join("%s %d" % (key, counts[key]) for key, *_ in UNITS)
          + (", used spares %d" % marked if used else ""))

    # legend, the big units first
    entry = {key: (layers[key], words) for key, words, _, _ in UNITS}
    columns = [[entry[key] for key in ("chan", "qr", "trk", "rot", "issue", "eq")],
               [entry[key] for key in ("dmap", "llr", "clock", "gate", "spare")]
               + ([(used_layer, "spare cells used by release 1.5")] if used else [])
               + [(macro_layer, "SRAM macro"), (pin_layer, "signal pins")],
               taps + [entry[key] for key in ("control", "test", "wrapper", "top")]]
    bottom, right = draw_legend(picture, die, columns)
    right = max(right, die.right + MARGIN)
    picture.save(path, db.Box(die.left - MARGIN, bottom - MARGIN // 2, right, die.top + MARGIN), width)


def grid_picture(design, sizes, path, width):
    picture = Picture()
    die = db.Box(*design["die"])
    macro_layer = draw_frame(picture, design, sizes)

    # rings and straps, lowest layer first
    layers = {}
    for layer, shades in (("Metal5", (0x8C1A1A, 0x10306F)), ("TopMetal1", (0xF4A0A0, 0x8FB0E8)),
                          ("TopMetal2", (VDD_COLOR, VSS_COLOR))):
        for net, color in zip(("VDD", "VSS"), shades):
            layers[net, layer] = picture.layer(color)
    for net, layer, wire_width, shape, x1, y1, x2, y2 in design["grid"]:
        if (net, layer) not in layers or wire_width == 0 or shape not in ("STRIPE", "RING"):
            continue
        half = wire_width // 2
        if y1 == y2:
            box = db.Box(min(x1, x2), y1 - half, max(x1, x2), y1 + half)
        else:
            box = db.Box(x1 - half, min(y1, y2), x1 + half, max(y1, y2))
        picture.add(layers[net, layer], box)
    taps = draw_taps(picture, design)

    # macro names on a clear patch
    patch = picture.layer(0xFFFFFF, 0x404040)
    for component in design["components"]:
        if component[1].startswith("RM_"):
            center = box_of(component, sizes).center()
            half_width = round(len(component[0].split(".")[0]) * TEXT_SIZE * 0.48) + TEXT_SIZE // 3
            picture.add(patch, db.Box(center.x - half_width, center.y - TEXT_SIZE * 3 // 4,
                                      center.x + half_width, center.y + TEXT_SIZE * 3 // 4))

    columns = []
    for net in ("VDD", "VSS"):
        columns.append([(layers[net, "TopMetal2"], net + " TopMetal2"), (layers[net, "TopMetal1"], net + " TopMetal1"),
                        (layers[net, "Metal5"], net + " Metal5 over SRAMs")])
    columns.append(taps + [(macro_layer, "SRAM macro")])
    bottom, right = draw_legend(picture, die, columns)
    right = max(right, die.right + MARGIN)
    picture.save(path, db.Box(die.left - MARGIN, bottom - MARGIN // 2, right, die.top + MARGIN), width)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("kind", choices=("units", "grid"))
    parser.add_argument("def_file")
    parser.add_argument("picture")
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--used", help="an ECO's edit table: the spares it uses are marked")
    arguments = parser.parse_args()
    used = set()
    if arguments.used:
        with open(arguments.used) as table:
            used = {row["instance"] for row in csv.DictReader(table) if row["instance"].startswith("spare_")}
        if not used:
            raise SystemExit("layout_pictures: no spare in %s" % arguments.used)

    lefs = [os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef")]
    lefs += sorted(glob.glob(os.path.join(os.environ["PDK_ROOT"],
                                          "ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_*_c2_bm_bist.lef")))
    sizes, outputs, inputs = read_lef(lefs)
    design = read_def(arguments.def_file, arguments.kind == "units")
    if arguments.kind == "units":
        units_picture(design, sizes, outputs, inputs, arguments.picture, arguments.width, used)
    else:
        grid_picture(design, sizes, arguments.picture, arguments.width)


if __name__ == "__main__":
    main()
