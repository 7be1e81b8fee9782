#!/usr/bin/env python3
"""Nets outside a metal-only change whose wiring the router moved, and the spares that caused it."""

import argparse
import re
import sys

POINT = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)")
RECT = re.compile(r"RECT\s*\([^)]*\)")


def read_nets(path):
    with open(path) as stream:
        text = stream.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    match = re.search(r"^NETS\s+(\d+)\s*;(.*?)^END NETS", text, re.M | re.S)
    if not units or not match:
        sys.exit(f"eco_moved FAIL: {path} has no units or no NETS section")
    nets = {}
    for statement in match.group(2).split(";"):
        words = statement.split()
        if len(words) < 2:
            continue
        name = words[1].replace("\\", "")
        head, _, routing = statement.partition("+ ROUTED")
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        segments = {segment.strip() for segment in re.split(r"\bNEW\b", routing) if segment.strip()}
        nets[name] = ([inst.replace("\\", "") for inst, pin in pins], segments)
    return float(units.group(1)), nets


def points(segments, units):
    found = []
    for segment in segments:
        for x, y in POINT.findall(RECT.sub("", segment)):
            found.append((int(x) / units, int(y) / units))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="DEF of the base")
    parser.add_argument("--after", required=True, help="DEF of the changed layout")
    parser.add_argument("--nets", required=True, help="nets the change routed again")
    parser.add_argument("--spares", required=True, help="spares.tsv of the change")
    parser.add_argument("--avoid", required=True, help="list of spares to leave out, extended in place")
    options = parser.parse_args()

    units, before = read_nets(options.before)
    _, after = read_nets(options.after)
    with open(options.nets) as stream:
        routed = {line.strip().replace("\\", "") for line in stream if line.strip()}
    places = {}
    with open(options.spares) as stream:
        for line in stream.readlines()[1:]:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "flip":
                places[fields[3]] = (float(fields[5]), float(fields[6]))
    if not places:
        sys.exit(f"eco_moved FAIL: {options.spares} lists no spare")

    moved = sorted(name for name in set(before) | set(after)
                   if name not in routed and before.get(name, ([], set()))[1] != after.get(name, ([], set()))[1])
    if not moved:
        print(f"eco_moved PASS: only the {len(routed)} nets of the change were routed again")
        return

    culprits = set()
    for name in moved:
        old, new = before.get(name, ([], set()))[1], after.get(name, ([], set()))[1]
        spots = points(old ^ new, units)
        best = None
        for other in routed:
            if other not in after:
                continue
            for x, y in points(after[other][1], units):
                for spot in spots:
                    distance = abs(x - spot[0]) + abs(y - spot[1])
                    if best is None or distance < best[0]:
                        best = (distance, other, spot)
        if best is None:
            sys.exit(f"eco_moved FAIL: {name} moved and no net of the change has wiring")
        _, cause, spot = best
        spares = [inst for inst in after[cause][0] if inst in places]
        if not spares:
            sys.exit(f"eco_moved FAIL: {name} moved beside {cause}, which joins no spare of the change")
        spare = min(spares, key=lambda inst: abs(places[inst][0] - spot[0]) + abs(places[inst][1] - spot[1]))
        culprits.add(spare)
        print(f"eco_moved: {name} moved at ({spot[0]:.1f}, {spot[1]:.1f}) beside {cause}, left out: {spare}")

    with open(options.avoid, "a") as stream:
        for spare in sorted(culprits):
            stream.write(spare + "\n")
    print(f"eco_moved FAIL: {len(moved)} nets outside the change were moved; {len(culprits)} spares left out next time")
    sys.exit(1)


if __name__ == "__main__":
    main()
