#!/usr/bin/env python3
"""Register groups of a clock-gated netlist, with the share of time each
group's gate enable is high in one or more simulations"""

import argparse
import collections
import csv
import re
import sys

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\)\s*;", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
NET = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\)", re.M)
FLOP = re.compile(r"^sg13g2_s?df")
ROOT_GATES = {
    "u_cg_front.u_cell": "front",
    "u_cg_back.u_cell": "back",
    "u_bist.u_cg_bist.u_cell": "bist",
}


def name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


# u_eq.g_cmul[1].u_cmul.sum_q[16]$_DFFE_PP_ -> u_eq.g_cmul[1].u_cmul.sum_q
def register(instance):
    base = re.sub(r"\$.*$", "", instance)
    return re.sub(r"\[\d+\]$", "", base)


def high_shares(path):
    text = open(path).read()
    if "(NET" not in text:
        raise ValueError(f"{path} has no net section")
    shares = {}
    for net, zero, one in NET.findall(text):
        total = int(zero) + int(one)
        if total:
            shares[re.sub(r"\\(.)", r"\1", net)] = int(one) / total
    return shares


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--run", action="append", default=[], metavar="NAME=SAIF",
                        help="a simulation's net activity of the netlist's top")
    parser.add_argument("--csv", required=True)
    options = parser.parse_args()

    try:
        netlist = open(options.netlist).read()
        runs = []
        for item in options.run:
            run_name, path = item.split("=", 1)
            runs.append((run_name, high_shares(path)))
    except (OSError, ValueError) as error:
        print(f"FAIL gate shares: {error}")
        return 1

    gates = {}
    clock_of = {}
    buffer_input = {}
    for master, instance, pins in INSTANCE.findall(netlist):
        instance = name(instance)
        connections = {pin: name(net) for pin, net in PIN.findall(pins)}
        if master == "sg13g2_slgcp_1":
            gates[instance] = connections
        elif FLOP.match(master):
            clock_of[instance] = connections.get("CLK")
        elif re.match(r"sg13g2_(buf|inv)_", master) and ("X" in connections or "Y" in connections):
            buffer_input[connections.get("X", connections.get("Y"))] = connections.get("A")

    # a routed netlist has tree buffers between a gate and its registers
    for flop, clock in clock_of.items():
        for _ in range(64):
            if clock not in buffer_input:
                break
            clock = buffer_input[clock]
        clock_of[flop] = clock
    if not gates or not clock_of:
        print(f"FAIL gate shares: {options.netlist} has no clock gates or no flip-flops")
        return 1

    # domain of each clock net: a root gate's output, or a clock port
    domain = {}
    for instance, connections in gates.items():
        if instance in ROOT_GATES:
            domain[connections["GCLK"]] = ROOT_GATES[instance]
    for port in ("core_clk", "fft_clk", "fabric_clk"):
        domain[port] = port
    gate_by_clock = {connections["GCLK"]: instance for instance, connections in gates.items()
                     if instance not in ROOT_GATES}

    groups = collections.OrderedDict()
    missing = set()
    for flop, clock in sorted(clock_of.items()):
        gate = gate_by_clock.get(clock)
        source = gates[gate]["CLK"] if gate else clock
        group = groups.setdefault(register(flop), {
            "bits": 0, "gates": set(), "domain": domain.get(source, source),
            "enable": {run_name: 0.0 for run_name, _ in runs}, "gated_bits": 0})
        group["bits"] += 1
        if gate:
            group["gates"].add(gate)
            group["gated_bits"] += 1
            enable = gates[gate]["GATE"]
            for run_name, shares in runs:
                if enable not in shares:
                    missing.add(enable)
                group["enable"][run_name] += shares.get(enable, 0.0)
    if missing:
        print(f"FAIL gate shares: {len(missing)} gate enables have no activity, such as {sorted(missing)[0]}")
        return 1

    root_shares = {}
    for instance, root in ROOT_GATES.items():
        enable = gates[instance]["GATE"] if instance in gates else None
        root_shares[root] = {run_name: shares.get(enable) for run_name, shares in runs}

    with open(options.csv, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["register", "unit", "domain", "bits", "gated_bits", "gates"]
                        + [f"enable_high_{run_name}" for run_name, _ in runs])
        for register_name, group in groups.items():
            shares = []
            for run_name, _ in runs:
                if group["gated_bits"]:
                    shares.append(f"{group['enable'][run_name] / group['gated_bits']:.4f}")
                else:
                    shares.append("1.0000")
            writer.writerow([register_name, register_name.split(".")[0], group["domain"], group["bits"],
                             group["gated_bits"], len(group["gates"])] + shares)

    # each gate counts once, in the unit of its registers
    unit_gates = collections.defaultdict(set)
    unit_bits = collections.Counter()
    unit_gated = collections.Counter()
    for register_name, group in groups.items():
        unit = register_name.split(".")[0]
        unit_gates[unit] |= group["gates"]
        unit_bits[unit] += group["bits"]
        unit_gated[unit] += group["gated_bits"]
    for unit in sorted(unit_bits, key=lambda name: (-unit_gated[name], name)):
        print(f"unit {unit}: {len(unit_gates[unit])} gates, {unit_gated[unit]} of {unit_bits[unit]} bits gated")

    total_bits = sum(group["bits"] for group in groups.values())
    gated_bits = sum(group["gated_bits"] for group in groups.values())
    print(f"gate shares: {len(groups)} register groups, {total_bits} bits, {gated_bits} behind "
          f"{len(gate_by_clock)} register-level gates")
    for root, shares in root_shares.items():
        figures = ", ".join(f"{run_name} {share:.3f}" if share is not None else f"{run_name} -"
                            for run_name, share in shares.items())
        print(f"root gate {root} enable high: {figures}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
