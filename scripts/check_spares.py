#!/usr/bin/env python3
"""Spare cells of a layout by region and kind, free or used, their ties and clocks, from its DEF."""

import argparse
import re
import sys
from collections import Counter, defaultdict

PREFIX = "spare_"
TIE_LOW = "sg13g2_tielo"
TIE_HIGH = "sg13g2_tiehi"
TIE_FANOUT = 8
CHANNEL_MARGIN = 10.0
CHECKS = ("spares_count", "spares_ties", "spares_clock", "spares_outputs", "spares_tie_fanout", "spares_used")
USED_COLUMNS = ("change", "spare", "pin")
REPEATER = re.compile(r"^sg13g2_(buf|inv|dlygate\w*)_\d+$")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp_\d+$")
PLACED = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")


class CannotRun(Exception):
    pass


def read_settings(path):
    group, kinds, patterns = {}, {}, []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split("#")[0].split()
            if not fields:
                continue
            if fields[0] == "cell" and len(fields) == 4 and fields[3].isdigit():
                group[fields[1]] = int(fields[3])
                kinds[fields[1]] = fields[2]
            elif fields[0] == "groups" and len(fields) == 3 and fields[2].isdigit():
                patterns.append((fields[1], int(fields[2])))
            else:
                raise CannotRun(f"{path}:{number}: cannot read '{line.strip()}'")
    if not group or not patterns:
        raise CannotRun(f"{path} lists no cells or no groups")
    return group, kinds, patterns


def read_used(path):
    """Spares that a change report lists as used, each with the inputs it took off their ties."""
    with open(path) as stream:
        lines = stream.read().splitlines()
    if not lines:
        raise CannotRun(f"{path} is empty")
    header = lines[0].split("\t")
    missing = [column for column in USED_COLUMNS if column not in header]
    if missing:
        raise CannotRun(f"{path} has no column {', '.join(missing)}")
    used = defaultdict(set)
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise CannotRun(f"{path}:{number}: {len(fields)} fields, the header has {len(header)}")
        row = dict(zip(header, fields))

        # registers whose data input moved
        if row["change"] == "flip":
            continue

        if not row["spare"] or not row["pin"]:
            raise CannotRun(f"{path}:{number}: no spare or no pin")
        used[row["spare"]].add(row["pin"])
    return used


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
            found = re.search(r"\bCLASS\s+(\w+)", body)
            if not found:
                raise CannotRun(f"{path}: macro {name} has no CLASS")
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                direction = re.search(r"\bDIRECTION\s+(\w+)", pin_body)
                use = re.search(r"\bUSE\s+(\w+)", pin_body)
                pins[pin] = (direction.group(1) if direction else "INPUT", use.group(1) if use else "SIGNAL")
            macros[name] = {"class": found.group(1), "size": (width, height), "pins": pins}
    if not macros or not sites:
        raise CannotRun("the LEF files define no macro or no site")
    return macros, sites


def section(text, name, path):
    match = re.search(rf"^\s*{name}\s+(\d+)\s*;(.*?)^\s*END\s+{name}\b", text, re.M | re.S)
    if not match:
        raise CannotRun(f"{path} has no {name} section")
    statements = [statement.strip() for statement in match.group(2).split(";") if statement.strip()]
    if len(statements) != int(match.group(1)):
        raise CannotRun(f"{path}: {name} declares {match.group(1)} and holds {len(statements)}")
    return statements


def read_def(path, macros, sites):
    with open(path) as stream:
        text = stream.read()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise CannotRun(f"{path} has no UNITS")
    scale = float(units.group(1))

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
        step_x, step_y = int(step_x or site_width), int(step_y or site_height)
        edges.append((x, y, x + (across - 1) * step_x + site_width, y + (up - 1) * step_y + site_height))
    core = [min(edge[0] for edge in edges) / scale, min(edge[1] for edge in edges) / scale,
            max(edge[2] for edge in edges) / scale, max(edge[3] for edge in edges) / scale]

    channels = {}
    for statement in section(text, "REGIONS", path):
        fields = statement.split()
        pairs = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        points = [int(value) / scale for pair in pairs for value in pair]
        if len(fields) < 2 or len(points) < 4:
            raise CannotRun(f"{path}: cannot read the region '{statement[:80]}'")
        if fields[1].startswith("channel_"):
            channels[fields[1]] = points[:4]

    components = {}
    for statement in section(text, "COMPONENTS", path):
        fields = statement.split()
        if len(fields) < 3 or fields[0] != "-":
            raise CannotRun(f"{path}: cannot read the component '{statement[:80]}'")
        name, master = fields[1], fields[2]
        if master not in macros:
            raise CannotRun(f"{path}: cell {master} of {name} is in no LEF file")
        place = PLACED.search(statement)
        width, height = macros[master]["size"]
        if place and place.group(3) in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = None
        if place:
            x, y = int(place.group(1)) / scale, int(place.group(2)) / scale
            box = (x, y, x + width, y + height)
        components[name] = {"master": master, "box": box}

    nets = {}
    for statement in section(text, "NETS", path):
        head = re.split(r"\s\+\s", statement, maxsplit=1)[0]
        fields = head.split()
        if len(fields) < 2 or fields[0] != "-":
            raise CannotRun(f"{path}: cannot read the net '{statement[:80]}'")
        nets[fields[1]] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
    return core, channels, components, nets


class Floorplan:
    """The regions of the floorplan: channels, the band in quarters, the spine halves."""

    def __init__(self, core, channels, components, macros):
        if not channels:
            raise CannotRun("the DEF has no channel regions")
        self.core, self.channels = core, channels
        middle_x, middle_y = (core[0] + core[2]) / 2, (core[1] + core[3]) / 2
        self.band = [core[1], core[3]]
        self.spine = [core[0], core[2]]
        blocks = [c["box"] for c in components.values() if macros[c["master"]]["class"] == "BLOCK" and c["box"]]
        if not blocks:
            raise CannotRun("the DEF places no SRAM")
        for x1, y1, x2, y2 in blocks:
            if y2 < middle_y:
                self.band[0] = max(self.band[0], y2)
            else:
                self.band[1] = min(self.band[1], y1)
            if x2 < middle_x:
                self.spine[0] = max(self.spine[0], x2)
            else:
                self.spine[1] = min(self.spine[1], x1)
        self.band_middle = sum(self.band) / 2
        self.quarter = (core[2] - core[0]) / 4

    def names(self):
        return sorted(self.channels) + [f"band_{quarter}" for quarter in range(4)] + ["spine_south", "spine_north"]

    def region_of(self, x, y):
        for name, (x1, y1, x2, y2) in sorted(self.channels.items()):
            if x1 - CHANNEL_MARGIN <= x <= x2 + CHANNEL_MARGIN and y1 - CHANNEL_MARGIN <= y <= y2 + CHANNEL_MARGIN:
                return name
        if self.band[0] <= y <= self.band[1]:
            return f"band_{min(3, int((x - self.core[0]) / self.quarter))}"
        return "spine_south" if y < self.band_middle else "spine_north"


def connect(nets, components, macros):
    net_of, driver = {}, {}
    for net, connections in nets.items():
        for component, pin in connections:
            net_of[(component, pin)] = net
            if component == "PIN":
                driver.setdefault(net, ("PIN", pin))
                continue
            if component not in components:
                raise CannotRun(f"net {net} names {component}, which is no component")
            if macros[components[component]["master"]]["pins"].get(pin, ("INPUT",))[0] == "OUTPUT":
                driver[net] = (component, pin)
    return net_of, driver


def report(name, failures, passed):
    if failures:
        shown = "; ".join(failures[:5]) + (f"; and {len(failures) - 5} more" if len(failures) > 5 else "")
        print(f"{name} FAIL: {shown}")
        return 1
    print(f"{name} PASS: {passed}")
    return 0


def classify(name, master, macros, nets, net_of, driver, components):
    """A spare's inputs as open, tied or on a signal net, and the loads on its outputs."""
    inputs, outputs = {}, {}
    for pin, (direction, use) in sorted(macros[master]["pins"].items()):
        if use in ("POWER", "GROUND"):
            continue
        net = net_of.get((name, pin))
        if direction == "OUTPUT":
            outputs[pin] = (net, [c for c in nets.get(net, []) if c != (name, pin)])
        elif pin == "CLK":
            continue
        elif net is None or net not in driver:
            inputs[pin] = ("open", net, None)
        elif driver[net][0] != "PIN" and components[driver[net][0]]["master"] in (TIE_LOW, TIE_HIGH):
            inputs[pin] = ("tie", net, driver[net])
        else:
            inputs[pin] = ("signal", net, driver[net])
    return inputs, outputs


def table(floorplan, kinds, spares, state):
    order = list(dict.fromkeys(kinds.values()))
    counts = defaultdict(Counter)
    for name, component in spares.items():
        if component["box"] is None or state[name] not in ("used", "free"):
            continue
        x1, y1, x2, y2 = component["box"]
        region = floorplan.region_of((x1 + x2) / 2, (y1 + y2) / 2)
        kind = kinds.get(component["master"], component["master"])
        counts[region][(kind, state[name])] += 1
        counts["all"][(kind, state[name])] += 1
    print("spares: used/left by region and kind")
    print("spares: " + f"{'region':<12}" + "".join(f"{kind:>9}" for kind in order) + f"{'used':>6}{'left':>6}")
    for region in floorplan.names() + ["all"]:
        cells = "".join(f"{counts[region][(kind, 'used')]:>5}/{counts[region][(kind, 'free')]:<3}" for kind in order)
        used = sum(count for (kind, which), count in counts[region].items() if which == "used")
        left = sum(count for (kind, which), count in counts[region].items() if which == "free")
        print(f"spares: {region:<12}{cells}{used:>6}{left:>6}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="the layout's DEF")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF files")
    parser.add_argument("--settings", required=True, help="spare groups and their regions")
    parser.add_argument("--clock", default="core_clk", help="clock port of the spare flops")
    parser.add_argument("--used", help="spares that a metal change used, as its report lists them (spares.tsv); "
                                       "without it every spare must be free")
    args = parser.parse_args()

    try:
        group, kinds, patterns = read_settings(args.settings)
        macros, sites = read_lef(args.lef)
        for master in list(group) + [TIE_LOW, TIE_HIGH]:
            if master not in macros:
                raise CannotRun(f"cell {master} is in no LEF file")
        listed = read_used(args.used) if args.used else None
        core, channels, components, nets = read_def(args.def_file, macros, sites)
        floorplan = Floorplan(core, channels, components, macros)
        net_of, driver = connect(nets, components, macros)
    except (CannotRun, OSError) as error:
        for name in CHECKS:
            print(f"{name} FAIL: cannot run: {error}")
        return 1

    spares, ties = {}, {}
    for name, component in components.items():
        if name.startswith(PREFIX) and component["master"] in (TIE_LOW, TIE_HIGH):
            ties[name] = component
        elif name.startswith(PREFIX):
            spares[name] = component

    # count by region and kind
    expected, found = {}, defaultdict(Counter)
    for region in floorplan.names():
        groups = next((count for pattern, count in patterns if re.fullmatch(pattern.replace("*", ".*"), region)), 0)
        expected[region] = Counter({master: count * groups for master, count in group.items() if count * groups})
    failures = []
    for name, component in sorted(spares.items()):
        if component["box"] is None:
            failures.append(f"{name} is not placed")
            continue
        x1, y1, x2, y2 = component["box"]
        found[floorplan.region_of((x1 + x2) / 2, (y1 + y2) / 2)][component["master"]] += 1
    print(f"spares: {len(spares)} spare cells and {len(ties)} tie cells in {args.def_file}")
    print(f"spares: {'region':<12} {'cells':>6} {'flops':>6} {'listed':>7}")
    for region in floorplan.names():
        flops = sum(count for master, count in found[region].items() if "CLK" in macros[master]["pins"])
        print(f"spares: {region:<12} {sum(found[region].values()):>6} {flops:>6} {sum(expected[region].values()):>7}")
    for region in sorted(set(expected) | set(found)):
        for master in sorted(set(expected.get(region, {})) | set(found[region])):
            have, want = found[region][master], expected.get(region, Counter())[master]
            if have != want:
                failures.append(f"{region} has {have} {master}, {want} listed")
    total = sum(sum(counts.values()) for counts in expected.values())
    failed = report("spares_count", failures,
                    f"{total} spare cells in {len(expected)} regions as listed in {args.settings}")

    # free or used
    # A free spare has every input on a tie cell and its output open. A used
    # one drives at least one pin and takes at least one input from a signal
    # net, and the change may keep its other inputs on ties of either kind.
    tie_failures, clock_failures, output_failures = [], [], []
    if not spares:
        tie_failures.append("no spare cell")
        output_failures.append("no spare cell")
    state, signals, drives = {}, {}, {}
    tied = kept = clocked = 0
    for name, component in sorted(spares.items()):
        master = component["master"]
        inputs, outputs = classify(name, master, macros, nets, net_of, driver, components)
        signals[name] = {pin for pin, (kind, net, source) in inputs.items() if kind == "signal"}
        loaded = {pin: (net, loads) for pin, (net, loads) in outputs.items() if loads}
        drives[name] = ", ".join(net for pin, (net, loads) in sorted(loaded.items()))
        for pin, (kind, net, source) in sorted(inputs.items()):
            if kind == "open":
                tie_failures.append(f"{name}/{pin} is open")
        if loaded and signals[name]:
            state[name] = "used"
            kept += sum(1 for kind, net, source in inputs.values() if kind == "tie")
        elif loaded:
            state[name] = "constant"
            output_failures.append(f"{name} drives {drives[name]} from tied inputs only")
        elif signals[name]:
            state[name] = "cut"
            ends = ", ".join(f"{pin} on {net}" if net else f"{pin} open" for pin, (net, loads) in sorted(outputs.items()))
            output_failures.append(f"{name} takes {', '.join(sorted(signals[name]))} from signal nets "
                                   f"but drives nothing ({ends})")
        elif all(kind == "tie" for kind, net, source in inputs.values()):
            state[name] = "free"
        else:
            state[name] = "open"

        # ties of a free spare as released
        if state[name] == "free":
            for pin, (kind, net, source) in sorted(inputs.items()):
                wanted = TIE_HIGH if pin.endswith("_B") else TIE_LOW
                if components[source[0]]["master"] != wanted:
                    tie_failures.append(f"{name}/{pin} is driven by {source[0]} "
                                        f"({components[source[0]]['master']}), not a {wanted}")
                else:
                    tied += 1

        # clock of every spare flop
        if "CLK" in macros[master]["pins"]:
            net = net_of.get((name, "CLK"))
            if net is None or net not in driver:
                clock_failures.append(f"{name}/CLK is open")
            elif clock_root(net, driver, net_of, components) != args.clock:
                clock_failures.append(f"{name}/CLK reaches {clock_root(net, driver, net_of, components)}, "
                                      f"not {args.clock}")
            else:
                clocked += 1
    used = sorted(name for name in spares if state[name] == "used")
    free = sorted(name for name in spares if state[name] == "free")

    passed = f"{tied} inputs of the {len(free)} free spare cells tied, active-low ones high and the rest low"
    if used:
        passed += f", and {kept} inputs of the {len(used)} used ones still on ties"
    failed += report("spares_ties", tie_failures, passed)
    flops = sum(1 for component in spares.values() if "CLK" in macros[component["master"]]["pins"])
    if flops == 0:
        clock_failures.append("no spare flop")
    failed += report("spares_clock", clock_failures, f"{clocked} spare flops clocked from {args.clock}")
    failed += report("spares_outputs", output_failures,
                     f"{len(free)} spare cells free with open outputs, {len(used)} used with loads on their outputs")

    # tie cells
    # The change can take every input off a tie cell and leave it without
    # load, which is allowed.
    loads, idle = {}, []
    for name, component in sorted(ties.items()):
        pin = next(pin for pin, (direction, use) in macros[component["master"]]["pins"].items()
                   if direction == "OUTPUT")
        net = net_of.get((name, pin))
        loads[name] = len(nets.get(net, [])) - 1 if net else 0
        if loads[name] <= 0:
            idle.append(name)
    fanout_failures = [f"{name} drives {count} inputs" for name, count in sorted(loads.items()) if count > TIE_FANOUT]
    if len(idle) == len(ties):
        fanout_failures.append("no spare input is tied")
    passed = (f"{len(ties) - len(idle)} tie cells drive the spares, at most {max(loads.values(), default=0)} "
              f"inputs each against {TIE_FANOUT}")
    if idle:
        passed += f", and {len(idle)} have no load ({', '.join(idle)})"
    failed += report("spares_tie_fanout", fanout_failures, passed)

    table(floorplan, kinds, spares, state)
    flops_used = sum(1 for name in used if "CLK" in macros[spares[name]["master"]]["pins"])
    broken = len(spares) - len(used) - len(free)
    print(f"spares: {len(used)} used and {len(free)} left of {len(spares)} spare cells"
          + (f", {broken} neither used nor free" if broken else "")
          + f", {flops_used} of {flops} flops used, {len(ties)} tie cells of which {len(idle)} have no load")

    # used spares against the change's list
    used_failures = []
    if listed is None:
        if used:
            used_failures.append(f"{len(used)} spare cells are used and no list of used spares was given")
        used_failures += [f"{name} drives {drives[name]}" for name in used]
        passed = "no spare cell is used"
    else:
        for name in used:
            if name not in listed:
                used_failures.append(f"{name} drives {drives[name]} but is not in {args.used}, which counts it as free")
            elif signals[name] != listed[name]:
                used_failures.append(f"{name} takes {', '.join(sorted(signals[name]))} from signal nets, "
                                     f"{args.used} lists {', '.join(sorted(listed[name]))}")
        for name in sorted(set(listed) - set(used)):
            if name not in spares:
                used_failures.append(f"{name} is in {args.used} but is no spare cell of the layout")
            elif state[name] == "free":
                used_failures.append(f"{name} is in {args.used} but is free in the layout")
            else:
                used_failures.append(f"{name} is in {args.used} but drives nothing in the layout")
        passed = f"the {len(used)} used spare cells are those in {args.used}, with the same inputs off their ties"
    failed += report("spares_used", used_failures, passed)
    return 1 if failed else 0


def clock_root(net, driver, net_of, components):
    """The port at the root of a clock net, up through buffers, inverters, delay cells and clock gates."""
    for _ in range(64):
        source = driver.get(net)
        if source is None:
            return "nothing"
        if source[0] == "PIN":
            return source[1]
        master = components[source[0]]["master"]
        if REPEATER.match(master):
            net = net_of.get((source[0], "A"))
        elif CLOCK_GATE.match(master):
            net = net_of.get((source[0], "CLK"))
        else:
            return f"{source[0]} ({master})"
    return "a path of more than 64 cells"


if __name__ == "__main__":
    sys.exit(main())
