"""Hand-off power tables: both peak workloads, static drop per rail, drop maps, current density per layer and via."""

import argparse
import csv
import json
import re
from pathlib import Path

from common import Missing, Picture, heat, header, need, run, substitution, table
from layout import read_def, read_lef_macro

# the specification's drop limit at 1.25 times the peak workload's power
DROP_LIMIT_PCT = 2.0
SCALE = 1.25
# picture: um of the die per bin, and pixels per bin
RESOLUTION = 8.0
ZOOM = 2


def drops(signoff):
    report = json.loads(need(signoff / "report.json").read_text())
    check = report["checks"].get("ir")
    if not check or not check.get("items"):
        raise Missing(f"{signoff / 'report.json'} holds no drop check")
    found = {}
    for item in check["items"]:
        match = re.match(r"drop/(\S+)", item["name"])
        numbers = re.match(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \(([\d.]+), ([\d.]+)\)", item["text"])
        if match and numbers:
            found[match.group(1)] = {"pct": float(numbers.group(1)), "limit": float(numbers.group(2)), "mv": float(numbers.group(3)),
                                     "where": numbers.group(4), "x": float(numbers.group(5)), "y": float(numbers.group(6))}
    if set(found) != {"VDD", "VSS"}:
        raise Missing(f"{signoff / 'report.json'} gives the drop of {', '.join(sorted(found)) or 'no rail'}")
    return report, found


def workload(report):
    check = report["checks"]["power"]
    total = next(item["text"] for item in check["items"] if item["name"] == "total")
    match = re.search(r"on the run (\S+), mode (\S+), corner (\S+)", total)
    if match is None:
        raise Missing(f"sign-off's power check does not name its run: {total}")
    return match.group(1), match.group(3)


def drop_map(signoff, net, layout, macro_size, scale_mv, path, note):
    die = layout["die"]
    columns, rows = int((die[2] - die[0]) / RESOLUTION) + 1, int((die[3] - die[1]) / RESOLUTION) + 1
    worst = [[None] * columns for _ in range(rows)]
    with open(need(signoff / "ir" / f"{net}.voltage.csv"), newline="") as stream:
        reader = csv.reader(stream)
        head = next(reader)
        if head[3:6] != ["X location", "Y location", "Voltage"]:
            raise Missing(f"{net}.voltage.csv does not have the solver's columns")
        values = [(float(row[3]), float(row[4]), float(row[5])) for row in reader]
    supply = 0.0 if net == "VSS" else volts_of(signoff)
    for x, y, volts in values:
        drop = 1000 * abs(supply - volts)
        column, row = int((x - die[0]) / RESOLUTION), rows - 1 - int((y - die[1]) / RESOLUTION)
        if 0 <= column < columns and 0 <= row < rows and (worst[row][column] is None or drop > worst[row][column]):
            worst[row][column] = drop

    legend = 40
    picture = Picture(ZOOM * columns, ZOOM * rows + legend)
    for row in range(rows):
        for column in range(columns):
            colour = (235, 235, 235) if worst[row][column] is None else heat(worst[row][column] / scale_mv)
            picture.fill(ZOOM * column, ZOOM * row, ZOOM * (column + 1), ZOOM * (row + 1), colour)

    def pixel(x, y):
        return round(ZOOM * (x - die[0]) / RESOLUTION), round(ZOOM * (rows - (y - die[1]) / RESOLUTION))

    for macro in layout["macros"]:
        x0, y1 = pixel(macro["x"], macro["y"])
        x1, y0 = pixel(macro["x"] + macro_size[0], macro["y"] + macro_size[1])
        picture.frame(x0, y0, x1, y1, (90, 90, 90))
    for pin in layout["pins"]:
        if pin["name"] == net:
            for _, x0, y0, x1, y1 in pin["shapes"]:
                left, bottom = pixel(x0, y0)
                right, top = pixel(x1, y1)
                picture.fill(left - 2, top, right + 2, bottom, (0, 0, 0))
    columns, rows = ZOOM * columns, ZOOM * rows
    picture.frame(0, 0, columns - 1, rows - 1, (0, 0, 0))

    bar_left, bar_right = 60, columns - 60
    for x in range(bar_left, bar_right):
        picture.fill(x, rows + 8, x + 1, rows + 20, heat((x - bar_left) / (bar_right - bar_left)))
    picture.text(bar_left - 50, rows + 10, "0 mV")
    label = f"{scale_mv:.1f} mV"
    picture.text(bar_right + 6, rows + 10, label)
    largest = max(value for row in worst for value in row if value is not None)
    picture.text(bar_left, rows + 26, f"{net} {largest:.2f} mV")
    picture.save(path, note)


def volts_of(signoff):
    found = re.search(r"Supply voltage\s*:\s*([\d.eE+-]+) V", need(signoff / "ir" / "VDD.log").read_text())
    if found is None:
        raise Missing(f"{signoff / 'ir' / 'VDD.log'} gives no supply voltage")
    return float(found.group(1))


def density_rows(path):
    with open(need(path), newline="") as stream:
        rows = list(csv.DictReader(stream))
    if not rows:
        raise Missing(f"{path} holds no layer")
    return {row["layer"]: row for row in rows}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bist", required=True, type=Path, help="sign-off output with the BIST peak as its workload")
    parser.add_argument("--functional", required=True, type=Path, help="sign-off output with the functional peak as its workload")
    parser.add_argument("--density-bist", required=True, type=Path, help="per-layer table of the current density check, BIST peak")
    parser.add_argument("--density-functional", required=True, type=Path, help="the same at the functional peak")
    parser.add_argument("--def", dest="def_file", required=True, type=Path)
    parser.add_argument("--macro-lef", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--run", required=True)
    args = parser.parse_args()

    runs = {}
    for name, folder in (("BIST peak", args.bist), ("functional peak", args.functional)):
        report, found = drops(folder)
        runs[name] = {"report": report, "drops": found, "workload": workload(report), "volts": volts_of(folder)}

    text = header("power.py", [args.bist / "report.json", args.functional / "report.json"])
    text += f"Power of the two peak workloads, {args.run}, from sign-off's power check on the final layout "
    text += "with the testbench's switching activity.\n\n"
    rows = []
    for name, data in runs.items():
        figures = data["report"]["figures"]
        testbench_run, corner = data["workload"]
        rows.append([name, f"``{testbench_run}``", corner, f"{figures['power_mw']:.1f}", f"{figures['macro_power_mw']:.1f}",
                     f"{figures['clock_power_mw']:.1f}", f"{figures['workload_ns'] / 1000:.2f}"])
    text += table(["workload", "testbench run", "corner", "total (mW)", "SRAMs (mW)", "clock (mW)", "activity window (us)"], rows)
    larger = max(runs, key=lambda name: runs[name]["report"]["figures"]["power_mw"])
    text += substitution("bist_power", f"{runs['BIST peak']['report']['figures']['power_mw']:.1f} mW")
    text += substitution("functional_power", f"{runs['functional peak']['report']['figures']['power_mw']:.1f} mW")
    text += substitution("larger_workload", larger)

    text += f"\nStatic drop per rail at each workload's own power, from the four taps of the rail at {runs[larger]['volts']:.2f} V. "
    text += f"The specification's limit is {DROP_LIMIT_PCT:g}% at {SCALE:g} times that power, and the drop grows linearly with it. "
    text += "The chip's own grid drop up to the taps adds to these figures.\n\n"
    rows = []
    worst_share = 0.0
    for name, data in runs.items():
        for net in ("VDD", "VSS"):
            drop = data["drops"][net]
            scaled = drop["pct"] * SCALE
            share = scaled / DROP_LIMIT_PCT
            worst_share = max(worst_share, share)
            rows.append([name, net, f"{drop['mv']:.2f}", f"{drop['pct']:.2f}", f"{scaled:.2f}", f"{100 * share:.0f}",
                         f"``{drop['where']}`` ({drop['x']:.0f}, {drop['y']:.0f})"])
    text += table(["workload", "rail", "drop (mV)", "drop (%)", f"at {SCALE:g} times (%)", f"share of the {DROP_LIMIT_PCT:g}% (%)",
                   "worst instance (um)"], rows, [14, 6, 8, 8, 10, 10, 30])
    text += substitution("drop_share", f"{100 * worst_share:.0f}%")
    text += substitution("drop_left", f"{DROP_LIMIT_PCT * (1 - worst_share):.2f}%")

    args.out.mkdir(parents=True, exist_ok=True)
    layout = read_def(args.def_file, masters={args.macro_lef.stem})
    macro = read_lef_macro(args.macro_lef)
    scale_mv = max(drop["mv"] for drop in runs[larger]["drops"].values())
    scale_mv = max(1.0, float(int(scale_mv + 1)))
    for net in ("VDD", "VSS"):
        name = f"drop_{net}.png"
        drop_map(args.bist if larger == "BIST peak" else args.functional, net, layout, macro["size"], scale_mv,
                 args.out / name, f"generated by scripts/handoff/power.py from the {larger}'s {net}.voltage.csv, {args.run}")
    text += substitution("drop_scale", f"{scale_mv:.0f} mV")

    density = header("power.py", [args.density_bist, args.density_functional])
    bist_rows, functional_rows = density_rows(args.density_bist), density_rows(args.density_functional)
    first = next(iter(bist_rows.values()))
    density += f"Current density in the grid, {args.run}, from the project's check on sign-off's currents per segment and via, "
    density += f"at {float(first['scale']):g} times each workload's power against {100 * float(first['share']):g}% of the "
    density += "technology's DC limit. The ratio is the worst item's load over that allowance, so 1.0 is the specification's limit.\n\n"
    rows = []
    worst = (0.0, "", "")
    for layer, row in sorted(bist_rows.items(), key=lambda item: -float(item[1]["ratio"])):
        other = functional_rows.get(layer)
        rows.append([layer, f"{float(row['allowed']):.3g} {row['unit']}", f"{float(row['worst']):.3g}", f"{float(row['ratio']):.3f}",
                     f"{row['net']} at {row['where']}", row["judged"], row["over"],
                     f"{float(other['ratio']):.3f}" if other else "not judged"])
        worst = max(worst, (float(row["ratio"]), layer, row["net"]))
    density += table(["layer", "allowed", "worst load, BIST peak", "ratio", "worst item, BIST peak", "items", "over",
                      "ratio, functional peak"], rows, [9, 11, 9, 7, 34, 7, 5, 9])
    density += substitution("density_ratio", f"{worst[0]:.3f}")
    density += substitution("density_layer", worst[1])
    functional_worst = max(float(row["ratio"]) for row in functional_rows.values())
    density += substitution("density_ratio_functional", f"{functional_worst:.3f}")

    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "power.rst").write_text(text)
    (args.out / "density.rst").write_text(density)
    print(f"handoff power: power.rst, density.rst, drop_VDD.png, drop_VSS.png written to {args.out}")
    return 0


if __name__ == "__main__":
    run(main)
