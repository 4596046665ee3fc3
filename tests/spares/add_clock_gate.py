#!/usr/bin/env python3
"""A copy of a layout with a clock gate put in front of one spare flop: the
bad input of the spare report's clock gate and clock leaf rules.

Usage: add_clock_gate.py LAYOUT.def OUT.def [FLOP]

Without FLOP the first spare flop of the NETS section takes the gate. The
gate (cg_spare_fault, sg13g2_slgcp_1) sits on the flop's place, its CLK on
the flop's clock net and its GCLK on a new net to the flop's CLK pin.
"""
import re
import sys

GATE = "cg_spare_fault"
MASTER = "sg13g2_slgcp_1"


def main():
    if len(sys.argv) not in (3, 4):
        raise SystemExit(__doc__)
    layout, out = sys.argv[1:3]
    text = open(layout).read()

    # the flop and its clock net
    nets = re.search(r"^NETS (\d+) ;(.*?)^END NETS", text, re.M | re.S)
    components = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not nets or not components:
        raise SystemExit("add_clock_gate: %s has no NETS or COMPONENTS section" % layout)
    flop = sys.argv[3] if len(sys.argv) == 4 else None
    pattern = r"\( (%s) CLK \)" % (re.escape(flop) if flop else r"spare_\w+_flop\d+")
    clock_net = None
    for statement in nets.group(2).split(";"):
        match = re.search(pattern, statement.split(" + ", 1)[0])
        if match and statement.strip().startswith("-"):
            flop, clock_net = match.group(1), statement.split()[1]
            break
    if clock_net is None:
        raise SystemExit("add_clock_gate: no spare flop clock pin in the NETS of %s" % layout)
    place = re.search(r"^\s*- %s \S+[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)" % re.escape(flop),
                      components.group(2), re.M)
    if not place:
        raise SystemExit("add_clock_gate: %s is not placed in %s" % (flop, layout))

    # the gate, its clock pin on the flop's net, and the gated net
    body = components.group(2) + "    - %s %s + PLACED ( %s %s ) %s ;\n" % ((GATE, MASTER) + place.groups())
    new_components = "COMPONENTS %d ;%sEND COMPONENTS" % (int(components.group(1)) + 1, body)
    net_body = re.sub(r"(^\s*- %s\s.*?)\( %s CLK \)" % (re.escape(clock_net), re.escape(flop)),
                      r"\1( %s CLK )" % GATE, nets.group(2), count=1, flags=re.M | re.S)
    net_body += "    - %s_gclk ( %s GCLK ) ( %s CLK ) + USE CLOCK ;\n" % (GATE, GATE, flop)
    new_nets = "NETS %d ;%sEND NETS" % (int(nets.group(1)) + 1, net_body)
    text = text[:components.start()] + new_components + text[components.end():nets.start()] + new_nets \
        + text[nets.end():]
    with open(out, "w") as copy:
        copy.write(text)
    print("add_clock_gate: %s in front of %s, on %s" % (GATE, flop, clock_net))


if __name__ == "__main__":
    main()
