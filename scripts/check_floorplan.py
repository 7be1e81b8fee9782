#!/usr/bin/env python3
"""Holds a placed layout and the flow's settings to the floorplan and scan targets."""
import argparse
import os
import re
import sys
from collections import defaultdict

SRAM = "RM_IHPSG13_1P_64x64_c2_bm_bist"
EDGES = {
    "west": ["req_*"],
    "east": ["cmd_*"],
    "north": ["sts_*"],
    "south": ["core_clk", "core_rst_n", "tck", "tms", "tdi", "tdo", "trst_n",
              "scan_en", "test_mode", "scan_in*", "scan_out*"],
}
SIGNAL_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
CORE_CHAINS = 8


def plain(name):
    return name.replace("\\", "")


def glob_match(pattern, name):
    return re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) is not None


def read_config(path, settings=None):
    settings = {} if settings is None else settings
    with open(path) as config:
        for line in config:
            include = re.match(r"\s*include\s+.*?([\w.]+\.mk)\s*$", line)
            if include:
                read_config(os.path.join(os.path.dirname(path), include.group(1)), settings)
                continue
            match = re.match(r"\s*export\s+(\w+)\s*([:?]?)=\s*(.*?)\s*$", line)
            if match and not (match.group(2) == "?" and match.group(1) in settings):
                settings[match.group(1)] = match.group(3)
    return settings


def read_lef(paths):
    """Macro sizes, pin directions and, for the SRAM, the edge of its signal pins."""
    sizes, directions, pin_rows = {}, {}, defaultdict(list)
    for path in paths:
        macro = pin = None
        use = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, pin = words[1], None
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "PIN":
                    pin, use = words[1], "SIGNAL"
                elif pin and words[0] == "DIRECTION":
                    directions[(macro, pin)] = words[1]
                elif pin and words[0] == "USE":
                    use = words[1]
                elif pin and words[0] == "RECT" and use == "SIGNAL" and macro == SRAM:
                    pin_rows[macro].append((float(words[2]), float(words[4])))
                elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return sizes, directions, pin_rows


def statements(lines):
    text = []
    for line in lines:
        text.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(text).split()
            text = []


def read_def(path):
    design = {"rows": [], "components": {}, "pins": {}, "nets": {}, "special_layers": set()}
    section = None
    body = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["dbu"] = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(w) for w in words if re.fullmatch(r"-?\d+(\.\d+)?", w)]
                    design["die"] = numbers[:4]
                elif words[0] == "ROW":
                    x, y, count, step = float(words[3]), float(words[4]), int(words[7]), float(words[11])
                    design["rows"].append((x, y, x + count * step))
                elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                    section, body = words[0], []
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                parse_section(design, section, body)
                section = None
                continue
            body.append(line)
    dbu = design.get("dbu", 1000.0)
    design["die"] = [v / dbu for v in design["die"]]
    design["rows"] = [(x / dbu, y / dbu, end / dbu) for x, y, end in design["rows"]]
    for component in design["components"].values():
        if component["location"]:
            component["location"] = tuple(v / dbu for v in component["location"])
    for pin in design["pins"].values():
        pin["ports"] = [(layer, tuple(v / dbu for v in at) if at else None, [v / dbu for v in corners])
                        for layer, at, corners in pin["ports"]]
        pin["location"] = pin["ports"][0][1] if pin["ports"] else None
    return design


def parse_section(design, section, body):
    for words in statements(body):
        if words[0] != "-":
            continue
        if section == "COMPONENTS":
            location, orient = None, None
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER"):
                    location = (float(words[index + 2]), float(words[index + 3]))
                    orient = words[index + 5]
            design["components"][plain(words[1])] = {"master": words[2], "location": location,
                                                     "orient": orient}
        elif section == "PINS":
            pin = {"net": None, "direction": None, "use": "SIGNAL", "ports": []}
            for index, word in enumerate(words):
                if word == "NET":
                    pin["net"] = plain(words[index + 1])
                elif word == "DIRECTION":
                    pin["direction"] = words[index + 1]
                elif word == "USE":
                    pin["use"] = words[index + 1]
                elif word == "LAYER":
                    # LAYER name ( x1 y1 ) ( x2 y2 ), relative to the port's location
                    corners = [float(w) for w in words[index + 2:index + 10] if w not in ("(", ")")][:4]
                    pin["ports"].append([words[index + 1], None, corners])
                elif word in ("PLACED", "FIXED", "COVER") and pin["ports"]:
                    pin["ports"][-1][1] = (float(words[index + 2]), float(words[index + 3]))
            pin["layer"] = pin["ports"][0][0] if pin["ports"] else None
            pin["location"] = pin["ports"][0][1] if pin["ports"] else None
            design["pins"][plain(words[1])] = pin
        elif section == "NETS":
            connections = []
            index = 2
            while index < len(words) and words[index] == "(":
                connections.append((plain(words[index + 1]), words[index + 2]))
                index += 4
            design["nets"][plain(words[1])] = connections
        elif section == "SPECIALNETS":
            design["special_layers"].update(w for w in words if w.startswith("TopMetal") or w.startswith("Metal"))


class Checker:
    def __init__(self):
        self.failures = []
        self.passes = 0

    def expect(self, condition, message):
        if condition:
            self.passes += 1
        else:
            self.failures.append(message)
        return condition


def box_of(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["location"]
    return (x, y, x + width, y + height)


def check_outline(check, floorplan, sizes, settings):
    macros = [c for c in floorplan["components"].values() if c["master"] == SRAM]
    rows = floorplan["rows"]
    check.expect(rows, "floorplan has no rows")
    if not rows:
        return None
    boxes = [box_of(m, sizes) for m in macros]
    core = (min([r[0] for r in rows] + [b[0] for b in boxes]),
            min([r[1] for r in rows] + [b[1] for b in boxes]),
            max([r[2] for r in rows] + [b[2] for b in boxes]),
            max([r[1] + 3.78 for r in rows] + [b[3] for b in boxes]))
    width, height = core[2] - core[0], core[3] - core[1]
    cells = sum(sizes[c["master"]][0] * sizes[c["master"]][1]
                for c in floorplan["components"].values()
                if c["master"] in sizes and c["master"].startswith("sg13g2_")
                and not c["master"].startswith(("sg13g2_fill", "sg13g2_decap")))
    macro_area = sum((b[2] - b[0]) * (b[3] - b[1]) for b in boxes)
    utilization = 100.0 * (cells + macro_area) / (width * height)
    target = float(settings.get("CORE_UTILIZATION", "nan"))
    check.expect(abs(utilization - target) <= 1.0,
                 f"floorplan utilization {utilization:.1f}% is not within 1 of {target}%")
    die = floorplan["die"]
    aspect = (die[2] - die[0]) / (die[3] - die[1])
    check.expect(abs(aspect - 1.5) <= 0.05, f"die aspect {aspect:.3f} is not about 1.5")
    check.expect(abs(float(settings.get("DIE_ASPECT_RATIO", "nan")) - 1.5) <= 0.05,
                 "DIE_ASPECT_RATIO is not width over height of 1.5:1")
    print(f"core {width:.1f} x {height:.1f} um, die aspect {aspect:.3f}, floorplan utilization {utilization:.1f}%")
    return core


def check_macros(check, design, sizes, pin_rows, core, settings):
    keepout = float(settings.get("SRAM_KEEPOUT", "nan"))
    macros = {}
    for name, component in design["components"].items():
        if component["master"] != SRAM:
            continue
        match = re.search(r"bank[^0-9./]*(\d+)", name)
        rank = re.search(r"rank[^0-9./]*(\d+)", name)
        bank = int(match.group(1)) + (8 * int(rank.group(1)) if rank else 0)
        macros[bank] = (name, component, box_of(component, sizes))
    if not check.expect(sorted(macros) == list(range(16)), f"SRAMs of banks 0 to 15 not found: {sorted(macros)}"):
        return
    middle_x = (core[0] + core[2]) / 2
    middle_y = (core[1] + core[3]) / 2
    pins_low = max(y for _, y in pin_rows[SRAM]) < sizes[SRAM][1] / 2
    standoffs = []
    for bank, (name, component, box) in macros.items():
        check.expect(core[0] - 0.01 <= box[0] and box[2] <= core[2] + 0.01
                     and core[1] - 0.01 <= box[1] and box[3] <= core[3] + 0.01, f"{name} leaves the core")
        west = bank % 8 < 4
        north = bank >= 8
        check.expect((box[2] < middle_x) == west, f"bank {bank} is in the wrong column")
        check.expect((box[1] > middle_y) == north, f"bank {bank} is in the wrong field")
        # every strip stands off its core edge by the same corridor
        standoff = box[0] - core[0] if west else core[2] - box[2]
        check.expect(standoff > 0.0, f"bank {bank} leaves no corridor at the core edge")
        standoffs.append(standoff)
        flipped = component["orient"] in ("FS", "S")
        pins_down = pins_low != flipped
        # the facing strip across the channel, with its pins toward this one
        column = sorted((m for m in macros.values() if abs(m[2][0] - box[0]) < 0.01), key=lambda m: m[2][1])
        place = [m[0] for m in column].index(name)
        neighbour = column[place - 1] if pins_down else (column[place + 1] if place + 1 < len(column) else None)
        if pins_down and place == 0:
            neighbour = None
        if check.expect(neighbour is not None, f"{name} has its pins toward no channel"):
            other_box = neighbour[2]
            gap = box[1] - other_box[3] if pins_down else other_box[1] - box[3]
            other_down = pins_low != (neighbour[1]["orient"] in ("FS", "S"))
            check.expect(gap >= 80.0, f"channel at {name} is {gap:.1f} um, under 80 um")
            check.expect(other_down != pins_down, f"{name} and {neighbour[0]} do not face each other")
    check.expect(standoffs and max(standoffs) - min(standoffs) < 0.5,
                 f"the strips' corridors differ: {min(standoffs, default=0):.2f} to {max(standoffs, default=0):.2f} um")
    # no cell in a corridor beside a field
    in_corridor = 0
    for field in (lambda b: b[3] < middle_y, lambda b: b[1] > middle_y):
        field_boxes = [m[2] for m in macros.values() if field(m[2])]
        low, high = min(b[1] for b in field_boxes), max(b[3] for b in field_boxes)
        west_edge = min(b[0] for b in field_boxes)
        east_edge = max(b[2] for b in field_boxes)
        for component in design["components"].values():
            if component["master"] == SRAM or component["location"] is None or component["master"] not in sizes:
                continue
            x, y = component["location"]
            width, height = sizes[component["master"]]
            if y < high and y + height > low and (x < west_edge - 0.01 or x + width > east_edge + 0.01):
                in_corridor += 1
    check.expect(in_corridor == 0, f"{in_corridor} cells in the corridors beside the fields")
    # banks 0 and 4 of each rank nearest the band
    for first in (0, 4, 8, 12):
        distances = {b: abs((macros[b][2][1] + macros[b][2][3]) / 2 - middle_y) for b in range(first, first + 4)}
        check.expect(min(distances, key=distances.get) == first, f"bank {first} is not nearest the band")
    # keep-outs
    boxes = [m[2] for m in macros.values()]
    intruders = 0
    for component in design["components"].values():
        if component["master"] == SRAM or component["location"] is None or component["master"] not in sizes:
            continue
        x, y = component["location"]
        width, height = sizes[component["master"]]
        for box in boxes:
            if x < box[2] + keepout - 0.01 and x + width > box[0] - keepout + 0.01 \
                    and y < box[3] + keepout - 0.01 and y + height > box[1] - keepout + 0.01:
                intruders += 1
                break
    check.expect(intruders == 0, f"{intruders} cells within the {keepout} um keep-out of an SRAM")


def check_pins(check, design, core, macros_box):
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    band = (max((b[3] for b in macros_box if b[3] < (core[1] + core[3]) / 2), default=core[1]),
            min((b[1] for b in macros_box if b[1] > (core[1] + core[3]) / 2), default=core[3]))
    spine = (max((b[2] for b in macros_box if b[2] < (core[0] + core[2]) / 2), default=core[0]),
             min((b[0] for b in macros_box if b[0] > (core[0] + core[2]) / 2), default=core[2]))
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        edges = [edge for edge, patterns in EDGES.items() if any(glob_match(p, name) for p in patterns)]
        if not check.expect(len(edges) == 1, f"port {name} belongs to no edge"):
            continue
        if not check.expect(pin["location"] is not None, f"port {name} is not placed"):
            continue
        x, y = pin["location"]
        actual = {"west": x <= 1.0, "east": x >= width - 1.0, "south": y <= 1.0, "north": y >= height - 1.0}
        check.expect(actual[edges[0]], f"port {name} is not on the {edges[0]} edge")
        if edges[0] in ("west", "east"):
            check.expect(band[0] <= y <= band[1], f"port {name} is outside the band")
        else:
            check.expect(spine[0] <= x <= spine[1], f"port {name} is outside the spine")
        check.expect(pin["layer"] in SIGNAL_LAYERS, f"port {name} is on {pin['layer']}")
    for supply in ("VDD", "VSS"):
        sites = design["pins"].get(supply, {}).get("ports", [])
        check.expect(len(sites) == 4, f"{supply} has {len(sites)} pins, not four tap sites")
        for layer, (x, y), corners in sites:
            check.expect(layer == "TopMetal1", f"{supply} pin on {layer}")
            near = min(abs(x - width / 4), abs(x - 3 * width / 4))
            check.expect(near <= 15.0, f"{supply} pin at x {x:.1f} is not at W/4 or 3W/4")
            low, high = y + min(corners[1], corners[3]), y + max(corners[1], corners[3])
            check.expect(low <= 1.0 or high >= height - 1.0, f"{supply} pin at y {y:.1f} does not reach the north or south edge")
    check.expect("TopMetal2" not in design["special_layers"], "the grid uses TopMetal2")


def check_layers(check, settings):
    check.expect(settings.get("MAX_ROUTING_LAYER") == "Metal5", "signals may route above Metal5")
    check.expect(settings.get("MIN_ROUTING_LAYER") in ("Metal1", "Metal2"), "signals start above Metal2")


def check_chains(check, design, directions):
    components = design["components"]
    loads = defaultdict(list)
    driver = {}
    for net, connections in design["nets"].items():
        for component, pin in connections:
            if component == "PIN":
                port = design["pins"].get(pin, {})
                if port.get("direction") == "INPUT":
                    driver[net] = ("PIN", pin)
                else:
                    loads[net].append(("PIN", pin))
            elif directions.get((components[component]["master"], pin)) == "OUTPUT":
                driver[net] = (component, pin)
            else:
                loads[net].append((component, pin))
    net_of = {}
    for net, connections in design["nets"].items():
        for connection in connections:
            net_of[connection] = net

    def is_buffer(component):
        return re.match(r"sg13g2_(buf|dlygate)", components[component]["master"]) is not None

    def is_inverter(component):
        return re.match(r"sg13g2_inv_", components[component]["master"]) is not None

    def clock_root(net, depth=0):
        source = driver.get(net)
        if source is None or depth > 64:
            return ("none", False)
        if source[0] == "PIN":
            return (source[1], False)
        master = components[source[0]]["master"]
        for pattern, pin in ((r"sg13g2_(buf|inv)_", "A"), (r"sg13g2_s?lgcp_", "CLK")):
            if re.match(pattern, master):
                port, inverted = clock_root(net_of.get((source[0], pin)), depth + 1)
                return (port, inverted != master.startswith("sg13g2_inv_"))
        return ("none", False)

    def first_stage(flop):
        source = driver.get(net_of.get((flop, "D")))
        while source and source[0] != "PIN" and re.match(r"sg13g2_(buf|inv)_", components[source[0]]["master"]):
            source = driver.get(net_of.get((source[0], "A")))
        if source is None:
            return True
        if source[0] == "PIN":
            return False
        if components[source[0]]["master"].startswith("sg13g2_tie"):
            return True
        if (source[0], "SCD") in net_of:
            return clock_root(net_of[(source[0], "CLK")])[0] != clock_root(net_of[(flop, "CLK")])[0]
        return False

    # spare flops stay off the chains
    scan_flops = {name for name, c in components.items()
                  if (c["master"], "SCD") in directions and not name.startswith("spare_")}
    chained = set()
    for chain in range(CORE_CHAINS + 1):
        start, end = f"scan_in[{chain}]", f"scan_out[{chain}]"
        if not check.expect(start in design["pins"] and end in design["pins"], f"chain {chain} has no ports"):
            continue
        net = design["pins"][start]["net"]
        flops = []
        ended = False
        while net is not None and len(flops) <= len(scan_flops):
            frontier, scan_pins, reached_end = [net], [], False
            while frontier:
                current = frontier.pop()
                for component, pin in loads.get(current, []):
                    if component == "PIN" and pin == end:
                        reached_end = True
                    elif component != "PIN" and pin == "SCD":
                        scan_pins.append(component)
                    elif component != "PIN" and pin == "A" and is_buffer(component):
                        frontier.append(net_of.get((component, "X")))
                    elif component != "PIN" and pin == "A" and is_inverter(component):
                        # repair builds inverter pairs; the scan flush checks polarity
                        frontier.append(net_of.get((component, "Y")))
            if reached_end and not scan_pins:
                ended = True
                break
            if not check.expect(len(scan_pins) == 1 and not reached_end,
                                f"chain {chain} forks or stops after {len(flops)} flops"):
                break
            flops.append(scan_pins[0])
            net = net_of.get((scan_pins[0], "Q"))
        if not check.expect(ended and flops, f"chain {chain} does not reach {end}"):
            continue
        chained.update(flops)
        roots = {clock_root(net_of[(f, "CLK")])[0] for f in flops}
        wanted = "tck" if chain == CORE_CHAINS else "core_clk"
        check.expect(roots == {wanted}, f"chain {chain} is clocked by {sorted(roots)}, not {wanted}")
        check.expect(not first_stage(flops[-1]), f"chain {chain} ends on a synchronizer first stage {flops[-1]}")
        print(f"chain {chain}: {len(flops)} flops, {start} to {end}")
    check.expect(chained == scan_flops, f"{len(scan_flops - chained)} scan flops are on no chain")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="placed", required=True, help="placed DEF")
    parser.add_argument("--config", required=True, help="flow settings (config.mk)")
    parser.add_argument("--floorplan", help="floorplan DEF; default 2_floorplan.def beside the placed one")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "ihp-sg13g2"))
    args = parser.parse_args()
    floorplan_path = args.floorplan or os.path.join(os.path.dirname(args.placed), "2_floorplan.def")
    for path in (args.placed, args.config, floorplan_path):
        if not os.path.isfile(path):
            sys.exit(f"FAIL: cannot read {path}")

    settings = read_config(args.config)
    global SRAM
    SRAM = settings.get("SRAM_MACRO", SRAM)
    sizes, directions, pin_rows = read_lef([os.path.join(args.platform, "lef", name) for name in
                                            ("sg13g2_stdcell.lef", f"{SRAM}.lef")])
    placed = read_def(args.placed)
    floorplan = read_def(floorplan_path)
    check = Checker()

    core = check_outline(check, floorplan, sizes, settings)
    if core:
        macros = [box_of(c, sizes) for c in placed["components"].values() if c["master"] == SRAM]
        check_macros(check, placed, sizes, pin_rows, core, settings)
        check_pins(check, placed, core, macros)
    check_layers(check, settings)
    check_chains(check, placed, directions)

    for failure in check.failures:
        print(f"FAIL: {failure}")
    print(f"{check.passes} passed, {len(check.failures)} failed")
    sys.exit(1 if check.failures else 0)


if __name__ == "__main__":
    main()
