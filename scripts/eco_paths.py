#!/usr/bin/env python3
"""Worst setup, hold and slew of the paths through a metal-only change, over every mode and corner."""

import argparse
import sys


def read_tables(paths, modes, corners):
    rows, seen = [], set()
    for path in paths:
        with open(path) as stream:
            lines = stream.read().splitlines()
        if not lines or lines[0].split("\t") != ["mode", "corner", "check", "start", "end", "slack_ns", "net"]:
            sys.exit(f"eco_paths FAIL: {path} has no header")
        for number, line in enumerate(lines[1:], 2):
            fields = line.split("\t")
            if len(fields) != 7 or fields[2] not in ("setup", "hold", "slew"):
                sys.exit(f"eco_paths FAIL: {path}:{number}: cannot read '{line}'")
            try:
                fields[5] = float(fields[5])
            except ValueError:
                sys.exit(f"eco_paths FAIL: {path}:{number}: no number in '{line}'")
            rows.append(fields)
            seen.add((fields[0], fields[1], fields[2]))
    for mode in modes:
        for corner in corners:
            for check in ("setup", "hold", "slew"):
                if (mode, corner, check) not in seen:
                    sys.exit(f"eco_paths FAIL: no {check} figure in {mode} at {corner}")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tables", nargs="+")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--margin", type=float, default=0.1, help="least setup and hold slack in ns")
    parser.add_argument("--max-slew", type=float, default=0.75, help="ns")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    rows = read_tables(options.tables, options.modes, options.corners)
    paths = {}
    for mode, corner, check, start, end, value, net in rows:
        if check == "slew":
            continue
        key = (start, end)
        entry = paths.setdefault(key, {})
        if check not in entry or value < entry[check][0]:
            entry[check] = (value, mode, corner, net)

    misses = []
    with open(options.out, "w") as stream:
        stream.write("start\tend\tsetup_ns\tsetup_at\thold_ns\thold_at\tnet\n")
        for (start, end), entry in sorted(paths.items(), key=lambda item: min(v[0] for v in item[1].values())):
            setup = entry.get("setup")
            hold = entry.get("hold")
            cells = []
            for figure in (setup, hold):
                cells += [f"{figure[0]:.3f}", f"{figure[1]}/{figure[2]}"] if figure else ["-", "-"]
            net = (setup or hold)[3]
            stream.write("\t".join([start, end] + cells + [net]) + "\n")
            for name, figure in (("setup", setup), ("hold", hold)):
                if figure and figure[0] < options.margin:
                    misses.append(f"{name} {figure[0]:.3f} ns from {start} to {end} in {figure[1]} at {figure[2]}")

    print(f"{'mode':8} {'corner':17} {'paths':>5} {'setup_ns':>9} {'hold_ns':>8} {'slew_ns':>8}")
    worst_slew = (0.0, "")
    for mode in options.modes:
        for corner in options.corners:
            here = [row for row in rows if row[0] == mode and row[1] == corner]
            setup = min(row[5] for row in here if row[2] == "setup")
            hold = min(row[5] for row in here if row[2] == "hold")
            slews = [row for row in here if row[2] == "slew"]
            slew = max(slews, key=lambda row: row[5])
            count = len({(row[3], row[4]) for row in here if row[2] != "slew"})
            print(f"{mode:8} {corner:17} {count:5d} {setup:9.3f} {hold:8.3f} {slew[5]:8.3f}")
            if slew[5] > worst_slew[0]:
                worst_slew = (slew[5], f"{slew[3]} in {mode} at {corner}")
    if worst_slew[0] > options.max_slew:
        misses.append(f"slew {worst_slew[0]:.3f} ns at {worst_slew[1]}")
    print(f"{len(paths)} paths from start to end through the change; worst slew {worst_slew[0]:.3f} ns at {worst_slew[1]}")
    if misses:
        for miss in misses:
            print(f"eco_paths FAIL: {miss}")
        sys.exit(1)
    print(f"eco_paths PASS: every path through the change keeps {options.margin} ns of setup and hold, "
          f"and every pin of its nets a slew within {options.max_slew} ns")


if __name__ == "__main__":
    main()
