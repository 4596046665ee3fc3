#!/usr/bin/env python3
"""Netlist edits that give a routed database the logic of a new synthesis.

Only the registers named on the command line change. Their next-state logic
(the fan-in cone of each D pin, back to registers, macros and ports) is
taken out of the routed netlist where nothing else uses it, and the cone of
the new synthesis is copied in, with its cells and nets renamed under a
prefix. Registers keep their names, so a cone input that a register drives
in the new netlist is joined to the net of the register of that name in the
routed one. Registers that only the new netlist has are created as scan
flops with their D, reset and output; their clock, scan enable and scan
input are left to the layout script, which knows where they stand.

The result is a Tcl file of odb edits and a JSON summary.
"""
import argparse
import json
import random
import re
import subprocess
import zlib
import sys
from collections import defaultdict, deque

SIGNATURE_BITS = 4096
PROOF_ROUNDS = 20
INVERTER = "sg13g2_inv_1"

SCAN_TWINS = {
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
}


# Liberty: pin directions, and which cells hold state
def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            body = _block(text, match.end() - 1)
            pins = {}
            functions = {}
            for pin in re.finditer(r"\b(pin|bus)\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)\s*\{", body):
                pin_body = _block(body, pin.end() - 1)
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", pin_body)
                if direction:
                    pins[pin.group(2)] = direction.group(1)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                if function:
                    functions[pin.group(2)] = function.group(1)
            sequential = bool(re.search(r"\b(ff|latch|statetable)\s*\(|clock_gating_integrated_cell|memory\s*\(", body))
            cells[name] = {"pins": pins, "functions": functions, "sequential": sequential}
    return cells


def _block(text, open_index):
    depth = 0
    for index in range(open_index, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[open_index + 1:index]
    raise ValueError("unbalanced Liberty group")


# structural Verilog
class Netlist:
    def __init__(self, path):
        self.insts = {}
        self.ports = {}
        self.aliases = {}
        text = open(path).read()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        for statement in _statements(text):
            self._statement(statement)

    def _statement(self, statement):
        words = statement.split(None, 1)
        if not words:
            return
        keyword = words[0]
        if keyword in ("module", "endmodule", "wire", "supply0", "supply1"):
            if keyword == "endmodule" and len(words) > 1:
                self._statement(words[1])
            return
        if keyword in ("input", "output", "inout"):
            rest = words[1]
            width = re.match(r"\s*\[(\d+):(\d+)\]\s*(.*)", rest, re.S)
            names = width.group(3) if width else rest
            for name in names.split(","):
                name = _name(name)
                if width:
                    high, low = int(width.group(1)), int(width.group(2))
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.ports[f"{name}[{bit}]"] = keyword
                else:
                    self.ports[name] = keyword
            return
        if keyword == "assign":
            left, right = words[1].split("=", 1)
            self.aliases[_name(left)] = _name(right)
            return
        match = re.match(r"(\w+)\s+(\\\S+|[\w$]+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise ValueError(f"unparsed statement: {statement[:120]}")
        master, name, body = match.group(1), _name(match.group(2)), match.group(3)
        self.insts[name] = (master, _connections(body))


def _statements(text):
    """Split on semicolons outside escaped names."""
    statement = []
    index = 0
    while index < len(text):
        char = text[index]
        if char == "\\":
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            statement.append(text[index:end])
            index = end
            continue
        if char == ";":
            yield "".join(statement).strip()
            statement = []
        else:
            statement.append(char)
        index += 1
    rest = "".join(statement).strip()
    if rest:
        yield rest


def _name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def _tokens(text):
    """Escaped names, plain names with bit selects, constants and punctuation."""
    index = 0
    while index < len(text):
        char = text[index]
        if char.isspace():
            index += 1
        elif char == "\\":
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            yield text[index + 1:end]
            index = end
        elif char in "(),{}.":
            yield char
            index += 1
        else:
            end = index
            while end < len(text) and not text[end].isspace() and text[end] not in "(),{}":
                end += 1
            yield text[index:end]
            index = end


def _connections(body):
    tokens = list(_tokens(body))
    pins = {}
    index = 0
    while index < len(tokens):
        if tokens[index] == ",":
            index += 1
            continue
        if tokens[index] != ".":
            raise ValueError(f"expected a named connection near {tokens[index:index + 4]}")
        pin = tokens[index + 1]
        if tokens[index + 2] != "(":
            raise ValueError(f"expected '(' after .{pin}")
        index += 3
        nets = []
        while tokens[index] != ")":
            if tokens[index] not in ("{", "}", ","):
                nets.append(tokens[index])
            index += 1
        index += 1
        pins[pin] = nets
    return pins


def evaluate(function, inputs, mask):
    """A Liberty function on words of simulated values."""
    text = function.strip()
    if text in ("0", "1"):
        return mask if text == "1" else 0
    expression = re.sub(r"[A-Za-z_]\w*", lambda match: f"inputs[{match.group(0)!r}]", text)
    expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    return eval(expression, {"inputs": inputs}) & mask


def _constant(net):
    return re.fullmatch(r"\d*'[bh][01xz]+", net) is not None


class Graph:
    """Drivers and loads of each net, by Liberty pin direction."""

    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in netlist.insts.items():
            if master not in cells:
                raise ValueError(f"{name}: no Liberty view of {master}")
            directions = cells[master]["pins"]
            for pin, nets in pins.items():
                direction = directions.get(pin) or directions.get(re.sub(r"\[\d+\]$", "", pin))
                if direction is None and len(nets) > 1:
                    direction = directions.get(pin)
                for bit, net in enumerate(reversed(nets)):
                    net = self.resolve(net)
                    if not net or _constant(net):
                        continue
                    pin_name = pin if len(nets) == 1 else f"{pin}[{bit}]"
                    if direction == "output":
                        self.driver[net] = (name, pin_name)
                    else:
                        self.loads[net].append((name, pin_name))

    def resolve(self, net):
        seen = set()
        while net in self.netlist.aliases and net not in seen:
            seen.add(net)
            net = self.netlist.aliases[net]
        return net

    def driver_nets(self, insts):
        for inst in insts:
            for _, net in self.outputs(inst):
                yield net

    def sequential(self, inst):
        return self.cells[self.netlist.insts[inst][0]]["sequential"]

    def pin_net(self, inst, pin):
        pins = self.netlist.insts[inst][1]
        bit = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
        if pin not in pins and bit and bit.group(1) in pins:
            nets = list(reversed(pins[bit.group(1)]))
            return self.resolve(nets[int(bit.group(2))]) if int(bit.group(2)) < len(nets) else None
        nets = pins.get(pin)
        if not nets:
            return None
        if len(nets) != 1:
            raise ValueError(f"{inst}/{pin} is a bus")
        return self.resolve(nets[0])

    def inputs(self, inst):
        master, pins = self.netlist.insts[inst]
        directions = self.cells[master]["pins"]
        for pin, nets in pins.items():
            if directions.get(pin) == "input":
                for net in nets:
                    yield pin, self.resolve(net)

    def outputs(self, inst):
        master, pins = self.netlist.insts[inst]
        directions = self.cells[master]["pins"]
        for pin, nets in pins.items():
            if directions.get(pin) == "output":
                for net in nets:
                    yield pin, self.resolve(net)

    def cone(self, start_nets):
        """Combinational cells in the fan-in of the nets, and the nets where it stops."""
        cells = set()
        boundary = set()
        queue = deque(start_nets)
        seen = set()
        while queue:
            net = queue.popleft()
            if net in seen or not net or _constant(net):
                continue
            seen.add(net)
            driver = self.driver.get(net)
            if driver is None or self.sequential(driver[0]):
                boundary.add(net)
                continue
            inst = driver[0]
            if inst in cells:
                continue
            cells.add(inst)
            for _, input_net in self.inputs(inst):
                queue.append(input_net)
        return cells, boundary


def edge_key(graph, net):
    """The name by which a cone's input is known in both netlists."""
    driver = graph.driver.get(net)
    if driver is None:
        return ("port", net)
    return ("register", driver[0].replace("\\", ""), driver[1])


def simulate(graph, cone, start_word, mask):
    words = {}

    def word(net):
        if net in words:
            return words[net]
        if _constant(net):
            value = mask if net.endswith("1") else 0
        else:
            driver = graph.driver.get(net)
            if driver is None or driver[0] not in cone:
                value = start_word(net)
            else:
                inst, pin = driver
                master = graph.netlist.insts[inst][0]
                function = graph.cells[master]["functions"].get(pin)
                if function is None:
                    sys.exit(f"{inst}: {master}/{pin} has no function")
                inputs = {name: word(input_net) for name, input_net in graph.inputs(inst)}
                value = evaluate(function, inputs, mask)
        words[net] = value
        return value
    return word


def sibling_of(name, registers):
    """The highest bit of the same vector among the given registers."""
    vector = re.sub(r"\[\d+\]$", "", register_base(name))
    bits = [other for other in registers if re.sub(r"\[\d+\]$", "", register_base(other)) == vector]
    if not bits:
        sys.exit(f"{name}: no register of the same vector in the routed netlist")
    return max(bits, key=lambda other: int(re.search(r"\[(\d+)\]$", register_base(other)).group(1))
               if re.search(r"\[(\d+)\]$", register_base(other)) else 0)


class Expressions:
    """Verilog assigns of cell functions, one wire per net of a netlist."""

    def __init__(self, tag, graph, inputs, lines):
        self.tag = tag
        self.graph = graph
        self.inputs = inputs
        self.lines = lines
        self.wires = {}

    def input_name(self, key):
        name = "k_" + re.sub(r"\W", "_", "_".join(key))
        self.inputs[name] = key
        return name

    def net(self, net):
        if net in self.wires:
            return self.wires[net]
        if _constant(net):
            return "1'b1" if net.endswith("1") else "1'b0"
        wire = f"{self.tag}_{len(self.wires)}"
        self.wires[net] = wire
        driver = self.graph.driver.get(net)
        if driver is None or self.graph.sequential(driver[0]):
            expression = self.input_name(edge_key(self.graph, net))
        else:
            inst, pin = driver
            master = self.graph.netlist.insts[inst][0]
            function = self.graph.cells[master]["functions"][pin]
            expression = self.function(function, dict(self.graph.inputs(inst)))
        self.lines.append(f"  wire {wire} = {expression};")
        return wire

    def function(self, function, inputs):
        text = function.strip()
        if text in ("0", "1"):
            return f"1'b{text}"
        text = re.sub(r"[A-Za-z_]\w*", lambda match: self.net(inputs[match.group(0)]), text)
        return text.replace("!", "~").replace("*", "&").replace("+", "|")

    def gate_enable(self, register):
        net = self.graph.pin_net(register, "CLK")
        while True:
            inst, _ = self.graph.driver[net]
            master = self.graph.netlist.insts[inst][0]
            if "gcp" in master:
                return self.net(self.graph.pin_net(inst, "GATE"))
            net = self.graph.pin_net(inst, "A")


def prove(old, new, targets, added_registers, siblings, source, inverted, work):
    """None if the patched cones equal the new synthesis, else a counterexample."""
    inputs = {}
    gold_lines = []
    gate_lines = []
    gold = Expressions("g", new, inputs, gold_lines)
    gate_old = Expressions("o", old, inputs, gate_lines)
    gate_new = Expressions("n", new, inputs, gate_lines)
    patched = {}

    def patched_net(net):
        if net in patched:
            return patched[net]
        kind, name = source[net]
        if kind == "old":
            wire = gate_old.net(name)
        elif net in inverted:
            wire = f"(~{gate_old.net(inverted[net])})"
        elif new.driver[net][0] in added_registers:
            wire = gate_new.input_name(edge_key(new, net))
        else:
            inst, pin = new.driver[net]
            master = new.netlist.insts[inst][0]
            function = new.cells[master]["functions"][pin]
            text = function.strip()
            if text in ("0", "1"):
                wire = f"1'b{text}"
            else:
                connections = dict(new.inputs(inst))
                text = re.sub(r"[A-Za-z_]\w*", lambda match: patched_net(connections[match.group(0)]), text)
                wire = f"p_{len(patched)}"
                gate_lines.append(f"  wire {wire} = {text.replace('!', '~').replace('*', '&').replace('+', '|')};")
        patched[net] = wire
        return wire

    outputs = []
    for index, name in enumerate(targets):
        state = gold.input_name(("register", name.replace("\\", ""), "Q"))
        gold_next = f"({gold.gate_enable(name)} ? {gold.net(new.pin_net(name, 'D'))} : {state})"
        enable = gate_old.gate_enable(siblings[name] if name in added_registers else name)
        gate_next = f"({enable} ? {patched_net(new.pin_net(name, 'D'))} : {state})"
        gold_lines.append(f"  assign next_{index} = {gold_next};")
        gate_lines.append(f"  assign next_{index} = {gate_next};")
        outputs.append(f"next_{index}")

    names = sorted(inputs)
    ports = ", ".join(names + outputs)
    with open(f"{work}/miter.v", "w") as out:
        for module, lines in (("gold", gold_lines), ("gate", gate_lines)):
            out.write(f"module {module}({ports});\n")
            for name in names:
                out.write(f"  input {name};\n")
            for name in outputs:
                out.write(f"  output {name};\n")
            out.write("\n".join(lines) + "\n")
            out.write("endmodule\n")
    script = ("read_verilog miter.v; miter -equiv -flatten -make_outputs gold gate miter; "
              "hierarchy -top miter; opt -fast; sat -prove trigger 0 -show-inputs -timeout 600 miter")
    result = subprocess.run(["yosys", "-q", "-l", "proof.log", "-p", script], cwd=work,
                            capture_output=True, text=True)
    log = open(f"{work}/proof.log").read()
    if "SUCCESS!" in log and result.returncode == 0:
        return None
    if "FAIL!" not in log:
        sys.exit(f"cone_patch: the proof did not finish (see {work}/proof.log)")
    example = {}
    for line in log.splitlines():
        match = re.match(r"\s*\\in_(k_\w+)\s+(\d+)\s", line)
        if match and match.group(1) in inputs:
            example[inputs[match.group(1)]] = int(match.group(2)) != 0
    if not example:
        sys.exit(f"cone_patch: a failed proof without a counterexample (see {work}/proof.log)")
    return example


def register_base(name):
    return name.split("$", 1)[0]


def matches(name, patterns):
    """Patterns with * as the only wildcard; brackets are bit selects."""
    base = register_base(name)
    return any(re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), base) for pattern in patterns)


def odb_name(name):
    """The database's spelling of an escaped Verilog name: brackets escaped."""
    return name.replace("[", "\\[").replace("]", "\\]")


def tcl_word(text):
    if any(char in text for char in "{} \n") or text.endswith("\\"):
        raise ValueError(f"name not fit for a Tcl word: {text}")
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True, help="netlist of the routed database")
    parser.add_argument("--synth", required=True, help="netlist of the new synthesis")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--registers", required=True, help="file of register name patterns")
    parser.add_argument("--whole", help="file of patterns of registers whose cones are copied whole")
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--json", required=True)
    parser.add_argument("--work", required=True, help="folder for the proof of the pairing")
    args = parser.parse_args()

    cells = read_liberty(args.lib)
    routed = Netlist(args.routed)
    synth = Netlist(args.synth)
    old = Graph(routed, cells)
    new = Graph(synth, cells)
    patterns = [line.split("#", 1)[0].strip() for line in open(args.registers)]
    patterns = [pattern for pattern in patterns if pattern]

    # registers whose next state changes
    targets = sorted(name for name in synth.insts if new.sequential(name) and matches(name, patterns)
                     and "D" in cells[synth.insts[name][0]]["pins"])
    missing = sorted(name for name in routed.insts if old.sequential(name) and matches(name, patterns)
                     and "D" in cells[routed.insts[name][0]]["pins"] and name not in synth.insts)
    if missing:
        sys.exit(f"registers of the routed netlist that the new one lacks: {missing[:5]}")
    if not targets:
        sys.exit("no register matches the patterns")
    added_registers = [name for name in targets if name not in routed.insts]
    kept_registers = [name for name in targets if name in routed.insts]
    unmatched = [pattern for pattern in patterns if not any(matches(name, [pattern]) for name in targets)]
    if unmatched:
        sys.exit(f"patterns that match no register: {unmatched}")

    # cones
    old_cone, old_boundary = old.cone(old.pin_net(name, "D") for name in kept_registers)
    new_cone, boundary = new.cone(new.pin_net(name, "D") for name in targets)
    reset_nets = set()
    reset_ties = set()
    for name in added_registers:
        net = new.pin_net(name, "RESET_B")
        if net and not _constant(net):
            driver = new.driver.get(net)
            if driver and not new.sequential(driver[0]) and not list(new.inputs(driver[0])):
                reset_ties.add(driver[0])
            else:
                reset_nets.add(name)

    def routed_net(net):
        """The routed database's net for a net at the new cone's edge."""
        if net in synth.ports:
            if net not in routed.ports:
                sys.exit(f"port {net} is not in the routed netlist")
            return net
        inst, pin = new.driver[net]
        if inst in added_registers:
            return None
        if inst not in routed.insts:
            sys.exit(f"{net}: its driver {inst} is not in the routed netlist")
        found = old.pin_net(inst, pin)
        if found is None:
            sys.exit(f"{inst}/{pin} is open in the routed netlist")
        return found

    edge = {net: routed_net(net) for net in boundary}
    new_register_q = {new.pin_net(name, "Q"): odb_name(new.pin_net(name, "Q")) for name in added_registers}

    # Cones copied whole, without pairing: their proof against the new
    # synthesis is then one of equal structure.
    whole_patterns = []
    if args.whole:
        whole_patterns = [line.split("#", 1)[0].strip() for line in open(args.whole)]
        whole_patterns = [pattern for pattern in whole_patterns if pattern]
    whole_targets = [name for name in targets if matches(name, whole_patterns)]
    if whole_patterns and not whole_targets:
        sys.exit("no register matches the patterns of cones copied whole")
    whole_cone, _ = new.cone(new.pin_net(name, "D") for name in whole_targets)
    whole_nets = set(new.driver_nets(whole_cone)) - set(boundary)
    sys.setrecursionlimit(100000)

    # Pairing: both cones are simulated on the same words at their edges. A
    # new net whose word equals that of an old net (or its complement) is
    # taken from the old logic instead of being built anew, so that only the
    # logic that really changed is replaced. Nets that are almost constant
    # on the words are never paired. Random words can pair nets that differ
    # only in rare cases, so the result is proved equal to the new
    # synthesis register by register; a counterexample joins the words and
    # the pairing is made again.
    counterexamples = []
    rounds = 0
    while True:
        rounds += 1
        width = SIGNATURE_BITS + len(counterexamples)
        mask = (1 << width) - 1

        def edge_word(key):
            value = random.Random(zlib.crc32(repr(key).encode())).getrandbits(SIGNATURE_BITS)
            for index, example in enumerate(counterexamples):
                if example.get(key):
                    value |= 1 << (SIGNATURE_BITS + index)
            return value

        old_word = simulate(old, old_cone, lambda net: edge_word(edge_key(old, net)), mask)
        new_word = simulate(new, new_cone | reset_ties, lambda net: edge_word(edge_key(new, net)), mask)

        low, high = width // 50, width - width // 50
        old_by_word = {}
        for net in sorted(set(old.driver_nets(old_cone)) | old_boundary):
            value = old_word(net)
            if low <= bin(value).count("1") <= high:
                old_by_word.setdefault(value, net)

        kept_old = set()

        def keep_old(net):
            driver = old.driver.get(net)
            if driver is None or driver[0] not in old_cone or driver[0] in kept_old:
                return
            kept_old.add(driver[0])
            for _, input_net in old.inputs(driver[0]):
                keep_old(input_net)

        new_nets = {}
        copied = set()
        inverters = []
        inverted = {}
        source = {}

        def net_for(net):
            if net in source:
                return source[net]
            if _constant(net):
                sys.exit(f"constant {net} in the new cone: tie cells are expected")
            if net in new_register_q:
                source[net] = ("new", new_register_q[net])
                return source[net]
            if net in edge:
                source[net] = ("old", edge[net])
                return source[net]
            value = new_word(net)
            if net not in whole_nets and low <= bin(value).count("1") <= high:
                if value in old_by_word:
                    keep_old(old_by_word[value])
                    source[net] = ("old", old_by_word[value])
                    return source[net]
                if value ^ mask in old_by_word:
                    keep_old(old_by_word[value ^ mask])
                    name = odb_name(f"{args.prefix}inverted_{len(inverters)}")
                    inverters.append((f"{args.prefix}inverter_{len(inverters)}", old_by_word[value ^ mask], name))
                    inverted[net] = old_by_word[value ^ mask]
                    new_nets[net] = name
                    source[net] = ("new", name)
                    return source[net]
            new_nets[net] = odb_name(args.prefix + re.sub(r"[^\w\[\].$]", "_", net))
            source[net] = ("new", new_nets[net])
            inst = new.driver[net][0]
            if inst not in copied:
                copied.add(inst)
                for _, input_net in new.inputs(inst):
                    net_for(input_net)
            return source[net]

        register_d = {name: net_for(new.pin_net(name, "D")) for name in targets}
        for name in added_registers:
            if name not in reset_nets and new.pin_net(name, "RESET_B") is not None:
                net_for(new.pin_net(name, "RESET_B"))

        siblings = {name: sibling_of(name, kept_registers) for name in added_registers}
        example = prove(old, new, targets, added_registers, siblings, source, inverted, args.work)
        if example is None:
            break
        counterexamples.append(example)
        if rounds >= PROOF_ROUNDS:
            sys.exit(f"cone_patch: no proof after {rounds} rounds of pairing")
    print(f"cone_patch: pairing proved in round {rounds}")

    rewired = [name for name in kept_registers if register_d[name] != ("old", old.pin_net(name, "D"))]
    unchanged = [name for name in kept_registers if name not in rewired]

    # old cells that nothing reads any more
    target_pins = {(name, "D") for name in rewired}
    removed = set(old_cone) - kept_old
    changed = True
    while changed:
        changed = False
        for inst in sorted(removed):
            for _, net in old.outputs(inst):
                users = old.loads.get(net, [])
                outside = [load for load in users if load[0] not in removed and load not in target_pins]
                if outside or net in routed.ports:
                    removed.discard(inst)
                    changed = True
                    break

    added = []
    for inst in sorted(copied):
        master, pins = synth.insts[inst]
        connections = {}
        for pin, nets in pins.items():
            if len(nets) != 1:
                sys.exit(f"{inst}/{pin}: bus pin in the new cone")
            net = new.resolve(nets[0])
            if cells[master]["pins"].get(pin) == "output":
                connections[pin] = ("new", new_nets[net]) if net in new_nets else None
            else:
                connections[pin] = net_for(net)
        connections = {pin: net for pin, net in connections.items() if net is not None}
        added.append((args.prefix + inst.strip("_").replace("$", "_"), master, connections))
    for name, old_net, new_net in inverters:
        added.append((name, INVERTER, {"A": ("old", old_net), "Y": ("new", new_net)}))

    added_flops = []
    for name in added_registers:
        master = synth.insts[name][0]
        if master not in SCAN_TWINS:
            sys.exit(f"{name}: {master} has no scan twin")
        connections = {"D": register_d[name], "Q": ("new", odb_name(new.pin_net(name, "Q")))}
        reset = new.pin_net(name, "RESET_B")
        if reset is not None:
            connections["RESET_B"] = net_for(reset) if name not in reset_nets else None
        added_flops.append((name, SCAN_TWINS[master], connections, siblings[name]))

    # old nets that take new loads
    loaded_old = set()
    for _, _, connections in added:
        loaded_old.update(net for kind, net in connections.values() if kind == "old")
    for name, _, connections, _ in added_flops:
        loaded_old.update(net[1] for net in connections.values() if net is not None and net[0] == "old")
    loaded_old.update(register_d[name][1] for name in rewired if register_d[name][0] == "old")

    # Tcl edits
    with open(args.tcl, "w") as out:
        out.write("# Generated by eco/cone_patch.py: netlist edits of the ECO\n")
        out.write("set eco_block [ord::get_db_block]\n")
        out.write("set eco_db [ord::get_db]\n\n")
        out.write("proc eco_net {name} {\n")
        out.write("    set net [$::eco_block findNet $name]\n")
        out.write("    if {$net eq \"NULL\"} {\n")
        out.write("        error \"no net $name\"\n")
        out.write("    }\n")
        out.write("    return $net\n}\n\n")
        out.write("proc eco_new_net {name} {\n")
        out.write("    if {[$::eco_block findNet $name] ne \"NULL\"} {\n")
        out.write("        error \"net $name exists\"\n")
        out.write("    }\n")
        out.write("    return [odb::dbNet_create $::eco_block $name]\n}\n\n")
        out.write("proc eco_inst {master name} {\n")
        out.write("    if {[$::eco_block findInst $name] ne \"NULL\"} {\n")
        out.write("        error \"instance $name exists\"\n")
        out.write("    }\n")
        out.write("    set cell [$::eco_db findMaster $master]\n")
        out.write("    if {$cell eq \"NULL\"} {\n")
        out.write("        error \"no master $master\"\n")
        out.write("    }\n")
        out.write("    return [odb::dbInst_create $::eco_block $cell $name]\n}\n\n")
        out.write("proc eco_connect {inst pin net} {\n")
        out.write("    set iterm [$inst findITerm $pin]\n")
        out.write("    if {$iterm eq \"NULL\"} {\n")
        out.write("        error \"no pin $pin on [$inst getName]\"\n")
        out.write("    }\n")
        out.write("    $iterm disconnect\n")
        out.write("    $iterm connect $net\n}\n\n")

        out.write("# cells of the old cones that nothing else reads\n")
        out.write("set eco_removed {\n")
        for inst in sorted(removed):
            out.write(f"    {tcl_word(inst)}\n")
        out.write("}\n")
        out.write("set eco_old_nets {}\n")
        out.write("foreach name $eco_removed {\n")
        out.write("    set inst [$eco_block findInst $name]\n")
        out.write("    if {$inst eq \"NULL\"} {\n")
        out.write("        error \"no instance $name\"\n")
        out.write("    }\n")
        out.write("    foreach iterm [$inst getITerms] {\n")
        out.write("        if {[$iterm getNet] ne \"NULL\" && ![[$iterm getNet] isSpecial]} {\n")
        out.write("            lappend eco_old_nets [[$iterm getNet] getName]\n")
        out.write("        }\n")
        out.write("    }\n")
        out.write("    odb::dbInst_destroy $inst\n")
        out.write("}\n\n")

        out.write("# nets of the new cones\n")
        out.write("set eco_new_nets {\n")
        for net in sorted(set(new_nets.values())):
            out.write(f"    {tcl_word(net)}\n")
        for name, _, connections, _ in added_flops:
            out.write(f"    {tcl_word(connections['Q'][1])}\n")
        out.write("}\n")
        out.write("foreach name $eco_new_nets {\n")
        out.write("    eco_new_net $name\n")
        out.write("}\n\n")

        out.write("# cells of the new cones\n")
        out.write("set eco_added {}\n")
        for name, master, connections in added:
            out.write(f"set inst [eco_inst {master} {tcl_word(name)}]\n")
            out.write(f"lappend eco_added {tcl_word(name)}\n")
            for pin, (_, net) in sorted(connections.items()):
                out.write(f"eco_connect $inst {pin} [eco_net {tcl_word(net)}]\n")
        out.write("\n# registers that the new synthesis adds\n")
        out.write("set eco_registers {}\n")
        for name, master, connections, sibling in added_flops:
            out.write(f"set inst [eco_inst {master} {tcl_word(odb_name(name))}]\n")
            out.write(f"lappend eco_registers [list {tcl_word(odb_name(name))} {tcl_word(sibling)}]\n")
            for pin, net in sorted(connections.items()):
                if net is None:
                    out.write(f"eco_connect $inst {pin} [[[$eco_block findInst {tcl_word(sibling)}] findITerm {pin}] getNet]\n")
                else:
                    out.write(f"eco_connect $inst {pin} [eco_net {tcl_word(net[1])}]\n")
        out.write("\n# nets at the edge of the new cones, which take new loads\n")
        out.write("set eco_edge_nets {\n")
        for net in sorted(loaded_old):
            out.write(f"    {tcl_word(net)}\n")
        out.write("}\n")
        out.write("\n# next state of the kept registers\n")
        for name in rewired:
            out.write(f"eco_connect [$eco_block findInst {tcl_word(name)}] D [eco_net {tcl_word(register_d[name][1])}]\n")

    summary = {
        "registers_changed": rewired,
        "registers_unchanged": unchanged,
        "registers_added": added_registers,
        "old_cone_cells": len(old_cone),
        "old_cells_kept": len(kept_old),
        "cells_removed": sorted(removed),
        "cells_added": [name for name, _, _ in added],
        "inverters": len(inverters),
        "nets_added": len(new_nets) + len(added_flops),
        "edge_nets": sorted(loaded_old),
    }
    with open(args.json, "w") as out:
        json.dump(summary, out, indent=1)
    print(f"cone_patch: {len(rewired)} registers changed, {len(unchanged)} keep their logic, "
          f"{len(added_registers)} added; {len(removed)} of {len(old_cone)} old cone cells removed, "
          f"{len(kept_old)} reused, {len(added)} cells added ({len(inverters)} inverters), "
          f"{len(loaded_old)} old nets with new loads")


if __name__ == "__main__":
    main()
