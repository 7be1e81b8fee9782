#!/usr/bin/env python3
"""Starting utilization and aspect ratio of the outline, from the floorplan DEF."""

import argparse
import re
import sys

# fill, decap and antenna cells are not part of the starting utilization
LEFT_OUT = {("CORE", "SPACER"), ("CORE", "ANTENNACELL"), ("CORE", "WELLTAP"), ("ENDCAP", None)}


class CannotRun(Exception):
    pass


def read_lef(paths):
    macros, sites = {}, {}
    for path in paths:
        with open(path) as stream:
            text = stream.read()
        for kind, name, body in re.findall(r"^\s*(MACRO|SITE)\s+(\S+)\s*$(.*?)^\s*END\s+\2\s*$", text, re.M | re.S):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if not size:
                raise CannotRun(f"{path}: {kind.lower()} {name} has no SIZE")
            width, height = float(size.group(1)), float(size.group(2))
            if kind == "SITE":
                sites[name] = (width, height)
                continue
            found = re.search(r"\bCLASS\s+(\w+)(?:\s+(\w+))?\s*;", body)
            if not found:
                raise CannotRun(f"{path}: macro {name} has no CLASS")
            macros[name] = (found.group(1), found.group(2), width * height)
    if not macros:
        raise CannotRun("the LEF files define no macro")
    return macros, sites


def section(text, name, path):
    match = re.search(rf"^\s*{name}\s+(\d+)\s*;(.*?)^\s*END\s+{name}\b", text, re.M | re.S)
    if not match:
        raise CannotRun(f"{path} has no {name} section")
    return int(match.group(1)), match.group(2)


def read_def(path, macros, sites):
    with open(path) as stream:
        text = stream.read()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+);", text, re.M)
    if not units or not die:
        raise CannotRun(f"{path} has no UNITS or DIEAREA")
    scale = float(units.group(1))
    points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    die_box = [min(x for x, _ in points), min(y for _, y in points), max(x for x, _ in points), max(y for _, y in points)]

    # the core is the extent of the rows
    rows = re.findall(r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                      r"(?:\s+STEP\s+(\d+)\s+(\d+))?\s*;", text, re.M)
    if not rows:
        raise CannotRun(f"{path} has no ROW")
    edges = []
    for site, x, y, across, up, step_x, step_y in rows:
        if site not in sites:
            raise CannotRun(f"{path}: site {site} is in no LEF file")
        site_width, site_height = (round(value * scale) for value in sites[site])
        x, y, across, up = int(x), int(y), int(across), int(up)
        step_x = int(step_x or site_width)
        step_y = int(step_y or site_height)
        edges.append((x, y, x + (across - 1) * step_x + site_width, y + (up - 1) * step_y + site_height))
    core_box = [min(edge[0] for edge in edges), min(edge[1] for edge in edges),
                max(edge[2] for edge in edges), max(edge[3] for edge in edges)]

    declared, body = section(text, "COMPONENTS", path)
    components = [statement.split() for statement in body.split(";") if statement.strip()]
    if len(components) != declared:
        raise CannotRun(f"{path}: COMPONENTS declares {declared} and holds {len(components)}")
    if declared == 0:
        raise CannotRun(f"{path} places no component")
    counted = {"cells": 0.0, "macros": 0.0}
    number = {"cells": 0, "macros": 0, "left out": 0}
    for fields in components:
        if len(fields) < 3 or fields[0] != "-":
            raise CannotRun(f"{path}: cannot read the component '{' '.join(fields)[:80]}'")
        master = fields[2]
        if master not in macros:
            raise CannotRun(f"{path}: cell {master} of {fields[1]} is in no LEF file")
        kind, subclass, area = macros[master]
        if (kind, subclass) in LEFT_OUT or (kind, None) in LEFT_OUT:
            number["left out"] += 1
            continue
        group = "macros" if kind == "BLOCK" else "cells"
        counted[group] += area
        number[group] += 1
    return scale, die_box, core_box, counted, number


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="the floorplan DEF")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--utilization", type=float, default=56.0, help="percent")
    parser.add_argument("--utilization-tolerance", type=float, default=0.5, help="percentage points")
    parser.add_argument("--aspect", type=float, default=1.5, help="die width over height")
    parser.add_argument("--aspect-tolerance", type=float, default=0.05, help="share of the aspect")
    args = parser.parse_args()

    try:
        macros, sites = read_lef(args.lef)
        scale, die, core, counted, number = read_def(args.def_file, macros, sites)
    except (CannotRun, OSError) as error:
        print(f"outline_utilization FAIL: cannot run: {error}")
        print(f"outline_aspect FAIL: cannot run: {error}")
        return 1

    die_width, die_height = (die[2] - die[0]) / scale, (die[3] - die[1]) / scale
    core_width, core_height = (core[2] - core[0]) / scale, (core[3] - core[1]) / scale
    utilization = 100.0 * (counted["cells"] + counted["macros"]) / (core_width * core_height)
    aspect = die_width / die_height
    print(f"outline: die {die_width:.2f} x {die_height:.2f} um, core {core_width:.2f} x {core_height:.2f} um")
    print(f"outline: {number['cells']} cells {counted['cells']:.0f} um2, {number['macros']} macros "
          f"{counted['macros']:.0f} um2, {number['left out']} fill, decap and antenna cells left out")
    print(f"outline: core aspect {core_width / core_height:.3f}")

    failed = 0
    low = args.utilization - args.utilization_tolerance
    high = args.utilization + args.utilization_tolerance
    verdict = "PASS" if low <= utilization <= high else "FAIL"
    failed += verdict == "FAIL"
    print(f"outline_utilization {verdict}: {utilization:.2f}% against {low:.2f} to {high:.2f}%")

    low = args.aspect * (1 - args.aspect_tolerance)
    high = args.aspect * (1 + args.aspect_tolerance)
    verdict = "PASS" if low <= aspect <= high else "FAIL"
    failed += verdict == "FAIL"
    print(f"outline_aspect {verdict}: die {aspect:.3f} against {low:.3f} to {high:.3f}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
