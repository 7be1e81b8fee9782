#!/usr/bin/env python3
"""Picture of a metal-only change: the die, its SRAMs and the change's nets."""

import argparse
import re
import struct
import sys
import zlib

WHITE = (255, 255, 255)
OUTLINE = (0, 0, 0)
MACRO = (200, 200, 200)
CORE = (244, 244, 244)
CHANGE = (214, 0, 0)
REROUTED = (0, 90, 200)
SPARE = (0, 140, 60)


def read_macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        name = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path, change_prefix, rerouted):
    units = 1000.0
    die = None
    core_rows = []
    components = {}
    wires = {"change": [], "rerouted": []}
    section = None
    net = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = [value / units for value in numbers[:4]]
            elif words[0] == "ROW":
                core_rows.append(float(words[4]) / units)
            elif words[0] in ("COMPONENTS", "NETS") and len(words) > 1:
                section = words[0]
            elif words[0] == "END":
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", line)
                if match:
                    components[words[1]] = (words[2], float(match.group(1)) / units,
                                            float(match.group(2)) / units, match.group(3))
            elif section == "NETS":
                if words[0] == "-":
                    name = words[1].replace("\\", "")
                    if name.startswith(change_prefix):
                        net = "change"
                    elif name in rerouted:
                        net = "rerouted"
                    else:
                        net = None
                if net and ("ROUTED" in words or "NEW" in words):
                    points = []
                    for x, y in re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", line):
                        last = points[-1] if points else (0.0, 0.0)
                        points.append((last[0] if x == "*" else float(x) / units,
                                       last[1] if y == "*" else float(y) / units))
                    for start, end in zip(points, points[1:]):
                        wires[net].append((start, end))
    if die is None:
        sys.exit(f"eco_picture: no DIEAREA in {path}")
    return die, components, wires


class Canvas:
    def __init__(self, die, width):
        self.x0, self.y0 = die[0], die[1]
        self.scale = width / (die[2] - die[0])
        self.width = width
        self.height = int(round((die[3] - die[1]) * self.scale))
        self.pixels = [bytearray(WHITE * self.width) for _ in range(self.height)]

    def point(self, x, y):
        return (int((x - self.x0) * self.scale), self.height - 1 - int((y - self.y0) * self.scale))

    def fill(self, x1, y1, x2, y2, colour):
        left, bottom = self.point(x1, y1)
        right, top = self.point(x2, y2)
        for row in range(max(0, top), min(self.height, bottom + 1)):
            for column in range(max(0, left), min(self.width, right + 1)):
                self.pixels[row][3 * column:3 * column + 3] = bytes(colour)

    def frame(self, x1, y1, x2, y2, colour):
        self.line((x1, y1), (x2, y1), colour, 1)
        self.line((x2, y1), (x2, y2), colour, 1)
        self.line((x2, y2), (x1, y2), colour, 1)
        self.line((x1, y2), (x1, y1), colour, 1)

    def line(self, start, end, colour, thickness):
        (column1, row1), (column2, row2) = self.point(*start), self.point(*end)
        steps = max(abs(column2 - column1), abs(row2 - row1), 1)
        for step in range(steps + 1):
            column = column1 + (column2 - column1) * step // steps
            row = row1 + (row2 - row1) * step // steps
            for dy in range(-(thickness // 2), thickness - thickness // 2):
                for dx in range(-(thickness // 2), thickness - thickness // 2):
                    if 0 <= row + dy < self.height and 0 <= column + dx < self.width:
                        self.pixels[row + dy][3 * (column + dx):3 * (column + dx) + 3] = bytes(colour)

    def write(self, path):
        raw = b"".join(b"\x00" + bytes(row) for row in self.pixels)
        with open(path, "wb") as stream:
            stream.write(b"\x89PNG\r\n\x1a\n")
            for kind, data in ((b"IHDR", struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)),
                               (b"IDAT", zlib.compress(raw, 9)), (b"IEND", b"")):
                stream.write(struct.pack(">I", len(data)) + kind + data)
                stream.write(struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs with the macros' sizes")
    parser.add_argument("--spares", required=True, help="spares.tsv of the change")
    parser.add_argument("--nets", required=True, help="nets routed again, one a line")
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    sizes = read_macro_sizes(options.lef)
    with open(options.nets) as stream:
        rerouted = {line.strip().replace("\\", "") for line in stream if line.strip()}
    used = set()
    with open(options.spares) as stream:
        for line in stream.readlines()[1:]:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "flip":
                used.add(fields[3])
    die, components, wires = read_def(options.def_path, "eco_", rerouted)
    if not wires["change"]:
        sys.exit("eco_picture: the DEF holds no routed net of the change")

    canvas = Canvas(die, options.width)
    canvas.fill(die[0], die[1], die[2], die[3], CORE)
    for name, (master, x, y, orient) in components.items():
        if master in sizes:
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            canvas.fill(x, y, x + width, y + height, MACRO)
            canvas.frame(x, y, x + width, y + height, OUTLINE)
    for start, end in wires["rerouted"]:
        canvas.line(start, end, REROUTED, 2)
    for start, end in wires["change"]:
        canvas.line(start, end, CHANGE, 2)
    missing = used - set(components)
    if missing:
        sys.exit(f"eco_picture: spares not in the DEF: {sorted(missing)[:3]}")
    for name in used:
        master, x, y, orient = components[name]
        canvas.fill(x - 4, y - 4, x + 8, y + 8, SPARE)
    canvas.frame(die[0], die[1], die[2], die[3], OUTLINE)
    canvas.write(options.out)
    print(f"eco_picture: {len(used)} spares, {len(wires['change'])} segments of the change's nets, "
          f"{len(wires['rerouted'])} of other nets routed again, {canvas.width}x{canvas.height} pixels")


if __name__ == "__main__":
    main()
