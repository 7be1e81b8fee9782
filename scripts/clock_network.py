#!/usr/bin/env python3
"""Count the clock network of a flat gate-level netlist and its share of power.

The network is every buffer, inverter, delay cell and clock gate reached
from a clock port through such cells. Each cell is counted by its kind and
by the role that the flow's name prefix gives it. With a sign-off power
report per instance, the network's power is summed too.
"""
import argparse
import re
import sys
from collections import Counter, defaultdict

REPEATER = re.compile(r"^sg13g2_(buf|inv|dlygate)\w*$")
GATE = re.compile(r"^sg13g2_s?lgcp_\d+$")
REGISTER = re.compile(r"^sg13g2_s?df\w*$")
CELL = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")

ROLES = [
    ("delay stage in front of a tap", re.compile(r"^(tile|band|spine)_lead")),
    ("leaf balance", re.compile(r"^leaf_delay")),
    ("leaf trim on the routed layout", re.compile(r"^leaf_trim")),
    ("leaf drivers", re.compile(r"^leaf_drive\d")),
    ("SRAM clock drivers", re.compile(r"^sram_clock_drive")),
    ("trunk and taps", re.compile(r"^(clock_root|clock_repeater|tile_tap|band_tap|spine_tap|sram_tap|tile_branch|band_branch|sram_branch|trunk)")),
    ("tree builder", re.compile(r"^clkbuf_")),
    ("fanout split", re.compile(r"^clock_split")),
    ("gate drivers", re.compile(r"^gate_drive")),
]


def role_of(name, master):
    if GATE.match(master):
        return "clock gates"
    for role, pattern in ROLES:
        if pattern.match(name.lstrip("\\")):
            return role
    return "other repeaters"


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(");", text.index("module")) + 2:]
    cells = {}
    loads = defaultdict(list)
    for master, name, pins in CELL.findall(body):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        connections = {pin: net.strip() for pin, net in PIN.findall(pins)}
        cells[name] = (master, connections)
        for pin, net in connections.items():
            loads[net].append((name, pin))
    return cells, loads


def trace(cells, loads, roots):
    found = {}
    frontier = list(roots)
    while frontier:
        net = frontier.pop()
        for name, pin in loads.get(net, []):
            if name in found:
                continue
            master, connections = cells[name]
            if REPEATER.match(master) and pin == "A":
                output = connections.get("X", connections.get("Y"))
            elif GATE.match(master) and pin == "CLK":
                output = connections.get("GCLK")
            else:
                continue
            found[name] = master
            if output:
                frontier.append(output)
    return found


def read_power(path):
    power = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        column = header.index("total_w")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            power[fields[0]] = float(fields[column])
    return power


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--clock", action="append", default=[], help="clock port")
    parser.add_argument("--power", action="append", default=[], metavar="LABEL=instances.tsv")
    args = parser.parse_args()
    try:
        cells, loads = read_netlist(args.netlist)
    except (OSError, ValueError) as error:
        print(f"clock_network FAIL: cannot read {args.netlist}: {error}")
        return 1
    if not cells:
        print("clock_network FAIL: no cells read from", args.netlist)
        return 1
    found = trace(cells, loads, args.clock or ["core_clk", "tck"])
    if not found:
        print("clock_network FAIL: nothing reached from", ", ".join(args.clock))
        return 1
    clock_nets = set(args.clock or ["core_clk", "tck"])
    for name in found:
        connections = cells[name][1]
        clock_nets.add(connections.get("X", connections.get("Y", connections.get("GCLK"))))
    clocked = sorted({name for net in clock_nets for name, pin in loads.get(net, [])
                      if name not in found and pin == "CLK"})
    kinds = Counter()
    roles = Counter()
    for name, master in found.items():
        kind = "clock gate" if GATE.match(master) else re.match(REPEATER, master).group(1)
        kinds[kind] += 1
        roles[role_of(name, master)] += 1
    print(f"clock_network: {len(found)} cells, {len(clocked)} register clock pins")
    for kind, count in sorted(kinds.items()):
        print(f"clock_network: kind {kind:12s} {count}")
    for role, count in roles.most_common():
        print(f"clock_network: role {role:32s} {count}")
    for entry in args.power:
        label, path = entry.split("=", 1)
        power = read_power(path)
        missing = [name for name in found if name.replace("\\", "") not in power and name not in power]
        if missing:
            print(f"clock_network FAIL: {len(missing)} clock cells missing from {path}, such as {missing[0]}")
            return 1
        total = sum(power.values())
        clock = sum(power.get(name.replace("\\", ""), power.get(name, 0.0)) for name in found)
        print(f"clock_network: power {label}: {1000 * clock:.2f} of {1000 * total:.2f} mW "
              f"({100 * clock / total:.1f}%) in the network's cells")
        by_role = Counter()
        for name, master in found.items():
            by_role[role_of(name, master)] += power.get(name.replace("\\", ""), power.get(name, 0.0))
        for role, watts in by_role.most_common():
            print(f"clock_network: power {label}: role {role:32s} {1000 * watts:.2f} mW")
        registers = [name for name in clocked if REGISTER.match(cells[name][0])]
        missing = [name for name in registers if name.replace("\\", "") not in power and name not in power]
        if missing:
            print(f"clock_network FAIL: {len(missing)} registers missing from {path}, such as {missing[0]}")
            return 1
        watts = sum(power.get(name.replace("\\", ""), power.get(name, 0.0)) for name in registers)
        print(f"clock_network: power {label}: {len(registers)} registers {1000 * watts:.2f} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
