#!/usr/bin/env python3
"""Cell counts of flat gate-level netlists by unit and kind, or by cell type.

A register or clock gate belongs to the unit of its instance name, and any
other cell to the unit whose registers, gates or SRAMs it reaches, or to
"shared" where it reaches several. An argument NAME=NETLIST,NETLIST,...
gives the median of several netlists in one column.
"""
import argparse
import collections
import re
import statistics
import sys

OUTPUT_PINS = {"Y", "X", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
CELL = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
KINDS = ("logic", "inverter", "buffer", "flop", "gate")


def unit(name):
    name = name.lstrip("\\")
    match = re.match(r"g_bank\[\d+\]\.(u_sram\.u_collar|u_\w+)", name)
    if match:
        return "g_bank." + match.group(1)
    match = re.match(r"(u_\w+)", name)
    return match.group(1) if match else "top"


def kind(master):
    for prefix, label in (("sg13g2_buf_", "buffer"), ("sg13g2_inv_", "inverter"), ("sg13g2_df", "flop"),
                          ("sg13g2_slgcp", "gate"), ("RM_", "macro")):
        if master.startswith(prefix):
            return label
    return "logic"


def read(path):
    cells = {}
    with open(path) as netlist:
        text = netlist.read()
    if re.search(r"^\s*assign\s[^;]*[&|^~?+]", text, re.M) or re.search(r"^\s*\\\$", text, re.M):
        sys.exit(f"{path} holds logic that is not mapped to cells")
    if len(re.findall(r"^\s*module\s", text, re.M)) != 1:
        sys.exit(f"{path} is not one flat module")
    for match in CELL.finditer(text):
        cells[match.group(2)] = (match.group(1), dict(PIN.findall(match.group(3))))
    if not any(master.startswith("sg13g2_") for master, pins in cells.values()):
        sys.exit(f"no standard cells found in {path}")
    return cells


def count(path):
    cells = read(path)
    readers = collections.defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if net and pin not in OUTPUT_PINS and not pin.startswith("A_DOUT"):
                readers[net].append(name)

    reached = {}

    def units_of(name):
        if name not in reached:
            master, pins = cells[name]
            if kind(master) in ("flop", "gate", "macro"):
                reached[name] = {unit(name)}
                return reached[name]
            reached[name] = set()
            found = set()
            for pin, net in pins.items():
                if pin in OUTPUT_PINS and net:
                    for reader in readers[net]:
                        found |= units_of(reader)
                    if not readers[net]:
                        found.add("outputs")
            reached[name] = found
        return reached[name]

    units = collections.Counter()
    types = collections.Counter()
    for name, (master, pins) in cells.items():
        label = kind(master)
        if label == "macro":
            continue
        types[master] += 1
        if label in ("flop", "gate"):
            owner = unit(name)
        else:
            owners = units_of(name)
            owner = next(iter(owners)) if len(owners) == 1 else "shared"
        units[(owner, label)] += 1
    return units, types


def main():
    sys.setrecursionlimit(100000)
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--types", action="store_true", help="by cell type instead of unit")
    args = parser.parse_args()

    columns = {}
    for argument in args.netlists:
        name, _, paths = argument.rpartition("=")
        paths = paths.split(",")
        columns[name or argument] = [count(path)[1 if args.types else 0] for path in paths]

    if args.types:
        rows = sorted({key for tables in columns.values() for table in tables for key in table})
        label = lambda row: row
        value = lambda table, row: table[row]
    else:
        rows = [(u, k) for u in sorted({u for tables in columns.values() for table in tables for u, k in table})
                for k in ("all",) + KINDS]
        label = lambda row: f"{row[0]} {row[1]}" if row[1] != "all" else row[0]
        value = lambda table, row: sum(n for (u, k), n in table.items() if u == row[0] and row[1] in ("all", k))

    names = list(columns)
    print("\t".join(["cells"] + names))
    print("\t".join(["netlists"] + [str(len(columns[n])) for n in names]))
    for row in rows:
        figures = [statistics.median(value(table, row) for table in columns[n]) for n in names]
        if any(figures):
            print("\t".join([label(row)] + [f"{f:.0f}" for f in figures]))
    totals = [statistics.median(sum(table.values()) for table in columns[n]) for n in names]
    print("\t".join(["total"] + [f"{t:.0f}" for t in totals]))


if __name__ == "__main__":
    main()
