"""Hand-off abstract: outline, pins by edge, supply taps with their current, obstructions of the LEF view."""

import argparse
import csv
import json
import re
from collections import defaultdict
from pathlib import Path

from common import Missing, header, need, run, substitution, table, thousands
from layout import core, read_def, read_lef_macro

ROW_HEIGHT = 3.78
EDGES = ["west", "east", "north", "south"]
# the solver's total current may differ from the taps' sum by its rounding only
CURRENT_TOLERANCE = 0.02


def edge_of(shape, die):
    _, x0, y0, x1, y1 = shape
    distances = {"west": x0 - die[0], "east": die[2] - x1, "south": y0 - die[1], "north": die[3] - y1}
    return min(distances, key=distances.get)


def bus_of(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def pin_table(layout):
    groups = defaultdict(list)
    for pin in layout["pins"]:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if len(pin["shapes"]) != 1:
            raise ValueError(f"pin {pin['name']} has {len(pin['shapes'])} shapes, one expected")
        shape = pin["shapes"][0]
        edge = edge_of(shape, layout["die"])
        bus, bit = bus_of(pin["name"])
        along = (shape[2] + shape[4]) / 2 if edge in ("west", "east") else (shape[1] + shape[3]) / 2
        groups[(edge, bus)].append((bit, along, shape, pin["direction"].lower()))
    rows = []
    for edge in EDGES:
        for (where, bus), members in sorted(groups.items(), key=lambda item: min(member[1] for member in item[1])):
            if where != edge:
                continue
            members.sort(key=lambda member: member[1])
            bits = [member[0] for member in members if member[0] is not None]
            if len(bits) > 1:
                name = f"{bus}[{max(bits)}:{min(bits)}]"
            elif bits:
                name = f"{bus}[{bits[0]}]"
            else:
                name = bus
            layers = sorted({member[2][0] for member in members})
            shape = members[0][2]
            width, depth = (shape[4] - shape[2], shape[3] - shape[1]) if edge in ("west", "east") else (shape[3] - shape[1], shape[4] - shape[2])
            first, last = members[0][1], members[-1][1]
            pitch = (last - first) / (len(members) - 1) if len(members) > 1 else None
            rows.append([edge, f"``{name}``", members[0][3], len(members), ", ".join(layers), f"{first:.2f}",
                         f"{last:.2f}", f"{pitch:.2f}" if pitch else "", f"{width:.2f} x {depth:.2f}"])
    return rows


def tap_currents(pins, currents_file, net):
    """Current out of each of a net's pin shapes, from the solver's current per segment."""
    shapes = [shape for pin in pins if pin["name"] == net for shape in pin["shapes"]]
    if not shapes:
        raise Missing(f"the DEF has no pin of {net}")
    taps = [0.0] * len(shapes)

    def inside(layer, x, y):
        for number, (pin_layer, x0, y0, x1, y1) in enumerate(shapes):
            if layer == pin_layer and x0 <= x <= x1 and y0 <= y <= y1:
                return number
        return None

    with open(need(currents_file), newline="") as stream:
        reader = csv.reader(stream)
        next(reader)
        for row in reader:
            first = inside(row[0], float(row[1]), float(row[2]))
            second = inside(row[3], float(row[4]), float(row[5]))
            if (first is None) != (second is None):
                taps[first if first is not None else second] += abs(float(row[6]))
    return shapes, taps


def solver_volts(log):
    found = re.search(r"Supply voltage\s*:\s*([\d.eE+-]+) V", need(log).read_text())
    if found is None:
        raise Missing(f"{log} gives no supply voltage")
    return float(found.group(1))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, type=Path, help="the final layout")
    parser.add_argument("--lef", required=True, type=Path, help="the abstract LEF view")
    parser.add_argument("--signoff", required=True, type=Path, help="sign-off output of the larger peak workload")
    parser.add_argument("--other", type=Path, help="sign-off output of the other peak workload")
    parser.add_argument("--scan", required=True, type=Path, help="chain lengths traced in the final netlist, as plusargs")
    parser.add_argument("--scale", type=float, default=1.25, help="power at which the taps are given, over the analysed power")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--run", required=True)
    args = parser.parse_args()

    layout = read_def(args.def_file)
    view = read_lef_macro(args.lef)
    die = layout["die"]
    core_box = core(layout, ROW_HEIGHT)
    width, height = die[2] - die[0], die[3] - die[1]
    if abs(view["size"][0] - width) > 0.01 or abs(view["size"][1] - height) > 0.01:
        raise ValueError(f"the LEF view is {view['size']} um, the DEF's die {width} x {height} um")

    text = header("abstract.py", [args.def_file, args.lef])
    text += f"Outline of {args.run}, from the final DEF and the abstract LEF.\n\n"
    core_width, core_height = core_box[2] - core_box[0], core_box[3] - core_box[1]
    text += table(["item", "x (um)", "y (um)", "area (mm2)"], [
        ["die", f"{width:,.2f}", f"{height:,.2f}", f"{width * height / 1e6:.3f}"],
        ["core (rows)", f"{core_width:,.2f}", f"{core_height:,.2f}", f"{core_width * core_height / 1e6:.3f}"],
        ["core origin", f"{core_box[0]:.2f}", f"{core_box[1]:.2f}", ""]])
    text += substitution("die_size", f"{width:,.2f} x {height:,.2f} um")
    text += substitution("core_size", f"{core_width:,.2f} x {core_height:,.2f} um")

    obstructions = []
    for layer, rects in view["obstructions"].items():
        area = sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in rects)
        obstructions.append([layer, len(rects), f"{100 * area / (width * height):.1f}"])
    if not obstructions:
        raise Missing(f"{args.lef} has no obstruction")
    text += "\nObstructions of the LEF view, by layer, as a share of the die.\n\n"
    text += table(["layer", "rectangles", "share of the die (%)"], obstructions)
    layers = {row[0] for row in obstructions}
    text += substitution("obstructed_layers", ", ".join(row[0] for row in obstructions))
    text += substitution("free_layers", "TopMetal2" if "TopMetal2" not in layers else "none")

    pins = header("abstract.py", [args.def_file])
    pins += f"Signal pins by edge, {args.run}. Positions are the pin centres along the edge, from the die's south-west corner, "
    pins += "in um. A bus is given from its first to its last pin along the edge. The size is along the edge by into the die.\n\n"
    pin_rows = pin_table(layout)
    pins += table(["edge", "pins", "direction", "count", "layer", "first (um)", "last (um)", "pitch (um)", "size (um)"], pin_rows,
                  [7, 17, 8, 6, 8, 9, 9, 8, 12])
    pins += substitution("signal_pins", str(sum(row[3] for row in pin_rows)))

    report = json.loads(need(args.signoff / "report.json").read_text())
    power = report["figures"]["power_mw"]
    others = {}
    if args.other:
        others = json.loads(need(args.other / "report.json").read_text())["figures"]
    taps = header("abstract.py", [args.def_file, args.signoff / "ir"] + ([args.other / "ir"] if args.other else []))
    taps += f"Supply taps, {args.run}. Each is a pin of TopMetal1 at the die's north or south edge. The current is "
    taps += f"what the static solver sent through the tap at the peak workload's power, times {args.scale:g}.\n\n"
    rows = []
    largest = 0.0
    for net in ("VDD", "VSS"):
        shapes, currents = tap_currents(layout["pins"], args.signoff / "ir" / f"{net}.current.csv", net)
        other = tap_currents(layout["pins"], args.other / "ir" / f"{net}.current.csv", net)[1] if args.other else None
        supply = solver_volts(args.signoff / "ir" / "VDD.log")
        expected = power / 1000 / supply
        if abs(sum(currents) - expected) > CURRENT_TOLERANCE * expected:
            raise ValueError(f"{net}: the taps carry {1000 * sum(currents):.1f} mA, the power gives {1000 * expected:.1f} mA")
        for number, ((layer, x0, y0, x1, y1), amps) in enumerate(sorted(zip(shapes, currents), key=lambda item: (item[0][2], item[0][1]))):
            edge = "south" if y0 - die[1] < die[3] - y1 else "north"
            row = [net, edge, layer, f"{(x0 + x1) / 2:.2f}", f"{x1 - x0:.2f} x {y1 - y0:.2f}", f"{1000 * amps * args.scale:.1f}"]
            if other is not None:
                other_amps = dict(zip(shapes, other))[(layer, x0, y0, x1, y1)]
                row.append(f"{1000 * other_amps * args.scale:.1f}")
            rows.append(row)
            largest = max(largest, amps * args.scale)
    head = ["rail", "edge", "layer", "centre x (um)", "size (um)", f"BIST peak x {args.scale:g} (mA)"]
    if args.other:
        head.append(f"functional peak x {args.scale:g} (mA)")
    taps += table(head, rows)
    taps += substitution("tap_current", f"{1000 * largest:.1f} mA")
    taps += substitution("rail_current", f"{power * args.scale / supply:.0f} mA")
    taps += substitution("solver_volts", f"{supply:.2f} V")
    if others:
        taps += substitution("other_power", f"{others['power_mw']:.1f} mW")

    lengths = {int(number): int(length) for number, length in re.findall(r"\+scan_length_(\d+)=(\d+)", need(args.scan).read_text())}
    if sorted(lengths) != list(range(len(lengths))) or not lengths:
        raise ValueError(f"{args.scan} does not give the chains 0 to n in order")
    scan = header("abstract.py", [args.scan])
    scan += f"Scan chains of {args.run}, traced from each ``scan_in`` to its ``scan_out`` in the final netlist.\n\n"
    scan += table(["chain", "ports", "clock", "flip-flops"],
                  [[number, f"``scan_in[{number}]``, ``scan_out[{number}]``", "``tck``" if number == max(lengths) else "``core_clk``",
                    length] for number, length in sorted(lengths.items())])
    scan += substitution("longest_chain", str(max(lengths.values())))
    scan += substitution("scan_flops", f"{sum(lengths.values()):,}")

    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "scan.rst").write_text(scan)
    (args.out / "abstract.rst").write_text(text)
    (args.out / "pins.rst").write_text(pins)
    (args.out / "taps.rst").write_text(taps)
    print(f"handoff abstract: abstract.rst, pins.rst, taps.rst, scan.rst written to {args.out}")
    return 0


if __name__ == "__main__":
    run(main)
