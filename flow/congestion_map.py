#!/usr/bin/env python3
"""Congestion map of a global route, from the router's guides, as a PNG and a CSV.

Each guide box that spans several gcells along its layer's direction counts
one track in each of them. Capacity is the layer's tracks in a gcell less
the router's adjustment, and less what the SRAMs block (Metal2 and Metal3
whole, Metal4 half). The map shows the fullest layer of each gcell.
"""
import argparse
import re
import struct
import zlib
from collections import defaultdict

PITCH = {"Metal2": 0.48, "Metal3": 0.42, "Metal4": 0.48, "Metal5": 0.42}
HORIZONTAL = {"Metal3", "Metal5"}
OVER_SRAM = {"Metal2": 0.0, "Metal3": 0.0, "Metal4": 0.5, "Metal5": 1.0}


def read_adjustment(path):
    text = open(path).read()
    match = re.search(r"routing_adjustment\s*\{([^}]*)\}", text)
    words = match.group(1).split() if match else []
    return {words[i]: float(words[i + 1]) for i in range(0, len(words), 2)}


def read_layout(path):
    die, macros, dbu = None, [], 1000
    sizes = {"RM_IHPSG13_1P_64x64_c2_bm_bist": (784.48, 64.36), "RM_IHPSG13_1P_256x64_c2_bm_bist": (784.48, 118.78)}
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS"):
                dbu = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                die = numbers[2:4]
            match = re.match(r"\s*- \S+ (RM_\S+) .*(?:PLACED|FIXED) \( (\d+) (\d+) \) (\S+)", line)
            if match:
                width, height = sizes[match.group(1)]
                x, y = int(match.group(2)), int(match.group(3))
                macros.append((x, y, x + width * dbu, y + height * dbu))
    return die, macros, dbu


def read_guides(path, gcell):
    demand = defaultdict(int)
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) != 5:
                continue
            x1, y1, x2, y2 = (int(w) for w in words[:4])
            layer = words[4]
            if layer not in PITCH:
                continue
            if layer in HORIZONTAL:
                if x2 - x1 <= gcell:
                    continue
                row = y1 // gcell
                for column in range(x1 // gcell, x2 // gcell):
                    demand[(layer, column, row)] += 1
            else:
                if y2 - y1 <= gcell:
                    continue
                column = x1 // gcell
                for row in range(y1 // gcell, y2 // gcell):
                    demand[(layer, column, row)] += 1
    return demand


def colour(value):
    # blue at 0, green at 50 %, yellow at 80 %, red at 100 % and over
    stops = [(0.0, (20, 20, 90)), (0.5, (40, 170, 60)), (0.8, (230, 210, 40)), (1.0, (220, 30, 30))]
    value = max(0.0, min(value, 1.0))
    for (v0, c0), (v1, c1) in zip(stops, stops[1:]):
        if value <= v1:
            t = (value - v0) / (v1 - v0)
            return tuple(int(a + (b - a) * t) for a, b in zip(c0, c1))
    return stops[-1][1]


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(v for pixel in pixels[row * width:(row + 1) * width] for v in pixel)
                   for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        png.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--guides", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--fastroute", required=True, help="the flow's layer adjustments")
    parser.add_argument("--png", required=True)
    parser.add_argument("--csv", required=True)
    parser.add_argument("--gcell", type=float, default=7.2, help="gcell size in um")
    parser.add_argument("--scale", type=int, default=2, help="pixels per gcell")
    args = parser.parse_args()

    die, macros, dbu = read_layout(args.layout)
    gcell = int(args.gcell * dbu)
    adjustment = read_adjustment(args.fastroute)
    demand = read_guides(args.guides, gcell)
    columns, rows = -(-die[0] // gcell), -(-die[1] // gcell)

    def blocked(column, row):
        cx, cy = (column + 0.5) * gcell, (row + 0.5) * gcell
        return any(x1 <= cx < x2 and y1 <= cy < y2 for x1, y1, x2, y2 in macros)

    usage = {}
    full = 0
    with open(args.csv, "w") as table:
        table.write("x0,y0,x1,y1,layer,demand,capacity\n")
        for row in range(rows):
            for column in range(columns):
                over_sram = blocked(column, row)
                worst = 0.0
                for layer, pitch in PITCH.items():
                    capacity = args.gcell / pitch * (1.0 - adjustment.get(layer, 0.0))
                    if over_sram:
                        capacity *= OVER_SRAM[layer]
                    used = demand.get((layer, column, row), 0)
                    if used:
                        ratio = used / capacity if capacity > 0 else 2.0
                        worst = max(worst, ratio)
                        table.write(f"{column * args.gcell:.1f},{row * args.gcell:.1f},"
                                    f"{(column + 1) * args.gcell:.1f},{(row + 1) * args.gcell:.1f},"
                                    f"{layer},{used},{capacity:.1f}\n")
                usage[(column, row)] = (worst, over_sram)
                full += worst > 1.0

    scale = args.scale
    width, height = columns * scale, rows * scale
    pixels = []
    for y in range(height):
        row = rows - 1 - y // scale
        for x in range(width):
            worst, over_sram = usage[(x // scale, row)]
            pixel = colour(worst)
            if over_sram and worst == 0.0:
                pixel = (60, 60, 60)
            pixels.append(pixel)
    write_png(args.png, pixels, width, height)
    print(f"congestion map: {columns} x {rows} gcells, {full} over their tracks, {args.png}")


if __name__ == "__main__":
    main()
