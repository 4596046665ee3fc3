#!/usr/bin/env python3
"""Scan chains of a netlist, traced from scan_in[i] to scan_out[i]"""

import argparse
import re
import sys
from collections import defaultdict

CHAINS = 8
INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def pin_nets(pin, text):
    """A bus pin's concatenation is split into its bits, MSB first."""
    text = text.strip()
    if not text.startswith("{"):
        return [(pin, text)] if text else []
    bits = [bit.strip() for bit in text[1:-1].split(",")]
    return [(f"{pin}[{len(bits) - 1 - index}]", bit) for index, bit in enumerate(bits) if bit]


def is_buffer(cell):
    return re.match(r"sg13g2_(buf|dlygate4sd\d)_\d+$", cell) is not None


def is_inverter(cell):
    return re.match(r"sg13g2_inv_\d+$", cell) is not None


def is_scan_flop(pins):
    return "SCD" in pins and "SCE" in pins and "Q" in pins


def read_netlist(path):
    text = open(path).read()
    cells = {}
    sinks = defaultdict(list)
    driver = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        pins = {bit: net for pin, text in PIN.findall(body) for bit, net in pin_nets(pin, text)}
        cells[name] = (cell, pins)
        for pin, net in pins.items():
            if pin in ("X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO") or pin.startswith("A_DOUT") or pin.startswith("B_DOUT"):
                driver[net] = (name, pin)
            else:
                sinks[net].append((name, pin))
    return cells, sinks, driver


def clock_root(cells, driver, net):
    for _ in range(64):
        if net not in driver:
            return net
        name, pin = driver[net]
        cell, pins = cells[name]
        if cell.startswith("sg13g2_slgcp") or cell.startswith("sg13g2_lgcp"):
            net = pins.get("CLK", "")
        elif is_buffer(cell) or is_inverter(cell):
            net = pins.get("A", "")
        else:
            return f"{name}/{pin}"
    return "?"


def successors(cells, sinks, net, tail_nets):
    """Scan flops whose SCD is reached from net through buffers and
    inverters, with their inversion parity, and the parity at which a
    chain tail net is reached (or None)."""
    found = []
    tail = None
    stack = [(net, 0)]
    seen = set()
    while stack:
        current, parity = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        if current in tail_nets:
            tail = (tail_nets[current], parity)
        for name, pin in sinks.get(current, []):
            cell, pins = cells[name]
            if pin == "SCD" and is_scan_flop(pins):
                found.append((name, parity))
            elif pin == "A" and is_buffer(cell) and "X" in pins:
                stack.append((pins["X"], parity))
            elif pin == "A" and is_inverter(cell) and "Y" in pins:
                stack.append((pins["Y"], parity ^ 1))
    return found, tail


def tail_net(cells, driver, port):
    """The chain's last net: the input of the output gate that is not
    test_mode, found backwards from the port through buffers."""
    net = port
    parity = 0
    for _ in range(16):
        if net not in driver:
            return None, 0
        name, pin = driver[net]
        cell, pins = cells[name]
        if is_buffer(cell):
            net = pins["A"]
        elif is_inverter(cell):
            net = pins["A"]
            parity ^= 1
        elif cell.startswith("sg13g2_and2"):
            for input_pin in ("A", "B"):
                if clock_root(cells, driver, pins.get(input_pin, "")) != "test_mode":
                    return pins.get(input_pin), parity
            return None, 0
        else:
            return None, 0
    return None, 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--args", required=True, help="plusargs file for the bench")
    options = parser.parse_args()

    try:
        cells, sinks, driver = read_netlist(options.netlist)
    except OSError as error:
        print(f"FAIL scan chains: {error}")
        return 1
    flops = {name for name, (cell, pins) in cells.items() if is_scan_flop(pins)}
    if not flops:
        print(f"FAIL {options.netlist}: no scan flops")
        return 1

    tails = {}
    out_parity = {}
    for index in range(CHAINS):
        net, parity = tail_net(cells, driver, f"scan_out[{index}]")
        if net is None:
            print(f"FAIL chain {index}: scan_out[{index}] is not driven by an output gate")
            return 1
        tails[net] = index
        out_parity[index] = parity

    failed = False
    on_chain = set()
    plusargs = []
    print(f"{'chain':>5} {'clock':>12} {'flops':>6} {'invert':>6}  first, last")
    for index in range(CHAINS):
        net = f"scan_in[{index}]"
        parity = 0
        chain = []
        while True:
            found, tail = successors(cells, sinks, net, tails)
            if len(found) > 1:
                print(f"FAIL chain {index}: {net} feeds {len(found)} scan inputs")
                failed = True
                break
            if not found:
                if tail is None or tail[0] != index:
                    print(f"FAIL chain {index}: broken after {len(chain)} flops at {net}")
                    failed = True
                else:
                    parity ^= tail[1] ^ out_parity[index]
                break
            name, step = found[0]
            if name in on_chain:
                print(f"FAIL chain {index}: {name} is reached twice")
                failed = True
                break
            on_chain.add(name)
            chain.append(name)
            parity ^= step
            net = cells[name][1]["Q"]
        if failed:
            break
        clocks = {clock_root(cells, driver, cells[name][1].get("CLK", "")) for name in chain}
        clock = " ".join(sorted(clocks)) if clocks else "-"
        print(f"{index:>5} {clock:>12} {len(chain):>6} {parity:>6}  {chain[0] if chain else '-'}, {chain[-1] if chain else '-'}")
        if not chain:
            print(f"FAIL chain {index}: no flops")
            failed = True
        if len(clocks) > 1:
            print(f"FAIL chain {index}: flops of {len(clocks)} clocks")
            failed = True
        plusargs += [f"+scan_length{index}={len(chain)}", f"+scan_invert{index}={parity}"]

    missing = flops - on_chain
    print(f"scan flops: {len(flops)}, on the chains: {len(on_chain)}")
    if missing and not failed:
        print(f"FAIL {len(missing)} scan flops on no chain, for example {sorted(missing)[0]}")
        failed = True
    if failed:
        return 1
    with open(options.args, "w") as file:
        file.write(" ".join(plusargs) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
