#!/usr/bin/env python3
"""Trace the scan chains of a flat netlist and write their lengths as plusargs for scan_flush_tb."""

import argparse
import re
import sys
from collections import defaultdict

CHAINS = 9
BUFFER = re.compile(r"^sg13g2_(buf|dlygate\w*)_\d+$")
INVERTER = re.compile(r"^sg13g2_inv_\d+$")
IDENTIFIER = r"(?:\\\S+\s|[A-Za-z_][\w$]*(?:\s*\[\d+\])?)"
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(" + IDENTIFIER + r"|[^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(" + IDENTIFIER + r")\s*=\s*(" + IDENTIFIER + r")\s*$", re.S)
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\b")


def plain(name):
    name = name.strip()
    if name.startswith("\\"):
        return name[1:]
    return re.sub(r"\s+", "", name)


class Netlist:
    def __init__(self, path):
        with open(path) as stream:
            text = stream.read()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        modules = re.findall(r"\bmodule\s+(\S+?)\s*[(;](.*?)\bendmodule\b", text, re.S)
        if len(modules) != 1:
            raise SystemExit(f"scan_chains: {path} holds {len(modules)} modules, not one flat level")
        self.top = modules[0][0]
        self.cells = {}
        self.pins = defaultdict(dict)
        self.loads = defaultdict(list)
        self.parent = {}
        body = modules[0][1].partition(";")[2]
        for statement in body.split(";"):
            if not statement.strip() or DECLARATION.match(statement):
                continue
            match = ASSIGN.match(statement)
            if match:
                self.join(plain(match.group(1)), plain(match.group(2)))
                continue
            match = INSTANCE.match(statement)
            if not match:
                raise SystemExit(f"scan_chains: cannot read the statement '{' '.join(statement.split())[:120]}'")
            cell, name, connections = match.group(1), plain(match.group(2)), match.group(3)
            self.cells[name] = cell
            for pin, net in CONNECTION.findall(connections):
                if net.strip() and not re.match(r"^\d+'[bh]", net.strip()):
                    self.pins[name][pin] = plain(net)
        for name, pins in self.pins.items():
            for pin, net in pins.items():
                self.loads[self.find(net)].append((name, pin))

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        self.parent[net] = root
        return root

    def join(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            self.parent[left] = right

    def is_scan_flop(self, name):
        return "SCD" in self.pins[name] or self.cells[name].startswith("sg13g2_sdf")

    def next_hops(self, net, inverted, seen):
        """Scan data inputs and scan_out ports reached from net through buffers and inverters."""
        root = self.find(net)
        if root in seen:
            return []
        seen.add(root)
        hops = []
        for chain in range(CHAINS):
            if self.find(f"scan_out[{chain}]") == root:
                hops.append(("port", chain, inverted))
        for name, pin in self.loads[root]:
            cell = self.cells[name]
            if pin == "SCD" and self.is_scan_flop(name):
                hops.append(("flop", name, inverted))
            elif pin == "A" and BUFFER.match(cell) and "X" in self.pins[name]:
                hops += self.next_hops(self.pins[name]["X"], inverted, seen)
            elif pin == "A" and INVERTER.match(cell) and "Y" in self.pins[name]:
                hops += self.next_hops(self.pins[name]["Y"], not inverted, seen)
        return hops


def trace(netlist, chain):
    net, inverted, flops = f"scan_in[{chain}]", False, []
    visited = set()
    while True:
        if flops:
            pins = netlist.pins[flops[-1]]
            hops = []
            for output, flips in (("Q", False), ("Q_N", True)):
                if output in pins:
                    hops += netlist.next_hops(pins[output], inverted != flips, set())
        else:
            hops = netlist.next_hops(net, inverted, set())
        where = f"after {len(flops)} flops" + (f" at {flops[-1]}" if flops else f" at scan_in[{chain}]")
        if not hops:
            raise ValueError(f"chain {chain} is broken {where}: no scan input or scan_out follows")
        if len(hops) > 1:
            raise ValueError(f"chain {chain} forks {where}: {', '.join(str(hop[1]) for hop in hops[:4])}")
        kind, target, inverted = hops[0]
        if kind == "port":
            if target != chain:
                raise ValueError(f"chain {chain} ends on scan_out[{target}]")
            return flops, inverted
        if target in visited:
            raise ValueError(f"chain {chain} loops back to {target}")
        visited.add(target)
        flops.append(target)


def stitch_report(path):
    lengths = {}
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if len(fields) >= 2 and fields[0].isdigit() and fields[1].isdigit():
                lengths[int(fields[0])] = int(fields[1])
    if not lengths:
        raise SystemExit(f"scan_chains: no chain rows in {path}")
    return lengths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--out", required=True, help="plusargs file for the testbench")
    parser.add_argument("--report", help="the flow's stitch report, compared with the traced lengths")
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    scan_flops = [name for name in netlist.cells if netlist.is_scan_flop(name)]
    if not scan_flops:
        sys.exit(f"scan_chains: {args.netlist} holds no scan flop")

    lengths, problems = {}, []
    for chain in range(CHAINS):
        try:
            flops, inverted = trace(netlist, chain)
        except ValueError as error:
            problems.append(str(error))
            continue
        if inverted:
            problems.append(f"chain {chain} inverts its data between scan_in and scan_out")
        lengths[chain] = len(flops)
        print(f"scan_chains: chain {chain}, {len(flops)} flops, last {flops[-1] if flops else 'none'}")
        if not flops:
            problems.append(f"chain {chain} holds no flop")

    on_chains = sum(lengths.values())
    print(f"scan_chains: {on_chains} of {len(scan_flops)} scan flops are on the traced chains")
    if args.report:
        for chain, length in sorted(stitch_report(args.report).items()):
            if lengths.get(chain) != length:
                problems.append(f"chain {chain}: the stitch report has {length} flops, the netlist {lengths.get(chain)}")
    if problems:
        for problem in problems:
            print(f"scan_chains: {problem}")
        sys.exit("scan_shift FAIL: the chains cannot be traced")

    with open(args.out, "w") as stream:
        for chain in range(CHAINS):
            stream.write(f"+scan_length_{chain}={lengths[chain]}\n")


if __name__ == "__main__":
    main()
