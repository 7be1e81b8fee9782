"""DC current density of the power grid, from the solver's current per segment and via.

Run in OpenROAD's Python: openroad -python -exit check_current_density.py ...
"""

import argparse
import csv
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

import odb
from openroad import Design, Tech

HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
BIN = 20.0
# how far, in um, the solver's via nodes may lie from their array
NEAR = 5.0


class CannotRun(Exception):
    pass


def current_limits(path):
    """{layer: mA per um of width, or per cut} from the technology LEF."""
    with open(path) as stream:
        text = stream.read()
    limits = {}
    for name, body in re.findall(r"^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        found = re.findall(r"^\s*DCCURRENTDENSITY\s+AVERAGE\s+([^;#]*);", body, re.M)
        if not found:
            continue
        if len(found) > 1 or not re.fullmatch(r"\s*[\d.eE+-]+\s*", found[0]):
            raise CannotRun(f"{path}: layer {name} gives DCCURRENTDENSITY as a table, which this check does not read")
        limits[name] = float(found[0])
    if not limits:
        raise CannotRun(f"{path} gives no DCCURRENTDENSITY")
    return limits


class Grid:
    """Supply shapes of one net, binned for point lookups."""

    def __init__(self, block, net_name):
        self.dbu = block.getDbUnitsPerMicron()
        net = block.findNet(net_name)
        if net is None:
            raise CannotRun(f"the layout has no net {net_name}")
        self.metal = defaultdict(lambda: defaultdict(list))
        self.vias = defaultdict(lambda: defaultdict(list))
        self.via_list = []
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    self.add_via(box)
                else:
                    self.add_metal(box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        # Macro supply pins carry grid current and are judged. The solver
        # also joins each cell's supply pin to its rail, and those short
        # connections inside the cell are counted apart.
        self.cell_pins = defaultdict(lambda: defaultdict(list))
        for iterm in net.getITerms():
            macro = iterm.getInst().getMaster().getType() == "BLOCK"
            transform = iterm.getInst().getTransform()
            for pin in iterm.getMTerm().getMPins():
                for box in pin.getGeometry():
                    if box.getTechLayer() is None or box.isVia():
                        continue
                    corners = [odb.Point(box.xMin(), box.yMin()), odb.Point(box.xMax(), box.yMax())]
                    for corner in corners:
                        transform.apply(corner)
                    xs, ys = [corner.x() for corner in corners], [corner.y() for corner in corners]
                    rect = (min(xs), min(ys), max(xs), max(ys))
                    if macro:
                        self.add_metal(box.getTechLayer().getName(), rect)
                    else:
                        for key in self.bins(rect):
                            self.cell_pins[box.getTechLayer().getName()][key].append(rect)
        if not self.metal:
            raise CannotRun(f"net {net_name} has no supply wires in the layout")

    def bins(self, rect):
        step = BIN * self.dbu
        for column in range(math.floor(rect[0] / step), math.floor(rect[2] / step) + 1):
            for row in range(math.floor(rect[1] / step), math.floor(rect[3] / step) + 1):
                yield column, row

    def add_metal(self, layer, rect):
        for key in self.bins(rect):
            self.metal[layer][key].append(rect)

    def add_via(self, box):
        via = box.getBlockVia() or box.getTechVia()
        origin_x, origin_y = box.getViaXY()
        cut_layer, cuts, metals = None, 0, []
        for shape in via.getBoxes():
            layer = shape.getTechLayer()
            rect = (shape.xMin() + origin_x, shape.yMin() + origin_y, shape.xMax() + origin_x, shape.yMax() + origin_y)
            if layer.getType() == "CUT":
                cut_layer = layer.getName()
                cuts += 1
            else:
                metals.append((layer.getName(), rect))
        if cut_layer is None or cuts == 0:
            raise CannotRun(f"via {via.getName()} at ({origin_x / self.dbu:g}, {origin_y / self.dbu:g}) has no cut")
        for layer, rect in metals:
            self.add_metal(layer, rect)
        entry = {"layer": cut_layer, "rect": (box.xMin(), box.yMin(), box.xMax(), box.yMax()), "cuts": cuts, "amps": 0.0}
        self.via_list.append(entry)
        for key in self.bins(entry["rect"]):
            self.vias[cut_layer][key].append(entry)

    def key(self, point):
        step = BIN * self.dbu
        return math.floor(point[0] / step), math.floor(point[1] / step)

    @staticmethod
    def holds(rect, point):
        return rect[0] <= point[0] <= rect[2] and rect[1] <= point[1] <= rect[3]

    def width(self, layer, start, end):
        """Narrow side of the widest shape on layer that holds the segment.

        A segment that crosses a strap sideways gets the strap's own width
        too, since the solver's slice of the strap is not known here.
        """
        widths = [min(rect[2] - rect[0], rect[3] - rect[1]) for rect in self.metal[layer].get(self.key(start), [])
                  if self.holds(rect, start) and self.holds(rect, end)]
        return max(widths) / self.dbu if widths else None

    def via(self, cut_layer, start, end):
        """The via array that holds both nodes, or else one node, or else lies nearest.

        The solver can put the nodes of an array a little off the array, on
        the straps beside it.
        """
        found = []
        for node in (start, end):
            for entry in self.near(self.vias[cut_layer], node):
                rect = entry["rect"]
                inside = self.holds(rect, start) + self.holds(rect, end)
                gap = min(self.gap(rect, start), self.gap(rect, end))
                if inside or gap <= NEAR * self.dbu:
                    found.append((-inside, gap, id(entry), entry))
        return min(found)[3] if found else None

    @staticmethod
    def gap(rect, point):
        return math.dist(point, (min(max(point[0], rect[0]), rect[2]), min(max(point[1], rect[1]), rect[3])))

    def near(self, index, point):
        column, row = self.key(point)
        seen = set()
        for step_x in (-1, 0, 1):
            for step_y in (-1, 0, 1):
                for entry in index.get((column + step_x, row + step_y), []):
                    if id(entry) not in seen:
                        seen.add(id(entry))
                        yield entry

    def in_cell(self, layer, start, end):
        return any(self.holds(rect, point) for point in (start, end)
                   for rect in self.cell_pins[layer].get(self.key(point), []))


def cut_between(tech, lower, upper):
    bottom, top = tech.findLayer(lower), tech.findLayer(upper)
    if bottom is None or top is None:
        return None
    if bottom.getRoutingLevel() > top.getRoutingLevel():
        bottom, top = top, bottom
    cut = bottom.getUpperLayer()
    if cut is None or cut.getType() != "CUT" or cut.getUpperLayer() is None:
        return None
    return cut.getName() if cut.getUpperLayer().getName() == top.getName() else None


def read_rows(path):
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header is None or [field.strip() for field in header] != HEADER:
            raise CannotRun(f"{path}: the first line is not the solver's header ({', '.join(HEADER)})")
        rows = []
        for number, row in enumerate(reader, start=2):
            if not row:
                continue
            try:
                if len(row) != 7:
                    raise ValueError
                rows.append((row[0].strip(), float(row[1]), float(row[2]),
                             row[3].strip(), float(row[4]), float(row[5]), abs(float(row[6]))))
            except ValueError:
                raise CannotRun(f"{path} line {number} cannot be read: {','.join(row)[:100]}") from None
    if not rows:
        raise CannotRun(f"{path} holds no segment")
    return rows


def check_net(tech, block, path, limits, scale, share, worst, overs, judged):
    net_name = Path(path).name.removesuffix(".current.csv")
    grid = Grid(block, net_name)
    rows = read_rows(path)
    dbu = grid.dbu
    unmatched = defaultdict(list)
    segments = 0
    in_cells = 0

    def judge(layer, amps, size, where, unit):
        if layer not in limits:
            raise CannotRun(f"the technology LEF gives no current limit for {layer}")
        load = 1e3 * amps * scale / size
        allowed = share * limits[layer]
        ratio = load / allowed
        item = (ratio, load, allowed, unit, net_name, where)
        judged[layer] += 1
        if layer not in worst or ratio > worst[layer][0]:
            worst[layer] = item
        if ratio > 1.0:
            overs[layer].append(item)

    for layer0, x0, y0, layer1, x1, y1, amps in rows:
        start = (round(x0 * dbu), round(y0 * dbu))
        end = (round(x1 * dbu), round(y1 * dbu))
        if layer0 == layer1:
            width = grid.width(layer0, start, end)
            if (width is None or width <= 0) and grid.in_cell(layer0, start, end):
                in_cells += 1
                continue
            if width is None or width <= 0:
                unmatched[layer0].append((x0, y0))
                continue
            segments += 1
            judge(layer0, amps, width, f"({x0:g}, {y0:g}) to ({x1:g}, {y1:g}), {width:g} um wide", "mA/um")
            continue
        cut_layer = cut_between(tech, layer0, layer1)
        if cut_layer is None:
            raise CannotRun(f"{path}: no single cut layer joins {layer0} and {layer1}")
        via = grid.via(cut_layer, start, end)
        if via is None:
            unmatched[cut_layer].append((x0, y0))
            continue
        via["amps"] += amps

    vias = 0
    for via in grid.via_list:
        if via["amps"] == 0.0:
            continue
        vias += 1
        centre = ((via["rect"][0] + via["rect"][2]) / 2 / dbu, (via["rect"][1] + via["rect"][3]) / 2 / dbu)
        judge(via["layer"], via["amps"], via["cuts"], f"({centre[0]:g}, {centre[1]:g}), {via['cuts']} cuts", "mA/cut")

    print(f"current_density: {net_name}: {len(rows)} rows, {segments} wire segments, {vias} via arrays, "
          f"{in_cells} connections into cell supply pins left out")
    for layer, points in sorted(unmatched.items()):
        print(f"current_density: {net_name}: {len(points)} rows on {layer} lie on no shape of the net, "
              f"first at ({points[0][0]:g}, {points[0][1]:g})")
    return sum(len(points) for points in unmatched.values())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="the layout that the solver analysed")
    parser.add_argument("--lef", action="append", required=True, help="LEF files to read the layout, technology first")
    parser.add_argument("--tech-lef", required=True, help="the technology LEF that gives DCCURRENTDENSITY")
    parser.add_argument("--current", action="append", required=True, help="NET.current.csv, one for each supply net")
    parser.add_argument("--scale", type=float, default=1.25, help="power at which the limit applies, over the analysed power")
    parser.add_argument("--share", type=float, default=0.7, help="share of the technology limit allowed")
    parser.add_argument("--table", help="CSV file for the worst item of each layer, written once every net is judged")
    args = parser.parse_args()

    worst, overs, unmatched, judged = {}, defaultdict(list), 0, defaultdict(int)
    try:
        limits = current_limits(args.tech_lef)
        for path in args.lef + [args.def_file] + args.current:
            if not Path(path).is_file():
                raise CannotRun(f"{path} does not exist")
        tech = Tech()
        for path in args.lef:
            tech.readLef(path)
        design = Design(tech)
        design.readDef(args.def_file)
        block = design.getBlock()
        for path in args.current:
            unmatched += check_net(block.getTech(), block, path, limits, args.scale, args.share, worst, overs, judged)
    except (CannotRun, OSError, RuntimeError) as error:
        print(f"current_density FAIL: cannot run: {error}")
        return 1

    if args.table:
        with open(args.table, "w", newline="") as stream:
            writer = csv.writer(stream)
            writer.writerow(["layer", "unit", "allowed", "worst", "ratio", "net", "where", "judged", "over", "scale", "share"])
            for layer, (ratio, load, allowed, unit, net_name, where) in sorted(worst.items(), key=lambda item: -item[1][0]):
                writer.writerow([layer, unit, f"{allowed:.6g}", f"{load:.6g}", f"{ratio:.4f}", net_name, where,
                                 judged[layer], len(overs.get(layer, [])), args.scale, args.share])

    print(f"current_density: currents times {args.scale:g}, against {100 * args.share:g}% of the technology limit")
    for layer, (ratio, load, allowed, unit, net_name, where) in sorted(worst.items(), key=lambda item: -item[1][0]):
        print(f"current_density: {layer:10s} worst {ratio:.3f} ({load:.4g} of {allowed:.4g} {unit}) on {net_name} at {where}")
    for layer, items in sorted(overs.items()):
        print(f"current_density: {layer}: {len(items)} items over the limit")
    if overs or unmatched:
        reasons = []
        if overs:
            reasons.append(f"{sum(len(items) for items in overs.values())} items over the limit")
        if unmatched:
            reasons.append(f"{unmatched} rows not judged, since they lie on no shape")
        print(f"current_density FAIL: {', '.join(reasons)}")
        return 1
    print(f"current_density PASS: worst {max(item[0] for item in worst.values()):.3f} of the limit")
    return 0


if __name__ == "__main__":
    sys.exit(main())
