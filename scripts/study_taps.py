"""Current at each supply tap's feed, from the solver's current per segment and via.

For every tap (a supply pin's TopMetal1 strap, at the south or north end),
lists the TopVia1 arrays on the strap within REACH um of the core's edge
and the most loaded Metal5 segment beside each of them, in mA per cut and
per um and as a share of the limit that the current density check applies.
A study aid, not a check.

Run in OpenROAD's Python: openroad -python -exit study_taps.py ...
"""

import argparse
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_current_density import Grid, current_limits, cut_between, read_rows  # noqa: E402
from openroad import Design, Tech  # noqa: E402

REACH = 120.0
BESIDE = 60.0


def taps_of(block, net_name):
    """(x low, x high, end) of each pin shape of the net, end being south or north."""
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    found = []
    for pin in block.findBTerm(net_name).getBPins():
        for box in pin.getBoxes():
            end = "south" if box.yMin() <= die.yMin() else "north"
            found.append((box.xMin() / dbu, box.xMax() / dbu, end))
    return sorted(set(found))


def study_net(tech, block, path, limits, scale, share, rows_out):
    net_name = Path(path).name.removesuffix(".current.csv")
    grid = Grid(block, net_name)
    dbu = grid.dbu
    core = block.getCoreArea()
    core_low, core_high = core.yMin() / dbu, core.yMax() / dbu
    metal5 = []
    for layer0, x0, y0, layer1, x1, y1, amps in read_rows(path):
        start = (round(x0 * dbu), round(y0 * dbu))
        end = (round(x1 * dbu), round(y1 * dbu))
        if layer0 == layer1:
            if layer0 == "Metal5":
                width = grid.width(layer0, start, end)
                if width:
                    metal5.append((min(x0, x1), max(x0, x1), (y0 + y1) / 2, amps, width, (x0, y0, x1, y1)))
            continue
        cut_layer = cut_between(tech, layer0, layer1)
        if cut_layer != "TopVia1":
            continue
        via = grid.via(cut_layer, start, end)
        if via is not None:
            via["amps"] += amps
    for low, high, end in taps_of(block, net_name):
        for via in grid.via_list:
            if via["layer"] != "TopVia1" or via["amps"] == 0.0:
                continue
            x = (via["rect"][0] + via["rect"][2]) / 2 / dbu
            y = (via["rect"][1] + via["rect"][3]) / 2 / dbu
            if not low <= x <= high:
                continue
            if (end == "south" and y > core_low + REACH) or (end == "north" and y < core_high - REACH):
                continue
            per_cut = 1e3 * via["amps"] * scale / via["cuts"]
            beside = [segment for segment in metal5
                      if abs(segment[2] - y) < 1.5 and segment[1] >= low - BESIDE and segment[0] <= high + BESIDE]
            worst = max(beside, key=lambda segment: segment[3] / segment[4], default=None)
            if worst:
                per_um = 1e3 * worst[3] * scale / worst[4]
                segment_text = (f"{per_um:.3f}\t{per_um / (share * limits['Metal5']):.3f}\t{worst[4]:g}\t"
                                f"{abs(worst[5][2] - worst[5][0]):.2f}\t({worst[5][0]:g}, {worst[5][1]:g})")
            else:
                segment_text = "\t\t\t\t"
            rows_out.append(f"{net_name}\t{(low + high) / 2:.2f}\t{end}\t{y:.2f}\t{via['cuts']}\t"
                            f"{per_cut:.4f}\t{per_cut / (share * limits['TopVia1']):.3f}\t{segment_text}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--current", action="append", required=True)
    parser.add_argument("--scale", type=float, default=1.25)
    parser.add_argument("--share", type=float, default=0.7)
    args = parser.parse_args()
    limits = current_limits(args.tech_lef)
    tech = Tech()
    for path in args.lef:
        tech.readLef(path)
    design = Design(tech)
    design.readDef(args.def_file)
    block = design.getBlock()
    rows = []
    for path in args.current:
        study_net(block.getTech(), block, path, limits, args.scale, args.share, rows)
    print("net\ttap x\tend\tvia y\tcuts\tmA/cut\tshare\tMetal5 mA/um\tshare\twidth\tlength\tsegment from")
    for row in rows:
        print(row)
    return 0


if __name__ == "__main__":
    sys.exit(main())
