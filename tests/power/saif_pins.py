#!/usr/bin/env python3
"""Net activity of a flat netlist's simulation, written onto its cell pins"""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def pin_nets(pin, text):
    """A bus pin's concatenation is split into its bits, MSB first."""
    text = text.strip()
    if not text.startswith("{"):
        return [(pin, text)] if text else []
    bits = [bit.strip() for bit in text[1:-1].split(",")]
    return [(f"{pin}[{len(bits) - 1 - index}]", bit) for index, bit in enumerate(bits) if bit]
NET = re.compile(r"^\((\S+) (\(T0 \d+\) \(T1 \d+\) \(TX \d+\)(?: \(T[A-Z]+ \d+\))*)\)\s*$", re.M)


def verilog_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def saif_unescape(text):
    return re.sub(r"\\(.)", r"\1", text)


# Only the brackets of a flat name are escaped. OpenROAD's SAIF reader finds
# no cell whose name carries an escaped dot or dollar, and bare brackets
# would read as a bus bit.
def saif_escape(text):
    return re.sub(r"([][])", r"\\\1", text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("saif_in")
    parser.add_argument("saif_out")
    options = parser.parse_args()

    try:
        netlist = open(options.netlist).read()
        saif = open(options.saif_in).read()
    except OSError as error:
        print(f"FAIL activity: {error}")
        return 1

    # The simulator writes the nets of the scope and skips the cells, while
    # power analysis reads activity by pin, so each pin gets its net's figures.
    header_end = saif.find("(NET")
    if header_end < 0 or "(DURATION" not in saif[:header_end]:
        print(f"FAIL activity: {options.saif_in} has no net section")
        return 1
    header = saif[:header_end]
    scopes = header.count("(INSTANCE")
    activity = {saif_unescape(name): figures for name, figures in NET.findall(saif)}
    if not activity:
        print(f"FAIL activity: {options.saif_in} names no net")
        return 1

    net_end = saif.find("\n)\n", header_end)
    lines = [saif[:net_end + 3]]
    pins = 0
    found = 0
    cells = 0
    for match in INSTANCE.finditer(netlist):
        _, name, body = match.groups()
        entries = []
        for pin, net in [bit for pin, text in PIN.findall(body) for bit in pin_nets(pin, text)]:
            pins += 1
            figures = activity.get(verilog_name(net))
            if figures is None:
                continue
            found += 1
            entries.append(f"({saif_escape(pin)} {figures})\n")
        if entries:
            cells += 1
            lines.append(f"(INSTANCE {saif_escape(verilog_name(name))}\n(NET\n")
            lines += entries
            lines.append(")\n)\n")
    lines.append(")\n" * (scopes + 1))

    print(f"activity: {len(activity)} nets, {cells} cells, {found} of {pins} connected pins annotated")
    if pins == 0 or found < 0.99 * pins:
        print(f"FAIL activity: the SAIF does not match {options.netlist}")
        return 1
    with open(options.saif_out, "w") as file:
        file.writelines(lines)
    return 0


if __name__ == "__main__":
    sys.exit(main())
