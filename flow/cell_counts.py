#!/usr/bin/env python3
"""Cell count and area of a gate-level netlist, from the LEF sizes."""
import re
import sys
from collections import Counter


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = float(words[1]) * float(words[3])
    return sizes


def instances(path, masters):
    counts = Counter()
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    with open(path) as netlist:
        for line in netlist:
            match = pattern.match(line)
            if match and match.group(1) in masters:
                counts[match.group(1)] += 1
    return counts


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: cell_counts.py NETLIST LEF...")
    sizes = lef_sizes(sys.argv[2:])
    counts = instances(sys.argv[1], sizes)
    if not counts:
        sys.exit(f"no cells found in {sys.argv[1]}")

    macros = {m: n for m, n in counts.items() if not m.startswith("sg13g2_")}
    cells = {m: n for m, n in counts.items() if m.startswith("sg13g2_")}
    buffers = sum(n for m, n in cells.items() if m.startswith("sg13g2_buf_"))
    flops = {m: n for m, n in cells.items() if re.match(r"sg13g2_df", m)}
    cell_area = sum(sizes[m] * n for m, n in cells.items())
    buffer_area = sum(sizes[m] * n for m, n in cells.items() if m.startswith("sg13g2_buf_"))
    scan_extra = sum((sizes.get(m.replace("sg13g2_df", "sg13g2_sdf"), sizes[m]) - sizes[m]) * n
                     for m, n in flops.items())
    macro_area = sum(sizes[m] * n for m, n in macros.items())

    rows = [
        ("standard cells", f"{sum(cells.values())}", f"{cell_area:.0f}"),
        ("without buffers", f"{sum(cells.values()) - buffers}", f"{cell_area - buffer_area:.0f}"),
        ("flops", f"{sum(flops.values())}", f"{sum(sizes[m] * n for m, n in flops.items()):.0f}"),
        ("cells with scan flops", f"{sum(cells.values())}", f"{cell_area + scan_extra:.0f}"),
        ("macros", f"{sum(macros.values())}", f"{macro_area:.0f}"),
    ]
    print(f"{'':24} {'count':>8} {'area um2':>10}")
    for name, count, area in rows:
        print(f"{name:24} {count:>8} {area:>10}")


if __name__ == "__main__":
    main()
